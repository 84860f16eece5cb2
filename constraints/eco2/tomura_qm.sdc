# Tomura-QM constraints, mode func, revision tomura_qm_900_eco2

# Clocks
if {![info exists clk_period]} {
    set clk_period 1156
}
set ring_period 2222
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls off because this mode times functional operation only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] tomura_qm_common.sdc]

# The ring crossing is a request and acknowledge handshake on held data, qualified by synchronized toggles.
# Bound each direction to one core period so the held word settles before its toggle is seen, and drop hold,
# which means nothing between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# In this mode (scan_mode 0) both reset pins reach only the asynchronous pins of their synchronizers' cleared pairs,
# which two more flops resynchronize in both directions. They get no input delay. Bound each to its own domain's
# period and drop hold, since both edges are resynchronized.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# Port budgets as shares of the period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Enqueue descriptor and pointer
set_port_budget $clk_outside $clk_period 0.405 {enq_* ptr_*}

# Dequeue request and cell out
set_port_budget $clk_outside $clk_period 0.45 {deq_* cell_*}

# Release lanes and drop report
set_port_budget $clk_outside $clk_period 0.351 {rel_* drop_*}

# Queue status
set_port_budget $clk_outside $clk_period 0.549 {qstat_*}

# Configuration ring
set_port_budget $ring_outside $ring_period 0.405 {ring_in_* ring_out_*}

# Scan
set_port_budget $clk_outside $clk_period 0.40 {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_port_budget $ring_outside $ring_period 0.40 {scan_in[8] scan_out[8]}
