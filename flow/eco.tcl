# Last repairs on the routed database, timed on extracted parasitics: setup and slew at
# the slow corner alone, as sign-off times them, then hold, then setup once more at the
# slow corner alone. Port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read, so a session with both corners counts them from a
# register that neither corner's sign-off picks (the top's depth stream inputs read 0.0 ps
# in such a session and -3.9 ps at the slow corner alone, run 57). Only the nets of cells
# that the repair adds or changes lose their wires, and the router then joins them again
# incrementally.
set pass $::env(ECO_PASS)
if {[info exists ::env(ECO_FAST_LIBS)]} {
  # The hold repair sees both corners, so that its buffers keep the slow corner's setup:
  # at the fast corner alone it took u_depth's hold from -1.1 to +10.4 ps and lost 15 ps
  # of setup (run 59). Its port budgets then count from a register between the two
  # corners' choices, which the hold margin covers, and the fast corner's own report
  # judges the result.
  define_corners slow fast
  foreach lib $::env(ECO_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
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
  # The constraints are read once, after the first parasitics, as in sign-off.
  if {![info exists ::eco_constrained]} {
    read_sdc $::env(LEVEL_SDC)
    set ::eco_constrained 1
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  puts [format "eco: %s pass, setup %.1f ps, hold %.1f ps, %d slew limits missed" $::pass $setup $hold $slews]
  list $setup $hold $slews
}

# The router's report of a pass stands only while the pass's own wiring does.
proc ::eco_keep {path {drop_report 1}} {
  if {$drop_report} {
    file delete -force $::env(ECO_DRC_REPORT)
  }
  file copy -force $path $::env(ECO_OUTPUT)
}

lassign [::eco_slacks] setup hold slews
set hold_margin $::env(HOLD_SLACK_MARGIN)

# CHECK
# After the hold repair, setup is read again at the slow corner. Hold buffers that cost
# more than 1 ps of setup below what the setup pass left are taken back.
if {$pass eq "check"} {
  set handle [open $::env(ECO_SETUP_FIGURE)]
  set before [string trim [read $handle]]
  close $handle
  if {$setup < min($before, 0.0) - 1.0} {
    puts [format "eco: hold repair taken back, it cost setup (%.1f ps against %.1f ps)" $setup $before]
    ::eco_keep $::env(ECO_FALLBACK)
  } else {
    ::eco_keep $::env(ECO_INPUT) 0
  }
  exit
}

# PORT REGISTER CLOCKS
# Where the level sets a margin (PORT_CLOCK_MARGIN), the setup passes first give port
# registers whose clock arrives earlier than that before the mean a buffer in front of
# their clock pins (port_clock.tcl), measured on the routed clock's extracted parasitics:
# after the tree's estimate u_depth's load-link registers stood within 12 ps of the mean,
# and 36 ps before it once routed (run 69).
set early_clocks 0
if {$pass eq "setup" && [info exists ::env(PORT_CLOCK_MARGIN)]} {
  source [file join [file dirname [info script]] port_clock.tcl]
  set ::port_clock_parasitics {}
  set early_clocks [::early_port_clocks clk $::env(PORT_CLOCK_MARGIN)]
}
if {$pass eq "setup"} {
  set handle [open $::env(ECO_SETUP_FIGURE) w]
  puts $handle $setup
  close $handle
  set needed [expr {$setup < 0 || $slews > 0 || $early_clocks > 0}]
} else {
  set needed [expr {$hold < $hold_margin}]
}
if {!$needed} {
  puts "eco: $pass pass, nothing to repair"
  ::eco_keep $::env(ECO_INPUT)
  exit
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

proc ::pin_location {pin} {
  set block [ord::get_db_block]
  set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
}

proc ::signal_net {block name} {
  set net [$block findNet $name]
  expr {$name ne "" && $net ne "NULL" && ![$net isSpecial] ? $net : ""}
}

lassign [::eco_slacks] setup hold slews
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {$setup >= 0 && $hold >= $hold_margin && $slews == 0 && $early_clocks == 0} {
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
if {$pass eq "setup"} {
  if {$early_clocks > 0} {
    ::delay_early_port_clocks clk $::env(PORT_CLOCK_MARGIN) 1
  }
  # Two nets from the top's hub along the channel between the lanes, 270 um long, read
  # 0.357 ns at their far ends against the 0.32 ns limit (run 56).
  if {$slews > 0} {
    repair_design -slew_margin 10
  }

  # LONG WIRES
  # The repair above judges slew on its own wire estimate. Two nets from the hub to
  # buffers 190 and 224 um west in the channel between u_lane0 and u_lane1 ran on M4
  # there and read 363 and 375 ps on extracted parasitics, and it left them (run 60).
  # A load that misses its limit at the end of a wire longer than 100 um gets a buffer
  # halfway along, at the load's height, which for these is the channel's.
  if {$slews > 0} {
    set listing [file rootname $::env(ECO_OUTPUT)]_slew.rpt
    report_check_types -max_slew -violators > $listing
    set handle [open $listing]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} {
        continue
      }
      set load_xy [::pin_location $pin]
      set driver_xy [::pin_location $driver]
      set length [expr {abs([lindex $load_xy 0] - [lindex $driver_xy 0]) + abs([lindex $load_xy 1] - [lindex $driver_xy 1])}]
      if {$length <= 100} {
        continue
      }
      set middle [list [expr {([lindex $load_xy 0] + [lindex $driver_xy 0]) / 2}] [lindex $load_xy 1]]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $pin -location $middle -buffer_name long_wire -net_name long_wire
      puts [format "eco: buffer halfway on %s, %.0f um from its driver, at %.1f %.1f" $name $length {*}$middle]
    }
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 10 {*}$options
  }
} else {
  repair_timing -hold -hold_margin $hold_margin {*}$options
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

# ROUTED REPAIR
# Where setup still misses after the wires of the repair are routed, a repair of the
# routed database that routes and extracts in rounds of its own takes over, given as a
# script of the place-and-route tool. The top's input bo_ready to u_bo_io's count
# registers, whose clock arrives 64 ps before the mean, read -0.5 ps after two setup
# passes (run 63).
if {$pass eq "setup" && [info exists ::env(ECO_ROUTED_REPAIR_TCL)]} {
  lassign [::eco_slacks] setup_routed
  if {$setup_routed < 0} {
    remove_fillers
    source $::env(ECO_ROUTED_REPAIR_TCL)
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
  }
}

# RESULT
# A repair that does not mend what it was run for, or that loses setup below what the
# routed database had, is taken back: on u_depth, 31 hold buffers at the SRAMs' address
# pins came with -168 ps of setup on the return chain (run 19). A repair that leaves more
# slew limits missed is taken back too; hold that stood above the margin may fall as far
# as the margin.
lassign [::eco_slacks] setup_after hold_after slews_after
if {$pass eq "setup"} {
  set lost [expr {$setup_after < min($setup, 0.0) - 1.0 || $slews_after > $slews}]
  if {$early_clocks > 0} {
    set early_after [::early_port_clocks clk $::env(PORT_CLOCK_MARGIN)]
    puts [format "eco: %d port registers early by over %s ps, %d before" $early_after $::env(PORT_CLOCK_MARGIN) $early_clocks]
    set lost [expr {$lost || $early_after >= $early_clocks}]
  }
} else {
  set lost [expr {$hold_after <= $hold}]
}
if {$lost} {
  puts [format "eco: %s pass taken back, the routed database stands (setup %.1f ps, hold %.1f ps, %d slew limits missed)" $pass $setup $hold $slews]
  ::eco_keep $::env(ECO_INPUT)
} else {
  write_db $::env(ECO_OUTPUT)
  if {$pass eq "setup"} {
    set handle [open $::env(ECO_SETUP_FIGURE) w]
    puts $handle $setup_after
    close $handle
  }
}
