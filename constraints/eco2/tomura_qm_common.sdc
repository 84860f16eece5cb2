# Tomura-QM constraints common to all modes, revision tomura_qm_900_eco2

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays of one interface, as a share of its clock's period
proc set_port_budget {outside period share patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set delay [expr {$period * $share}]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Derates on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10% because their Liberty holds only a typical view.
set memories [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
