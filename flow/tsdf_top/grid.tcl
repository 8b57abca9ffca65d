# TOP GRID
# Strap centres in microns from the die's origin, for the top's grid script and for the
# partitions' abstracts, whose supply pins are cut to the places where the top's via
# stacks land on them.
#
# Bump columns of one rail stand 50 um apart, VDD offset by 25 um from VSS. A VSS column
# stands on u_depth's centre line (365.9 um), so both of its ends lie at the same place in
# the pattern, within 6 um of a VDD strap and 12 um of a VSS strap. With columns at 0 and
# 25 um, u_depth's first 19.8 um had no VDD strap and its last 26.6 um no VSS strap, and
# its drop there was 1.17% and 1.88% against its 1.0% share (run 57). Four 2 um
# M9 straps of the column's rail run under each column: two under the 16 um bump and one
# on each side of it. M9 is at most 2 um wide, so the bump lands on its two straps rather
# than on a pad of its own. With less than 3 um between straps the grid generator left
# out every second one (runs 51 and 52).
#
# The M8 rows lie in the gaps between u_depth's pairs of M6 straps, which repeat every
# 5.4 um from 0.369 um above its origin and span 0.672 um a pair. Every row can then
# run over u_depth to the east strip without meeting the via stacks down to those straps.
set ::top_grid [dict create \
  m9_width 2.0 m9_pitch 50.0 m9_offsets {-9.5 -3.0 3.0 9.5} \
  bump_pad 16.0 bump_straps {-3.0 3.0} \
  columns {VDD 40.9 VSS 15.9} \
  m8_width 1.6 m8_pitch 10.8 \
  depth_m6_offset 0.369 depth_m6_pitch 5.4 depth_m6_pair 0.672]

# The rows of M8 alternate between the nets, one gap of u_depth's straps apart. Each
# net's first row is the lowest one on the die: counted from VDD's, the VSS rows began
# at 15.3 um, and the lanes at the die's foot read 1.04% of VSS drop (run 57).
proc ::top_m8_rows {} {
  set plan [dict get $::floorplan tsdf_top]
  set depth_y [lindex [dict get $plan depth] 1]
  set pitch [dict get $::top_grid depth_m6_pitch]
  set gap [expr {[dict get $::top_grid depth_m6_offset] + [dict get $::top_grid depth_m6_pair]
    + ($pitch - [dict get $::top_grid depth_m6_pair]) / 2}]
  set first [expr {fmod($depth_y + $gap, 2 * $pitch)}]
  dict create VDD $first VSS [expr {fmod($first + $pitch, 2 * $pitch)}]
}

# Centres of every M9 strap of one net across the die.
proc ::top_m9_centres {net width} {
  set pitch [dict get $::top_grid m9_pitch]
  set half [expr {[dict get $::top_grid m9_width] / 2}]
  set centres {}
  for {set column [dict get $::top_grid columns $net]} {$column - $pitch < $width} {set column [expr {$column + $pitch}]} {
    foreach offset [dict get $::top_grid m9_offsets] {
      set centre [expr {$column + $offset}]
      if {$centre - $half >= 0 && $centre + $half <= $width} {
        lappend centres $centre
      }
    }
  }
  return $centres
}

# Each end of u_depth needs a whole M9 strap of each rail within 12 um, as above; a new
# floorplan needs new columns.
proc ::check_columns {} {
  set plan [dict get $::floorplan tsdf_top]
  set west [lindex [dict get $plan depth] 0]
  set east [expr {$west + [dict get $::floorplan tsdf_depth width]}]
  set half [expr {[dict get $::top_grid m9_width] / 2}]
  foreach net {VDD VSS} {
    set inside [lmap centre [::top_m9_centres $net [dict get $plan width]] {
      if {$centre - $half < $west || $centre + $half > $east} continue
      set centre
    }]
    set ends [list [expr {[tcl::mathfunc::min {*}$inside] - $west}] [expr {$east - [tcl::mathfunc::max {*}$inside]}]]
    if {[tcl::mathfunc::max {*}$ends] > 12.0} {
      utl::error FLW 956 [format "top grid: %s strap %.1f um from an end of u_depth, at most 12 um" $net [tcl::mathfunc::max {*}$ends]]
    }
  }
}
