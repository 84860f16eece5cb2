# Tomura-QM synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set libs $::env(SYNTH_LIB_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner in three flavours, memories last
foreach flavour {R L SL} {
    read_liberty [glob $libs/asap7sc7p5t_AO_${flavour}VT_SS_nldm_*.lib.gz]
    read_liberty [glob $libs/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_*.lib.gz]
    read_liberty [glob $libs/asap7sc7p5t_OA_${flavour}VT_SS_nldm_*.lib.gz]
    read_liberty [glob $libs/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_*.lib.gz]
    read_liberty [glob $libs/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib]
}
foreach memory {fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $libs/$memory.lib
}

# Bar cells without a scan twin, the kit's crowded small cells, its slow full adder, scan flops and
# clock gates. Scan flops are swapped in after the floorplan and clock gates come only from the RTL.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_* SDF* ICG*}

# Read the RTL
set parameters {}
foreach setting [split $::env(SYNTH_PARAMETERS)] {
    if {$setting ne ""} {
        lappend parameters -parameter $setting
    }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)

# Keep registers by name and polarity so that sign-off and the equivalence check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Keep the reset synchronizers' scan bypass as written. Built anew, it took a redundant term from the
# reset pin that case analysis on scan_mode cannot cut, and functional timing then saw the reset as data.
set_dont_touch [get_cells {u_core_reset.u_mode_inv u_core_reset.u_bypass u_ring_reset.u_mode_inv u_ring_reset.u_bypass}]

# Constrain and build. The core clock is tightened to 1,050 ps here alone because the estimate
# misses the scan flops and the wire that placement adds, and at 1,156 ps sums came out as ripple chains.
set clk_period 1050
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
