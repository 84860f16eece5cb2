# Tomura-QM hand-off views

source flow/settings.tcl
set input_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set corners $::env(VIEW_CORNER)
if {[info exists ::env(VIEW_CLK_PERIOD)] && $::env(VIEW_CLK_PERIOD) ne ""} {
    set clk_period $::env(VIEW_CLK_PERIOD)
}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
file mkdir $view_dir

# Take the drivers off the inputs. The timing model would count the driving cell into every
# arc from a port, so the view would be slower than the block and hide hold at the top.
set_drive 0 [all_inputs]

# Extract the routed wires and write the timing view of this corner alone. With several
# corners loaded, one corner's view can carry another's delays.
extract_parasitics -ext_model_file $rc_rules
write_spef $view_dir/$top.spef
read_spef $view_dir/$top.spef
write_timing_model -library_name ${top}_$corners $view_dir/${top}_$corners.lib

# Write the abstract, the netlist and the constraints once, with the slow corner
if {$corners eq "SS"} {
    write_abstract_lef $view_dir/$top.lef
    write_verilog -remove_cells [list {*}$filler_cells TAPCELL_ASAP7_75t_R] $view_dir/$top.v
    write_sdc $view_dir/$top.sdc
}
puts "Views: $corners written to $view_dir"
