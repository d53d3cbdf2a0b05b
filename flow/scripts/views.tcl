# Hand-off views

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/scripts/read_corners.tcl
read_db $::env(INPUT_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Read the constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the model, so
# the model is written from a copy without those lines.
set stream [open $::env(FUNC_SDC)]
set lines [split [read $stream] \n]
close $stream
set model_sdc [file dirname $views_dir]/views_model_$corner.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}] \n]
close $stream
set ::clock_tree_built 1
read_sdc $model_sdc

# Extract the corner's parasitics
# The rules are nominal, so the capacitance is scaled by the corner's share of the kit's
# spread, as in the routing stage.
source flow/scripts/extract_corners.tcl
set extract_dir [file dirname $views_dir]/views_extract_$corner
file mkdir $extract_dir
set nominal [extract_nominal $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $extract_dir]
set spef_file $views_dir/$::env(DESIGN)_$corner.spef
set stream [open $nominal]
set spef [read $stream]
close $stream
file delete $nominal
set scale [dict get [list slow $::env(RC_SCALE_SLOW) fast $::env(RC_SCALE_FAST)] $corner]
if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" spef]} {
    error "views: the extracted SPEF has no capacitance unit of 1 PF"
}
set stream [open $spef_file w]
puts -nonewline $stream $spef
close $stream
unset spef
read_spef $spef_file
puts "views: $spef_file"

# Write the timing model
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner $views_dir/$::env(DESIGN)_$corner.lib
puts "views: $views_dir/$::env(DESIGN)_$corner.lib"

# Write the abstract once
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN).lef
    puts "views: $views_dir/$::env(DESIGN).lef"
}
