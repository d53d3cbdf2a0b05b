# Extracted parasitics by corner

# Extract the routed wires and read them at each corner. The rules are nominal, so each
# corner scales the capacitance by the spread of the kit's other rule sets, as sign-off
# does. The SPEF of each corner is left in the folder.
proc extract_corners {rules folder} {
    extract_parasitics -ext_model_file $rules
    write_spef $folder/nominal.spef
    set stream [open $folder/nominal.spef]
    set spef [read $stream]
    close $stream
    foreach corner {slow fast} scale [list $::env(RC_SCALE_SLOW) $::env(RC_SCALE_FAST)] {
        if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} {
            error "extract: the extracted SPEF has no capacitance unit of 1 PF"
        }
        set stream [open $folder/$corner.spef w]
        puts -nonewline $stream $scaled
        close $stream
        read_spef -corner $corner $folder/$corner.spef
    }
    file delete $folder/nominal.spef
}
