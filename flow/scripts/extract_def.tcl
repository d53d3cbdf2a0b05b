# Extraction of a routed DEF

set skip_liberty 1
source flow/scripts/read_libraries.tcl
read_def $::env(EXTRACT_DEF)

# Give each layer the resistance of the technology LEF
set stream [open $platform/lef/sg13g2_tech.lef]
set lef [read $stream]
close $stream
set tech [ord::get_db_tech]
set found 0
foreach chunk [lrange [split [string map {"\nLAYER " \x01} $lef] \x01] 1 end] {
    set name [lindex $chunk 0]
    set body [lindex [split [string map [list "\nEND $name" \x01] $chunk] \x01] 0]
    if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {\n\s*RESISTANCE\s+([\d.]+)\s*;} $body -> ohms]} {
        [$tech findLayer $name] setResistance $ohms
        incr found
    }
}
if {$found != 7} {
    error "extract: $found cut layers with a resistance in the technology LEF, 7 expected"
}

# Extract at the nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
