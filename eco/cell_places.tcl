# Cell places of a database

# List every cell, fill aside, by name with its master, location and orientation.
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
