# Tomura-QM placement repair and legalization

source flow/settings.tcl
set input_db $build_dir/flow/7_stitch.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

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
