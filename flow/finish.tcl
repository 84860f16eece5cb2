# Tomura-QM final database

source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/flow/12_repair.odb

# Fill any row gap that routing left, and join every supply pin
filler_placement $filler_cells
global_connect
check_placement

# Stop on a supply pin that no grid wire reaches
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF for the GDS merge and sign-off, and the netlist without fillers and taps
file mkdir $build_dir/final
write_db $build_dir/final/$top.odb
write_def $build_dir/final/$top.def
write_verilog -remove_cells [list {*}$filler_cells TAPCELL_ASAP7_75t_R] $build_dir/final/$top.v
