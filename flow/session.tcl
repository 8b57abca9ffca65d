# A timing session on a saved database: libraries, database, constraints and placement
# parasitics, for the flow's own reports and views.
foreach lib $::env(SESSION_LIBS) {
  read_liberty $lib
}
read_db $::env(SESSION_DB)
read_sdc $::env(SESSION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
