# Floorplan

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source flow/scripts/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Measure cells with scan flip-flops
# Every flip-flop is counted at the area of its scan twin, because the scan step swaps
# them after the outline is fixed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]

# Size the core
# The outline is frozen at the size that the first full netlist gave at the utilization and
# aspect settings, so later netlists keep the macro places and pin order. The margins keep
# the core's corner on the cells' grid, which puts the rows on the tracks.
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
puts [format "floorplan: core %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Make tracks on the cells' grid
# The cells sit on a 0.48 um by 0.42 um grid, so every routing layer gets it too.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Swap in scan flip-flops
# The kit's scan replacement crashes once the power grid exists, so it runs here.
source flow/scripts/scan_swap.tcl

# Find the macros
set buffers {}
set table ""
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $::env(BUFFER_MACRO)} {
        if {![regexp {u_out([0-7])\y} [$inst getName] -> output]} {
            error "floorplan: cell buffer [$inst getName] belongs to no output module"
        }
        dict set buffers $output $inst
    } elseif {$name eq $::env(TABLE_MACRO)} {
        set table $inst
    }
}
if {[dict size $buffers] != 8 || $table eq ""} {
    error "floorplan: found [dict size $buffers] cell buffers and [expr {$table ne ""}] label tables, expected 8 and 1"
}

proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Stack the cell buffers
# Each pair faces one shared channel: the lower macro is flipped so that its pins point
# north, the upper one keeps its pins on its south edge, and the pairs sit back to back,
# BUFFER_PAIR_GAP apart. The kit's macros draw n-well up to their outline and 0.225 um past
# it, and Metal2 to within 0.03 um of it, so two that touch break the kit's rules NW.b and
# M2.b along the shared edge.
set buffer_master [$db findMaster $::env(BUFFER_MACRO)]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set channel $::env(BUFFER_CHANNEL)
set pair_gap $::env(BUFFER_PAIR_GAP)
set pair_pitch [expr {2 * $buffer_height + $channel + $pair_gap}]
set column_height [expr {4 * $pair_pitch - $pair_gap}]
set column_x [snap [expr {$core_x1 - $buffer_width}] $core_x0 $site_width]
set column_y [snap [expr {($core_y0 + $core_y1 - $column_height) / 2}] $core_y0 $row_height]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set lower [dict get $buffers [expr {2 * $pair}]]
    set upper [dict get $buffers [expr {2 * $pair + 1}]]
    set lower_y [expr {$column_y + $pair * $pair_pitch}]
    set upper_y [expr {$lower_y + $buffer_height + $channel}]
    place_macro -macro_name [$lower getName] -location [list $column_x $lower_y] -orientation MX
    place_macro -macro_name [$upper getName] -location [list $column_x $upper_y] -orientation R0
    lappend channels [list [expr {$lower_y + $buffer_height}] $upper_y]
}

# Place the label table
# TABLE_PLACE = west (release 1.0): at mid-height, TABLE_WEST_GAP east of the core's west
# edge, near the ingress ports, with its pins facing south. north or south: against that
# edge of the core, off the crossbar column's middle rows, with its centre at the share
# TABLE_CENTRE of the way from the core's west edge to the cell buffer column, and its
# pins facing into the core.
set table_master [$table getMaster]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set table_orient R0
switch $::env(TABLE_PLACE) {
    west {
        set table_x [snap [expr {$core_x0 + $::env(TABLE_WEST_GAP)}] $core_x0 $site_width]
        set table_y [snap [expr {($core_y0 + $core_y1 - $table_height) / 2}] $core_y0 $row_height]
    }
    north - south {
        set centre [expr {$core_x0 + $::env(TABLE_CENTRE) * ($column_x - $core_x0)}]
        set table_x [snap [expr {$centre - $table_width / 2}] $core_x0 $site_width]
        if {$::env(TABLE_PLACE) eq "north"} {
            set table_y [snap [expr {$core_y1 - $table_height}] $core_y0 $row_height]
        } else {
            set table_y $core_y0
            set table_orient MX
        }
    }
    default {
        error "floorplan: TABLE_PLACE = $::env(TABLE_PLACE), expected west, north or south"
    }
}
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation $table_orient

foreach inst [concat [dict values $buffers] [list $table]] {
    $inst setPlacementStatus FIRM
}

# Cut rows around the macros
cut_rows -halo_width_x $::env(BUFFER_HALO) -halo_width_y $::env(BUFFER_HALO)

# Keep out the table's halo
set halo $::env(TABLE_HALO)
create_blockage -region [list [expr {$table_x - $halo}] [expr {$table_y - $halo}] \
    [expr {$table_x + $table_width + $halo}] [expr {$table_y + $table_height + $halo}]]

# Thin out the channel mouths
# Each shared channel carries about 450 macro pins and two egress ports out to the core
# through its west end, so cells there are held to part of the rows.
foreach span $channels {
    lassign $span bottom top
    create_blockage -region [list [expr {$column_x - $channel}] $bottom $column_x $top] \
        -max_density $::env(CHANNEL_DENSITY)
}

# Place the pins
# Ingress ports take eighths of the west edge from south to north, each egress port half
# of its output pair's channel on the east edge, and clock, reset and test the south edge
# from its west end.
proc port_pins {prefix fields} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp "^${prefix}_(\[a-z_\]+?)(?:\\\[(\\d+)\\\])?\$" $name -> field bit]} continue
        set rank [lsearch -exact $fields $field]
        if {$rank < 0} continue
        lappend pins [list $rank [expr {$bit eq "" ? 0 : $bit}] $name]
    }
    lmap pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] { lindex $pin 2 }
}

proc spread_pins {pins layer x y0 y1} {
    set step [expr {($y1 - $y0) / ([llength $pins] + 1)}]
    set y $y0
    foreach pin $pins {
        set y [expr {$y + $step}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

set band [expr {($core_y1 - $core_y0) / 8}]
for {set port 0} {$port < 8} {incr port} {
    set pins [port_pins ig$port {data valid eop req gnt gnt_out gnt_rt}]
    set bottom [expr {$core_y0 + $port * $band}]
    spread_pins $pins $::env(PIN_LAYER_EDGE) $die_x0 $bottom [expr {$bottom + $band}]
}

for {set port 0} {$port < 8} {incr port} {
    lassign [lindex $channels [expr {$port / 2}]] bottom top
    set middle [expr {($bottom + $top) / 2}]
    set pins [port_pins eg$port {data valid first eop ready}]
    if {$port % 2 == 0} {
        spread_pins $pins $::env(PIN_LAYER_EDGE) $die_x1 $bottom $middle
    } else {
        spread_pins $pins $::env(PIN_LAYER_EDGE) $die_x1 $middle $top
    }
}

set south [concat clk rst_n test_mode scan_en [port_pins scan {in}] [port_pins scan {out}]]
set x [expr {$die_x0 + $::env(SOUTH_PIN_START)}]
foreach pin $south {
    place_pin -pin_name $pin -layer $::env(PIN_LAYER_SOUTH) -location [list $x $die_y0] -force_to_die_boundary
    set x [expr {$x + $::env(SOUTH_PIN_PITCH)}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] pins have no place, such as [lrange $unplaced 0 4]"
}

# Build the power grid
source flow/scripts/pdn.tcl

# Check the macros
# Every macro must lie inside the core on the manufacturing grid and clear of the others.
set grid [[$db getTech] getManufacturingGrid]
set macros [concat [dict values $buffers] [list $table]]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "floorplan: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Check the supplies
set grid_check_options -floorplanning
source flow/scripts/check_supplies.tcl

# Write the report
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die_um %.2f %.2f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $report [format "core_um %.2f %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "cell_area_scan_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %.2f %.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
puts "floorplan: report in $stage_dir/floorplan.rpt"

# Write the checkpoint
write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
