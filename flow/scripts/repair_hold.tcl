# Hold repair with an SRAM margin

# The SRAMs' clock pins get more hold uncertainty for the repair alone, so that hold into
# the macros keeps its own margin, and the SDC's value comes back afterwards.
proc repair_hold_with_sram_margin {} {
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_register_clock"]
    set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] $sram_clock_pins
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    unset_clock_uncertainty -hold $sram_clock_pins
}
