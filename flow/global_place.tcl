# Tomura-QM global placement

source flow/settings.tcl
set input_db $build_dir/flow/5_scan.odb
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

write_db $build_dir/flow/6_global.odb
