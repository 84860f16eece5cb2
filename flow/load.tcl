# Tomura-QM stage start

set_thread_count $threads

# Read the slow corner, or the corners that a stage names, and the previous stage.
# The memories have one view, which serves every corner.
if {![info exists corners]} {
    set corners SS
}
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach flavour $flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty {*}$corner_option [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_*.lib]
    }
    foreach memory $memories {
        read_liberty {*}$corner_option $lib_dir/$memory.lib
    }
}
read_db $input_db

# Bar the same cells as synthesis, so that repairs add none of them
set_dont_use $dont_use
read_sdc $sdc_file

# Keep the reset bypass cells, so that case analysis on scan_mode still cuts the reset pin's path
set_dont_touch [get_cells $reset_bypass]
source $platform/setRC.tcl
