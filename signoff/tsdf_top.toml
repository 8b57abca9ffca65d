include = ["signoff/tsdf_top.limits.toml", "signoff/tsdf_top.power.toml"]
design = "designs/tsdf_top.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/tsdf_top/synth/netlist.v"
def = "build/tsdf_top/final.def"
gds = "build/tsdf_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "tsdf_lane"
lef = "build/tsdf_lane/abstract/tsdf_lane.lef"
gds = "build/tsdf_lane/final.gds"
lib = { slow = "build/tsdf_lane/abstract/tsdf_lane_slow.lib", typical = "build/tsdf_lane/abstract/tsdf_lane_typ.lib", fast = "build/tsdf_lane/abstract/tsdf_lane_fast.lib" }

[[macro]]
name = "tsdf_depth"
lef = "build/tsdf_depth/abstract/tsdf_depth.lef"
gds = "build/tsdf_depth/final.gds"
lib = { slow = "build/tsdf_depth/abstract/tsdf_depth_slow.lib", typical = "build/tsdf_depth/abstract/tsdf_depth_typ.lib", fast = "build/tsdf_depth/abstract/tsdf_depth_fast.lib" }

# The bump sources are generated with the floorplan and committed.
[[rebuilt]]
committed = "signoff/tsdf_top.power.toml"
built = "build/tsdf_top/power.toml"

[[mode]]
name = "func"
sdc = ["constraints/tsdf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsdf_top.sdc"]

# Shift mode keeps the functional ports' budgets, so that every port stays
# constrained while scan_en selects the chains.

[[timing.port]]
name = "bi_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "bo_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "di_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.590]

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "shift"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain; the synchronizers have no scan twin and stay out of the chains, so shift mode keeps the same crossing"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data; with scan_en at 0 in functional mode each partition's first scan flop takes its functional input, which the partition's abstract does not show"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte offset within a 32-bit register; the register map decodes word addresses only"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register map grants every access alike, so the protection attributes are not used"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
