source $::env(FLOW_DIR)/session.tcl

# CLOCK CROSSINGS
# The worst setup and hold slack of the paths between clk and aclk, each way. A
# late aclk takes setup from aclk to clk and hold from clk to aclk, an early aclk
# the other two, so these four figures bound the skew that the crossing tolerates.
set handle [open $::env(CROSSING_FILE) w]
foreach {from to} {clk aclk aclk clk} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no $check path from $from to $to"
    }
    set path_end [lindex $ends 0]
    puts $handle [format "%s_%s_to_%s_ps %.1f %s %s" $check $from $to [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
}
close $handle
