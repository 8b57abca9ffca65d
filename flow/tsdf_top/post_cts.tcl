# The aclk balance needs the constraints with the tree built; the common repair follows.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# ACLK BALANCE
# The top's clk registers wait for the partitions' own insertion, so aclk reached its
# registers about 237 ps before clk reached the top's (run 19). A chain of buffers at the
# aclk port brings the two means within one buffer at the crossing registers, and is kept
# from later repairs.
proc ::mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[string match tsdf_* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

set block [ord::get_db_block]
set port_net [[$block findBTerm aclk] getNet]
for {set step 0} {$step < 40} {incr step} {
  estimate_parasitics -placement
  set gap [expr {[::mean_register_arrival clk] - [::mean_register_arrival aclk]}]
  if {$gap < 15.0} {
    break
  }
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$port_net getName] \
    -buffer_name aclk_delay -net_name aclk_delay]
  set_dont_touch $buffer
}
puts [format "aclk balance: %d buffers, clk registers %.1f ps after aclk registers" $step $gap]

source $::env(FLOW_DIR)/post_cts.tcl
