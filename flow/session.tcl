# A timing session on a saved database: libraries, database, constraints and
# parasitics, for the flow's own reports and views. A routed database brings its
# extracted parasitics, and its clocks are propagated.
foreach lib $::env(SESSION_LIBS) {
  read_liberty $lib
}
read_db $::env(SESSION_DB)
if {[info exists ::env(SESSION_SPEF)]} {
  set ::clock_tree_built 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SESSION_SPEF)]} {
  read_spef $::env(SESSION_SPEF)
} else {
  estimate_parasitics -placement
}
# The constraints come after the parasitics, as in sign-off: port budgets count from the
# register at the mean clock arrival, which is chosen when they are read. Read before the
# parasitics, the top's budgets counted from a register 27 ps before the mean (run 56).
read_sdc $::env(SESSION_SDC)
