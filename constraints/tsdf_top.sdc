set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
# aclk is clk divided by two in the SoC and arrives phase-aligned on its own port, so the two
# clocks are related and every crossing between them is timed.
set clk_period [expr {$shift ? 5000.0 : 740.7}]
set aclk_period [expr {$shift ? 5000.0 : 1481.4}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]
set_clock_uncertainty -setup 22 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# MODE
# The flow leaves scan_en free (SCAN_EN_FREE=1), so that repair also sees its shift paths.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$shift && !$scan_en_free} {
  # Functional mode holds every scan mux and clock gate test enable off.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]
if {!$shift} {
  set_load 4 [get_ports {bi_ready* bo_*} -filter "direction == output"]
  set_load 10 [get_ports di_ready]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# BLOCK STREAMS
set block_in [get_ports {bi_valid bi_lane* bi_last bi_data* bi_user* bo_ready}]
set block_out [get_ports {bi_ready* bo_valid bo_lane* bo_last bo_data* bo_user*}]
set_input_delay {*}$core -max 330 $block_in
set_input_delay {*}$core -min 0 $block_in
set_output_delay {*}$core -max 330 $block_out
set_output_delay {*}$core -min 0 $block_out

# DEPTH STREAM
set depth_in [get_ports {di_valid di_sof di_data*}]
set_input_delay {*}$core -max 400 $depth_in
set_input_delay {*}$core -min 0 $depth_in
set_output_delay {*}$core -max 400 [get_ports di_ready]
set_output_delay {*}$core -min 0 [get_ports di_ready]

# AXI4-LITE AND INTERRUPT
set axi_in [get_ports s_axi_* -filter "direction == input"]
set axi_out [concat [get_ports s_axi_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$axi -max 590 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 590 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# RESETS
# rst_n and aresetn are asynchronous and enter through two-flop synchronizers, so they get a
# bound on their wire and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# SCAN
# The aclk chain is stitched last, on scan_in[23] and scan_out[23], so its ports are timed
# on aclk and every chain stays within one clock. scan_en is timed on clk, and reaches the
# aclk chain as a crossing between the two related clocks.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set shift_scan_budget 1500.0
set scan_budget [expr {$shift ? $shift_scan_budget : 0}]
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 23} {incr bit} {
  lappend clk_scan_in [get_ports [list "scan_in\[$bit\]"]]
  lappend clk_scan_out [get_ports [list "scan_out\[$bit\]"]]
}
set_input_delay {*}$core -max $scan_budget $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max $scan_budget $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
set_input_delay {*}$axi -max $scan_budget [get_ports {scan_in[23]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$axi -max $scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[23]}]
if {$shift} {
  set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
} elseif {$scan_en_free} {
  # Sign-off times the setup of scan_en in shift mode, at 5 ns from the scan ports' budget.
  # The flow has the functional clocks alone, so it gives scan_en as many clk cycles as
  # cover 5 ns (seven, 5184.9 ps) and an input delay later than the budget by the amount
  # that they exceed 5 ns, so that repair sees shift mode's requirement on the enable tree.
  # The few aclk flops that scan_en reaches lie beside the reset synchronizers and are left
  # to sign-off (742 ps of setup slack in flat timing).
  set cycles [expr {int(ceil(5000.0 / $clk_period))}]
  set_input_delay {*}$core -max [expr {$shift_scan_budget + $cycles * $clk_period - 5000.0}] [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_multicycle_path -setup $cycles -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold [expr {$cycles - 1}] -from [get_ports scan_en] -to [get_clocks clk]
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks aclk]
}
if {!$shift && $scan_en_free} {
  # The flow keeps the hold checks of the scan ports, so that their first and last flops
  # get hold repair for shift mode (-74 ps in flat timing when they were cut, run 27).
  set_false_path -setup -from $scan_in
  set_false_path -setup -to $scan_out
} elseif {!$shift} {
  # In functional mode scan_en is 0, so scan_in reaches no register and scan_out carries nothing.
  set_false_path -from $scan_in
  # As above, scan_out is read only while scan_en is 1.
  set_false_path -to $scan_out
}
