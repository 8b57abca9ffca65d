source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/util.tcl

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[::microns [$master getWidth]] * [::microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[::microns [$core dx]] * [::microns [$core dy]]}]

# TIMING
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# UNCONSTRAINED ENDPOINTS
set checks [file rootname $::env(REPORT_FILE)].checks
check_setup -verbose -unconstrained_endpoints > $checks
set unconstrained 0
set handle [open $checks]
regexp {There (?:are|is) (\d+) unconstrained endpoint} [read $handle] -> unconstrained
close $handle

set handle [open $::env(REPORT_FILE) w]
puts $handle [format "cells %d" $cells]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "utilization_pct %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $handle [format "slvt_pct %.2f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $handle [format "setup_wns_ps %.1f" $wns]
puts $handle [format "setup_tns_ps %.1f" $tns]
puts $handle [format "hold_wns_ps %.1f" $hold]
puts $handle [format "unconstrained_endpoints %d" $unconstrained]
close $handle

report_checks -path_delay max -group_path_count 20 -format end > $::env(PATHS_FILE)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(PATHS_FILE)

# WORST PATHS
# One line for each of the worst ends: slack, logic depth (cells on the path), the
# longest net on it (um, bounding box) and both ends.
set handle [open $::env(PATHS_FILE) a]
puts $handle "\nslack_ps depth longest_net_um startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -slack_max 0] {
  set cells {}
  set longest 0.0
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
    set net [$pin net]
    if {$net ne "NULL" && ![sta::is_clock $pin]} {
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL"} {
        set box [$db_net getTermBBox]
        set span [::microns [expr {[$box dx] + [$box dy]}]]
        set longest [expr {max($longest, $span)}]
      }
    }
  }
  puts $handle [format "%.1f %d %.1f %s %s" [sta::time_sta_ui [$path_end slack]] [expr {max(0, [llength $cells] - 2)}] $longest \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $handle

# CONSTRAINTS AS READ
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
}
