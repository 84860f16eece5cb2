include = "signoff/tomura_qm.limits.toml"
name = "tomura_qm_1000"
design = "design_1000.json"

# The core period of mode func. Its value is the grade's target; a timing probe at another period
# (-D clk_period=...) is no sign-off of the grade, whose goal below holds the period to 1,000 ps.
[vars]
clk_period = "1000"

[files]
synth = "build/synth/tomura_qm.v"
def = "build/eco1000/tomura_qm.def"
gds = "build/eco1000/tomura_qm.gds"

[frozen]
start = "build/final/tomura_qm.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
# Signal routing ends at M7, so these carry the power grid alone
layers = ["V7", "M8", "V8", "M9"]
reason = "the faster grade may only resize cells, swap thresholds and add buffers, in rounds from the stepping's routed layout, and keeps its power grid; moved and added cells count from the base layout"

[[goal]]
figure = "period_clk_ns"
max = 1.000

[[goal]]
figure = "eco_cell_share"
value = "(cells_added + cells_moved) / placed_cells"
max = 0.03

[[mode]]
name = "func"
sdc = ["constraints/tomura_qm.sdc"]
vars = { clk_period = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/tomura_qm_shift.sdc"]

# Hand-off views, built by make views-1000
[[rebuilt]]
committed = "views/grade/*.lef"
built = "build/views1000/*.lef"

[[rebuilt]]
committed = "views/grade/*.lib"
built = "build/views1000/*.lib"

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each caught by an asynchronously cleared pair and synchronized to its clock in both directions by two more flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request_toggle", "u_ring_cdc.ack_toggle", "u_ring_cdc.core_ready", "u_ring_reset.u_settle.g_bit[0].u_second"]
reason = "request and acknowledge toggles of the ring handshake, the core's ready level and the ring reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.hold_write", "u_ring_cdc.hold_addr", "u_ring_cdc.hold_data", "u_ring_cdc.request_tag", "u_ring_cdc.ack_tag", "u_ring_cdc.ack_status", "u_ring_cdc.ack_data"]
reason = "request and completion words held stable from before their toggle changes until the other side has taken them, except at a core reset, which clears the completion tag and toggle at a clk edge outside the handshake: a listed fault of this revision, which ECO 2 mends"
