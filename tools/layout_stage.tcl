# Layout stage with run checks

# End the run in failure unless these checks pass, on top of the stops of --no-guess.
# A stage may name messages that do not stop it.
set allowed {}
if {[info exists ::env(STAGE_ALLOW)] && $::env(STAGE_ALLOW) ne ""} {
    set allowed [list -allow $::env(STAGE_ALLOW)]
}
check_run {*}$allowed $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
