include = "signoff/tomura_qm.limits.toml"
name = "tomura_qm_900_eco3"
design = "design_900_eco3.json"

[files]
synth = "build/eco3/synth/tomura_qm.v"
def = "build/eco3/tomura_qm.def"
gds = "build/eco3/tomura_qm.gds"

[frozen]
start = "build/eco2/tomura_qm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Signal routing ends at M7, so these carry the power grid alone
layers = ["V7", "M8", "V8", "M9"]
reason = "a functional change on ECO 2's routed layout adds gates on free sites and reroutes only the changed nets; no start cell moves or goes, and the clock tree gains no sink"

[[goal]]
figure = "period_clk_ns"
max = 1.111

[[goal]]
figure = "eco_cell_share"
value = "(cells_added + cells_moved) / placed_cells"
max = 0.03

[[mode]]
name = "func"
sdc = ["constraints/eco2/tomura_qm.sdc"]
vars = { clk_period = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/eco2/tomura_qm_shift.sdc"]

# Hand-off views, built by make views-eco3
[[rebuilt]]
committed = "views/eco3/*.lef"
built = "build/views_eco3/*.lef"

[[rebuilt]]
committed = "views/eco3/*.lib"
built = "build/views_eco3/*.lib"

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
reason = "request and completion words, each loaded at or before the edge that changes its toggle and held until the other side has taken it. A core reset leaves the completion word and its toggle alone; the ring side's reset clears the completion tag and toggle and resets the request tag and toggle while neither side takes them, since the core holds the ring inactive from before the cleared toggle arrives"
