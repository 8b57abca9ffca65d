# ROUTE CONTINUATION
# The router stops when its count of violations no longer falls, and a further call goes
# on from the wires that it left. While violations remain it runs again, at most three
# times, so that the crossbar's crowded band can still close.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set handle [open $report]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  if {$markers == 0} {
    break
  }
  puts "route continuation $round: $markers violations"
  detailed_route {*}$::all_args
}
