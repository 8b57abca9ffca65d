# PARTITION PORT BUDGETS
# The top's share of the clk period on each port group of a partition, as the external
# delay that the partition closes against. Every partition port has a register at the
# pin, so the top takes 65% and the partition keeps the rest for its register and pin
# wire. Each share counts from the mean clock arrival at the partition's registers, so
# its own insertion delay is outside the budget. The minimum external delay is 0 on
# every port. The lanes' set holds for all four placements, mirrored or not.
set ::port_budgets {
  tsdf_lane {
    load       {ports {ld_*}                             share 0.65}
    admission  {ports {adm_*}                            share 0.65}
    drain      {ports {dn_*}                             share 0.65}
    config     {ports {cf_*}                             share 0.65}
    request    {ports {rq_*}                             share 0.65}
    response   {ports {rs_*}                             share 0.65}
    test       {ports {rst_n scan_en scan_in* scan_out*} share 0.65}
  }
  tsdf_depth {
    request    {ports {rq_*}                             share 0.65}
    response   {ports {rs_*}                             share 0.65}
    load       {ports {dl_*}                             share 0.65}
    window     {ports {win_*}                            share 0.65}
    config     {ports {cf_*}                             share 0.65}
    test       {ports {rst_n scan_en scan_in* scan_out*} share 0.65}
  }
}

# Sets the external delays of one partition from its budgets. Every input but the clock
# and every output must fall in exactly one group, and every group must match a port.
proc ::apply_port_budgets {partition reference period} {
  set inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set outputs [lmap port [all_outputs] {get_full_name $port}]
  set placed {}
  dict for {group spec} [dict get $::port_budgets $partition] {
    set ports [get_ports -quiet [dict get $spec ports]]
    if {![llength $ports]} {
      error "port budgets: group $group of $partition matches no port"
    }
    set budget [expr {[dict get $spec share] * $period}]
    foreach port $ports {
      set name [get_full_name $port]
      if {[dict exists $placed $name]} {
        error "port budgets: $name of $partition is in groups [dict get $placed $name] and $group"
      }
      dict set placed $name $group
      if {$name in $inputs} {
        set_input_delay {*}$reference -max $budget $port
        set_input_delay {*}$reference -min 0 $port
      } elseif {$name in $outputs} {
        set_output_delay {*}$reference -max $budget $port
        set_output_delay {*}$reference -min 0 $port
      }
    }
  }
  foreach name [concat $inputs $outputs] {
    if {![dict exists $placed $name]} {
      error "port budgets: $name of $partition is in no group"
    }
  }
}
