# Functional ECO: status counters cleared on read

source eco/read_change.tcl
source flow/scripts/cell_log.tcl
source eco/cell_places.tcl
source eco/report_clear_nets.tcl
puts "eco2: clock period [get_property [get_clocks clk] period] ns"

# Note every start cell
set start [cell_places $block]
log_cells start

# Find the registers by name
# Names are matched without the netlist's escapes, and each register must have exactly
# the bits that the RTL gives it. Tie cells of a flip-flop's pins share its name.
set registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^(.*)\[(\d+)\]\$_DFF} [string map {\\ ""} [$inst getName]] -> name bit]} {
        dict set registers $name $bit $inst
    } elseif {[regexp {^(.*)\$_DFF} [string map {\\ ""} [$inst getName]] -> name]} {
        dict set registers $name 0 $inst
    }
}
proc register_bits {name width} {
    global registers
    if {![dict exists $registers $name] || [dict size [dict get $registers $name]] != $width} {
        error "eco2: register $name with $width bits not found"
    }
    return [lmap bit [lsort -integer [dict keys [dict get $registers $name]]] {dict get $registers $name $bit}]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Add a cell beside a place, with its inputs and output net
# Each input is a net. The output net is made here unless one is given.
set added {}
proc add_cell {master name place inputs {output ""}} {
    global block added
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco2: cell $name of $master not made"
    }
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    if {$output eq ""} {
        set output [odb::dbNet_create $block ${name}_out]
    }
    foreach term [$cell getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $output
        }
    }
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
    lappend added $cell
    return $output
}
proc place_of {insts} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    return [list [expr {round([::tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([::tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Find the counters, their increments and the decode registers
set state [register_bits u_ctrl.state 3]
set opcode [register_bits u_ctrl.opcode 4]
set address [register_bits u_ctrl.address 10]
set counters [list u_ctrl.ctrl_refused [register_bits u_ctrl.ctrl_refused 16]]
for {set n 0} {$n < 8} {incr n} {
    lappend counters u_ig$n.errors [register_bits u_ig$n.errors 16]
    lappend counters u_out$n.drops [register_bits u_out$n.drops 16]
}
# Take a register's value from a net with room for one more load
# The Liberty fanout limit is 8. Where the output net is full, a buffer on it gives the
# same value. Where no buffer has room either, a new buffer takes over the scan-in load
# of the output net, because the shift path has slack to spare, and gives its value.
proc tap {inst} {
    set output [pin_net $inst Q]
    set best $output
    foreach term [$best getITerms] {
        set load [$term getInst]
        if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
            continue
        }
        set copy [pin_net $load X]
        if {[loads $copy] < [loads $best]} {
            set best $copy
        }
    }
    if {[loads $best] < 8} {
        return $best
    }
    foreach term [$output getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCD"} {
            set name eco2_tap_[llength $::added]
            set copy [add_cell sg13g2_buf_1 $name [place_of [list $inst]] [list A $output]]
            $term disconnect
            $term connect $copy
            puts "eco2: [$inst getName] tapped through $name, which drives [[$term getInst] getName]/SCD"
            return $copy
        }
    }
    error "eco2: no net with room for [$inst getName]"
}
proc loads {net} {
    return [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]]
}

# Decode the clear in the control unit
# A read clears at the edge that ends phase 11 of the execute cell time, with opcode 4
# and a counter address: 0x08, 0x10 + N or 0x18 + N. Every counter address is readable,
# so such a read has no error. The phase registers' outputs are at the fanout limit, so
# the end of phase 11 is taken from the state register instead. The execute state is
# state 2 and moves to state 3 at that edge and at no other, so with the state at 2 the
# next value of state bit 0 is 1 exactly in phase 11.
lassign $state s0 s1 s2
set place [place_of $state]
set state_1_low [add_cell sg13g2_inv_1 eco2_state_1_low $place [list A [tap $s1]]]
set execute [add_cell sg13g2_nor3_1 eco2_execute $place [list A [tap $s2] B [tap $s0] C $state_1_low]]
set execute_end [add_cell sg13g2_and2_1 eco2_execute_end $place [list A $execute B [pin_net $s0 D]]]

lassign $opcode o0 o1 o2 o3
set place [place_of $opcode]
set opcode_2_low [add_cell sg13g2_inv_1 eco2_opcode_2_low $place [list A [tap $o2]]]
set register_read [add_cell sg13g2_nor4_1 eco2_register_read $place \
    [list A [tap $o0] B [tap $o1] C $opcode_2_low D [tap $o3]]]

set place [place_of $address]
lassign [lrange $address 6 9] a6 a7 a8 a9
set address_high_low [add_cell sg13g2_nor4_1 eco2_address_high_low $place \
    [list A [tap $a6] B [tap $a7] C [tap $a8] D [tap $a9]]]
set read_edge_high [add_cell sg13g2_and3_1 eco2_read_edge_high $place \
    [list A $execute_end B $register_read C $address_high_low]]
set read_edge [add_cell sg13g2_nor2b_1 eco2_read_edge $place [list A [tap [lindex $address 5]] B_N $read_edge_high]]
set bit_low {}
set bit_high {}
for {set bit 0} {$bit < 5} {incr bit} {
    set low [add_cell sg13g2_inv_1 eco2_address_${bit}_low $place [list A [tap [lindex $address $bit]]]]
    lappend bit_low $low
    lappend bit_high [add_cell sg13g2_inv_1 eco2_address_${bit}_high $place [list A $low]]
}
set group_refused [add_cell sg13g2_and3_1 eco2_group_refused $place \
    [list A $read_edge B [lindex $bit_low 4] C [lindex $bit_high 3]]]
set group_errors [add_cell sg13g2_and3_1 eco2_group_errors $place \
    [list A $read_edge B [lindex $bit_high 4] C [lindex $bit_low 3]]]
set group_drops [add_cell sg13g2_and3_1 eco2_group_drops $place \
    [list A $read_edge B [lindex $bit_high 4] C [lindex $bit_high 3]]]
set select {}
for {set n 0} {$n < 8} {incr n} {
    set literals {}
    foreach bit {0 1 2} pin {A B C} {
        lappend literals $pin [lindex [expr {($n >> $bit) & 1 ? $bit_high : $bit_low}] $bit]
    }
    lappend select [add_cell sg13g2_and3_1 eco2_select_$n $place $literals]
}
set clear [dict create u_ctrl.ctrl_refused \
    [add_cell sg13g2_and2_1 eco2_clear_refused $place [list A $group_refused B [lindex $select 0]]]]
for {set n 0} {$n < 8} {incr n} {
    dict set clear u_ig$n.errors \
        [add_cell sg13g2_and2_1 eco2_clear_errors_$n $place [list A $group_errors B [lindex $select $n]]]
    dict set clear u_out$n.drops \
        [add_cell sg13g2_and2_1 eco2_clear_drops_$n $place [list A $group_drops B [lindex $select $n]]]
}

# Load each counter at the clear edge
# A bit that the clear edge's increment sets takes a multiplexer, and every other bit a
# gate that forces it to 0. The ingress breach at that edge is the breach flag's next
# value while the flag is low, because phase 11 is never beat 0. No control cell starts
# in phase 11, so ctrl_refused loads 0. The drop counter loads the registered increment,
# which has 7 bits.
proc load_bit {counter bit clear_net increment} {
    set inst [lindex [dict get $::counters $counter] $bit]
    set d_term [$inst findITerm D]
    set next [$d_term getNet]
    $d_term disconnect
    set name eco2_[string map {. _} $counter]_$bit
    set output [odb::dbNet_create $::block ${name}_out]
    set place [$inst getLocation]
    if {$increment eq ""} {
        add_cell sg13g2_nor2b_1 $name $place [list A $clear_net B_N $next] $output
    } else {
        add_cell sg13g2_mux2_1 $name $place [list A0 $next A1 $increment S $clear_net] $output
    }
    $d_term connect $output
}
for {set bit 0} {$bit < 16} {incr bit} {
    load_bit u_ctrl.ctrl_refused $bit [dict get $clear u_ctrl.ctrl_refused] ""
}
for {set n 0} {$n < 8} {incr n} {
    set seen [register_bits u_ig$n.breach_seen 1]
    set breach [add_cell sg13g2_nor2b_1 eco2_u_ig${n}_breach [$seen getLocation] \
        [list A [tap $seen] B_N [pin_net $seen D]]]
    load_bit u_ig$n.errors 0 [dict get $clear u_ig$n.errors] $breach
    for {set bit 1} {$bit < 16} {incr bit} {
        load_bit u_ig$n.errors $bit [dict get $clear u_ig$n.errors] ""
    }
    set increment [register_bits u_out$n.drop_increment 7]
    for {set bit 0} {$bit < 16} {incr bit} {
        load_bit u_out$n.drops $bit [dict get $clear u_out$n.drops] [expr {$bit < 7 ? [tap [lindex $increment $bit]] : ""}]
    }
}
puts "eco2: [llength $added] cells added for the change"
log_cells change

# Legalize with the start cells locked
remove_fillers
global_route -start_incremental
proc lock_start_cells {} {
    global block start
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Stop if a step has moved, resized or removed a start cell
proc check_start_cells {step} {
    global block start
    set changed {}
    dict for {name place} [cell_places $block] {
        if {[dict exists $start $name] && [dict get $start $name] ne $place} {
            lappend changed "$name [dict get $start $name] -> $place"
        }
    }
    set removed [expr {[dict size $start] - [llength [lmap name [dict keys $start] {
        expr {[$block findInst $name] ne "NULL" ? 1 : [continue]}}]]}]
    puts "eco2: $step: [llength $changed] start cells changed, $removed removed"
    if {[llength $changed] || $removed} {
        error "eco2: $step changed start cells: [lrange $changed 0 9]"
    }
}
set locked [lock_start_cells]
detailed_placement
unlock $locked
check_start_cells legalization

# Buffer the clear nets
# Only the new nets may be repaired. Every other net and every start cell is held, so
# that the repair of slew, capacitance and fanout adds buffers on the clear nets alone.
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
foreach net [dict values $clear] {
    unset_dont_touch [get_nets [$net getName]]
}
estimate_parasitics -placement
set locked [lock_start_cells]
repair_design
unlock $locked
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
log_cells buffer_clear
check_start_cells repair
set locked [lock_start_cells]
detailed_placement
unlock $locked
check_start_cells legalization
check_placement -verbose

# Place the spare clusters
# Every cell of the start and of the change is locked, and a cell that the legalizer
# moves stops the run.
source eco/spare_cells.tcl
set before [cell_places $block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set spares [place_spares $block $::env(SPARE_PITCH) $::env(SPARE_MACRO_MARGIN) $::env(SPARE_CHANNEL_INSET) \
    $::env(SPARE_MERGE)]
detailed_placement
unlock $locked
set moved [lmap {name place} [cell_places $block] {
    expr {[dict exists $before $name] && [dict get $before $name] ne $place ? $name : [continue]}
}]
puts "eco2: spare cells: [llength $spares] placed, [llength $moved] cells of the start or the change moved"
if {[llength $moved]} {
    error "eco2: the spare cells moved [lrange $moved 0 9]"
}
check_start_cells spare_cells
log_cells spare_cells
check_placement -verbose

# Route the touched nets again
# A net is touched when a new cell uses it. Its old wiring is removed, and the router
# routes it again within the unchanged wires of the others.
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco2: [dict size $touched] nets routed again"
global_route -end_incremental

# Hold every other wire
# With every net held, the route ended with 345 shorts and spacing faults, and with every
# clock net held it ended with 22, so the wires over and beside a new cell may move.
source eco/hold_nets.tcl
set held [hold_nets eco2 $touched [expr {round($::env(ECO2_FREE_MARGIN) * $dbu)}]]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] end] \
    -output_drc $stage_dir/route_drc.rpt -verbose 1
log_cells detailed_route
release_nets $held

# Mend antenna and spacing faults that the route left
# Diodes go beside the gates with every placed cell locked, and the router then routes
# the faulty and the diodes' nets again.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    detailed_route -check_only -output_drc $stage_dir/route_check.rpt -verbose 0
    set stream [open $stage_dir/route_check.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    puts "eco2: mend round $round: $antennas antenna violations, $markers router violations"
    if {!$antennas && !$markers} {
        break
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {$antennas} {
        repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
        log_cells antennas
    }
    unlock $locked
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] end] \
        -output_drc $stage_dir/route_drc.rpt -verbose 1
}
check_start_cells routing
filler_placement $::env(FILL_CELLS)
global_connect

# Check the database, and write it with the touched nets
set eco_prefix eco2
source eco/check_change.tcl
set stream [open $stage_dir/clear_nets.txt w]
dict for {counter net} $clear {
    puts $stream "$counter [$net getName]"
}
close $stream

# Time the extracted wires
extract_corners $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $stage_dir
report_corners eco2 $stage_dir
report_clear_nets eco2 $stage_dir $clear
