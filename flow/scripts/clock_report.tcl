# Clock tree figures at one corner

set corner $::env(CORNER)
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
    puts "FAIL clock report: unknown corner $corner"
    exit 1
}
puts "clock report: corner $corner, layout $::env(DEF)"

# Read the limits
set limits {}
set stream [open $::env(LIMITS)]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^\s*(insertion_ns|skew_ns|port_spread_ns)\s+([0-9]*\.?[0-9]+)\s*$} $line -> key value]} {
        puts "FAIL clock report: $::env(LIMITS):$number: line not understood: $line"
        exit 1
    }
    dict set limits $key $value
}
close $stream
foreach key {insertion_ns skew_ns port_spread_ns} {
    if {![dict exists $limits $key]} {
        puts "FAIL clock report: $::env(LIMITS) gives no $key"
        exit 1
    }
}

# Read the corner's libraries
set skip_liberty 1
source flow/scripts/read_libraries.tcl
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_[dict get $sram_views $corner].lib
}

# Read the layout and the clock
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read or make the parasitics
# A layout with wires and no SPEF for this corner is extracted here, so that a routed DEF is
# never timed from placement estimates.
set clock_net [[ord::get_db_block] findNet $::env(CLOCK_PORT)]
if {$clock_net eq "NULL"} {
    puts "FAIL clock report: no net $::env(CLOCK_PORT) in $::env(DEF)"
    exit 1
}
set spef [string map [list "{corner}" $corner] $::env(SPEF)]
if {$spef ne "" && [file exists $spef]} {
    puts "clock report: parasitics from $spef"
    read_spef $spef
} elseif {[$clock_net getWire] ne "NULL"} {
    puts "clock report: parasitics extracted from the routed layout"
    set spef [file rootname $::env(RESULT)].spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    puts "clock report: parasitics estimated from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Report nominal arrivals, because the 5% derates of the constraints are timing margins
# and not part of the tree.
unset_timing_derate
sta::find_timing_cmd 1

# Find the clock sinks
# The SRAMs' BIST clocks are tied low in their wrappers and carry no clock.
set sinks {}
set gate_pins {}
set flop_clock {}
set idle {}
foreach cell [get_lib_cells */*] {
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port direction] ne "input" || ![get_property $port is_clock]} {
            continue
        }
        set instances [get_cells -quiet -hierarchical -filter "ref_name == [get_name $cell]"]
        if {![llength $instances]} {
            continue
        }
        foreach pin [get_pins -of_objects $instances -filter "lib_pin_name == [get_name $port]"] {
            if {[string match *BIST_CLK [get_name $port]]} {
                lappend idle $pin
                continue
            }
            lappend sinks $pin
            if {![get_property $port is_register_clock]} {
                dict set gate_pins [get_full_name $pin] 1
            } elseif {![get_property $cell is_memory]} {
                dict set flop_clock [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
            }
        }
    }
}
puts "clock report: [llength $sinks] clock pins, [dict size $gate_pins] of them on clock gates,\
    [llength $idle] BIST clock pins left out"

# Measure each sink's arrival
proc arrival {pin min_max} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

set late {}
set early {}
set unclocked {}
foreach pin $sinks {
    set latest [arrival $pin max]
    set earliest [arrival $pin min]
    if {$latest eq "" || $earliest eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set late [get_full_name $pin] $latest
    dict set early [get_full_name $pin] $earliest
}
if {[llength $unclocked]} {
    puts "FAIL clock report: [llength $unclocked] clock pins see no clock, such as [lrange $unclocked 0 2]"
    exit 1
}
if {![dict size $late]} {
    puts "FAIL clock report: no clock pins"
    exit 1
}

# Find the latest and earliest sinks
# Skew is taken over the flip-flops and SRAMs, which the tree balances. A clock gate sits
# inside the tree, ahead of its own leaves, so its clock pin is reported apart.
proc extreme {arrivals compare {skip {}}} {
    set found ""
    foreach {name time} $arrivals {
        if {[dict exists $skip $name]} {
            continue
        }
        if {$found eq "" || [::tcl::mathop::$compare $time [dict get $arrivals $found]]} {
            set found $name
        }
    }
    return $found
}
set latest_sink [extreme $late >]
set earliest_sink [extreme $early <]
set earliest_leaf [extreme $early < $gate_pins]
set insertion_max [dict get $late $latest_sink]
set insertion_min [dict get $early $earliest_sink]
set skew [expr {$insertion_max - [dict get $early $earliest_leaf]}]
set gate_skew [expr {$insertion_max - $insertion_min}]
puts [format "clock report: latest %.3f ns at %s" $insertion_max $latest_sink]
puts [format "clock report: earliest %.3f ns at %s" $insertion_min $earliest_sink]
puts [format "clock report: earliest flip-flop or SRAM %.3f ns at %s" [dict get $early $earliest_leaf] $earliest_leaf]
puts [format "clock report: skew %.3f ns over flip-flops and SRAMs, %.3f ns with the clock gates" $skew $gate_skew]

# Find the port registers
# These are the flip-flops that a port feeds or that feed a port, through logic or not.
# Clock, reset, test and scan ports reach every flip-flop and are left out.
proc functional_ports {ports} {
    set kept {}
    foreach port $ports {
        if {![regexp {^(clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} [get_name $port]]} {
            lappend kept $port
        }
    }
    return $kept
}
set inputs [functional_ports [all_inputs]]
set outputs [functional_ports [all_outputs]]
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
        [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
    if {[get_property $pin is_port]} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flop_clock $name]} {
        dict set port_registers $name [dict get $late [dict get $flop_clock $name]]
    }
}
set port_arrivals [dict values $port_registers]
if {![llength $port_arrivals]} {
    puts "FAIL clock report: no port registers found from [llength $inputs] inputs and [llength $outputs] outputs"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set spread [expr {max([tcl::mathfunc::max {*}$port_arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$port_arrivals])}]
puts [format "clock report: %d port registers arrive at %.3f to %.3f ns, mean %.3f ns" [llength $port_arrivals] \
    [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $mean]

# Find the label table's offset
# The offset is the mean arrival at the table's data registers, those whose data pins its
# outputs reach, less the arrival at its clock pin. Every layout has one; only the fast
# speed grade builds it on purpose.
set tables [get_cells -quiet -filter "ref_name == $::env(TABLE_MACRO)"]
if {[llength $tables] != 1} {
    puts "FAIL clock report: found [llength $tables] label tables"
    exit 1
}
set table_clock {}
foreach pin [get_pins -of_objects $tables] {
    if {[dict exists $late [get_full_name $pin]]} {
        lappend table_clock [get_full_name $pin]
    }
}
set table_registers {}
foreach end [get_fanout -from [get_pins -of_objects $tables -filter "direction == output"] -endpoints_only -flat] {
    if {[get_property $end is_port]} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $end]]
    if {[dict exists $flop_clock $name]} {
        dict set table_registers $name [dict get $late [dict get $flop_clock $name]]
    }
}
if {[llength $table_clock] != 1 || ![dict size $table_registers]} {
    puts "FAIL clock report: [llength $table_clock] table clock pins, [dict size $table_registers] table data registers"
    exit 1
}
set table_arrival [dict get $late [lindex $table_clock 0]]
set register_arrivals [dict values $table_registers]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set offset [expr {$register_mean - $table_arrival}]
puts [format "clock report: label table clock pin at %.3f ns, its %d data registers at %.3f to %.3f ns, offset %.3f ns" \
    $table_arrival [llength $register_arrivals] [tcl::mathfunc::min {*}$register_arrivals] \
    [tcl::mathfunc::max {*}$register_arrivals] $offset]

# Compare with the limits
set results [open $::env(RESULT) w]
set failed 0
foreach {key figure description} [list \
        insertion_ns $insertion_max "insertion delay, latest sink" \
        skew_ns $skew "skew over flip-flops and SRAMs" \
        port_spread_ns $spread "port registers, farthest from their mean"] {
    set limit [dict get $limits $key]
    set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    set line [format "%s %s %s: %.3f ns, limit %.3f ns" $verdict $corner $description $figure $limit]
    puts $line
    puts $results $line
}
puts $results [format "figures %s insertion_max %.3f insertion_min %.3f skew %.3f gate_skew %.3f port_spread %.3f table_offset %.3f" \
    $corner $insertion_max $insertion_min $skew $gate_skew $spread $offset]
close $results
exit [expr {$failed > 0}]
