# Tomura-QM memory placement

source flow/memories.tcl

proc place_memory {inst x y orientation} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]

    # Move the memory down onto the M4 tracks. Turned upside down, a bank's pins fall between
    # them and the router finds no access to any pin.
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set tracks [$grid getGridY]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set offset [expr {($centre - [lindex $tracks 0]) % $pitch}]
        lassign [$inst getLocation] left bottom
        $inst setLocation $left [expr {$bottom - $offset}]
        break
    }
    $inst setPlacementStatus FIRM
    set halo $::macro_halo
    set width [expr {round($halo * $micron)}]
    odb::dbBox_create $inst $width $width $width $width
}

set link_banks [find_memories fakeram7_2048x39 {u_link_bank\\?\[(\d)\\?\]}]
set free_banks [find_memories fakeram_256x128 {u_free_bank\\?\[(\d)\\?\]}]
set count_rams [find_memories fakeregfile_64x64 {u_count_ram\\?\[(\d)\\?\]}]
set flow_cache [find_memories fakeram_256x64 {(u_flow_cache)}]
if {[dict size $link_banks] != 4 || [dict size $free_banks] != 4 || [dict size $count_rams] != 2 || [dict size $flow_cache] != 1} {
    error "memories: expected 4 link banks, 4 free-list banks, 2 counter files and 1 flow cache"
}

set core [[ord::get_db_block] getCoreArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set free_width 16.72
set free_height 84.0
set link_width 20.33
set link_height 166.6

# Region 1: free-list banks in one row along the north, pin edges facing in pairs.
# MY turns a bank's pins east, R0 keeps them west; read data stays at the south end in both.
set x $core_left
foreach {west east} {0 1 2 3} {
    place_memory [dict get $free_banks $west] $x [expr {$core_top - $free_height}] MY
    set x [expr {$x + $free_width + $free_channel}]
    place_memory [dict get $free_banks $east] $x [expr {$core_top - $free_height}] R0
    set x [expr {$x + $free_width + $free_pair_gap}]
}

# Regions 2 and 4: link banks in pairs across a channel, address pins at the south end.
# R180 faces a bank's pins east and MX faces them west.
set region1_end $x
set fixed [expr {$region1_end - $core_left + 4 * $link_width + 2 * $link_channel}]
set rest [expr {$core_right - $core_left - $fixed}]
set region3_width [expr {$state_share * $rest}]
set region5_width [expr {$rest - $region3_width}]
if {$region5_width < 35.0} {
    error "memories: core too narrow for region 5 ([format %.1f $region5_width] um)"
}
set link_y [expr {$core_top - $link_height}]
place_memory [dict get $link_banks 0] $x $link_y R180
set x [expr {$x + $link_width + $link_channel}]
place_memory [dict get $link_banks 1] $x $link_y MX
set region3_start [expr {$x + $link_width}]
set x [expr {$region3_start + $region3_width}]
place_memory [dict get $link_banks 2] $x $link_y R180
set x [expr {$x + $link_width + $link_channel}]
place_memory [dict get $link_banks 3] $x $link_y MX
set region5_start [expr {$x + $link_width}]

# Region 5: flow cache at the east edge, counter files stacked west of it, all pins facing west
set cache_width 16.72
set cache_height 42.0
set count_width 8.36
set count_height 28.0
set count_gap 6.0
set x [expr {$core_right - $cache_width}]
place_memory [dict get $flow_cache u_flow_cache] $x [expr {$core_top - $cache_height}] R0
set x [expr {$x - $count_gap - $count_width}]
set y [expr {$core_top - $count_height}]
foreach index {1 0} {
    place_memory [dict get $count_rams $index] $x $y R0
    set y [expr {$y - $count_height - 2 * $macro_halo}]
}

# Hold the link channels to 60% so that the memory pins keep routing room. The blockages stop short
# of the rows' ends, which hold the endcaps, and the gaps between memory backs need none because the
# halos already leave them without rows.
set link_channels {}
foreach {west east} {0 1 2 3} {
    set left [expr {double([[[dict get $link_banks $west] getBBox] xMax]) / $micron + $macro_halo + 0.5}]
    set right [expr {double([[[dict get $link_banks $east] getBBox] xMin]) / $micron - $macro_halo - 0.5}]
    create_blockage -region [list $left $link_y $right $core_top] -max_density 60
    lappend link_channels [list $left $right]
}
