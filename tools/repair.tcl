# laypnr hook before the post-placement timing repair (PRE_REPAIR_TIMING_POST_PLACE_TCL).
# The repair otherwise stops at the worst end once it takes that end for out of reach;
# closing the other ends as well took u_depth from -49.8 ps to +17.1 ps for 0.2% of area.
set_opt_config -close_reachable 1
