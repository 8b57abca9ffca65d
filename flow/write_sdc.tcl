# The constraints of one mode as the timing session resolves them, for the hand-off.
source $::env(FLOW_DIR)/session.tcl
write_sdc -no_timestamp $::env(SDC_OUT)
