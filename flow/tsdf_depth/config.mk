export DESIGN_NAME = tsdf_depth
export DESIGN_NICKNAME = tsdf_depth
include $(PROJECT)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# u_depth ends on M6, with its supply pins there.
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.65
export SCAN_CHAINS = clk 4
