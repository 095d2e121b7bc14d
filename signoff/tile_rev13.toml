include = "signoff/tile.limits.toml"
design = "designs/tile_rev13.json"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The cluster bench that drives the tile's workload also holds the emulated-memory SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[files]
synth = "build/rev13/tile/synth/lec_tile.v"
def = "build/rev13/tile/results/7_final.def"
gds = "build/rev13/tile/results/lec_tile.gds"

# Tile port budgets, shares of the cluster's paths
[[timing.port]]
name = "tile_id*"
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_ring_n"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*[1]"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["mem_req_data[0]", "mem_req_data[1]", "mem_req_data[2]", "mem_req_data[3]", "mem_req_data[4]"]
reason = "bits 4:0 of a memory request are 0 by the interface"

[[allow]]
what = "constant_output"
names = ["net_tx_data[8]"]
reason = "net 0 is valid in every flit a tile sends, so its valid bit is tied to 1 at the output"

[[allow]]
what = "unread_input"
names = ["mem_rsp_data[9]", "mem_rsp_data[10]", "mem_rsp_data[11]", "mem_rsp_data[12]", "mem_rsp_data[13]",
  "mem_rsp_data[14]", "mem_rsp_data[15]", "mem_rsp_data[16]", "mem_rsp_data[17]", "mem_rsp_data[18]",
  "mem_rsp_data[19]", "mem_rsp_data[20]", "mem_rsp_data[21]", "mem_rsp_data[22]", "mem_rsp_data[23]",
  "mem_rsp_data[24]", "mem_rsp_data[25]", "mem_rsp_data[26]", "mem_rsp_data[27]", "mem_rsp_data[28]",
  "mem_rsp_data[29]", "mem_rsp_data[30]", "mem_rsp_data[31]"]
reason = "bits 31:9 of a memory response are 0 by the interface"

[[allow]]
what = "unread_input"
names = ["net_rx_data[28]", "net_rx_data[29]", "net_rx_data[30]", "net_rx_data[31]"]
reason = "the destination field of a received flit is used by the crossbar alone"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_ring_node.request_seen_q"]
reason = "request and acknowledge of the ring access, each through a two-flop synchronizer (sync_2ff)"

[[crossing]]
scheme = "reset"
from = ["core_reset_n_q"]
reason = "the registered core reset reaches the ring side only through u_core_up_sync, so the ring node knows the core is up"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.data_q", "u_ring_node.index_q", "u_ring_node.write_q"]
reason = "write data, register index and direction are held from the request until the acknowledge returns, and the core reads them only with reg_valid, which follows u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.rdata_q", "u_ring_node.ok_q"]
to = ["u_ring_node.data_q", "u_ring_node.response_ok_q"]
reason = "read data and status are loaded once at the request and held while it stays high, and the ring side takes them only with ack_sync, which follows u_ack_sync"

# Static inputs
[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tile_id is tied off at the cluster and never changes while the ring runs"

# Power from the workload with clk_ring at its signed-off period, over the design cycles after loading
[power]
workload = "test=workload +ring_ns=10"
from_ns = "workload_start_ns"
