# Tomura-QM placement repair and legalization

source flow/settings.tcl
set input_db $build_dir/flow/7_stitch.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, load and fanout. scan_en is under case analysis, so it needs -case_ports to get its tree.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement

write_db $build_dir/flow/8_place.odb
file mkdir $build_dir/place
write_def $build_dir/place/$top.def
write_verilog $build_dir/place/$top.v
