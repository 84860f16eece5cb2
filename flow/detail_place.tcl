# Tomura-QM placement repair and legalization

source flow/settings.tcl
set input_db $build_dir/flow/7_stitch.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port that switches, so that no port meets logic directly. The reset bypass cells
# are released meanwhile, because the resizer buffers no net into a dont_touch cell.
unset_dont_touch [get_cells $reset_bypass]
buffer_ports

# Buffer scan_mode at its port and again beside each reset synchronizer, because scan_mode is
# under case analysis and repair_design leaves it alone.
set block [ord::get_db_block]
set port_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
set microns [$block getDbUnitsPerMicron]
foreach reset {u_core_reset u_ring_reset} {
    lassign [[$block findInst $reset.u_bypass] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $reset.u_mode_inv/A $reset.u_bypass/B1] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name ${reset}_mode_buffer -net_name ${reset}_mode
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_mode \
    -location [list [expr {double([$port_box xMax]) / $microns + 1.0}] [expr {double([$port_box yMin]) / $microns}]] \
    -buffer_name scan_mode_buffer -net_name scan_mode_buffered
set_dont_touch [get_cells $reset_bypass]

# Repair slew, load and fanout. scan_en is under case analysis, so it needs -case_ports to get its tree.
estimate_parasitics -placement
repair_design -case_ports

# Legalize before the setup repair, because the placer overfills the link channels and
# legalization then moves their cells far; the repair must see the places they end up at.
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Repair setup only; hold waits for the clock tree. Pins and logic are kept, because rebuilt cones
# stretch the equivalence check from one minute to over ten, for about 10 ps of slack.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
report_worst_slack -max -digits 1

# Legalize the repair's cells
detailed_placement
check_placement

# Stop on a supply pin that no grid wire reaches
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/flow/8_place.odb
file mkdir $build_dir/place
write_def $build_dir/place/$top.def
write_verilog $build_dir/place/$top.v
