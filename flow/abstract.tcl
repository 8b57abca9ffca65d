# ABSTRACT
# One corner a session: with several loaded, every view would get the slow corner's
# clock to output.
source $::env(FLOW_DIR)/session.tcl
set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${name}_${corner} $::env(ABSTRACT_DIR)/${name}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/${name}.lef
}
