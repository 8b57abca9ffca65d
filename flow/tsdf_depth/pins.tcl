source $::env(FLOW_DIR)/util.tcl

# PINS
# Requests and responses meet the hub at the centre of the south edge, with the clock
# and scan pins beside them. Configuration and window state sit west of them, toward the
# hub's broadcast, and the depth load link is on the east end beside the east strip.
lassign [::die_size] width height
set centre [expr {$width / 2}]
::edge_pins bottom [expr {$centre - 64}] [expr {$centre + 64}] M5 [list \
  [::port_names {rq_*}] \
  [::port_names {rs_*}]]
::edge_pins bottom [expr {$centre + 66}] [expr {$centre + 74}] M5 [list [::port_names {clk rst_n scan_*}]]
::edge_pins bottom [expr {$centre - 110}] [expr {$centre - 66}] M5 [list \
  [::port_names {cf_*}] \
  [::port_names {win_*}]]
::edge_pins right 1 [expr {$height - 1}] M4 [list [::port_names {dl_*}]]
