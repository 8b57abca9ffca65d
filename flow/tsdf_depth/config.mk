export DESIGN_NAME = tsdf_depth
export DESIGN_NICKNAME = tsdf_depth
include $(PROJECT)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# u_depth ends on M6, with its supply pins there.
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk 4
# The scan enable's tree is built from clusters of its pins after global placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_tree.tcl

# ROUTING
# The crossbar's requests and returns converge on the ports at the centre of the logic
# band, and global routing still overflows there (run 16). The level is routed with that
# overflow, so that it reaches a GDS, and the router's violations are listed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/tsdf_depth/post_route.tcl

# CLOCK TREE
export MEMORY_HOLD_UNCERTAINTY = 70
