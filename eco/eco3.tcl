# Tomura-QM functional ECO 3 on ECO 2's routed layout

source flow/settings.tcl
source flow/eco.tcl
source flow/scan.tcl
source eco/grade.tcl
source eco/functional.tcl
set grade_period $stepping_period
set clk_period $stepping_period
set sdc_file constraints/eco2/$top.sdc
set shift_sdc_file constraints/eco2/${top}_shift.sdc
set input_db $build_dir/eco2/$top.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set out_dir $build_dir/eco3/layout
file mkdir $out_dir
set base_supply $build_dir/eco1000/base_supply.txt
source $build_dir/eco3/patch.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Mode shift times the two clocks as one, so the crossing exceptions that mode func reads are
# taken off again when the session changes to shift
rename grade_mode grade_mode_read
proc grade_mode {mode} {
    grade_mode_read $mode
    if {$mode eq "shift"} {
        unset_path_exceptions -from [get_clocks clk] -to [get_clocks ring_clk]
        unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks clk]
    }
}

proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco3: $name is not in ECO 2's layout"
    }
    return $inst
}

# Time the start on extracted wires, and hold its supply wiring to the base layout's
extract_corners $out_dir/before.spef $corners
grade_mode func
puts "Constraints: clk period [get_property [get_clocks clk] period] ps"
puts [grade_figures_line "Before" [grade_figures]]
check_supply_wiring $base_supply "before the ECO"
set placed_before 0
foreach inst [$block getInsts] {
    if {[counted_cell $inst]} {
        incr placed_before
    }
}

# Note the start: every cell, its place and nets
eco_open
set start_cells [dict keys $eco_before]

# Find the start's signals that the patch reads
set nets {}
set new_cells {}
set ties 0
foreach entry $eco3_boundary {
    lassign $entry token kind name pin
    switch $kind {
        cell {
            set net [[[start_inst [string map {[ \\[ ] \\]} $name]] findITerm $pin] getNet]
        }
        net {
            set net [$block findNet $name]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        const {
            set tie [odb::dbInst_create $block [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]] "eco3_tie$ties"]
            set net [odb::dbNet_create $block "eco3_tie$ties"]
            [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
            lappend new_cells $tie
            incr ties
        }
        default {
            error "eco3: boundary $token of kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "eco3: no net for $kind $name $pin"
    }
    dict set nets $token $net
}

# Build the gates
proc token_net {token} {
    global nets block
    if {![dict exists $nets $token]} {
        dict set nets $token [odb::dbNet_create $block "eco3_$token"]
    }
    return [dict get $nets $token]
}
foreach gate $eco3_gates {
    lassign $gate name master pins
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco3: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin token} $pins {
        [$inst findITerm $pin] connect [token_net $token]
    }
    lappend new_cells $inst
}

# Load the changed registers from their new cones; the nets that lose them are routed again
set rewired_nets {}
foreach entry $eco3_rewire {
    lassign $entry name token
    set iterm [[start_inst [string map {[ \\[ ] \\]} $name]] findITerm D]
    lappend rewired_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [token_net $token]
}
puts "ECO: [llength $new_cells] gates built, [llength $eco3_rewire] registers rewired"

# Place each new cell at the mean of the cells that it connects to, the start's cells fixed, in a
# few sweeps so that cells joined only to new cells follow them. Nets of more than 16 pins (the
# reset, the scan enable, the clock) are left out.
proc neighbours_mean {inst placed {pin_limit 16}} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > $pin_limit} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [dict get $placed [$neighbour getName]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
set placed [dict create]
foreach name $start_cells {
    set inst [$block findInst $name]
    if {[$inst isPlaced]} {
        dict set placed $name [inst_center $inst]
    }
}
# Long carry chains reach a placed cell only after many sweeps, so sweep until every new cell has
# a place, then eight more
set settled 0
for {set sweep 0} {$sweep < 200 && $settled < 8} {incr sweep} {
    set unplaced 0
    foreach inst $new_cells {
        set mean [neighbours_mean $inst $placed]
        if {[llength $mean]} {
            dict set placed [$inst getName] $mean
        } elseif {![dict exists $placed [$inst getName]]} {
            incr unplaced
        }
    }
    if {$unplaced == 0} {
        incr settled
    }
}
# A cell on wide nets alone (the inverted core reset) goes to the mean of all its neighbours
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        set mean [neighbours_mean $inst $placed 100000]
        if {![llength $mean]} {
            error "eco3: [$inst getName] has no placed neighbour"
        }
        dict set placed [$inst getName] $mean
    }
}
foreach inst $new_cells {
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells on free sites. The start cells stay locked until the ECO's cells are all
# legal, because repair legalizes the buffers that it adds and would push start cells aside.
set locked {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement
set displacement 0
foreach inst $new_cells {
    lassign [inst_center $inst] x y
    lassign [dict get $placed [$inst getName]] px py
    set displacement [expr {max($displacement, abs($x - $px) + abs($y - $py))}]
}
puts [format "ECO: new cells legalized, largest move %.1f um from their wanted place" [microns $displacement]]

# Take each start signal that a new cell reads from the buffered copy of its net nearest to it
set taps 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match eco3_* [$net getName]]} continue
        if {[tap_nearest $iterm] ne $net} {
            incr taps
        }
    }
}
puts "ECO: $taps new inputs moved to a nearer buffered copy of their net"

# Setup margin of the start paths after routing, on the layout's extraction (ps)
set eco3_setup_margin 5.0
# Hold margin in mode shift (ps). Routing took up to 3.4 ps from the repaired crossing paths from
# ring_clk to clk, and sign-off read them up to 4.2 ps worse than the layout's extraction.
set eco3_shift_hold_margin 12.0

# Repair the new paths only, as ECO 1 did, and hold in both modes. In mode shift the two clocks
# are one, so hold repair there also pads the crossing paths from ring_clk to clk.
set new_ends {}
foreach entry $eco3_rewire {
    lappend new_ends [string map {[ \\[ ] \\]} [lindex $entry 0]]/D
}
set new_end_pins [get_pins $new_ends]
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend held [$inst getName]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
        lappend held [[$driver getInst] getName]
    }
}
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        lappend spares $inst
    }
}
set_dont_touch [get_cells [concat [lsort -unique $held] [memory_hold_chains]]]
set_dont_touch [get_cells [lmap inst $spares {$inst getName}]]
grade_mode func
puts [grade_figures_line "After the edit, new wires unestimated" [grade_figures]]
report_checks -to $new_end_pins -path_delay max -scenes SS -digits 1 -fields {cap slew fanout} -group_path_count 3
set swaps [swap_end_cones $new_end_pins $eco1_setup_margin 6]
set_dont_touch [get_cells $start_cells]
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
grade_mode shift
repair_design
source tools/hold_repair.tcl
grade_mode func
grade_hold_repair $eco1_hold_margin
grade_mode shift
report_checks -path_delay min -scenes FF -from [get_clocks ring_clk] -to [get_clocks clk] -digits 1
grade_hold_repair $eco3_shift_hold_margin
grade_mode func
puts [grade_figures_line "After repair of the new paths" [grade_figures]]
report_checks -to $new_end_pins -path_delay max -scenes SS -digits 1 -fields {cap slew fanout}

# Legalize what repair added, then route every net of a new, moved or rewired cell again
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach name $start_cells {
    set inst [$block findInst $name]
    if {[lrange [dict get $eco_before $name] 1 3] ne [lrange [cell_signature $inst] 1 3]} {
        error "eco3: start cell $name moved from [lrange [dict get $eco_before $name] 0 3] to [lrange [cell_signature $inst] 0 3]"
    }
}
set file [open $out_dir/rerouted.txt w]
# A start cell that kept its master and place has only the nets of its changed pins routed
# again, before and after the change, so that the clock and scan nets of a rewired register keep
# their wires.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set signature [cell_signature $inst]
    if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq $signature} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set kept {}
    if {[dict exists $eco_before $name] && [lrange [dict get $eco_before $name] 0 3] eq [lrange $signature 0 3]} {
        set kept [lrange [dict get $eco_before $name] 4 end]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $kept $pin] && [dict get $kept $pin] eq [$net getName]} continue
        dict set touched [$net getName] $net
        if {[dict exists $kept $pin]} {
            set before [$block findNet [dict get $kept $pin]]
            if {$before ne "NULL"} {
                dict set touched [$before getName] $before
            }
        }
    }
}
foreach net $rewired_nets {
    dict set touched [$net getName] $net
}

# Route the scan ports' nets again too. Their pins and wires lie at the die's top edge, and a
# route that reaches the top rows found those pins walled in by their own fixed wires, left a
# marker at each and did not close; routed with the rest, they close.
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        set net [$bterm getNet]
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    puts $file $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $file
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
grade_detailed_route $out_dir/drc.rpt
for {set retry 1} {$retry <= 2 && [drc_markers $out_dir/drc.rpt] > 0} {incr retry} {
    set again [marker_nets $out_dir/drc.rpt]
    foreach net $again {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set file [open $out_dir/rerouted.txt a]
    foreach net $again {
        if {![dict exists $touched [$net getName]]} {
            puts $file [$net getName]
            dict set touched [$net getName] $net
        }
    }
    close $file
    puts "ECO: [drc_markers $out_dir/drc.rpt] markers; routing [llength $again] nets again (retry $retry)"
    grade_detailed_route $out_dir/drc.rpt
}
set markers [drc_markers $out_dir/drc.rpt]
if {$markers > 0} {
    error "eco3: $markers DRC markers left"
}
# Time the result on newly extracted wires
extract_corners $out_dir/after.spef $corners
grade_mode func
puts [grade_figures_line "After routing" [grade_figures]]

# New loads on start nets, some of them far from their drivers, slow a few start paths. Swap the
# thresholds of the cells on each path that misses the margin; a swap keeps the footprint and the
# pins, so the routing stays as it is.
set late_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$eco3_setup_margin * 1e-12}] -scenes SS] {
    lappend late_ends [get_full_name [[$path_end vertex] pin]]
}
puts "ECO: [llength $late_ends] ends under $eco3_setup_margin ps of setup after routing"
unset_dont_touch [get_cells $start_cells]
set_dont_touch [get_cells [concat [lsort -unique $held] [memory_hold_chains]]]
set_dont_touch [get_cells [lmap inst $spares {$inst getName}]]
if {[llength $late_ends]} {
    set swaps [expr {$swaps + [swap_end_cones [get_pins $late_ends] $eco3_setup_margin 6]}]
}
puts "ECO: $swaps threshold swaps in all"

set changes [eco_changes $out_dir/changes.csv]
puts "ECO: $changes"
filler_placement $filler_cells
global_connect
check_placement
check_supply_wiring $base_supply "after the ECO"
write_db $out_dir/edited.odb
grade_mode func
puts [grade_figures_line "After" [grade_figures]]
foreach mode {func shift} {
    grade_mode $mode
    set worst_setup inf
    set worst_hold inf
    foreach end $new_ends {
        set pin [get_pins $end]
        set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
        set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
    }
    puts [format "New paths (%s): setup %.1f ps, hold %.1f ps at their %d ends" $mode $worst_setup $worst_hold [llength $new_ends]]
}
grade_mode shift
set crossing_hold inf
foreach path_end [find_timing_paths -path_delay min -from [get_clocks ring_clk] -to [get_clocks clk] -group_path_count 1 -scenes FF] {
    set crossing_hold [ps [$path_end slack]]
}
puts [format "Crossing paths (shift): hold %.1f ps from ring_clk to clk at FF" $crossing_hold]
foreach mode {func shift} {
    grade_mode $mode
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set violators [regexp -all -line {VIOLATED} $text]
    puts "Electrical ($mode): $violators slew, capacitance or fanout violators"
    if {$violators > 0} {
        puts $text
        error "eco3: slew, capacitance or fanout limits broken in mode $mode"
    }
}
grade_mode func
report_checks -path_delay max -scenes SS -digits 1 -fields {cap slew fanout}
report_checks -path_delay min -scenes FF -digits 1
report_checks -to $new_end_pins -path_delay max -scenes SS -digits 1
report_checks -to $new_end_pins -path_delay min -scenes FF -digits 1

# The outputs
puts "Placed cells: $placed_before before"
check_power_grid -net VDD
check_power_grid -net VSS
write_def $out_dir/$top.def
write_verilog -remove_cells [list {*}$filler_cells TAPCELL_ASAP7_75t_R] $out_dir/$top.v
file rename -force $out_dir/edited.odb $out_dir/$top.odb
