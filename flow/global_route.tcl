# Tomura-QM global routing

source flow/settings.tcl
set input_db $build_dir/flow/9_cts.odb
set corners {SS FF}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route signals on M2 to M7, with a share of each layer kept back for the detailed router.
# M4 to M7 keep back less, because the logic packed against the counter files and the flow
# cache overflows a quarter held back on every layer, while the real tracks there are free.
file mkdir $build_dir/grt
set_global_routing_layer_adjustment M2-M3 $layer_adjustment
set_global_routing_layer_adjustment M4-M7 0.1
global_route -congestion_report_file $build_dir/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold on the routed wires, then route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# Repair hold in mode shift as well, then return to mode func
unset_case_analysis [get_ports scan_en]
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
unset_case_analysis [get_ports {rst_n ring_rst_n}]
unset clk_period ring_period
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "Mode func again: clk period [get_property [get_clocks clk] period] ps"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion.rpt
check_placement

# Report timing on the final routes at each corner
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $corners {
    puts "Corner $corner:"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}
report_checks -path_delay max -digits 1

write_db $build_dir/flow/10_grt.odb
write_def $build_dir/grt/$top.def
