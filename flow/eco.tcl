# Last repairs on the routed database, timed on extracted parasitics at both corners.
# Only the nets of cells that the repair adds or changes lose their wires, and the router
# then joins them again incrementally.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The parasitics go through a SPEF, as in the final report and sign-off. Timed straight
# from the extraction, u_depth read 85 ps better in setup and 58 ps worse in hold than
# from its SPEF (run 20).
define_process_corner -ext_model_index 0 X

proc ::eco_slacks {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(ECO_OUTPUT)].spef
  write_spef $spef
  read_spef $spef
  # The constraints are read once, after the first parasitics, as in sign-off: port
  # budgets count from the register at the mean clock arrival, chosen when they are read.
  # Read before any parasitics, the top's budgets counted from a register 27 ps before the
  # mean, and this repair added hold buffers at the depth stream's inputs (run 56).
  if {![info exists ::eco_constrained]} {
    read_sdc $::env(LEVEL_SDC)
    set ::eco_constrained 1
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew limits missed" $setup $hold $slews]
  list $setup $hold $slews
}

# Master, place and the net of each pin: the repair also moves registers from one clock
# net to another, which changes no cell.
proc ::cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

proc ::signal_net {block name} {
  set net [$block findNet $name]
  expr {$name ne "" && $net ne "NULL" && ![$net isSpecial] ? $net : ""}
}

lassign [::eco_slacks] setup hold slews
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {$setup >= 0 && $hold >= $hold_margin && $slews == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [::cell_state $inst]
}

# REPAIR
# Setup is repaired only where it misses: a setup repair of the whole depth partition
# moved so many cells that the rerouted nets lost 103 ps (run 18). Fill and the final
# extraction then took up to 10 ps, so the repair aims past zero.
remove_fillers
global_route -start_incremental
set options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : {}}]
# Slews first, then hold and setup. Two nets from the top's hub along the channel between
# the lanes, 270 um long, read 0.357 ns at their far ends against the 0.32 ns limit (run 56).
if {$slews > 0} {
  repair_design -slew_margin 10
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$options
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 10 {*}$options
}

# LEGALIZING
# Cells that the repair left as they were are locked, so that only new and resized cells
# move and few nets need new wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED CELLS
# The nets of every new or changed cell, and the nets that a changed or removed cell left.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [::cell_state $inst]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} {
      continue
    }
    foreach old [lindex [dict get $before $name] 3] {
      set net [::signal_net $block $old]
      if {$net ne ""} {
        dict set touched $old $net
      }
    }
  }
  foreach name [lindex $now 3] {
    set net [::signal_net $block $name]
    if {$net ne ""} {
      dict set touched $name $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    foreach old [lindex [dict get $before $name] 3] {
      set net [::signal_net $block $old]
      if {$net ne ""} {
        dict set touched $old $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 941 "eco: $unrouted nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
# A repair that does not mend hold, or that loses setup below what the routed database
# had, is taken back: on u_depth, 31 hold buffers at the SRAMs' address pins came with
# -168 ps of setup on the return chain (run 19).
# A repair that leaves more slew limits missed is taken back too; hold that stood above
# the margin may fall as far as the margin.
lassign [::eco_slacks] setup_after hold_after slews_after
set hold_lost [expr {$hold < $hold_margin ? $hold_after <= $hold : $hold_after < $hold_margin}]
if {$hold_lost || $setup_after < min($setup, 0.0) - 1.0 || $slews_after > $slews} {
  puts [format "eco: taken back, the routed database stands (setup %.1f ps, hold %.1f ps, %d slew limits missed)" $setup $hold $slews]
  file delete -force $::env(ECO_DRC_REPORT)
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
} else {
  write_db $::env(ECO_OUTPUT)
}
