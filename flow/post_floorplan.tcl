# The scan swap comes first: it makes the flops anew, and the top's regions must hold
# the new ones.
source $::env(FLOW_DIR)/scan_swap.tcl
set level_floorplan $::env(FLOW_DIR)/$::env(DESIGN_NAME)/floorplan.tcl
if {[file exists $level_floorplan]} {
  source $level_floorplan
}
