# Tomura-QM detailed routing

source flow/settings.tcl
source flow/eco.tcl
set input_db $build_dir/flow/10_grt.odb
set corners {SS FF}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stop before the long step if global routing left the design far from closure
estimate_parasitics -global_routing
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$setup_slack < $route_entry_slack} {
    error [format "route: setup misses by %.1f ps on the global routes" $setup_slack]
}

# Check antennas on the global routes. The kit's LEF has no antenna rules and no diode cell,
# so a violation here means the rules changed and the flow must be revisited.
set antennas [check_antennas]
if {$antennas > 0} {
    error "route: $antennas antenna violations on the global routes"
}

# Route in detail and keep the violations that are left. A second call goes on from the
# wires of the first and often opens the last few knots. Vias to M1 stay inside the pin: an
# upright via landing across the end of a cell's level M1 stub breaks the deck's V0 width rule.
file mkdir $build_dir/route
detailed_route -output_drc $build_dir/route/drc.rpt \
    -bottom_routing_layer M1 -top_routing_layer $top_signal_layer -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
if {[drc_markers $build_dir/route/drc.rpt] > 0} {
    detailed_route -output_drc $build_dir/route/drc.rpt \
        -bottom_routing_layer M1 -top_routing_layer $top_signal_layer -verbose 1 -droute_end_iter 16 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
}
puts "Route: [drc_markers $build_dir/route/drc.rpt] DRC markers after detailed routing"

# Fill the rows in every flavour's implant and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement
check_antennas

# Write the database before extraction, which drops the router's patches. It takes the
# stage's own name only at the end, so that a failed extraction leaves no finished stage.
write_db $build_dir/route/routed.odb
write_def $build_dir/route/$top.def

# Time the extracted wires at each corner
extract_corners $build_dir/route/$top.spef $corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $corners {
    puts "Corner $corner:"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5
}
report_checks -path_delay max -scenes SS -digits 1
report_checks -path_delay min -scenes FF -digits 1

file rename -force $build_dir/route/routed.odb $build_dir/flow/11_route.odb
