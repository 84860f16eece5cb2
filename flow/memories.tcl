# Tomura-QM memory queries

# Find each memory by its master and the index in its instance name
proc find_memories {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

# Return the x extent in um of the south pin regions 1, 3 and 5, from the placed memories
proc south_regions {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set banks [find_memories fakeram7_2048x39 {u_link_bank\\?\[(\d)\\?\]}]
    set edge {}
    foreach index {0 1 2 3} {
        set box [[dict get $banks $index] getBBox]
        dict set edge $index [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
    }
    return [list \
        1 [list [expr {double([$core xMin]) / $micron}] [lindex [dict get $edge 0] 0]] \
        3 [list [lindex [dict get $edge 1] 1] [lindex [dict get $edge 2] 0]] \
        5 [list [lindex [dict get $edge 3] 1] [expr {double([$core xMax]) / $micron}]]]
}
