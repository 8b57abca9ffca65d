set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set abstract [expr {[info exists ::env(SDC_VIEW)] && $::env(SDC_VIEW) eq "abstract"}]

# CLOCK
set period [expr {$mode eq "shift" ? 5000.0 : 740.7}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The flow leaves scan_en free (SCAN_EN_FREE=1), so that repair also sees its shift paths.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {$mode ne "shift" && !$scan_en_free && !$abstract} {
  # Functional mode holds every scan mux and clock gate test enable off. The timing view
  # leaves scan_en free, since with the constant its Liberty has no arc on scan_en and the
  # top could not time the enable in shift mode.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it gets the wider derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# Abstract views are written without a driving cell, which would else be counted into every arc.
if {!$abstract} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PARTITION PORTS
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] budgets.tcl]
set reference [at_mean_arrival clk]
::apply_port_budgets tsdf_depth $reference $period

# SCAN ENABLE IN THE FLOW
# Sign-off times the setup of scan_en in shift mode, at 5 ns from the test group's budget.
# From the clock tree on (FLOW_PHASE=route), the flow gives scan_en as many clk cycles as
# cover 5 ns (seven, 5184.9 ps) and an input delay later than the budget by the amount
# that they exceed 5 ns, so that repair and the reports see shift mode's requirement on
# the enable tree; the hold check stays on the launch edge. Up to then the tree is a
# chain of synthesis and placement buffers, which the flow replaces after global
# placement (flow/scan_tree.tcl), and its setup is left out: timed there, it drew the
# timing-driven placement and cost the functional paths 63 ps after placement (run 70).
if {$scan_en_free} {
  if {[info exists ::env(FLOW_PHASE)] && $::env(FLOW_PHASE) eq "route"} {
    set shift_period 5000.0
    set cycles [expr {int(ceil($shift_period / $period))}]
    set share [dict get $::port_budgets tsdf_depth test share]
    set_input_delay {*}$reference -max [expr {$share * $shift_period + $cycles * $period - $shift_period}] [get_ports scan_en]
    set_multicycle_path -setup $cycles -from [get_ports scan_en]
    set_multicycle_path -hold [expr {$cycles - 1}] -from [get_ports scan_en]
  } else {
    set_false_path -setup -from [get_ports scan_en]
  }
}
