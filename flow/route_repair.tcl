# Tomura-QM slew and load repair on the routed wires

source flow/settings.tcl
source flow/eco.tcl
set input_db $build_dir/flow/11_route.odb
set corners {SS FF}
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the limits that the extracted wires break. Placement repair works from estimated
# wires, and a few long scan and crossing nets come out over the slew limit once routed.
file mkdir $build_dir/repair
extract_corners $build_dir/repair/before.spef $corners
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Buffer and resize on the extracted wires, with a margin against the sign-off extraction.
# The scan_en tree is timed only in mode shift, where scan_en is free, so repair there too.
eco_open

# Buffer any input that setup repair left driving a gate, so that every port meets a buffer
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND} || $name in {clk ring_clk}} continue
    foreach iterm [[$term getNet] getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            regsub -all {[][]} $name _ base
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -buffer_name ${base}port_buffer \
                -net_name ${base}buffered
            puts "Port $name buffered again"
            break
        }
    }
}
repair_design -case_ports -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
unset_case_analysis [get_ports scan_en]
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators
repair_design -case_ports -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
unset_case_analysis [get_ports {rst_n ring_rst_n}]
unset clk_period ring_period
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "Mode func again: clk period [get_property [get_clocks clk] period] ps"
set changed [eco_close $filler_cells $build_dir/repair/drc.rpt]
set markers [drc_markers $build_dir/repair/drc.rpt]
puts "Repair: $changed cells, $markers DRC markers after routing"
if {$markers > 0} {
    error "route repair: $markers DRC markers left"
}

# Check the result on newly extracted wires
write_db $build_dir/repair/repaired.odb
extract_corners $build_dir/repair/after.spef $corners
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes SS -digits 1
report_checks -path_delay min -scenes FF -digits 1
file rename -force $build_dir/repair/repaired.odb $build_dir/flow/12_repair.odb
