# Layout picture

set skip_liberty 1
source flow/scripts/read_libraries.tcl
read_def $::env(DEF)

# Hide wires, grid and names
# The shapes inside the cells would turn the picture into noise at this scale.
set hidden {Nets/Power Nets/Ground Misc/Instances/names {Misc/Detailed view}}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni {Metal2 Metal3}} {
        lappend hidden Layers/[$layer getName]
    }
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

# Draw at twice the size, then halve
# Below about three microns a pixel the viewer leaves out the cells, and at that scale their
# outlines make a PNG of several hundred kilobytes. Averaging 2 by 2 pixels keeps them
# visible as a grey area and the file small.
set frame [file rootname $::env(PICTURE)].ppm
save_image -width [expr {2 * $::env(PICTURE_WIDTH)}] {*}$options $frame

proc png_chunk {type body} {
    binary format Ia4a*I [string length $body] $type $body [zlib crc32 $type$body]
}

set stream [open $frame rb]
set data [read $stream]
close $stream
file delete $frame
regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height
set row [expr {3 * $width}]
set raw ""
for {set y 0} {$y < $height / 2} {incr y} {
    binary scan $data @[expr {[string length $header] + 2 * $y * $row}]cu${row}cu${row} upper lower
    set line [list 0]
    for {set i 0} {$i < 6 * ($width / 2)} {incr i 6} {
        foreach a [list $i [expr {$i + 1}] [expr {$i + 2}]] {
            set b [expr {$a + 3}]
            lappend line [expr {(([lindex $upper $a] + [lindex $upper $b] + [lindex $lower $a] + [lindex $lower $b]) / 4) & 0xf0}]
        }
    }
    append raw [binary format cu* $line]
}
set stream [open $::env(PICTURE) wb]
puts -nonewline $stream [binary format H* 89504e470d0a1a0a]
puts -nonewline $stream [png_chunk IHDR [binary format IIccccc [expr {$width / 2}] [expr {$height / 2}] 8 2 0 0 0]]
puts -nonewline $stream [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $stream [png_chunk IEND ""]
close $stream
puts "picture: $::env(PICTURE)"
