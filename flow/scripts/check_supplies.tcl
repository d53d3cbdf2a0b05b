# Supply check

# Fail on a supply pin that is on no net, then on a grid shape that is cut off.
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    error "$floating supply pins are on no net"
}
check_power_grid -net VDD {*}$grid_check_options
check_power_grid -net VSS {*}$grid_check_options
