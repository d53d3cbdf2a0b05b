# Extracted parasitics by corner

# Extract the routed wires and read them at each corner. The rules are nominal, so each
# corner scales the capacitance by the spread of the kit's other rule sets, as sign-off
# does. The SPEF of each corner is left in the folder.
# The wires are extracted from the DEF in OpenROAD, as sign-off extracts them. The
# router's own extraction gave the clock trunk's wide wires 30% less resistance, and its
# clock reached the ingress port registers 0.1 ns early at the fast corner, which hid
# hold misses at those ports.
proc extract_nominal {rules folder} {
    write_def $folder/extract.def
    set ::env(EXTRACT_DEF) $folder/extract.def
    set ::env(EXTRACT_RULES) $rules
    set ::env(EXTRACT_SPEF) $folder/nominal.spef
    file delete $folder/nominal.spef
    if {[catch {exec openroad -no_splash -threads 4 -exit flow/scripts/extract_def.tcl > $folder/extract.log 2>@1}]} {
        error "extract: OpenROAD's extraction failed, see $folder/extract.log"
    }
    file delete $folder/extract.def
    if {![file exists $folder/nominal.spef]} {
        error "extract: no SPEF from OpenROAD's extraction, see $folder/extract.log"
    }
    return $folder/nominal.spef
}
proc extract_corners {rules folder} {
    extract_nominal $rules $folder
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
