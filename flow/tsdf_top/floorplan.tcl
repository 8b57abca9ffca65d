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

# TOP REGIONS
# The stream port registers keep to their strips and u_csr to the north-west corner,
# beside their pins. The rest of the top logic is free to use the hub and the channels.
# A region is closed to every cell outside its group, clock buffers too, so each leaves
# a 2.16 um column of rows on its inner side for the leaves of the clock tree. Without it
# the strips' registers were clocked from the channels, with 432 ps of slew (run 18).
lassign [::die_size] width height
set strip [dict get $plan strip]
set margin 2.16
lassign [dict get $plan csr] cx1 cy1 cx2 cy2
set regions [list \
  west_strip [list 0 0 [expr {$strip - $margin}] $height] {u_bi_io u_bo_io} \
  east_strip [list [expr {$width - $strip + $margin}] 0 $width $height] {u_di_io} \
  csr_corner [list $cx1 [expr {$cy1 + $margin}] [expr {$cx2 - $margin}] $cy2] {u_csr}]
foreach {name area units} $regions {
  set members {}
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match "${unit}.*" [$inst getName]] || [string match "${unit}/*" [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    utl::warn FLW 951 "tsdf_top: region $name has no cells of $units"
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $area rx1 ry1 rx2 ry2
  odb::dbBox_create $region [::dbu $rx1] [::dbu $ry1] [::dbu $rx2] [::dbu $ry2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 952 "tsdf_top: region $name holds [llength $members] cells"
}
