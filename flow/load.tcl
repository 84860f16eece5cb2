# Tomura-QM stage start

set_thread_count $threads

# Read the slow corner and the previous stage
foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib]
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}
read_db $input_db

# Bar the same cells as synthesis, so that repairs add none of them
set_dont_use $dont_use
read_sdc $sdc_file

# Keep the reset bypass cells, so that case analysis on scan_mode still cuts the reset pin's path
set_dont_touch [get_cells $reset_bypass]
source $platform/setRC.tcl
