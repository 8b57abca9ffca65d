source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/tsdf_top/grid.tcl
read_db $::env(SESSION_DB)

# LANDING BANDS
# Bands along the partition's supply straps, in its own coordinates, where the top's via
# stacks come down: under the M8 rows for a lane, under the M9 straps for u_depth. The
# four lanes share one layout, so a lane takes the rows of one row of lanes only, the
# one that SOURCES_LANE stands in. Its mirror about the y axis leaves the rows in place.
#
# The grid generator starts each net's rows at their offset from the die's foot, so the
# bands here do too.
set name $::env(DESIGN_NAME)
set plan [dict get $::floorplan tsdf_top]
set bands {}
if {$name eq "tsdf_lane"} {
  set layer M5
  set axis y
  set half [expr {[dict get $::top_grid m8_width] / 2}]
  set pitch [dict get $::top_grid m8_pitch]
  set origin [lindex [dict get $plan lanes $::env(SOURCES_LANE)] 1]
  set height [lindex [::die_size] 1]
  dict for {net first} [::top_m8_rows] {
    for {set centre [expr {$first - $origin}]} {$centre - $half < $height} {set centre [expr {$centre + $pitch}]} {
      dict lappend bands $net [list [expr {$centre - $half}] [expr {$centre + $half}]]
    }
  }
} elseif {$name eq "tsdf_depth"} {
  set layer M6
  set axis x
  set half [expr {[dict get $::top_grid m9_width] / 2}]
  set origin [lindex [dict get $plan depth] 0]
  foreach net {VDD VSS} {
    foreach centre [::top_m9_centres $net [dict get $plan width]] {
      dict lappend bands $net [list [expr {$centre - $half - $origin}] [expr {$centre + $half - $origin}]]
    }
  }
} else {
  utl::error FLW 974 "landings: $name is not a partition"
}

# SOURCES
# One point a landing, on the strap's centre line and in the middle of the band's overlap
# with the strap. Sign-off feeds a square of the strap's width there, a little less than
# the stack's cuts cover (about a third of the band), so the drop reads slightly high.
# Overlaps under 0.2 um get no stack, as in the abstract.
set block [ord::get_db_block]
set sources {}
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$axis eq "y"} {
        set low [::microns [$box yMin]]
        set high [::microns [$box yMax]]
        set across [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        set low [::microns [$box xMin]]
        set high [::microns [$box xMax]]
        set across [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach band [dict get $bands $net] {
        set from [expr {max([lindex $band 0], $low)}]
        set to [expr {min([lindex $band 1], $high)}]
        if {$to - $from < 0.2} {
          continue
        }
        set along [::dbu [expr {($from + $to) / 2}]]
        set point [expr {$axis eq "y" ? [list $across $along] : [list $along $across]}]
        dict set points $point 1
      }
    }
  }
  if {[dict size $points] == 0} {
    utl::error FLW 975 "landings: no $layer strap of $net under the top's grid"
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $points]]]
  dict set sources $net [lmap point $sorted {
    format {["%s", %.3f, %.3f]} $layer [::microns [lindex $point 0]] [::microns [lindex $point 1]]
  }]
}

set handle [open $::env(SOURCES_FILE) w]
dict for {net points} $sources {
  puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle
utl::info FLW 976 "landings: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points on $layer"
