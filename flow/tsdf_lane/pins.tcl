source $::env(FLOW_DIR)/util.tcl

# PINS
# Every pin is on the inner (east) edge on M4, by interface from south to north in the
# order the hub meets them: clocks and scan nearest the die's clock pins, then the load
# link, admission, drain link, configuration, and the depth requests and responses toward
# u_depth.
lassign [::die_size] width height
::edge_pins right 0.5 [expr {$height - 0.5}] M4 [list \
  [::port_names {clk rst_n scan_*}] \
  [::port_names {ld_*}] \
  [::port_names {adm_*}] \
  [::port_names {dn_*}] \
  [::port_names {cf_*}] \
  [::port_names {rq_*}] \
  [::port_names {rs_*}]]
