source $::env(FLOW_DIR)/util.tcl

# PINS
# Block streams on the west edge and the depth stream on the east edge, on M4 and M6 so
# that the buses can cross the lanes above their top layer. AXI4-Lite and irq on the north
# edge above u_csr, clocks, resets and scan at the south end of the hub.
set plan [dict get $::floorplan tsdf_top]
lassign [::die_size] width height
set hub [dict get $plan hub]
set csr_east [lindex [dict get $plan csr] 2]
set depth_south [lindex [dict get $plan depth] 1]

::edge_pins left 1 [expr {$height - 1}] {M4 M6} [list \
  [::port_names {bo_*}] \
  [::port_names {bi_*}]]
::edge_pins right $depth_south [expr {$height - 1}] {M4 M6} [list [::port_names {di_*}]]
::edge_pins top 1 [expr {$csr_east - 1}] {M5 M7} [list [::port_names {s_axi_* irq}]]
::edge_pins bottom [expr {($width - $hub) / 2 + 2}] [expr {($width + $hub) / 2 - 2}] M5 [list \
  [::port_names {scan_in*}] \
  [::port_names {clk aclk rst_n aresetn scan_en}] \
  [::port_names {scan_out*}]]
