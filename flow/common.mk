# PROJECT and LEVEL_BUILD come from the project's Makefile.
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT)/flow
export FLOORPLAN_TCL = $(PROJECT)/build/flow/floorplan.tcl
-include $(PROJECT)/build/flow/floorplan.mk

# LIBRARIES
# LVT gives the flops, clock buffers, taps and ties; RVT holds the clock gate and the
# port drivers of the constraints; SLVT is held to a share by the placement report.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/netlist.v
export SDC_FILE = $(PROJECT)/constraints/$(DESIGN_NAME).sdc
export SCAN_EN_FREE = 1

# FLOORPLAN
export DIE_AREA = $($(DESIGN_NAME)_DIE_AREA)
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export SKIP_REPAIR_TIE_FANOUT = 0

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_NO_CHAIN_END = *sync*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# CLOCK TREE
# From the tree on, repairs see the slow and the fast corner. A partition's fast view
# follows the name of its slow one.
ifeq ($(FLOW_PHASE),route)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _slow.lib,_fast.lib,$(ADDITIONAL_LIBS))
endif
export LEVEL_SDC = $(PROJECT)/constraints/$(DESIGN_NAME).sdc
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Port registers must stay within 30 ps of their mean arrival, and clock pins within a
# 60 ps slew at the typical corner.
export CTS_ARGS = -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_slew 50 -max_skew 30
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export SKIP_REPORT_METRICS = 1
