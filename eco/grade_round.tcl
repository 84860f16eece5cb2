# Tomura-QM faster speed grade: the body of a timing round at 1,000 ps.
# A round script sets grade_round and grade_input, and the procedures grade_repair_swaps
# (threshold swaps) and grade_repair_setup (sizes and buffers), either of which may be left out,
# then sources this file. The round may resize cells, swap thresholds and add buffers only.

source flow/settings.tcl
source flow/eco.tcl
source eco/grade.tcl
set clk_period $grade_period
set input_db $build_dir/$grade_input/$top.odb
set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set out_dir $build_dir/eco1000/round$grade_round
file mkdir $out_dir
set base_def $build_dir/final/$top.def
set base_supply $build_dir/eco1000/base_supply.txt
set label "round $grade_round"

# Time the start on extracted wires, and hold its supply wiring to the base layout's
extract_corners $out_dir/before.spef $corners
grade_mode func
puts "Constraints: clk period [get_property [get_clocks clk] period] ps"
puts [grade_figures_line "Before" [grade_figures]]
failing_causes "before $label"
check_supply_wiring $base_supply "before $label"

# Hold the macros, the clock nets and the cells of the clock tree
set macros {}
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros [$inst getName]
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        lappend clock_cells [[$driver getInst] getName]
    }
}
set_dont_touch [get_cells $macros]
set_dont_touch [get_cells [lsort -unique $clock_cells]]
puts "Held: [llength $macros] macros, [llength [lsort -unique $clock_cells]] clock tree cells"

# Setup: the round's own repair. The hold chains in front of the memory pins carry the
# macros' 50 ps hold, so setup repair leaves them alone and wins its time upstream.
# Threshold swaps come first, outside the incremental routing session: they keep every pin,
# so their nets keep their wires. Sizes and buffers follow inside the session.
set grade_start [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set grade_start [$inst getName] [cell_signature $inst]
    }
}
set hold_chains [memory_hold_chains]
set_dont_touch [get_cells $hold_chains]
puts "Held for setup: [llength $hold_chains] cells of the memory pins' hold chains"
if {[info procs grade_repair_swaps] ne ""} {
    grade_repair_swaps
}
eco_open
if {[info procs grade_repair_setup] ne ""} {
    grade_repair_setup
}
unset_dont_touch [get_cells $hold_chains]
puts [grade_figures_line "After setup repair" [grade_figures]]

# Hold in both modes, to a positive margin that covers the gap to sign-off; then setup again
source tools/hold_repair.tcl
grade_mode func
grade_hold_repair $grade_hold_margin
grade_mode shift
grade_hold_repair $grade_hold_margin
grade_mode func
puts [grade_figures_line "After hold repair" [grade_figures]]

# Legalize, count every round together from the base layout, and stop before the budget is spent
# The list of changes counts from the round's start, threshold swaps included
set session_start $eco_before
set eco_before $grade_start
set changes [eco_changes $out_dir/changes.csv]
set eco_before $session_start
puts "ECO $label: $changes"
grade_place
write_def $out_dir/placed.def
if {[catch {exec python3 scripts/eco_share.py $base_def $out_dir/placed.def --stop $grade_round_stop \
        --list $out_dir/cumulative.csv} result]} {
    puts $result
    error "grade: $label would spend the cell budget"
}
puts $result
file delete $out_dir/placed.def
grade_route $filler_cells $out_dir/drc.rpt
set markers [drc_markers $out_dir/drc.rpt]
if {$markers > 0} {
    error "grade: $markers DRC markers left"
}
foreach name $macros {
    if {[[[ord::get_db_block] findInst $name] getPlacementStatus] ne "FIRM"} {
        error "grade: macro $name lost its fixed place"
    }
}
check_supply_wiring $base_supply "after $label"

# Time the result on newly extracted wires
write_db $out_dir/edited.odb
extract_corners $out_dir/after.spef $corners
grade_mode func
puts [grade_figures_line "After" [grade_figures]]
failing_causes "after $label"
report_checks -path_delay max -scenes SS -digits 1 -fields {cap slew fanout}
report_checks -path_delay min -scenes FF -digits 1
report_checks -to [memory_pins] -path_delay min -scenes FF -digits 1

check_power_grid -net VDD
check_power_grid -net VSS
write_def $out_dir/$top.def
write_verilog -remove_cells [list {*}$filler_cells TAPCELL_ASAP7_75t_R] $out_dir/$top.v
file rename -force $out_dir/edited.odb $out_dir/$top.odb
