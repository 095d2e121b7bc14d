# Power over the sustained part of the workload run, an analysis and no sign-off level
include = "signoff/cluster_1ghz.limits.toml"
design = "designs/sustained/cluster_1ghz.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/1ghz/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "lec_tile"
lef = "build/1ghz/cluster/tile/lec_tile.lef"
gds = "build/1ghz/cluster/tile/lec_tile.gds"
lib = { slow = "build/1ghz/cluster/tile/lec_tile_slow.lib", typical = "build/1ghz/cluster/tile/lec_tile_typical.lib", fast = "build/1ghz/cluster/tile/lec_tile_fast.lib" }
report = "build/sustained/tile_1ghz/report.json"

[files]
synth = "build/1ghz/cluster/synth/lec_cluster.v"
def = "build/1ghz/cluster/results/8_eco.def"
gds = "build/1ghz/cluster/results/lec_cluster.gds"

# The 1 GHz grade is a drop-in for release 1.2: its outline, pins, pin order and ports stay those of the 1.2 layout
[frozen]
start = "build/eco/cluster/results/9_metal.def"
keep = ["pins", "pin_order", "outline", "ports"]

# Scan ports in func, which the locked limits leave without an entry
[[timing.port]]
name = "scan_*[0]"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*[1]"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The forwarded clock in shift, where the link divider is bypassed
[[timing.clock]]
name = "clk_link_out"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and stitched into the tile chains after the floorplan"

# Resets, each synchronized once in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_sync.stage1_q"]
reason = "the core reset input is asynchronous and enters only the two-flop synchronizer u_core_sync"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_clock_reset.u_link_sync.stage1_q"]
reason = "the link reset input is asynchronous and enters only the two-flop synchronizer u_link_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_clock_reset.u_ring_sync.stage1_q"]
reason = "the ring reset input is asynchronous and enters only the two-flop synchronizer u_ring_sync"

# Ring master access to the cluster registers
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.core_rst_n_q", "u_ring_master.u_ring_node.request_q", "u_ring_master.u_ring_node.request_seen_q"]
reason = "the core-up state, the ring request and its acknowledge each cross through a two-flop synchronizer (sync_2ff)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_ring_node.data_q", "u_ring_master.u_ring_node.index_q", "u_ring_master.u_ring_node.write_q"]
reason = "write data, register index and direction are held from the request until the acknowledge returns, and the core side uses them only with reg_valid, which follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_ring_node.rdata_q", "u_ring_master.u_ring_node.ok_q"]
to = ["u_ring_master.u_ring_node.data_q", "u_ring_master.u_ring_node.response_ok_q"]
reason = "read data and status are loaded once at the request and held while it stays high, and the ring side takes them only after the acknowledge synchronizer"

# Workload of the release's figure, from the start of the design cycles to the first stop of the tiles.
# A run with --only counts the tiles at zero, so each is set to the power of its own sustained run
# (build/sustained/tile_1ghz).
[power]
workload = "test=workload +ring_ns=10"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.lec_tile = 17.2402
