# Check a changed and routed database, and write it with the nets that the change touched
# Sourced at the top level of a change script, which sets eco_prefix, stage_dir and touched.

check_placement -verbose
set grid_check_options {}
source flow/scripts/check_supplies.tcl
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "$eco_prefix: antenna violations $antennas"
detailed_route -check_only -output_drc $stage_dir/route_check.rpt -verbose 0
set stream [open $stage_dir/route_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "$eco_prefix: router violations $markers"

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
set stream [open $stage_dir/touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
