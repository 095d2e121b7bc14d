include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"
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
lef = "build/cluster/tile/lec_tile.lef"
gds = "build/cluster/tile/lec_tile.gds"
lib = { slow = "build/cluster/tile/lec_tile_slow.lib", typical = "build/cluster/tile/lec_tile_typical.lib", fast = "build/cluster/tile/lec_tile_fast.lib" }

[files]
synth = "build/cluster/synth/lec_cluster.v"
def = "build/cluster/results/8_eco.def"
gds = "build/cluster/results/lec_cluster.gds"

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
