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
  # Each place is already on the grid where the partition's pins meet the top's tracks, so
  # it is set exactly rather than by place_fixed, whose macro placer snaps it elsewhere.
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation [::dbu $x] [::dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [::dbu $x] - [$box xMin]}] [expr {2 * [::dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}
