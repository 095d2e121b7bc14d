include = "signoff/cluster_dm.limits.toml"
design = "designs/cluster_dm.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/dm/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dm/cluster_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/dm/src/tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "lec_tile_dm"
lef = "build/dm/cluster/tile/lec_tile_dm.lef"
gds = "build/dm/cluster/tile/lec_tile_dm.gds"
lib = { slow = "build/dm/cluster/tile/lec_tile_dm_slow.lib", typical = "build/dm/cluster/tile/lec_tile_dm_typical.lib", fast = "build/dm/cluster/tile/lec_tile_dm_fast.lib" }
report = "build/signoff/tile_dm/report.json"

[files]
synth = "build/dm/cluster/synth/lec_cluster_dm.v"
def = "build/dm/cluster/results/8_eco.def"
gds = "build/dm/cluster/results/lec_cluster_dm.gds"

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
