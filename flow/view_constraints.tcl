# Tomura-QM hand-off constraints

source flow/settings.tcl
set input_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
if {[info exists ::env(VIEW_CLK_PERIOD)] && $::env(VIEW_CLK_PERIOD) ne ""} {
    set clk_period $::env(VIEW_CLK_PERIOD)
}
if {[info exists ::env(VIEW_SDC_DIR)] && $::env(VIEW_SDC_DIR) ne ""} {
    set sdc_file $::env(VIEW_SDC_DIR)/$top.sdc
}
if {$mode ne "func"} {
    set sdc_file [file dirname $sdc_file]/${top}_$mode.sdc
}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
file mkdir $view_dir

# Write the mode's sign-off constraints as this layout resolves them, port drives and loads included.
# The port budgets then refer to the register nearest the mean clock arrival by name.
write_sdc -digits 4 $view_dir/${top}_$mode.sdc
puts "Views: mode $mode constraints written to $view_dir, clk period [get_property [get_clocks clk] period] ps"
