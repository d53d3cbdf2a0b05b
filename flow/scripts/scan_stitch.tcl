# Scan chain stitching

namespace eval scan_stitch {
  variable serial 0
  variable passing [dict create]
}

# Follow a net back through buffers and inverters to its source
proc scan_stitch::source_of {net} {
  variable passing
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $passing $master_name]} {
      set lib_cell [lindex [get_lib_cells -quiet $master_name] 0]
      dict set passing $master_name [expr {$lib_cell ne "" \
        && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    }
    if {![dict get $passing $master_name]} {
      return [list inst $inst]
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list inst $inst]
    }
    set net [$input getNet]
  }
  error "scan_stitch: no source found for [$net getName]"
}

proc scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order units along rows of one band height, alternating in x
proc scan_stitch::snake {units band upward} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(floor($y / $band))}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# Order a gate's units by nearest neighbour from a start unit
# The flops of different gates share one area, so the path order would zigzag through
# the others. Large groups keep the path order, which suits them and bounds the run time.
proc scan_stitch::nearest_first {units start} {
  if {[llength $units] > 256} {
    return $units
  }
  if {$start eq ""} {
    set start [lindex $units 0]
  }
  lassign $start x y
  set ordered {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend ordered $unit
    lassign $unit x y
  }
  return $ordered
}

# Remove a driver that no longer drives anything, and what fed only it
proc scan_stitch::prune {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set feeders {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend feeders $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $feeders {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
      prune $driver
    }
  }
}

# Build a buffer tree over loads, split along the longer side of their spread
proc scan_stitch::fan_out {block master loads fanout} {
  variable serial
  if {[llength $loads] <= $fanout} {
    return $loads
  }

  # Split into groups of whole subtrees
  # Each group takes a whole number of the largest subtree below, so that every leaf
  # buffer but the last drives the full fanout.
  set capacity $fanout
  while {$capacity * $fanout < [llength $loads]} {
    set capacity [expr {$capacity * $fanout}]
  }
  set groups [list $loads]
  while 1 {
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    set largest [lindex $groups 0]
    set parts [expr {([llength $largest] + $capacity - 1) / $capacity}]
    if {$parts < 2} {
      break
    }
    set points [lmap load $largest {list {*}[center [$load getInst]] $load}]
    set x_values [lmap point $points {lindex $point 0}]
    set y_values [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
    set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set first [expr {($parts / 2) * $capacity}]
    set groups [lreplace $groups 0 0 \
      [lmap point [lrange $points 0 [expr {$first - 1}]] {lindex $point 2}] \
      [lmap point [lrange $points $first end] {lindex $point 2}]]
  }
  set inputs {}
  foreach group $groups {
    set sinks [fan_out $block $master $group $fanout]
    incr serial
    set net [odb::dbNet_create $block "scan_en_tree_$serial"]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_$serial"]
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [center [$sink getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $sink disconnect
      $sink connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 1000

# Count the chains by their scan_in ports
set chain_count [llength [get_ports scan_in*]]
if {$chain_count == 0} {
  error "scan_stitch: no scan_in ports"
}

# Collect the scan flip-flops
set flops {}
set is_flop [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
    dict set is_flop [$inst getName] 1
  }
}
set flop_total [llength $flops]
puts "scan_stitch: $flop_total scan flip-flops into $chain_count chains"

# Stitch over the limit rather than stop, so that the target check reports the miss
if {$flop_total > $chain_count * $chain_limit} {
  puts "scan_stitch: warning: $flop_total flip-flops exceed $chain_count chains of $chain_limit"
}

# Find reset synchronizers by their constant D and raw reset
set reset_port rst_n
set second_stage [dict create]
foreach inst $flops {
  set data_net [[$inst findITerm D] getNet]
  set clear [$inst findITerm RESET_B]
  if {$data_net eq "NULL" || $clear eq "NULL" || [$clear getNet] eq "NULL"} {
    continue
  }
  lassign [scan_stitch::source_of $data_net] kind source
  if {$kind ne "inst" || ![string match sg13g2_tie* [[$source getMaster] getName]]} {
    continue
  }
  lassign [scan_stitch::source_of [$clear getNet]] kind source
  if {$kind ne "port" || $source ne $reset_port} {
    continue
  }
  set next ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $is_flop [$load getName]]} {
      set next $load
    }
  }
  if {$next eq ""} {
    error "scan_stitch: synchronizer stage [$inst getName] feeds no second stage"
  }
  dict set second_stage [$inst getName] $next
  puts "scan_stitch: reset synchronizer [$inst getName] -> [$next getName]"
}
if {[dict size $second_stage] == 0} {
  error "scan_stitch: no reset synchronizer found on $reset_port"
}

# Group flops into units, keeping each synchronizer's stages together
set followers [dict create]
dict for {first next} $second_stage {
  dict set followers [$next getName] 1
}
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $followers $name]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  lassign [scan_stitch::source_of [[$inst findITerm CLK] getNet]] kind source
  set branch [expr {$kind eq "inst" ? [$source getName] : ""}]
  lappend units [list {*}[scan_stitch::center $inst] $members $branch]
}

# Cut the core into north-south strips of equal flop count
set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
set strips {}
set strip {}
set filled 0
set boundary 1
foreach unit $units {
  lappend strip $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled >= round(double($boundary) * $flop_total / $chain_count) && $boundary < $chain_count} {
    lappend strips $strip
    set strip {}
    incr boundary
  }
}
lappend strips $strip
if {[llength $strips] != $chain_count || [llength [lindex $strips end]] == 0} {
  error "scan_stitch: $flop_total flip-flops do not fill $chain_count strips"
}

# Match strips to chains by the position of their ports, west to east
set chain_ports {}
for {set k 0} {$k < $chain_count} {incr k} {
  set x 0
  foreach port [list "scan_in\[$k\]" "scan_out\[$k\]"] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "scan_stitch: no port $port"
    }
    set box [$bterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  lappend chain_ports [list $k $x]
}
set chain_order [lmap item [lsort -integer -index 1 $chain_ports] {lindex $item 0}]

# Order each strip north on its west half and south on its east half
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set chains [dict create]
foreach strip $strips k $chain_order {
  set half [expr {[llength $strip] / 2}]
  set x_values [lmap unit $strip {lindex $unit 0}]
  set width [expr {([tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]) / 2.0}]
  set band [expr {max($dbu, sqrt($width * ([$core yMax] - [$core yMin]) / max(1, $half)))}]
  set path [concat \
    [scan_stitch::snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [scan_stitch::snake [lrange $strip $half end] $band 0]]

  # Keep each clock gate's flops together, where the path first meets them
  # The chain then enters and leaves each gated branch once, and hold repair in shift
  # mode sees few crossings between branches of the tree.
  set members [dict create]
  foreach unit $path {
    set branch [lindex $unit 3]
    if {$branch ne ""} {
      dict lappend members $branch $unit
    }
  }
  set ordered {}
  set last ""
  foreach unit $path {
    set branch [lindex $unit 3]
    if {$branch eq ""} {
      lappend ordered {*}[lindex $unit 2]
      set last $unit
    } elseif {[dict exists $members $branch]} {
      foreach member [scan_stitch::nearest_first [dict get $members $branch] $last] {
        lappend ordered {*}[lindex $member 2]
        set last $member
      }
      dict unset members $branch
    }
  }
  dict set chains $k $ordered
}

# Stitch each chain from scan_in to scan_out
set port_buffer [$db findMaster sg13g2_buf_4]
set total_length 0
dict for {k ordered} [lsort -stride 2 -integer -index 0 $chains] {
  set in_term [$block findBTerm "scan_in\[$k\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_term connect $previous
  }
  set box [$in_term getBBox]
  set last_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set last_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set length 0
  foreach inst $ordered {
    set shift_in [$inst findITerm SCD]
    $shift_in disconnect
    $shift_in connect $previous
    set q_term [$inst findITerm Q]
    set previous [$q_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
      $q_term connect $previous
    }
    lassign [scan_stitch::center $inst] x y
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # Replace the tie-off on scan_out by a buffer from the last flop
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
    $out_term connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
      $iterm disconnect
      scan_stitch::prune $old_driver
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED
  set box [$out_term getBBox]
  incr length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $last_x) + abs(([$box yMin] + [$box yMax]) / 2 - $last_y)}]
  incr total_length $length
  puts [format "scan_stitch: chain %2d: %4d flip-flops, %.0f um%s" $k [llength $ordered] [expr {double($length) / $dbu}] \
    [expr {[llength $ordered] > $chain_limit ? ", over the limit of $chain_limit" : ""}]]
}
puts [format "scan_stitch: %.0f um of chain wiring in all" [expr {double($total_length) / $dbu}]]

# Buffer scan_en, because every flip-flop and clock gate loads it
set scan_en_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set tree_master [$db findMaster sg13g2_buf_4]
set max_fanout 8
set first_buffer [expr {$scan_stitch::serial + 1}]
set roots [scan_stitch::fan_out $block $tree_master $loads $max_fanout]
foreach root $roots {
  if {[$root getNet] ne $scan_en_net} {
    $root connect $scan_en_net
  }
}
puts "scan_stitch: scan_en had [llength $loads] loads on its port net, [expr {$scan_stitch::serial - $first_buffer + 1}] buffers added"

# Write the chain list beside the checkpoint
# Names are written as in the Verilog netlist, without the database's escapes.
if {[info exists ::scan_chain_file]} {
  set chain_file $::scan_chain_file
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
} else {
  error "scan_stitch: set ::scan_chain_file or RESULTS_DIR for the chain list"
}
set stream [open $chain_file w]
puts $stream "chain\torder\tinstance"
dict for {k ordered} [lsort -stride 2 -integer -index 0 $chains] {
  set order 0
  foreach inst $ordered {
    puts $stream "$k\t$order\t[string map {\\ {}} [$inst getName]]"
    incr order
  }
}
close $stream
puts "scan_stitch: chain list in $chain_file"
