# Tomura-QM functional ECO procedures

# Spare cells: one group at each point of a fixed grid over the standard-cell area, about 1% of
# the placed cells in all. The kit has no multiplexer cell, so the group's AO22 with one of its
# inverters serves as the 2:1 mux.
set spare_group {NAND2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI22x1 AO22x1 DFFHQNx1}
set spare_share 0.01
# Hold margin of the new paths in both modes (ps), as the timing rounds use
set eco1_hold_margin 3.0
# Setup margin of the new paths before routing, on the start's extraction and unrouted new nets (ps)
set eco1_setup_margin 15.0

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The nets that carry a net's value through buffers and inverter pairs (hold buffers and delay
# cells left out), each with its depth in the tree
proc buffered_copies {net {depth_limit 99}} {
    set found [list [list $net 0]]
    set seen [list $net]
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current depth parity
        set queue [lrange $queue 1 end]
        if {$depth >= $depth_limit} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUFx} $master]} {
                set next_parity $parity
            } elseif {[regexp {^INVx} $master]} {
                set next_parity [expr {1 - $parity}]
            } else {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || $output in $seen} continue
            lappend seen $output
            if {$next_parity == 0} {
                lappend found [list $output [expr {$depth + 1}]]
            }
            lappend queue [list $output [expr {$depth + 1}] $next_parity]
        }
    }
    return $found
}

# Of a net and its buffered copies down to a depth, the one whose driver lies nearest to a point
proc nearest_copy {net x y {depth_limit 99}} {
    set best $net
    set best_distance inf
    foreach entry [buffered_copies $net $depth_limit] {
        set copy [lindex $entry 0]
        set driver [driver_of $copy]
        if {$driver eq ""} {
            set bterms [$copy getBTerms]
            if {![llength $bterms]} continue
            set box [[lindex $bterms 0] getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
        } else {
            lassign [inst_center [$driver getInst]] cx cy
            set dx [expr {$cx - $x}]
            set dy [expr {$cy - $y}]
        }
        set distance [expr {abs($dx) + abs($dy)}]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    return $best
}

# Move an input pin of a new cell onto the copy of its net nearest to the cell
proc tap_nearest {iterm {depth_limit 99}} {
    set net [$iterm getNet]
    lassign [inst_center [$iterm getInst]] x y
    set copy [nearest_copy [root_of $net] $x $y $depth_limit]
    if {$copy ne $net} {
        $iterm disconnect
        $iterm connect $copy
    }
    return $copy
}

# Follow a net back through buffers to the net of its first driver that is not a buffer
proc root_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Register or plain cell instances of the start, by name; stop if one is missing
proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: $name is not in the stepping's layout"
    }
    return $inst
}

# Whether a clock pin's net comes from a clock gate, through the tree's buffers and inverters
proc gated_clock {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The start's scan flops on the core clock's ungated tree
proc core_scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_of $inst] ne "clk" || [gated_clock [[$inst findITerm CLK] getNet]]} continue
        lappend flops $inst
    }
    return $flops
}

# Walk each chain from its scan_out port back to its scan_in port: chain number, flops in shift order
proc scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain <= $::clk_chains} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set flops {}
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            # repair left buffers and inverter pairs on some scan nets
            if {[regexp {^(BUFx|HB|INVx)} [[$inst getMaster] getName]]} {
                set net [[$inst findITerm A] getNet]
                continue
            }
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                error "eco1: chain $chain passes through [$inst getName]"
            }
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SI] getNet]
            if {[llength [$net getBTerms]]} break
        }
        dict set chains $chain $flops
    }
    return $chains
}

# Clock arrival at a clock pin, the mean of its early and late arrival at a corner (ps)
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "eco1: no clock arrival at [get_full_name $pin]"
}

# Threshold swaps on the worst path to each of the given ends under the margin at SS: each cell on
# it steps one threshold down (RVT to LVT, LVT to SLVT). A swap keeps the cell's footprint, place
# and pins. Cells under dont_touch stay. Returns the number of swaps.
proc swap_end_cones {ends margin passes} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [find_timing_paths -to $ends -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$margin * 1e-12}] -scenes SS]
        set chosen [dict create]
        foreach path_end $paths {
            foreach pin [[$path_end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
                set master [[$inst getMaster] getName]
                if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
                    dict set chosen [$inst getName] ${stem}L
                } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
                    dict set chosen [$inst getName] ${stem}SL
                }
            }
        }
        set swaps 0
        dict for {name master} $chosen {
            set cell [get_lib_cells -quiet */$master]
            if {[llength $cell] == 0} continue
            replace_cell [get_cells $name] [lindex $cell 0]
            incr swaps
        }
        set total [expr {$total + $swaps}]
        set worst inf
        foreach path_end [find_timing_paths -to $ends -path_delay max -group_path_count 1 -scenes SS] {
            set worst [ps [$path_end slack]]
        }
        puts [format "Threshold pass %d: %d new-path ends under %.1f ps, %d cells swapped; worst new-path end %.1f ps" \
            $pass [llength $paths] $margin $swaps $worst]
        if {$swaps == 0} break
    }
    return $total
}

# Grid points off the macros and their halos for the spare groups: of the pitches from 10.8 by
# 8.1 um up in steps of 5%, at the grid's own aspect ratio, the one whose point count comes nearest
# to the wanted number of groups. Returns the pitch in um and the points in database units.
proc spare_grid {groups} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [dbu [expr {$::macro_halo + 2.0}]]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set best {}
    for {set step 0} {$step <= 40} {incr step} {
        set scale [expr {1.0 + 0.05 * $step}]
        set pitch_x [expr {round(10.8 * $scale / $::site_width) * $::site_width}]
        set pitch_y [expr {round(8.1 * $scale / $::row_height) * $::row_height}]
        set points {}
        for {set y [expr {[$core yMin] + [dbu $pitch_y] / 2}]} {$y < [$core yMax] - [dbu 2]} {incr y [dbu $pitch_y]} {
            for {set x [expr {[$core xMin] + [dbu $pitch_x] / 2}]} {$x < [$core xMax] - [dbu 2]} {incr x [dbu $pitch_x]} {
                set inside 0
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    lappend points [list $x $y]
                }
            }
        }
        set miss [expr {abs([llength $points] - $groups)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $pitch_x $pitch_y $points]
        }
    }
    return [lrange $best 1 end]
}
