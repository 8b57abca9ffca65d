source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/tsdf_top/grid.tcl

# BUMPS
# Each bump lands on the two M9 straps of its rail under its 16 um footprint. M9 is at
# most 2 um wide, so the bump has no pad of its own on M9. The sign-off power sources are
# points on those straps under each bump.
lassign [::die_size] width height
set pad [dict get $::top_grid bump_pad]
set pitch [dict get $::top_grid m9_pitch]

# STRAP EXTENTS
# The grid generator ends each M9 strap at the outermost M8 row of its net, so the VDD
# straps stop at 388.685 um, below the centre of the top row of VDD bumps (390.9 um). A
# point goes to the bump's centre where its strap runs there, and else to the middle of
# the part of the strap under the footprint.
set m9 [[ord::get_db_tech] findLayer M9]
proc ::m9_spans {net layer} {
  set spans {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box dy] > [$box dx]} {
        lappend spans [list [::microns [$box xMin]] [::microns [$box xMax]] \
          [::microns [$box yMin]] [::microns [$box yMax]]]
      }
    }
  }
  return $spans
}

set sources {}
set moved 0
dict for {net offset} [dict get $::top_grid columns] {
  set spans [::m9_spans $net $m9]
  for {set x $offset} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    if {$x - $pad / 2 < 0} {
      continue
    }
    for {set y $offset} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      if {$y - $pad / 2 < 0} {
        continue
      }
      foreach centre [dict get $::top_grid bump_straps] {
        set strap_x [expr {$x + $centre}]
        set point ""
        foreach span $spans {
          lassign $span x1 x2 y1 y2
          if {$strap_x < $x1 || $strap_x > $x2} {
            continue
          }
          set low [expr {max($y1, $y - $pad / 2)}]
          set high [expr {min($y2, $y + $pad / 2)}]
          if {$low >= $high} {
            continue
          }
          if {$y >= $y1 && $y <= $y2} {
            set point $y
          } elseif {$point eq ""} {
            set point [expr {($low + $high) / 2}]
          }
        }
        if {$point eq ""} {
          utl::error FLW 957 [format "bumps: no M9 strap of %s under the bump at (%.3f, %.3f)" $net $x $y]
        }
        if {$point != $y} {
          incr moved
        }
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point]
      }
    }
  }
}

set handle [open $::env(BUMPS_FILE) w]
dict for {net points} $sources {
  puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle
utl::info FLW 961 "bumps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points, $moved off the bump centres"
