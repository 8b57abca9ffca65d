# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which the constraints can
# give only now, so they are read again before the repair. Each SRAM sits behind a clock
# gate of its own, which the tree balances with the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
