export DESIGN_NAME = tsdf_top
export DESIGN_NICKNAME = tsdf_top
include $(PROJECT)/flow/common.mk

# PARTITIONS
# Abstracts of the placed partitions, at the slow corner for placement.
export ADDITIONAL_LEFS = $(PROJECT)/build/tsdf_lane/abstract/tsdf_lane.lef \
                         $(PROJECT)/build/tsdf_depth/abstract/tsdf_depth.lef
export ADDITIONAL_LIBS = $(PROJECT)/build/tsdf_lane/abstract/tsdf_lane_slow.lib \
                         $(PROJECT)/build/tsdf_depth/abstract/tsdf_depth_slow.lib

# Signals stay on M7 and below; M8 and M9 carry the supplies.
export MAX_ROUTING_LAYER = M7
export POST_PDN_TCL = $(FLOW_DIR)/tsdf_top/post_pdn.tcl
export BUMPS_FILE = $(LEVEL_BUILD)/bumps.toml
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk 3 aclk 1
export ADDITIONAL_GDS = $(PROJECT)/build/tsdf_lane/final.gds $(PROJECT)/build/tsdf_depth/final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/tsdf_top/final_report.tcl
export POST_CTS_TCL = $(FLOW_DIR)/tsdf_top/post_cts.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/tsdf_top/port_buffers.tcl

# PORT REGISTERS
# The output stream's port registers go to their pins in the west strip after global
# placement, with the cells that serve only them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tsdf_top/port_registers.tcl

# ROUTING
# Global routing overflows at the west ends of the channels beside the west strip
# (run 23). The top is routed with that overflow, so that it reaches a GDS, and the
# router's violations are listed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
