include = "signoff/cluster.limits.toml"
design = "designs/cluster_rev13.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "lec_tile"
lef = "build/rev13/cluster/tile/lec_tile.lef"
gds = "build/rev13/cluster/tile/lec_tile.gds"
lib = { slow = "build/rev13/cluster/tile/lec_tile_slow.lib", typical = "build/rev13/cluster/tile/lec_tile_typical.lib", fast = "build/rev13/cluster/tile/lec_tile_fast.lib" }
report = "build/signoff/tile_rev13/report.json"

[files]
synth = "build/rev13/cluster/synth/lec_cluster.v"
def = "build/rev13/cluster/results/8_eco.def"
gds = "build/rev13/cluster/results/lec_cluster.gds"

# Release 1.3 is a drop-in for release 1.2: its outline, pins, pin order and ports stay those of the 1.2 layout
[frozen]
start = "build/eco/cluster/results/9_metal.def"
keep = ["pins", "pin_order", "outline", "ports"]

# Scan ports in func, which the locked limits leave without an entry
[[timing.port]]
name = "scan_*[0]"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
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

# Power from the workload with clk_ring at its signed-off period, over the design cycles after loading
[power]
workload = "test=workload +ring_ns=10"
from_ns = "workload_start_ns"
