# Tomura-QM faster speed grade: settings and procedures of the timing rounds at 1,000 ps.
# Sourced after flow/settings.tcl and flow/eco.tcl, whose stepping settings stay as they are.

set grade_period 1000
# Every round repairs hold to this margin in both modes. Sign-off read hold 0.7 ps worse than
# the layout's extraction at the stepping, so the margin covers that gap several times over.
set grade_hold_margin 3.0
# Setup is aimed this far past zero on the layout's extraction
set grade_setup_margin 5
# Added and moved cells of all rounds together, from the base layout, over sign-off's placed cells
set grade_cell_budget 0.03
# A round stops before it reaches this share, so that the budget is never spent
set grade_round_stop 0.029
# The power grid's layers that sign-off's frozen check compares; the round compares the rest
set grade_frozen_layers {V7 M8 V8 M9}
# A register path whose cells lie further apart than this in all counts as one of long wires (um);
# the die's half perimeter is 502 um
set grade_long_path 400

# Cells that sign-off counts as placed: every instance but fillers, taps and macros
proc counted_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        return 0
    }
    return [expr {![string match TAPCELL* [$master getName]]}]
}

# Load the constraints of a mode at the grade's period. Mode shift holds the resets and
# scan_mode by case analysis, which mode func must take off again.
proc grade_mode {mode} {
    global sdc_file shift_sdc_file grade_period
    catch {unset_case_analysis [get_ports {scan_en scan_mode rst_n ring_rst_n}]}
    if {$mode eq "shift"} {
        read_sdc $shift_sdc_file
    } else {
        set ::clk_period $grade_period
        catch {unset ::ring_period}
        read_sdc $sdc_file
    }
    set_propagated_clock [all_clocks]
    set ::grade_current_mode $mode
}

proc ps {seconds} {
    return [expr {1e12 * $seconds}]
}

# Setup WNS and TNS at SS in mode func, hold WNS at FF in both modes, and the memory pins' hold at FF
proc grade_figures {} {
    grade_mode shift
    set shift_hold [ps [sta::worst_slack_cmd min]]
    grade_mode func
    set setup_wns [ps [sta::worst_slack_cmd max]]
    set setup_tns [ps [sta::total_negative_slack_cmd max]]
    set hold [ps [sta::worst_slack_cmd min]]
    set memory_hold [memory_hold_slack]
    return [list $setup_wns $setup_tns $hold $shift_hold $memory_hold]
}

proc grade_figures_line {label figures} {
    lassign $figures setup_wns setup_tns hold shift_hold memory_hold
    return [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps func, %.1f ps shift at FF; memory pins' hold %.1f ps at FF" \
        $label $setup_wns $setup_tns $hold $shift_hold $memory_hold]
}

# Worst hold slack at the macros' input pins, at the fast corner, in the current mode
proc memory_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked]} {
                set name [[$iterm getMTerm] getName]
                if {$name ni {clk wclk rclk}} {
                    lappend pins [get_pins "[$inst getName]/$name"]
                }
            }
        }
    }
    return $pins
}

proc memory_hold_slack {} {
    set worst ""
    foreach path_end [find_timing_paths -to [memory_pins] -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set worst [ps [$path_end slack]]
    }
    return $worst
}

# The cells between each macro input pin and the point where its paths split: the buffers and
# delay cells that hold repair put in front of the pin, each driving that chain alone
proc memory_hold_chains {} {
    set chain {}
    foreach pin [memory_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
            lappend chain [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lsort -unique $chain]
}

# Sort the failing setup ends by cause, in the current mode at SS, and print each group
proc failing_causes {label} {
    set banks [get_cells -filter "ref_name == fakeram7_2048x39" *]
    set groups [dict create]
    set rows {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -scenes SS] {
        set end_pin [$path_end pin]
        set end_name [get_full_name $end_pin]
        set start [$path_end startpoint]
        set start_name [get_full_name $start]
        set slack [ps [$path_end slack]]
        set end_inst [sta::sta_to_db_pin $end_pin]
        set start_inst [sta::sta_to_db_pin $start]
        set length [path_wire $path_end]
        # A port has no instance terminal in the database
        if {$end_inst eq "NULL" || $start_inst eq "NULL"} {
            set cause port
        } elseif {[[[$end_inst getInst] getMaster] isBlock]} {
            set cause memory
        } elseif {[[[$start_inst getInst] getMaster] isBlock]} {
            set cause next_head
        } elseif {[string match u_enqueue.* $start_name] && [string match u_enqueue.* $end_name]} {
            set cause admission
        } elseif {$length > $::grade_long_path} {
            set cause wire
        } else {
            set cause logic
        }
        if {![dict exists $groups $cause]} {
            dict set groups $cause [list 0 0.0 $slack $end_name $start_name $length]
        }
        lassign [dict get $groups $cause] count total worst worst_end worst_start worst_length
        incr count
        set total [expr {$total + $slack}]
        if {$slack < $worst} {
            lassign [list $slack $end_name $start_name $length] worst worst_end worst_start worst_length
        }
        dict set groups $cause [list $count $total $worst $worst_end $worst_start $worst_length]
        lappend rows [list $cause $slack $length $end_name $start_name]
    }
    puts "Causes ($label): failing setup ends at SS"
    puts [format "  %-10s %7s %10s %8s %8s  %s" cause ends TNS WNS wire "worst end (start)"]
    foreach cause {memory next_head admission port wire logic} {
        if {![dict exists $groups $cause]} {
            puts [format "  %-10s %7d %10.1f %8s %8s" $cause 0 0.0 - -]
            continue
        }
        lassign [dict get $groups $cause] count total worst worst_end worst_start worst_length
        puts [format "  %-10s %7d %10.1f %8.1f %6.0fum  %s (%s)" $cause $count $total $worst $worst_length $worst_end $worst_start]
    }
    return $rows
}

# Manhattan length of a path's wires: the distance between the cells of consecutive pins, in um
proc path_wire {path_end} {
    set block [ord::get_db_block]
    set length 0
    set previous ""
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            set previous ""
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$previous ne ""} {
            lassign $previous px py
            set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# The supply nets' special wiring on every layer that the frozen check leaves out, one sorted
# line for each shape: net, layer or via, and the box in database units
proc supply_wiring {} {
    global grade_frozen_layers
    set lines {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
                    set name [$via getName]
                    if {[[$via getTopLayer] getName] in $grade_frozen_layers} continue
                } else {
                    set layer [[$box getTechLayer] getName]
                    set name wire
                    if {$layer in $grade_frozen_layers} continue
                }
                lappend lines "[$net getName] $layer $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        if {[$net getWire] ne "NULL"} {
            lappend lines "[$net getName] routed-wire"
        }
    }
    return [lsort $lines]
}

proc write_supply_wiring {file_name} {
    set lines [supply_wiring]
    set file [open $file_name w]
    puts $file [join $lines \n]
    close $file
    return [llength $lines]
}

# Compare the supply wiring below the frozen layers with the base layout's list; stop on any difference
proc check_supply_wiring {base_file label} {
    set file [open $base_file]
    set base [split [string trimright [read $file] \n] \n]
    close $file
    set now [supply_wiring]
    if {$base eq $now} {
        puts "Supply wiring ($label): [llength $now] shapes below the frozen layers, equal to the base layout"
        return
    }
    set missing {}
    set extra {}
    foreach line $base { dict set in_base $line 1 }
    foreach line $now { dict set in_now $line 1 }
    foreach line $base {
        if {![dict exists $in_now $line]} { lappend missing $line }
    }
    foreach line $now {
        if {![dict exists $in_base $line]} { lappend extra $line }
    }
    puts "Supply wiring ($label): [llength $missing] base shapes missing, [llength $extra] new"
    foreach line [lrange $missing 0 4] { puts "  missing: $line" }
    foreach line [lrange $extra 0 4] { puts "  new: $line" }
    error "grade: the supply nets' wiring below M8 differs from the base layout ($label)"
}

# Whether a cell changed since eco_open, and how: none, threshold (same footprint and place,
# so its wires stay), or other (added, resized, moved or rewired)
proc grade_change {inst} {
    global eco_before
    set name [$inst getName]
    if {![dict exists $eco_before $name]} {
        return other
    }
    set before [dict get $eco_before $name]
    set after [cell_signature $inst]
    if {$before eq $after} {
        return none
    }
    regexp {^(.*)_ASAP7_75t_\w+$} [lindex $before 0] -> old_base
    regexp {^(.*)_ASAP7_75t_\w+$} [lindex $after 0] -> new_base
    if {$old_base eq $new_base && [lrange $before 1 end] eq [lrange $after 1 end]} {
        return threshold
    }
    return other
}

# Legalize the cells that the round added or resized; every other cell stays where it is
proc grade_place {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[grade_change $inst] ne "other" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Route again the nets of every cell that was added, resized, moved or rewired. A threshold
# swap keeps the cell's footprint and pins, so its wires stay as they are.
proc grade_route {fillers route_report} {
    set touched [dict create]
    set changed 0
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set change [grade_change $inst]
        if {$change eq "threshold"} {
            incr swapped
        }
        if {$change ne "other"} continue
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
    puts "ECO: in the routing session $swapped threshold swaps keep their wires; $changed cells new or changed, [dict size $touched] nets to route again"
    global_route -end_incremental
    if {[dict size $touched] > 0} {
        grade_detailed_route $route_report
        # Where the router leaves markers, take the wires of every net and cell that they name
        # off and route again on the kept global routes, up to twice
        for {set retry 1} {$retry <= 2 && [drc_markers $route_report] > 0} {incr retry} {
            set nets [marker_nets $route_report]
            foreach net $nets {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "ECO: [drc_markers $route_report] markers; routing [llength $nets] nets again (retry $retry)"
            grade_detailed_route $route_report
        }
    } else {
        close [open $route_report w]
    }
    filler_placement $fillers
    global_connect
    check_placement
}

# Threshold swaps on the failing cones: in each pass every cell on the worst path to each end
# under the margin at SS steps one threshold down (RVT to LVT, LVT to SLVT). Cells held by
# dont_touch (macros, the clock tree, the memory pins' hold chains) stay. A swap keeps the cell's
# footprint and pins. Returns the number of swaps.
proc swap_failing_cones {margin passes} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$margin * 1e-12}] -scenes SS]
        set chosen [dict create]
        foreach path_end $ends {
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
        puts [format "Threshold pass %d: %d ends under %.1f ps, %d cells swapped; setup WNS %.1f ps, TNS %.1f ps" \
            $pass [llength $ends] $margin $swaps [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]]]
        if {$swaps == 0} break
    }
    return $total
}

# The next larger drive of a cell's function at the same threshold, or "" if none is allowed
proc next_drive {master} {
    if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} $master -> function whole fraction fast vt]} {
        return ""
    }
    set strength [expr {double($whole) + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
    set best ""
    set best_strength 0
    foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {![regexp {^.+?x(\d+)(p\d+)?(f?)_ASAP7_75t_\w+$} $name -> w f q]} continue
        set s [expr {double($w) + ($f eq "" ? 0 : double("0.[string range $f 1 end]"))}]
        set barred 0
        foreach pattern $::dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred || $s <= $strength} continue
        if {$best eq "" || $s < $best_strength} {
            set best $name
            set best_strength $s
        }
    }
    return $best
}

proc end_slack {pin} {
    return [get_property $pin slack_max]
}

# Each row's cells as intervals in database units, so that a larger drive is taken only where
# it fits at the cell's own place and nothing has to move
proc row_map {} {
    global grade_rows
    set grade_rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
            dict lappend grade_rows $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
}

proc fits_in_place {name master} {
    global grade_rows
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + [[[ord::get_db] findMaster $master] getWidth]}]
    set core [[ord::get_db_block] getCoreArea]
    if {$x1 > [$core xMax]} {
        return 0
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
        foreach interval [dict get $grade_rows $y] {
            lassign $interval a b other
            if {$other ne $name && $a < $x1 && $b > $x0} {
                return 0
            }
        }
    }
    return 1
}

proc note_in_place {name} {
    global grade_rows
    set box [[[ord::get_db_block] findInst $name] getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
        set kept {}
        foreach interval [dict get $grade_rows $y] {
            if {[lindex $interval 2] ne $name} {
                lappend kept $interval
            }
        }
        lappend kept [list [$box xMin] [$box xMax] $name]
        dict set grade_rows $y $kept
    }
}

# Drive strength on the failing paths: in each pass, each cell on the worst path to each end
# under the margin at SS tries the next larger drive of its function at its threshold, and keeps
# it where the end's slack gains at least a tenth of a ps and the worst and total negative slack
# lose nothing. With in_place 1 a larger drive is tried only where it fits at the cell's place;
# with min_length over 0 only cells whose output net runs that far (um) are tried, and may move
# by legalization. Cells held by dont_touch stay. Returns the number of cells resized.
proc size_failing_paths {margin passes {in_place 1} {min_length 0}} {
    row_map
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$margin * 1e-12}] -scenes SS]
        set tried [dict create]
        set kept 0
        foreach path_end $ends {
            set end_pin [$path_end pin]
            set cells {}
            foreach pin [[$path_end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
                if {$min_length > 0} {
                    set wire [[$iterm getNet] getWire]
                    if {$wire eq "NULL" || [$wire getLength] < $min_length * $micron} continue
                }
                lappend cells [$inst getName]
            }
            foreach name $cells {
                if {[dict exists $tried $name]} continue
                dict set tried $name 1
                set cell [get_cells $name]
                set old_master [get_property $cell ref_name]
                set new_master [next_drive $old_master]
                if {$new_master eq "" || ($in_place && ![fits_in_place $name $new_master])} continue
                set before [end_slack $end_pin]
                set tns_before [sta::total_negative_slack_cmd max]
                set wns_before [sta::worst_slack_cmd max]
                replace_cell $cell [lindex [get_lib_cells */$new_master] 0]
                set after [end_slack $end_pin]
                set tns_after [sta::total_negative_slack_cmd max]
                set wns_after [sta::worst_slack_cmd max]
                if {$after > $before + 0.1 && $tns_after >= $tns_before && $wns_after >= $wns_before} {
                    note_in_place $name
                    incr kept
                } else {
                    replace_cell $cell [lindex [get_lib_cells */$old_master] 0]
                }
            }
        }
        set total [expr {$total + $kept}]
        puts [format "Drive pass %d: %d ends under %.1f ps, %d cells tried, %d resized; setup WNS %.1f ps, TNS %.1f ps" \
            $pass [llength $ends] $margin [dict size $tried] $kept [ps [sta::worst_slack_cmd max]] \
            [ps [sta::total_negative_slack_cmd max]]]
        if {$kept == 0} break
    }
    return $total
}

proc grade_detailed_route {route_report} {
    detailed_route -output_drc $route_report -bottom_routing_layer M1 -top_routing_layer $::top_signal_layer -verbose 1 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
}

# The signal nets that a routing report's markers name, by net or through a named cell's pins
proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![string match "*srcs:*" $line]} continue
        foreach source [lrange [split [string trim $line]] 1 end] {
            set name [string map {"\\" ""} [string range $source [expr {[string first : $source] + 1}] end]]
            if {[string match net:* $source]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    dict set nets $name $net
                }
            } elseif {[string match inst:* $source]} {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    close $file
    # and the nets of every cell within a micron of a marker
    set micron [$block getDbUnitsPerMicron]
    set boxes {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {int(($x0 - 1) * $micron)}] [expr {int(($y0 - 1) * $micron)}] \
                [expr {int(($x1 + 1) * $micron)}] [expr {int(($y1 + 1) * $micron)}]]
        }
    }
    close $file
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        foreach window $boxes {
            lassign $window x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    return [dict values $nets]
}

# Threshold swaps in the memory pins' hold chains, each checked against FF hold at its pin:
# a chain cell on the worst path to a memory pin under the setup margin steps one threshold
# down only where the pin's setup gains and its hold, at the fast corner in the current mode,
# stays at or above the hold margin. The chains' cells are held again afterwards.
proc swap_hold_chains {margin hold_margin chains passes} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set kept 0
        set tried 0
        foreach path_end [find_timing_paths -to [memory_pins] -path_delay max -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}] -scenes SS] {
            set end_pin [$path_end pin]
            foreach pin [[$path_end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
                set name [[$iterm getInst] getName]
                if {$name ni $chains} continue
                set cell [get_cells $name]
                set old_master [get_property $cell ref_name]
                if {[regexp {^(.*_ASAP7_75t_)R$} $old_master -> stem]} {
                    set new_master ${stem}L
                } elseif {[regexp {^(.*_ASAP7_75t_)L$} $old_master -> stem]} {
                    set new_master ${stem}SL
                } else {
                    continue
                }
                incr tried
                set setup_before [get_property $end_pin slack_max]
                unset_dont_touch $cell
                replace_cell $cell [lindex [get_lib_cells */$new_master] 0]
                set setup_after [get_property $end_pin slack_max]
                set hold_after [get_property $end_pin slack_min]
                if {$setup_after > $setup_before + 0.1 && $hold_after >= $hold_margin} {
                    incr kept
                } else {
                    replace_cell $cell [lindex [get_lib_cells */$old_master] 0]
                }
                set_dont_touch $cell
            }
        }
        set total [expr {$total + $kept}]
        puts [format "Hold chain pass %d: %d chain cells tried, %d swapped; setup WNS %.1f ps, memory pins' hold %.1f ps at FF" \
            $pass $tried $kept [ps [sta::worst_slack_cmd max]] [memory_hold_slack]]
        if {$kept == 0} break
    }
    return $total
}

