include = ["signoff/tsdf_lane.limits.toml", "signoff/tsdf_lane.power.toml"]
design = "designs/tsdf_lane.json"

[files]
synth = "build/tsdf_lane/synth/netlist.v"
def = "build/tsdf_lane/final.def"
gds = "build/tsdf_lane/final.gds"

# The supply sources are the landings of the top's via stacks, generated from the final
# layout and committed.
[[rebuilt]]
committed = "signoff/tsdf_lane.power.toml"
built = "build/tsdf_lane/power.toml"

[[macro]]
name = "fakeram_256x64"

# The other partition's SRAM stands in the bench, which runs the whole top.
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/tsdf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsdf_lane.sdc"]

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

# Synthesis rebuilds the top 21 bits of the observation product register, which only the
# saturation compare reads, and the rtl check finds them unmatched. The equivalence check
# proves the routed netlist equal to the RTL (make equiv).
[[retimed]]
registers = ["g_pipe*.u_pipe.u_update.u_mul_obs.p*"]
reason = "synthesis rebuilds the product's top bits that only the saturation compare reads; the equivalence check proves the netlist"
