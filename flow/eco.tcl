# Tomura-QM routed database procedures

# Note every cell's master, place and nets before an edit
proc cell_signature {inst} {
    set signature [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend signature [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $signature
}

proc eco_open {} {
    global eco_before
    remove_fillers
    set eco_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set eco_before [$inst getName] [cell_signature $inst]
    }
    global_route -start_incremental
}

# Legalize what the edit added or resized, take the wires off every net of a changed cell,
# and route those nets again. Cells that the edit left alone are locked while new cells
# find their sites, so that no untouched net loses its wires.
proc eco_close {fillers route_report} {
    global eco_before
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [cell_signature $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [cell_signature $inst]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: $changed cells new or changed, [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $route_report -bottom_routing_layer M1 -top_routing_layer $::top_signal_layer -verbose 1 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
    filler_placement $fillers
    global_connect
    check_placement
    return $changed
}

# Sort the cells that an edit touched by kind, write them to a file and return the counts.
# A cell counts once, under the first kind that fits: added, resized, threshold swap, moved, rewired.
proc eco_changes {file_name} {
    global eco_before
    set counts [dict create added 0 resized 0 threshold 0 moved 0 rewired 0 removed 0]
    set file [open $file_name w]
    puts $file "instance,change,before,after"
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        dict set present $name 1
        set after [cell_signature $inst]
        set master [lindex $after 0]
        if {![dict exists $eco_before $name]} {
            set kind added
            set before ""
        } else {
            set before [dict get $eco_before $name]
            if {$before eq $after} continue
            set old_master [lindex $before 0]
            regexp {^(.*)_ASAP7_75t_(\w+)$} $old_master -> old_base old_flavour
            regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> new_base new_flavour
            if {$old_base ne $new_base} {
                set kind resized
            } elseif {$old_flavour ne $new_flavour} {
                set kind threshold
            } elseif {[lrange $before 1 3] ne [lrange $after 1 3]} {
                set kind moved
            } else {
                set kind rewired
            }
            set before $old_master
        }
        dict incr counts $kind
        puts $file "$name,$kind,$before,$master"
    }
    dict for {name signature} $eco_before {
        if {![dict exists $present $name]} {
            dict incr counts removed
            puts $file "$name,removed,[lindex $signature 0],"
        }
    }
    close $file
    return $counts
}

# Count the DRC markers that a routing report lists
proc drc_markers {report} {
    set markers 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $file
    return $markers
}

# Extract the routed wires and load them at every corner of the session
proc extract_corners {spef_file corners} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $spef_file
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
}
