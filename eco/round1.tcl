# Tomura-QM stepping, timing round 1

source flow/settings.tcl
source flow/eco.tcl
set clk_period $stepping_period
set input_db $build_dir/final/$top.odb
set corners {SS FF}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "Constraints: clk period [get_property [get_clocks clk] period] ps"

# Time the frozen layout at the stepping's period
set out_dir $build_dir/eco900
file mkdir $out_dir
extract_corners $out_dir/before.spef $corners
set cells_before 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![[$inst getMaster] isBlock]} {
        incr cells_before
    }
}
puts [format "Before: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] $cells_before]

# Hold the macros: fixed in place and untouchable by the repairs below
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros [$inst getName]
    }
}
set_dont_touch [get_cells $macros]
puts "Macros held: [llength $macros]"

# Repair setup by threshold swaps, sizes and buffers only. No logic is rebuilt, no gate is
# copied and no cell is taken out, so the netlist stays provably equal to the frozen one.
eco_open
repair_timing -setup -sequence {vt_swap size buffer} -setup_margin $eco_setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Repair hold in both modes, at the ends that miss it only. The base layout met hold with
# margin, so no end that still meets it gets padding here.
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
unset_case_analysis [get_ports scan_en]
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
unset_case_analysis [get_ports {rst_n ring_rst_n}]
set clk_period $stepping_period
unset ring_period
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "Mode func again: clk period [get_property [get_clocks clk] period] ps"

# Route the touched nets and list what the round changed
set changes [eco_changes $out_dir/changes.csv]
eco_close $filler_cells $out_dir/drc.rpt
set markers [drc_markers $out_dir/drc.rpt]
set touched [expr {[dict get $changes added] + [dict get $changes moved]}]
puts "ECO round 1: $changes"
puts [format "ECO round 1: %d cells added or moved, %.2f%% of %d" $touched \
    [expr {100.0 * $touched / $cells_before}] $cells_before]
if {$markers > 0} {
    error "eco: $markers DRC markers left"
}
foreach name $macros {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "eco: macro $name lost its fixed place"
    }
}

# Time the result on newly extracted wires
write_db $out_dir/edited.odb
extract_corners $out_dir/after.spef $corners
puts [format "After: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay max -scenes SS -digits 1
report_checks -path_delay min -scenes FF -digits 1

# Write the stepping's database, the DEF for the GDS merge and sign-off, and the netlist
check_power_grid -net VDD
check_power_grid -net VSS
write_def $out_dir/$top.def
write_verilog -remove_cells [list {*}$filler_cells TAPCELL_ASAP7_75t_R] $out_dir/$top.v
file rename -force $out_dir/edited.odb $out_dir/$top.odb
