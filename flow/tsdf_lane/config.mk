export DESIGN_NAME = tsdf_lane
export DESIGN_NICKNAME = tsdf_lane
include $(PROJECT)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The lane ends on M5, with its supply pins there.
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.70
export SCAN_CHAINS = clk 4
