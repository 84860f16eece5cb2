# Tomura-QM functional ECO 1 on the stepping's routed layout

source flow/settings.tcl
source flow/eco.tcl
source flow/scan.tcl
source eco/grade.tcl
source eco/functional.tcl
set grade_period $stepping_period
set clk_period $stepping_period
set input_db $build_dir/eco900/$top.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set out_dir $build_dir/eco1/layout
file mkdir $out_dir
set base_supply $build_dir/eco1000/base_supply.txt
source $build_dir/eco1/patch.tcl
set block [ord::get_db_block]
set db [ord::get_db]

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

# Note the start: every cell, its place and nets, and each chain's flops
set chains_before [scan_chains]
set chain_lengths {}
dict for {chain flops} $chains_before {
    lappend chain_lengths [llength $flops]
}
puts "Chains before: $chain_lengths"
eco_open
set start_cells [dict keys $eco_before]

# Build the new registers as scan flops of their synthesized drive and flavour
set nets {}
set new_cells {}
set new_flops {}
foreach flop $eco1_flops {
    lassign $flop name master data
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        error "eco1: $name is a $master"
    }
    # the start's register names hold their brackets escaped, as read from the netlist
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [string map {[ \\[ ] \\]} $name]]
    set output [odb::dbNet_create $block "eco1_q[llength $new_flops]"]
    [$inst findITerm QN] connect $output
    dict set outputs $name $output
    lappend new_flops $inst
    lappend new_cells $inst
}

# Find the released signals that the patch reads: cell pins, nets and the response registers' D nets
foreach entry $eco1_boundary {
    lassign $entry token kind name pin
    switch $kind {
        cell {
            if {[dict exists $outputs $name]} {
                set net [dict get $outputs $name]
            } else {
                set net [[[start_inst $name] findITerm $pin] getNet]
            }
        }
        net {
            set net [$block findNet $name]
        }
        dpin {
            set net [[[start_inst $name] findITerm D] getNet]
        }
        default {
            error "eco1: boundary $token of kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "eco1: no net for $kind $name $pin"
    }
    dict set nets $token $net
}

# Build the gates and connect the new flops' data
proc token_net {token} {
    global nets block
    if {![dict exists $nets $token]} {
        dict set nets $token [odb::dbNet_create $block "eco1_$token"]
    }
    return [dict get $nets $token]
}
foreach gate $eco1_gates {
    lassign $gate name master pins
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco1: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin token} $pins {
        [$inst findITerm $pin] connect [token_net $token]
    }
    lappend new_cells $inst
}
foreach flop $eco1_flops inst $new_flops {
    [$inst findITerm D] connect [token_net [lindex $flop 2]]
}

# Load the response registers through the read-data select
foreach entry $eco1_rewire {
    lassign $entry name token
    set iterm [[start_inst $name] findITerm D]
    $iterm disconnect
    $iterm connect [token_net $token]
}
puts "ECO: [llength $new_flops] flops and [expr {[llength $new_cells] - [llength $new_flops]}] gates built, [llength $eco1_rewire] response registers rewired"

# Place each new cell at the mean of the cells that it connects to, the start's cells fixed, in a
# few sweeps so that cells joined only to new cells follow them. Nets of more than 16 pins (the
# reset, the scan enable, the clock) are left out: their copies are chosen once the cells are placed.
proc neighbours_mean {inst placed} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 16} continue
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
for {set sweep 0} {$sweep < 8} {incr sweep} {
    foreach inst $new_cells {
        set mean [neighbours_mean $inst $placed]
        if {[llength $mean]} {
            dict set placed [$inst getName] $mean
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Spare cells: a group at each grid point over the standard-cell area, inputs tied low
set wanted [expr {round($spare_share * $placed_before / [llength $spare_group])}]
lassign [spare_grid $wanted] pitch_x pitch_y points
set spares {}
set spare_groups 0
foreach point $points {
    lassign $point x y
    set group "spare_g$spare_groups"
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "${group}_tie"]
    set tie_net [odb::dbNet_create $block "${group}_low"]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    set index 0
    foreach cell $spare_group {
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] "${group}_[string tolower $cell]_$index"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend members $inst
        incr index
    }
    set offset 0
    foreach inst $members {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
        lappend spares $inst
    }
    incr spare_groups
}
puts [format "Spares: grid pitch %.2f by %.2f um" $pitch_x $pitch_y]
puts "Spares: $spare_groups groups of [llength $spare_group] cells and a tie cell, [llength $spares] cells"

# Legalize the new cells and the spares on free sites; no start cell moves
set locked {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set displacement 0
foreach inst $new_cells {
    lassign [inst_center $inst] x y
    lassign [dict get $placed [$inst getName]] px py
    set displacement [expr {max($displacement, abs($x - $px) + abs($y - $py))}]
}
puts [format "ECO: new cells legalized, largest move %.1f um from their wanted place" [microns $displacement]]

# Take each released signal that a new cell reads from the buffered copy of its net nearest to it.
# The core reset's leaves arrive about 1,150 ps after the edge at SS, too late for the read-data
# select, which takes it from the first level of the reset's buffer tree instead.
set taps 0
foreach inst $new_cells {
    set depth_limit [expr {[$inst getName] eq "eco1_select" ? 1 : 99}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match eco1_* [$net getName]]} continue
        if {[tap_nearest $iterm $depth_limit] ne $net} {
            incr taps
        }
    }
}
puts "ECO: $taps new inputs moved to a nearer buffered copy of their net"

# Clock each new flop from the leaf of the nearest start flop on the core clock's ungated tree, and
# enable its scan from the nearest copy of scan_en
set core_flops [core_scan_flops]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $new_flops {
    lassign [inst_center $flop] x y
    set nearest ""
    set best inf
    foreach other $core_flops {
        lassign [inst_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $other
        }
    }
    dict set clock_neighbour [$flop getName] [$nearest getName]
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$flop findITerm SE] connect [nearest_copy $scan_enable $x $y]
}

# The count's 32 flops take scan_en through a buffer of their own, so that no copy of scan_en
# gets all their loads
set xs 0
set ys 0
foreach flop [lrange $new_flops 0 end-1] {
    lassign [inst_center $flop] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
}
set x [expr {$xs / ([llength $new_flops] - 1)}]
set y [expr {$ys / ([llength $new_flops] - 1)}]
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] eco1_scan_enable_buffer]
set enable_net [odb::dbNet_create $block eco1_scan_enable]
[$enable_buffer findITerm A] connect [nearest_copy $scan_enable $x $y]
[$enable_buffer findITerm Y] connect $enable_net
$enable_buffer setLocation $x $y
$enable_buffer setPlacementStatus PLACED
lappend new_cells $enable_buffer
foreach flop [lrange $new_flops 0 end-1] {
    set iterm [$flop findITerm SE]
    $iterm disconnect
    $iterm connect $enable_net
}

# Splice the new flops into the chain of the start flop nearest to them, in front of it. The
# event register and the count go to different chains, so that no chain grows by more than 32.
proc chain_of {inst chains} {
    dict for {chain flops} $chains {
        if {$inst in $flops} {
            return $chain
        }
    }
    return ""
}
proc splice {flops before} {
    set si [$before findITerm SI]
    set previous [$si getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $si disconnect
    $si connect $previous
}
set counter_flops [lrange $new_flops 0 end-1]
set event_flop [lindex $new_flops end]
if {![string match *ptr_starved* [$event_flop getName]]} {
    error "eco1: the last new flop is [$event_flop getName], not the event register"
}
set counter_ordered [lsort -command {apply {{a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    expr {$ay == $by ? $ax - $bx : $ay - $by}
}}} $counter_flops]
set counter_before [$block findInst [dict get $clock_neighbour [[lindex $counter_ordered 0] getName]]]
set counter_chain [chain_of $counter_before $chains_before]
set event_before [$block findInst [dict get $clock_neighbour [$event_flop getName]]]
set event_chain [chain_of $event_before $chains_before]
if {$event_chain eq $counter_chain} {
    # take the nearest start flop of a neighbouring chain instead
    set best inf
    lassign [inst_center $event_flop] x y
    foreach other $core_flops {
        set chain [chain_of $other $chains_before]
        if {$chain eq $counter_chain || $chain == $clk_chains || abs($chain - $counter_chain) != 1} continue
        lassign [inst_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best} {
            set best $distance
            set event_before $other
        }
    }
    set event_chain [chain_of $event_before $chains_before]
}
if {$counter_chain eq "" || $event_chain eq "" || $counter_chain == $clk_chains || $event_chain == $clk_chains} {
    error "eco1: no core chain found for the new flops"
}
splice $counter_ordered $counter_before
splice [list $event_flop] $event_before
set chains_after [scan_chains]
set lengths_after {}
dict for {chain flops} $chains_after {
    lappend lengths_after [llength $flops]
}
puts "Chains after: $lengths_after (count into chain $counter_chain before [$counter_before getName], event register into chain $event_chain before [$event_before getName])"
foreach spare $spares {
    if {[string match SDF* [[$spare getMaster] getName]]} {
        error "eco1: spare [$spare getName] is a scan flop"
    }
}

# Repair the new paths only. Setup first by threshold swaps on their worst paths, start cells
# included: the response registers' released cones leave little slack for the select's gate.
# Macros, the clock tree, the memory pins' hold chains and the spares stay as they are.
set new_ends {}
foreach flop $new_flops {
    lappend new_ends [$flop getName]/D
}
foreach entry $eco1_rewire {
    lappend new_ends [lindex $entry 0]/D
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
set_dont_touch [get_cells [concat [lsort -unique $held] [memory_hold_chains]]]
set_dont_touch [get_cells [lmap inst $spares {$inst getName}]]
grade_mode func
puts [grade_figures_line "After the edit, new wires unestimated" [grade_figures]]
report_checks -to $new_end_pins -path_delay max -scenes SS -digits 1 -fields {cap slew fanout} -group_path_count 3
set swaps [swap_end_cones $new_end_pins $eco1_setup_margin 6]

# Then sizes and buffers on the new cells alone, and hold in both modes
set_dont_touch [get_cells $start_cells]
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
# scan_en is a constant in mode func, so its new loads are repaired in mode shift
grade_mode shift
repair_design
source tools/hold_repair.tcl
grade_mode func
grade_hold_repair $eco1_hold_margin
grade_mode shift
grade_hold_repair $eco1_hold_margin
grade_mode func
puts [grade_figures_line "After repair of the new paths" [grade_figures]]
report_checks -to $new_end_pins -path_delay max -scenes SS -digits 1 -fields {cap slew fanout}

# Legalize what repair added, then route every net of a new, moved or rewired cell again
set locked {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $spares {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [concat $locked $spares] {
    $inst setPlacementStatus PLACED
}
check_placement
foreach name $start_cells {
    set inst [$block findInst $name]
    if {[lrange [dict get $eco_before $name] 1 3] ne [lrange [cell_signature $inst] 1 3]} {
        error "eco1: start cell $name moved"
    }
}
set file [open $out_dir/rerouted.txt w]
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [cell_signature $inst]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# the nets that lost a load to the rewiring keep their driver, so they are routed again too
foreach entry $eco1_boundary {
    lassign $entry token kind
    if {$kind eq "dpin"} {
        dict set touched [[dict get $nets $token] getName] [dict get $nets $token]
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
    error "eco1: $markers DRC markers left"
}
set changes [eco_changes $out_dir/changes.csv]
puts "ECO: $changes"
filler_placement $filler_cells
global_connect
check_placement
check_supply_wiring $base_supply "after the ECO"
unset_dont_touch [get_cells $start_cells]

# Time the result on newly extracted wires
write_db $out_dir/edited.odb
extract_corners $out_dir/after.spef $corners
grade_mode func
puts [grade_figures_line "After" [grade_figures]]
foreach flop $new_flops {
    lappend new_ends [$flop getName]/SI
}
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
foreach mode {func shift} {
    grade_mode $mode
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set violators [regexp -all -line {VIOLATED} $text]
    puts "Electrical ($mode): $violators slew, capacitance or fanout violators"
    if {$violators > 0} {
        puts $text
        error "eco1: slew, capacitance or fanout limits broken in mode $mode"
    }
}
grade_mode func
report_checks -path_delay max -scenes SS -digits 1 -fields {cap slew fanout}
report_checks -path_delay min -scenes FF -digits 1
report_checks -to [get_pins [lmap flop $new_flops {list [$flop getName]/D}]] -path_delay max -scenes SS -digits 1
report_checks -to [get_pins [lmap flop $new_flops {list [$flop getName]/D}]] -path_delay min -scenes FF -digits 1

# Clock arrival of each new flop against the start flops that launch its data and capture its output
set file [open $out_dir/clock_arrival.csv w]
puts $file "flop,leaf,corner,arrival_ps,launch_ps,capture_ps"
foreach flop $new_flops {
    set name [$flop getName]
    foreach corner $corners {
        set arrival [clock_arrival [get_pins $name/CLK] $corner]
        set launch {}
        foreach path [find_timing_paths -to [get_pins $name/D] -path_delay max -group_path_count 1] {
            set start [get_property [get_property $path startpoint] full_name]
            if {[regexp {^(.*)/(QN|Q)$} $start -> cell] && [get_pins -quiet $cell/CLK] ne ""} {
                set launch [clock_arrival [get_pins $cell/CLK] $corner]
            }
        }
        set capture {}
        foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay max -group_path_count 1] {
            set end [get_property [get_property $path endpoint] full_name]
            if {[regexp {^(.*)/(D|SI)$} $end -> cell]} {
                set capture [clock_arrival [get_pins $cell/CLK] $corner]
            }
        }
        puts $file "$name,[[[$flop findITerm CLK] getNet] getName],$corner,[format %.1f $arrival],$launch,$capture"
    }
}
close $file

# The spares for the chip team, and the outputs
set file [open $out_dir/spares.csv w]
puts $file "# Generated by eco/eco1.tcl: spare cells of functional ECO 1, inputs tied low, for metal-only fixes"
puts $file "instance,cell,x_um,y_um,orientation"
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $file [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
}
close $file
puts "Placed cells: $placed_before before"
check_power_grid -net VDD
check_power_grid -net VSS
write_def $out_dir/$top.def
write_verilog -remove_cells [list {*}$filler_cells TAPCELL_ASAP7_75t_R] $out_dir/$top.v
file rename -force $out_dir/edited.odb $out_dir/$top.odb
