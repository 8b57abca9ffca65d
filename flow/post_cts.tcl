# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which the constraints can
# give only now, so they are read again before the repair, after the parasitics as in
# sign-off. Each SRAM sits behind a clock gate of its own, which the tree balances with
# the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(LEVEL_SDC)

# MEMORY HOLD
# Hold at the SRAMs' pins read up to 57 ps worse once routed than the estimate after the
# tree (u_depth, run 19), so the repairs up to routing keep that much more in hand there.
# Sign-off's constraints are not changed.
if {[info exists ::env(MEMORY_HOLD_UNCERTAINTY)]} {
  set rams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set_clock_uncertainty -hold $::env(MEMORY_HOLD_UNCERTAINTY) [get_pins -of_objects $rams -filter "name == clk"]
}
# The repair takes the same settings as after placement.
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
