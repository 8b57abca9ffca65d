source $::env(FLOW_DIR)/util.tcl

# PARTITIONS
# Lanes in a 2x2 block in the south, the east pair mirrored so that every lane's pin edge
# faces the hub, and u_depth across the north band. Places come from the outline.
set plan [dict get $::floorplan tsdf_top]
set block [ord::get_db_block]
set places [dict get $plan lanes]
dict set places u_depth [dict get $plan depth]
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "tsdf_top: no instance $name"
  }
  lassign $place x y orient
  ::place_fixed $inst $x $y $orient
}
