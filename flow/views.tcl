# Tomura-QM hand-off views

source flow/settings.tcl
set input_db $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
set corners $::env(VIEW_CORNER)
if {[info exists ::env(VIEW_CLK_PERIOD)] && $::env(VIEW_CLK_PERIOD) ne ""} {
    set clk_period $::env(VIEW_CLK_PERIOD)
}
if {[info exists ::env(VIEW_SDC_DIR)] && $::env(VIEW_SDC_DIR) ne ""} {
    set sdc_file $::env(VIEW_SDC_DIR)/$top.sdc
}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
file mkdir $view_dir

# Take the drivers off the inputs. The timing model would count the driving cell into every
# arc from a port, so the view would be slower than the block and hide hold at the top.
set_drive 0 [all_inputs]

# Replace the writer's stamp on a view's first line with the project's, so that each build of a view is equal
proc stamp_view {file_name comment} {
    set file [open $file_name]
    set text [read $file]
    close $file
    set first [string first "\n" $text]
    if {[string match "*generated-by:*" [string range $text 0 $first]]} {
        set text [string range $text [expr {$first + 1}] end]
    }
    set file [open $file_name w]
    puts -nonewline $file "$comment\n$text"
    close $file
}

# Extract the routed wires and write the timing view of this corner alone. With several
# corners loaded, one corner's view can carry another's delays.
extract_parasitics -ext_model_file $rc_rules
write_spef $view_dir/$top.spef
read_spef $view_dir/$top.spef
write_timing_model -library_name ${top}_$corners $view_dir/${top}_$corners.lib
stamp_view $view_dir/${top}_$corners.lib "/* Tomura-QM timing view at $corners, written by make from flow/views.tcl */"

# Write the abstract and the netlist once, with the slow corner
if {$corners eq "SS"} {
    write_abstract_lef $view_dir/$top.lef
    stamp_view $view_dir/$top.lef "# Tomura-QM abstract, written by make from flow/views.tcl"
    write_verilog -remove_cells [list {*}$filler_cells TAPCELL_ASAP7_75t_R] $view_dir/$top.v
}
puts "Views: $corners written to $view_dir"
