# ABSTRACT
# One corner a session: with several loaded, every view would get the slow corner's
# clock to output.
source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${name}_${corner} $::env(ABSTRACT_DIR)/${name}_${corner}.lib
# Joins overlapping spans of a list of {low high} pairs.
proc ::merge_spans {spans} {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

if {$corner eq "slow"} {
  set lef $::env(ABSTRACT_DIR)/${name}.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The blockages reach 0.023 um past the outline, which shuts in pins on an edge that
  # the top reaches along their own layer: u_depth's M5 pins on its south edge had no
  # access point at the top (run 22). They are cut back to the outline.
  lassign [::die_size] width height

  # SUPPLY METAL PAST THE OUTLINE
  # The via stacks from the first and last row rails up to the M5 straps hang over the
  # north and south edges (M3 by 0.017 um, M5 by 0.023 um). The cut above hides them, and
  # the top's router ended a wire 0.031 um from the outline and 0.014 um from such a pad
  # (run 57). Each shape that crosses the outline goes back into the blockage as it is,
  # with its own width as the rule width. Without that, the router merges a pad into the
  # blockage and holds the wide-metal spacing to it (0.072 um on M4), which the pads don't
  # need. M1 and V1 are left out, because they matter only to cells and the top keeps its
  # rows 1 um from every partition.
  set die [[ord::get_db_block] getDieArea]
  set overhang {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          set boxes [$via getBoxes]
        } else {
          lassign {0 0} x y
          set boxes [list $sbox]
        }
        foreach box $boxes {
          set layer [$box getTechLayer]
          set level [$layer getRoutingLevel]
          if {[$layer getType] eq "CUT"} {
            set level [[$layer getLowerLayer] getRoutingLevel]
          }
          set x1 [expr {$x + [$box xMin]}]
          set y1 [expr {$y + [$box yMin]}]
          set x2 [expr {$x + [$box xMax]}]
          set y2 [expr {$y + [$box yMax]}]
          if {$level < 2 || ($x1 >= [$die xMin] && $y1 >= [$die yMin] && $x2 <= [$die xMax] && $y2 <= [$die yMax])} {
            continue
          }
          set key [$layer getName]
          if {[$layer getType] eq "ROUTING"} {
            append key [format " DESIGNRULEWIDTH %.3f" [::microns [expr {min($x2 - $x1, $y2 - $y1)}]]]
          }
          dict lappend overhang $key [format "%.3f %.3f %.3f %.3f" [::microns $x1] [::microns $y1] [::microns $x2] [::microns $y2]]
        }
      }
    }
  }

  # SUPPLY PINS
  # The pins are cut to the places where the top's via stacks land on them: the lanes'
  # M5 straps under the top's M8 rows, in both rows of lanes, and u_depth's M6 straps
  # under the top's M9 straps. The rest of each strap stays metal under the blockage.
  # The top's drop analysis then feeds each partition where the top's grid meets it, and
  # the straps between the stacks count only in the partition's own analysis.
  source $::env(FLOW_DIR)/tsdf_top/grid.tcl
  set plan [dict get $::floorplan tsdf_top]
  set bands {}
  if {$name eq "tsdf_lane"} {
    set pin_layer M5
    set axis y
    set half [expr {[dict get $::top_grid m8_width] / 2}]
    set pitch [dict get $::top_grid m8_pitch]
    dict for {net first} [::top_m8_rows] {
      set spans {}
      foreach place [dict values [dict get $plan lanes]] {
        set origin [lindex $place 1]
        for {set centre [expr {$first - $origin - $pitch * ceil(($first - $origin) / $pitch)}]} {$centre - $half < $height} {set centre [expr {$centre + $pitch}]} {
          lappend spans [list [expr {$centre - $half}] [expr {$centre + $half}]]
        }
      }
      dict set bands $net [::merge_spans $spans]
    }
  } elseif {$name eq "tsdf_depth"} {
    set pin_layer M6
    set axis x
    set half [expr {[dict get $::top_grid m9_width] / 2}]
    set origin [lindex [dict get $plan depth] 0]
    foreach net {VDD VSS} {
      set spans {}
      foreach centre [::top_m9_centres $net [dict get $plan width]] {
        lappend spans [list [expr {$centre - $half - $origin}] [expr {$centre + $half - $origin}]]
      }
      dict set bands $net [::merge_spans $spans]
    }
  }

  set handle [open $lef]
  set text [read $handle]
  close $handle
  set lines {}
  set blockage 0
  set pin ""
  set layer ""
  set cut 0
  set added 0
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
      set pin $pin_name
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*\$" $line]} {
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set blockage 1
    } elseif {$blockage && [regexp {^\s*END\s*$} $line]} {
      set blockage 0
      dict for {key rects} $overhang {
        lappend lines "    LAYER $key ;"
        foreach rect [lsort -unique $rects] {
          lappend lines "     RECT  $rect ;"
          incr added
        }
      }
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$blockage && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      set line [format "%s%.3f %.3f %.3f %.3f ;" $lead [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] \
        [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    }
    if {[dict exists $bands $pin] && $layer eq $pin_layer
        && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      lassign [expr {$axis eq "y" ? [list $y1 $y2] : [list $x1 $x2]}] low high
      # Stubs on the outline and short pieces keep their shape.
      if {$high - $low > 10.0} {
        foreach span [dict get $bands $pin] {
          lassign $span from to
          set from [expr {max($from, $low)}]
          set to [expr {min($to, $high)}]
          if {$to - $from < 0.2} {
            continue
          }
          if {$axis eq "y"} {
            lappend lines [format "%s%.3f %.3f %.3f %.3f ;" $lead $x1 $from $x2 $to]
          } else {
            lappend lines [format "%s%.3f %.3f %.3f %.3f ;" $lead $from $y1 $to $y2]
          }
          incr cut
        }
        continue
      }
    }
    lappend lines $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  if {[dict size $bands] && $cut == 0} {
    utl::error FLW 968 "abstract: no supply pin of $name was cut to the top's grid"
  }
  utl::info FLW 969 "abstract: $cut supply pin shapes where the top's via stacks land"
  if {[dict size $overhang] && $added == 0} {
    utl::error FLW 973 "abstract: the supply metal past the outline of $name found no blockage"
  }
  utl::info FLW 974 "abstract: $added blockage shapes for supply metal past the outline"
}
