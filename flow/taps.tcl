source $::env(FLOW_DIR)/util.tcl

# SHORT ROWS
# The tap step leaves row pieces under about 14 um beside a macro without a tap, and
# every cell must lie within 30 um of one. Such a piece gets a tap at its west end.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set found 0
  if {[dict exists $tapped [$bounds yMin]]} {
    foreach span [dict get $tapped [$bounds yMin]] {
      lassign $span left right
      if {$left >= [$bounds xMin] && $right <= [$bounds xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found || [$bounds dx] < [$master getWidth]} {
    continue
  }
  set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
  ::place_fixed $inst [::microns [$bounds xMin]] [::microns [$bounds yMin]] [$row getOrient]
  incr added
}
utl::info FLW 971 "taps: $added row pieces without a tap got one"
