source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set plan [dict get $::floorplan tsdf_top]

# THERMAL MONITOR KEEP-OUT
# 40 x 40 um with its 2 um halo: no cells, no rows and no M1 to M4 routing.
lassign [dict get $plan keepout] x1 y1 x2 y2
set box [list [::dbu $x1] [::dbu $y1] [::dbu $x2] [::dbu $y2]]
odb::dbBlockage_create $block {*}$box
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$box
}

# Rows crossing the keep-out are cut in two, so that no tap and no rail lands inside.
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] <= [lindex $box 1] || [$bounds yMin] >= [lindex $box 3]} {
    continue
  }
  if {[$bounds xMax] <= [lindex $box 0] || [$bounds xMin] >= [lindex $box 2]} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set left [$bounds xMin]
  set right [$bounds xMax]
  set y [$bounds yMin]
  odb::dbRow_destroy $row
  set west [expr {([lindex $box 0] - $left) / $pitch}]
  if {$west > 0} {
    odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west $pitch
  }
  set start [expr {$left + int(ceil(double([lindex $box 2] - $left) / $pitch)) * $pitch}]
  set east [expr {($right - $start) / $pitch}]
  if {$east > 0} {
    odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east $pitch
  }
}
