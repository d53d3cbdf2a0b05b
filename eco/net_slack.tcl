# Setup slack of each net's driver in the stepping's routed layout

set corners {slow}
source flow/scripts/read_corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_spef -corner slow $::env(SPEF)
read_sdc $::env(FUNC_SDC)

# Write the worst setup slack through each driven net
# The unused spare cells' outputs have no net and are counted apart.
set stream [open $::env(NET_SLACK) w]
set written 0
set open_outputs 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        incr open_outputs
        continue
    }
    puts $stream "[get_full_name $net] [get_property $pin slack_max]"
    incr written
}
close $stream
puts "net slack: $written nets written, $open_outputs outputs without a net"
if {$written == 0} {
    error "net slack: no net written"
}
