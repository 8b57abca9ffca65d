# gatesyn script: gatesyn tools/synth.tcl
# Inputs come from the environment, set by tools/tools.mk.

proc words {name} {
  if {[info exists ::env($name)]} { return [string trim $::env($name)] }
  return {}
}

set top [words SYNTH_TOP]
set out [words SYNTH_NETLIST]
set reports [words SYNTH_REPORTS]
file mkdir $reports

# LIBRARIES
# The first library sets the units, so the standard cells come first and the macros last.
foreach lib [words SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [words SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use -quiet [words SYNTH_DONT_USE]
set_thread_count [words NUM_CORES]

# SOURCES
set options [list -top $top]
foreach module [words SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}[words SYNTH_FILES]

# REGISTERS
# Registers keep their names and polarity, so that scan, the rtl check and
# the equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [words SYNTH_SDC]

synthesize -effort [words SYNTH_EFFORT]

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
write_netlist $out
