# Tomura-QM constraints, mode shift, revision tomura_qm_900_eco2

# Clocks
set clk_period 10000
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test mode on because shift runs with the reset bypass. scan_en stays free so that its tree is timed.
set_case_analysis 1 [get_ports scan_mode]

# In scan mode each bypass cell passes its reset pin straight to the synchronized reset, which reaches every
# reset register without a synchronizer. The test protocol holds both resets inactive (high) from before the
# first shift until after the last capture, so both pins are constants in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] tomura_qm_common.sdc]

# Both clock ports carry the one shift clock, so clk and ring_clk stay related here and every path
# between them is timed for setup and hold. Capture pulses one clock at a time, so no crossing path is
# captured at the edge that launches it.

# Port budgets at 40% of the shift period
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan ports of the core chains
set_port_budget $clk_outside $clk_period 0.40 {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# Scan ports of the ring chain
set_port_budget $ring_outside $ring_period 0.40 {scan_in[8] scan_out[8]}

# Functional interfaces
set_port_budget $clk_outside $clk_period 0.40 {enq_* ptr_* deq_* cell_* rel_* drop_* qstat_*}
set_port_budget $ring_outside $ring_period 0.40 {ring_in_* ring_out_*}
