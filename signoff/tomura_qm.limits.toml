# Tomura-QM sign-off limits, from the specification (base revision, 865 MHz)

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 4.0
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_64x64 = 1.5

# Clocks: core 865 MHz, ring 450 MHz, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.156
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, as a share of the period of the delay's clock
[[timing.port]]
name = ["enq_*", "ptr_*"]
modes = ["func"]
input_pct = [0.0, 40.5]
output_pct = [0.0, 40.5]

[[timing.port]]
name = ["deq_*", "cell_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["rel_*", "drop_*"]
modes = ["func"]
input_pct = [0.0, 35.1]
output_pct = [0.0, 35.1]

[[timing.port]]
name = ["qstat_*"]
modes = ["func"]
input_pct = [0.0, 54.9]
output_pct = [0.0, 54.9]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0.0, 40.5]
output_pct = [0.0, 40.5]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_enq_cells_per_kcycle"
min = 1000

[[goal]]
figure = "bench_deq_cells_per_kcycle"
min = 1000

[[goal]]
figure = "bench_ptr_latency_cycles"
max = 5

[[goal]]
figure = "bench_cell_latency_cycles"
max = 6

# Outline at 52% utilization of the frozen netlist (315.954 by 186.3 um)
[[goal]]
figure = "die_area_um2"
max = 58863
