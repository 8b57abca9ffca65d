# PORT REGISTER CLOCKS
# Sign-off holds the clock arrival of each register on a port path within 5% of the
# period (37.0 ps for clk) of the mean over all the clock's registers, both taken midway
# between early and late. The tree builder balances all sinks to its own skew bound, so
# a group of port registers near the root can come out early once routed: u_depth's
# load-link registers by 38.7 ps and the top's east-strip depth registers by 46.9 ps
# (run 69). ::delay_early_port_clocks gives the port registers that arrive more than
# `margin` before the mean a buffer in front of their clock pins, one buffer for the
# early pins on each clock net, kept from later repairs. A register late by more than the
# margin is counted; a buffer can't make it earlier.
#
# Port registers are the registers on paths from input ports or to output ports; clocks,
# resets, scan_en and the scan ports are left out, and so are SRAMs and partitions.

proc ::port_clock_registers {clock} {
  set registers [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {![string match fakeram* [get_property $cell ref_name]] && ![string match tsdf_* [get_property $cell ref_name]]} {
      dict set registers [get_name $cell] 0
    }
  }
  set skip {^(clk|aclk|rst_n|aresetn|scan_en|scan_in|scan_out)}
  foreach port [all_inputs] {
    if {[regexp $skip [get_name $port]]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [dict exists $registers [get_name $cell]]} {
        dict set registers [get_name $cell] 1
      }
    }
  }
  foreach port [all_outputs] {
    if {[regexp $skip [get_name $port]]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [dict exists $registers [get_name $cell]]} {
        dict set registers [get_name $cell] 1
      }
    }
  }
  dict filter $registers value 1
}

# The clock arrival at a register's clock pin, midway between early and late.
proc ::port_clock_arrival {cell} {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    return [list $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]]
  }
  return {}
}

# {mean worst early late}: the mean over every register of the clock (SRAMs and
# partitions aside, as the port budgets take it), the port register farthest from it,
# the early port registers' clock pins by clock net, and how many are late, by over
# `margin` ps.
proc ::port_clock_spread {clock margin} {
  if {![info exists ::port_clock_ports($clock)]} {
    set ::port_clock_ports($clock) [::port_clock_registers $clock]
  }
  set ports $::port_clock_ports($clock)
  set sum 0.0
  set count 0
  set arrivals [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || [string match tsdf_* $ref]} {
      continue
    }
    set found [::port_clock_arrival $cell]
    if {$found eq ""} {
      continue
    }
    lassign $found pin arrival
    set sum [expr {$sum + $arrival}]
    incr count
    if {[dict exists $ports [get_name $cell]]} {
      dict set arrivals $pin $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    utl::error FLW 991 "port clocks: no port register on $clock"
  }
  set mean [expr {$sum / $count}]
  set early [dict create]
  set late 0
  set worst 0.0
  dict for {pin arrival} $arrivals {
    set worst [expr {max($worst, abs($arrival - $mean))}]
    if {$arrival < $mean - $margin} {
      dict lappend early [get_name [get_nets -of_objects $pin]] $pin
    } elseif {$arrival > $mean + $margin} {
      incr late
    }
  }
  set count [tcl::mathop::+ 0 {*}[lmap {net pins} $early {llength $pins}]]
  utl::info FLW 990 [format "port clocks %s: %d port registers, worst %.1f ps from the mean %.1f ps; %d early and %d late by over %.1f ps" \
    $clock [dict size $arrivals] $worst $mean $count $late $margin]
  list $mean $worst $early $late
}

# How many port registers arrive early by over `margin`, on the parasitics as they stand.
proc ::early_port_clocks {clock margin} {
  set early [lindex [::port_clock_spread $clock $margin] 2]
  tcl::mathop::+ 0 {*}[lmap {net pins} $early {llength $pins}]
}

# Up to `passes` rounds of a buffer for each clock net's early pins, each round measured
# on parasitics from ::port_clock_parasitics (a script; the placement estimate if unset).
# Returns the number of buffers added.
proc ::delay_early_port_clocks {clock margin {passes 3} {buffer_cell BUFx4_ASAP7_75t_L}} {
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    if {$pass > 0 || ![info exists ::port_clock_parasitics]} {
      if {[info exists ::port_clock_parasitics] && $::port_clock_parasitics ne ""} {
        eval $::port_clock_parasitics
      } else {
        estimate_parasitics -placement
      }
    }
    set early [lindex [::port_clock_spread $clock $margin] 2]
    if {[dict size $early] == 0} {
      break
    }
    dict for {net pins} $early {
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name port_clock_delay \
        -net_name port_clock_delay]
      set_dont_touch $buffer
      incr added
    }
  }
  return $added
}
