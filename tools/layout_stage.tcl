# Layout stage with run checks

# End the run in failure unless these checks pass, on top of the stops of --no-guess.
check_run $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
