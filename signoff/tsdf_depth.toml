include = ["signoff/tsdf_depth.limits.toml", "signoff/tsdf_depth.power.toml"]
design = "designs/tsdf_depth.json"

[files]
synth = "build/tsdf_depth/synth/netlist.v"
def = "build/tsdf_depth/final.def"
gds = "build/tsdf_depth/final.gds"

# The supply sources are the landings of the top's via stacks, generated from the final
# layout and committed.
[[rebuilt]]
committed = "signoff/tsdf_depth.power.toml"
built = "build/tsdf_depth/power.toml"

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

[[allow]]
what = "unread_input"
names = ["cf_data[0]", "cf_data[1]", "cf_data[2]", "cf_data[10]", "cf_data[11]",
  "cf_data[12]", "cf_data[13]", "cf_data[14]", "cf_data[15]", "cf_data[26]", "cf_data[27]",
  "cf_data[28]", "cf_data[29]", "cf_data[30]"]
reason = "bits of the frame configuration word that hold none of u_depth's fields (tiles per row, frame height, window mode)"

[[allow]]
what = "unread_input"
names = ["rq_v[7]", "rq_v[8]", "rq_v[9]", "rq_v[17]", "rq_v[18]", "rq_v[19]", "rq_v[27]",
  "rq_v[28]", "rq_v[29]", "rq_v[37]", "rq_v[38]", "rq_v[39]", "rq_v[47]", "rq_v[48]",
  "rq_v[49]", "rq_v[57]", "rq_v[58]", "rq_v[59]", "rq_v[67]", "rq_v[68]", "rq_v[69]",
  "rq_v[77]", "rq_v[78]", "rq_v[79]"]
reason = "the window is a ring of at most 128 rows, addressed by a row's low seven bits; the top admits only requests within the window"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
