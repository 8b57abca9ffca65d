include = "signoff/tsdf_depth.limits.toml"
design = "designs/tsdf_depth.json"

[files]
synth = "build/tsdf_depth/synth/netlist.v"
def = "build/tsdf_depth/final.def"
gds = "build/tsdf_depth/final.gds"

[[macro]]
name = "fakeram_256x128"

# The other partition's SRAM stands in the bench, which runs the whole top.
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/tsdf_depth.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsdf_depth.sdc"]

# Partition port budgets: the top takes 65% of the period on every port, and every
# port has a register at the pin.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4815]
output_ns = [0.0, 0.4815]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.25]
output_ns = [0.0, 3.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
