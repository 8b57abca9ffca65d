PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
LEVELS := tsdf_lane tsdf_depth tsdf_top
PARTITIONS := tsdf_lane tsdf_depth

include tools/tools.mk
include tools/equiv.mk
include tools/scan.mk
include tools/reset.mk
include tools/flat.mk

.PHONY: all place synth floorplan abstract early final crossing signoff power-sources handoff check check-fails floorplan-record clean stubs outline test-model lock bench slack ci picture $(foreach level,$(LEVELS),$(addprefix $(level)-,synth floorplan place abstract early))
.DELETE_ON_ERROR:
FORCE:

all: place check

# LIBRARIES
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
RAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RAM_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram_256x128.lef
CORNER_slow := SS
CORNER_fast := FF
CORNER_typ := TT

# The platform resets its list of barred cells, so the full list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(DONT_USE)

# SOURCES
# A level whose top is not yet in rtl/ synthesizes a port-exact stand-in from build/flow/stubs.
# STUB_LEVELS can name a level whose RTL is in rtl/ but does not synthesize yet.
# RTL_DIR can name a frozen copy of rtl/ for runs that must not follow edits in progress.
RTL_DIR ?= rtl
STUB_LEVELS ?= $(foreach level,$(LEVELS),$(if $(wildcard $(RTL_DIR)/$(level).sv),,$(level)))
RTL_FILES := $(RTL_DIR)/tsdf_pkg.sv $(filter-out $(RTL_DIR)/tsdf_pkg.sv $(foreach level,$(STUB_LEVELS),$(RTL_DIR)/$(level).sv),$(sort $(wildcard $(RTL_DIR)/*.sv)))
SOURCES := $(RTL_FILES) $(foreach level,$(STUB_LEVELS),$(BUILD)/flow/stubs/$(level).sv)

stubs $(BUILD)/flow/stubs/tsdf_lane.sv $(BUILD)/flow/stubs/tsdf_depth.sv $(BUILD)/flow/stubs/tsdf_top.sv: flow/stubs.py
	python3 flow/stubs.py $(BUILD)/flow/stubs

# STAGES
# Each stage has a key file that holds the hashes of its inputs and is rewritten only when
# they change, so a stage reruns on a change of content and never on a date alone.
# The stock flow runs its steps one at a time (-j1): under the project's jobs its sub-make
# would else start a step before the one it reads has written its database.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
  PROJECT=$(PROJECT) LEVEL_BUILD=$(BUILD)/$(1) WORK_HOME=$(BUILD)/$(1)/orfs NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" $(ORFS_TOOLS)
RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
SESSION = env FLOW_DIR=$(PROJECT)/flow PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(1) \
  FLOORPLAN_TCL=$(BUILD)/flow/floorplan.tcl SESSION_DB=$(2) SESSION_SDC=$(PROJECT)/constraints/$(1).sdc

SYNTH_LIBS_tsdf_lane := $(call corner_libs,SS) $(RAM_LIBS)
SYNTH_LIBS_tsdf_depth := $(call corner_libs,SS) $(RAM_LIBS)
SYNTH_LIBS_tsdf_top := $(call corner_libs,SS) $(BUILD)/tsdf_lane/abstract/tsdf_lane_slow.lib $(BUILD)/tsdf_depth/abstract/tsdf_depth_slow.lib
BLACKBOXES_tsdf_top := tsdf_lane tsdf_depth
# The partitions' LEFs enter the top's database when its netlist is loaded, so they are
# part of that stage's key.
BLOCK_LEFS_tsdf_top := $(BUILD)/tsdf_lane/abstract/tsdf_lane.lef $(BUILD)/tsdf_depth/abstract/tsdf_depth.lef

FLOORPLAN_SCRIPTS := flow/common.mk flow/util.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/taps.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/write_def.tcl $(PNR_HOOKS)
# u_depth builds its scan enable tree after global placement (flow/scan_tree.tcl).
PLACE_SCRIPTS_tsdf_depth := flow/scan_tree.tcl
PLACE_STEPS := do-place do-3_6_place_repair_timing
CTS_SCRIPTS = flow/common.mk flow/pre_cts.tcl flow/post_cts.tcl $(PNR_HOOKS) $(wildcard flow/$(1)/*)
GRT_SCRIPTS := flow/common.mk $(PNR_HOOKS)
ROUTE_SCRIPTS := flow/common.mk
FINAL_SCRIPTS := flow/common.mk flow/write_def.tcl
ECO_HOLD_MARGIN := 5
# Port registers more than this many ps before the mean clock arrival get a buffer in
# front of their clock pins in the ECO's setup passes (flow/port_clock.tcl); sign-off's
# limit is 37.0 ps, and its own extraction read up to 2 ps farther than the flow's (run 69).
PORT_CLOCK_MARGIN_tsdf_depth := 25
PORT_CLOCK_MARGIN_tsdf_top := 25
# The ECO's passes: setup and slew at SS twice, since rerouting the repaired nets can
# leave a miss of a few ps (the top read -0.5 ps after one pass in run 62), then hold with
# both corners, and setup read again at SS.
ECO_PASSES := setup1 setup2 hold check
ECO_KIND_setup1 := setup
ECO_KIND_setup2 := setup
ECO_INPUT_setup1 := route.odb
ECO_OUTPUT_setup1 := eco_setup1.odb
ECO_DRC_setup1 := eco_drc_setup1.rpt
ECO_INPUT_setup2 := eco_setup1.odb
ECO_OUTPUT_setup2 := eco_setup.odb
ECO_DRC_setup2 := eco_drc_setup2.rpt
ECO_INPUT_hold := eco_setup.odb
ECO_OUTPUT_hold := eco_hold.odb
ECO_DRC_hold := eco_drc_hold.rpt
ECO_INPUT_check := eco_hold.odb
ECO_OUTPUT_check := eco.odb
ECO_DRC_check := eco_drc_hold.rpt
ECO_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# FLOORPLAN OUTLINE
# The die formula ties the lane's aspect to u_depth's area, so the outline of every level
# is derived at once from both partitions' netlists.
$(BUILD)/flow/outline.key: FORCE $(BUILD)/tsdf_lane/synth.done $(BUILD)/tsdf_depth/synth.done
	@python3 scripts/stamp.py $@ flow/floorplan.py $(BUILD)/tsdf_lane/synth/netlist.v $(BUILD)/tsdf_depth/synth/netlist.v

$(BUILD)/flow/floorplan.tcl: $(BUILD)/flow/outline.key
	python3 flow/floorplan.py $(BUILD)/tsdf_lane/synth/netlist.v $(BUILD)/tsdf_depth/synth/netlist.v \
	  $(BUILD)/flow/floorplan.json $(BUILD)/flow/floorplan.mk $@ $(CELL_LEFS) $(RAM_LEFS) > $(BUILD)/flow/floorplan.log

define level_rules
$(1)-synth: $(BUILD)/$(1)/synth.done
$(1)-floorplan: $(BUILD)/$(1)/floorplan.done
$(1)-place: $(BUILD)/$(1)/report.done
$(1)-abstract: $(BUILD)/$(1)/abstract.done

$(BUILD)/$(1)/synth.key: FORCE $(SOURCES) $(filter $(BUILD)/%,$(SYNTH_LIBS_$(1)))
	@python3 scripts/stamp.py $$@ $(SOURCES) constraints/$(1).sdc constraints/budgets.tcl tools/synth.tcl tools/tools.mk \
	  $(filter $(BUILD)/%,$(SYNTH_LIBS_$(1))) $(BLOCK_LEFS_$(1)) -- $(SYNTH_LIBS_$(1)) $(BLACKBOXES_$(1)) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.key
	@echo "== $(1): synthesis"
	$(call synthesize,$(1),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/synth,$(SOURCES),constraints/$(1).sdc,$(SYNTH_LIBS_$(1)),$(CELL_LEFS),$(BLACKBOXES_$(1)))
	mkdir -p $(call RESULTS,$(1)) $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base
	cp $(BUILD)/$(1)/synth/netlist.v $(call RESULTS,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call RESULTS,$(1))/1_2_yosys.sdc
	cp constraints/budgets.tcl $(call RESULTS,$(1))/budgets.tcl
	$(call ORFS,$(1)) do-1_synth > $(BUILD)/$(1)/synth/load.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth/load.log; exit 1; }
	cp $(call RESULTS,$(1))/1_synth.odb $(BUILD)/$(1)/synth.odb
	touch $$@

$(BUILD)/$(1)/floorplan.key: FORCE $(BUILD)/$(1)/synth.done $(BUILD)/flow/floorplan.tcl $(if $(filter tsdf_top,$(1)),$(BUILD)/tsdf_lane/abstract.done $(BUILD)/tsdf_depth/abstract.done)
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/synth/netlist.v $(BLOCK_LEFS_$(1)) $(BUILD)/flow/floorplan.tcl \
	  $(FLOORPLAN_SCRIPTS) $(wildcard flow/$(1)/*) constraints/$(1).sdc constraints/budgets.tcl \
	  $(if $(filter tsdf_top,$(1)),$(BUILD)/tsdf_lane/abstract.key $(BUILD)/tsdf_depth/abstract.key) -- $(DONT_USE) serial

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.key
	@echo "== $(1): floorplan"
	rm -f $(call RESULTS,$(1))/2_* $(call RESULTS,$(1))/3_*
	$(call ORFS,$(1)) do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -40 $(BUILD)/$(1)/floorplan.log; exit 1; }
	cp $(call RESULTS,$(1))/2_floorplan.odb $(BUILD)/$(1)/floorplan.odb
	touch $$@

$(BUILD)/$(1)/place.key: FORCE $(BUILD)/$(1)/floorplan.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/floorplan.key $(PLACE_SCRIPTS) $(PLACE_SCRIPTS_$(1)) -- $(NUM_CORES) $(PLACE_STEPS) serial

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.key
	@echo "== $(1): placement"
	rm -f $(call RESULTS,$(1))/3_* $(BUILD)/$(1)/place.log
	$(foreach step,$(PLACE_STEPS),$(call ORFS,$(1)) $(step) >> $(BUILD)/$(1)/place.log 2>&1 &&) true \
	  || { tail -40 $(BUILD)/$(1)/place.log; exit 1; }
	cp $(call RESULTS,$(1))/3_6_place_repair_timing.odb $(BUILD)/$(1)/place.odb
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/scan_chains.txt $(BUILD)/$(1)/scan_chains.txt
	$(call SESSION,$(1),$(BUILD)/$(1)/place.odb) DEF_FILE=$(BUILD)/$(1)/place.def $(PNR) flow/write_def.tcl > $(BUILD)/$(1)/def.log 2>&1
	touch $$@

$(BUILD)/$(1)/report.key: FORCE $(BUILD)/$(1)/place.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/place.key flow/report.tcl flow/session.tcl constraints/$(1).sdc constraints/budgets.tcl \
	  $(filter $(BUILD)/%,$(SESSION_LIBS_$(1)))

$(BUILD)/$(1)/report.done: $(BUILD)/$(1)/report.key
	$(call SESSION,$(1),$(BUILD)/$(1)/place.odb) SESSION_LIBS="$(call corner_libs,SS) $(SESSION_LIBS_$(1))" \
	  REPORT_FILE=$(BUILD)/$(1)/place.rpt PATHS_FILE=$(BUILD)/$(1)/place.paths $(PNR) flow/report.tcl > $(BUILD)/$(1)/report.log 2>&1
	@echo "== $(1): placed at the slow corner"
	@cat $(BUILD)/$(1)/place.rpt
	touch $$@

# CLOCK TREE, ROUTING AND FINISH
# From the clock tree on, the stock steps run with both corners (FLOW_PHASE=route) and
# each keeps its database under build/LEVEL/.
$(BUILD)/$(1)/cts.key: FORCE $(BUILD)/$(1)/place.done $(if $(filter tsdf_top,$(1)),$(BUILD)/tsdf_lane/abstract.done $(BUILD)/tsdf_depth/abstract.done)
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/place.key $(CTS_SCRIPTS) \
	  $(if $(filter tsdf_top,$(1)),$(BUILD)/tsdf_lane/abstract.key $(BUILD)/tsdf_depth/abstract.key) -- $(NUM_CORES)

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.key
	@echo "== $(1): clock tree"
	rm -f $(call RESULTS,$(1))/4_* $(call RESULTS,$(1))/5_* $(call RESULTS,$(1))/6_*
	cp $(BUILD)/$(1)/place.odb $(call RESULTS,$(1))/3_place.odb
	$(call ORFS,$(1)) FLOW_PHASE=route do-cts > $(BUILD)/$(1)/cts.log 2>&1 || { tail -40 $(BUILD)/$(1)/cts.log; exit 1; }
	cp $(call RESULTS,$(1))/4_cts.odb $(BUILD)/$(1)/cts.odb
	touch $$@

$(BUILD)/$(1)/grt.key: FORCE $(BUILD)/$(1)/cts.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/cts.key $(GRT_SCRIPTS)

$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/grt.key
	@echo "== $(1): global route"
	rm -f $(call RESULTS,$(1))/5_* $(call RESULTS,$(1))/6_*
	$(call ORFS,$(1)) FLOW_PHASE=route do-5_1_grt > $(BUILD)/$(1)/grt.log 2>&1 || { tail -40 $(BUILD)/$(1)/grt.log; exit 1; }
	cp $(call RESULTS,$(1))/5_1_grt.odb $(BUILD)/$(1)/grt.odb
	touch $$@

$(BUILD)/$(1)/route.key: FORCE $(BUILD)/$(1)/grt.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/grt.key $(ROUTE_SCRIPTS)

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.key
	@echo "== $(1): detailed route"
	rm -f $(call RESULTS,$(1))/5_2_* $(call RESULTS,$(1))/5_3_* $(call RESULTS,$(1))/5_route* $(call RESULTS,$(1))/6_*
	$(call ORFS,$(1)) FLOW_PHASE=route do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/$(1)/route.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/route.log; exit 1; }
	cp $(call RESULTS,$(1))/5_route.odb $(BUILD)/$(1)/route.odb
	touch $$@

# ECO
# The last repairs run on the routed database, timed on extracted parasitics.
$(BUILD)/$(1)/eco.key: FORCE $(BUILD)/$(1)/route.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/route.key flow/eco.tcl flow/port_clock.tcl constraints/$(1).sdc constraints/budgets.tcl $(ECO_ROUTED_REPAIR_TCL) tools/repair.tcl -- $(NUM_CORES) $(ECO_HOLD_MARGIN) $(ECO_FILL_CELLS) $(ECO_REPAIR_OPTIONS) $(ECO_PASSES) $(PORT_CLOCK_MARGIN_$(1))

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/eco.key
	@echo "== $(1): ECO"
	rm -f $(BUILD)/$(1)/eco_drc*.rpt $(BUILD)/$(1)/eco.log
	$$(foreach pass,$(ECO_PASSES),env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SDC=$(PROJECT)/constraints/$(1).sdc \
	  $$(if $$(filter hold,$$(pass)),SCAN_EN_FREE=1) ECO_PASS=$$(or $$(ECO_KIND_$$(pass)),$$(pass)) \
	  $(if $(PORT_CLOCK_MARGIN_$(1)),PORT_CLOCK_MARGIN=$(PORT_CLOCK_MARGIN_$(1))) \
	  ECO_LIBS="$$(call corner_libs,SS) $(SESSION_LIBS_$(1))" \
	  $$(if $$(filter hold,$$(pass)),ECO_FAST_LIBS="$$(call corner_libs,FF) $(subst _slow.lib,_fast.lib,$(SESSION_LIBS_$(1)))") \
	  DONT_USE_CELLS="$(DONT_USE)" HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" ECO_SETUP_FIGURE=$(BUILD)/$(1)/eco_setup.txt \
	  $$(if $$(filter setup2,$$(pass)),$(if $(ECO_ROUTED_REPAIR_TCL),ECO_ROUTED_REPAIR_TCL=$(ECO_ROUTED_REPAIR_TCL))) \
	  ECO_INPUT=$(BUILD)/$(1)/$$(ECO_INPUT_$$(pass)) ECO_OUTPUT=$(BUILD)/$(1)/$$(ECO_OUTPUT_$$(pass)) \
	  ECO_FALLBACK=$(BUILD)/$(1)/eco_setup.odb ECO_DRC_REPORT=$(BUILD)/$(1)/$$(ECO_DRC_$$(pass)) \
	  $(PNR) flow/eco.tcl >> $(BUILD)/$(1)/eco.log 2>&1 || { tail -40 $(BUILD)/$(1)/eco.log; exit 1; }; ) true
	@grep "^eco:" $(BUILD)/$(1)/eco.log
	for report in eco_drc_hold eco_drc_setup2 eco_drc_setup1 orfs/reports/asap7/$(1)/base/5_route_drc; do \
	  if [ -f $(BUILD)/$(1)/$$$$report.rpt ]; then cp $(BUILD)/$(1)/$$$$report.rpt $(BUILD)/$(1)/drc.rpt; break; fi; done
	touch $$@

$(BUILD)/$(1)/final.key: FORCE $(BUILD)/$(1)/eco.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/eco.key $(FINAL_SCRIPTS)

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/final.key
	@echo "== $(1): finish and GDS"
	rm -f $(call RESULTS,$(1))/6_*
	cp $(BUILD)/$(1)/eco.odb $(call RESULTS,$(1))/5_route.odb
	$(call ORFS,$(1)) FLOW_PHASE=route do-finish > $(BUILD)/$(1)/final.log 2>&1 || { tail -40 $(BUILD)/$(1)/final.log; exit 1; }
	$(call ORFS,$(1)) FLOW_PHASE=route do-gds > $(BUILD)/$(1)/gds.log 2>&1 || { tail -40 $(BUILD)/$(1)/gds.log; exit 1; }
	cp $(call RESULTS,$(1))/6_final.odb $(BUILD)/$(1)/final.odb
	cp $(call RESULTS,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call RESULTS,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $(call RESULTS,$(1))/6_final.spef $(BUILD)/$(1)/final.spef
	$(call SESSION,$(1),$(BUILD)/$(1)/final.odb) DEF_FILE=$(BUILD)/$(1)/final.def $(PNR) flow/write_def.tcl > $(BUILD)/$(1)/final_def.log 2>&1
	touch $$@

# ROUTED REPORTS
# The final database at the slow and the fast corner, on its extracted parasitics.
$(BUILD)/$(1)/final_report.key: FORCE $(BUILD)/$(1)/final.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/final.key flow/report.tcl flow/session.tcl constraints/$(1).sdc constraints/budgets.tcl \
	  $(filter $(BUILD)/%,$(SESSION_LIBS_$(1)))

$(BUILD)/$(1)/final_report.done: $(BUILD)/$(1)/final_report.key
	$$(foreach corner,SS FF,$(call SESSION,$(1),$(BUILD)/$(1)/final.odb) SESSION_SPEF=$(BUILD)/$(1)/final.spef \
	  SESSION_LIBS="$$(call corner_libs,$$(corner)) $$(if $$(filter FF,$$(corner)),$(subst _slow.lib,_fast.lib,$(SESSION_LIBS_$(1))),$(SESSION_LIBS_$(1)))" \
	  REPORT_FILE=$(BUILD)/$(1)/final_$$(corner).rpt PATHS_FILE=$(BUILD)/$(1)/final_$$(corner).paths \
	  SDC_OUT=$(BUILD)/$(1)/final_$$(corner).sdc \
	  $(PNR) flow/report.tcl > $(BUILD)/$(1)/final_report_$$(corner).log 2>&1 &&) true
	@echo "== $(1): routed, slow and fast corner"
	@paste $(BUILD)/$(1)/final_SS.rpt $(BUILD)/$(1)/final_FF.rpt
	touch $$@

$(1)-cts: $(BUILD)/$(1)/cts.done
$(1)-grt: $(BUILD)/$(1)/grt.done
$(1)-route: $(BUILD)/$(1)/route.done
$(1)-eco: $(BUILD)/$(1)/eco.done
$(1)-final: $(BUILD)/$(1)/final_report.done

# Each early run has its own folder, which the run empties first. A FAIL or ERROR verdict
# fails the rule, and the verdict's lines are printed either way.
$(1)-early: $(BUILD)/$(1)/place.done
	mkdir -p $(BUILD)/signoff
	@start=$$$$(date +%s); status=0; \
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def -j $(NUM_CORES) --out $(BUILD)/signoff/$(1).early \
	  > $(BUILD)/signoff/$(1).early.log 2>&1 || status=$$$$?; \
	grep -E "^(PASS|FAIL|OPEN|ERROR|SIGNOFF) " $(BUILD)/signoff/$(1).early.log || tail -20 $(BUILD)/signoff/$(1).early.log; \
	echo "== $(1): early sign-off on place.def, exit $$$$status, $$$$(( $$$$(date +%s) - start )) s"; \
	exit $$$$status
endef

SESSION_LIBS_tsdf_lane := $(LIB_DIR)/fakeram_256x64.lib
SESSION_LIBS_tsdf_depth := $(LIB_DIR)/fakeram_256x128.lib
SESSION_LIBS_tsdf_top := $(BUILD)/tsdf_lane/abstract/tsdf_lane_slow.lib $(BUILD)/tsdf_depth/abstract/tsdf_depth_slow.lib

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ABSTRACTS
# Each corner's Liberty is written in a session of its own, from the constraints without
# the driving cell.
define abstract_rules
$(BUILD)/$(1)/abstract.key: FORCE $(BUILD)/$(1)/final.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/final.key flow/abstract.tcl flow/session.tcl flow/tsdf_top/grid.tcl \
	  $(BUILD)/flow/floorplan.tcl constraints/$(1).sdc constraints/budgets.tcl

$(BUILD)/$(1)/abstract.done: $(BUILD)/$(1)/abstract.key
	@echo "== $(1): abstract"
	$$(foreach corner,slow fast typ,$(call SESSION,$(1),$(BUILD)/$(1)/final.odb) SDC_VIEW=abstract \
	  SESSION_SPEF=$(BUILD)/$(1)/final.spef \
	  ABSTRACT_CORNER=$$(corner) ABSTRACT_DIR=$(BUILD)/$(1)/abstract \
	  SESSION_LIBS="$$(call corner_libs,$$(CORNER_$$(corner))) $$(subst _slow.lib,_$$(corner).lib,$(SESSION_LIBS_$(1)))" \
	  $(PNR) flow/abstract.tcl > $(BUILD)/$(1)/abstract_$$(corner).log 2>&1 &&) true
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

# CLOCK CROSSINGS
# The top's paths between clk and aclk on its final layout, at SS for setup and FF for
# hold, for the skew between the two clock pins that the integration notes give.
crossing: $(BUILD)/tsdf_top/final_report.done flow/crossing.tcl
	$(foreach corner,SS FF,$(call SESSION,tsdf_top,$(BUILD)/tsdf_top/final.odb) SESSION_SPEF=$(BUILD)/tsdf_top/final.spef \
	  SESSION_LIBS="$(call corner_libs,$(corner)) $(if $(filter FF,$(corner)),$(subst _slow.lib,_fast.lib,$(SESSION_LIBS_tsdf_top)),$(SESSION_LIBS_tsdf_top))" \
	  CROSSING_FILE=$(BUILD)/tsdf_top/crossing_$(corner).rpt $(PNR) flow/crossing.tcl > $(BUILD)/tsdf_top/crossing_$(corner).log 2>&1 &&) true
	cat $(BUILD)/tsdf_top/crossing_SS.rpt $(BUILD)/tsdf_top/crossing_FF.rpt

# HAND-OFF VIEWS
# For chip integration, each level's LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS
# and the constraints of each mode from its final database, under build/handoff/LEVEL/.
# The kit has one extraction model, so one SPEF serves every corner. Each mode's SDC is
# written by a slow-corner session, with the port budgets' reference register resolved.
define handoff_rules
$(BUILD)/handoff/$(1)/done: $(BUILD)/$(1)/abstract.done $(BUILD)/$(1)/final_report.done flow/write_sdc.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_slow.lib $(BUILD)/$(1)/abstract/$(1)_typ.lib \
	  $(BUILD)/$(1)/abstract/$(1)_fast.lib $$(@D)/
	cp $(BUILD)/$(1)/final.v $$(@D)/$(1).v
	cp $(BUILD)/$(1)/final.spef $$(@D)/$(1).spef
	cp $(BUILD)/$(1)/final.gds $$(@D)/$(1).gds
	$$(foreach mode,func shift,$(call SESSION,$(1),$(BUILD)/$(1)/final.odb) SESSION_SPEF=$(BUILD)/$(1)/final.spef \
	  SESSION_LIBS="$$(call corner_libs,SS) $(SESSION_LIBS_$(1))" SIGNOFF_MODE=$$(mode) \
	  SDC_OUT=$$(@D)/$(1)_$$(mode).sdc $(PNR) flow/write_sdc.tcl > $(BUILD)/handoff/$(1)_$$(mode).log 2>&1 &&) true
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(LEVELS),$(BUILD)/handoff/$(level)/done)

$(BUILD)/tsdf_lane/abstract/tsdf_lane_slow.lib: $(BUILD)/tsdf_lane/abstract.done
$(BUILD)/tsdf_depth/abstract/tsdf_depth_slow.lib: $(BUILD)/tsdf_depth/abstract.done

outline: $(BUILD)/flow/floorplan.tcl

# GROUPS
synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
abstract: $(foreach level,$(PARTITIONS),$(level)-abstract)
early: $(foreach level,$(LEVELS),$(level)-early)
final: $(foreach level,$(LEVELS),$(level)-final)

# CHECKS
# CHECK_STAGE names the layout that the checks read: place (place.def and place.rpt) or
# final (final.def and the routed reports).
CHECK_STAGE ?= final
CHECK_LEVELS ?= $(LEVELS)
CHECK_DONE := $(if $(filter place,$(CHECK_STAGE)),report.done,final.done)
CHECK_FAULTY := $(BUILD)/checks/faulty

check: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/$(CHECK_DONE))
	python3 scripts/check_floorplan.py --build $(BUILD) --stage $(CHECK_STAGE) --levels $(CHECK_LEVELS)

# Each planted fault must fail the check: a cell in the top's keep-out and a lane pin on M6,
# and after routing a net without wiring and a wire above the level's limit. At the final
# stage the routed slack gate must also catch each of its faulty reports, among them more
# unconstrained endpoints than the pending row counts and a row without a count.
check-fails: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/$(CHECK_DONE))
	python3 scripts/break_def.py $(BUILD) $(CHECK_FAULTY) --stage $(CHECK_STAGE) --levels $(CHECK_LEVELS)
	python3 scripts/check_floorplan.py --build $(BUILD) --stage $(CHECK_STAGE) --faults $(CHECK_FAULTY)/faults.json
	$(if $(filter final,$(CHECK_STAGE)),python3 scripts/check_slack.py --cases $(CHECK_FAULTY)/slack/cases.json)

# FLOORPLAN RECORD
# The tables of doc/floorplan.rst, measured on the final DEFs that the build holds. It
# starts no stage, and FLOORPLAN_RUN names the run that built them.
FLOORPLAN_RUN ?=
floorplan-record:
	python3 scripts/floorplan_record.py --build $(BUILD) --label "$(FLOORPLAN_RUN)"

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/flow

# MODEL AND BENCH
test-model:
	python3 -m pytest -q tests

lock:
	signoff lock

# The three configurations share the top-level testbench, so their bench and mutant runs go side by side.
bench:
	mkdir -p $(BUILD)/signoff
	pids=""; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$$level.bench \
	    > $(BUILD)/signoff/$$level.bench.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -8 $(BUILD)/signoff/$$level.bench.log; done; \
	exit $$status

# SLACK
# Negative slack passes only while signoff/pending lists it. After routing, DRC markers
# and unconstrained endpoints are held to the same list, and unconstrained endpoints also
# to the count with which their row begins.
slack: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/$(if $(filter place,$(CHECK_STAGE)),report.done,final_report.done))
	python3 scripts/check_slack.py --build $(BUILD) --stage $(CHECK_STAGE) --levels $(CHECK_LEVELS)

# CI
# Every level at full size through detailed routing, ECO and GDS, then sign-off's early run
# on each level's placed DEF, one level at a time and all three even when one fails, and
# the project's own checks on the routed layouts. The early runs add about 17 minutes
# (lane 422 s and depth 364 s at 3 threads, top 253 s at 4).
ci: test-model lock bench reset-check reset-check-fails
	$(MAKE) -j2 final NUM_CORES=$(NUM_CORES)
	$(MAKE) -k early NUM_CORES=$(NUM_CORES)
	$(MAKE) check check-fails slack
	$(MAKE) equiv equiv-fails EQUIV_STAGE=final NUM_CORES=$(NUM_CORES)
	$(MAKE) scan-sim scan-sim-fails NUM_CORES=$(NUM_CORES)
	$(MAKE) flat flat-fails NUM_CORES=$(NUM_CORES)

# SIGN-OFF
# The whole sign-off of each level after the layouts, the built power sources that the
# rebuilt check reads and the project's own checks. The
# partitions run side by side, then the top, whose levels check reads their verdicts.
# The top's drc takes most of the time (3 h 26 min at 4 jobs on run 57), so the top gets
# the jobs that the partitions had. Each run's verdict is printed, and the target fails
# on a FAIL or ERROR verdict of any level.
SIGNOFF_JOBS_tsdf_lane := 4
SIGNOFF_JOBS_tsdf_depth := 4
SIGNOFF_JOBS_tsdf_top := 8
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1

signoff:
	$(MAKE) -j2 final NUM_CORES=$(NUM_CORES)
	$(MAKE) reset-check scan-sim flat $(foreach level,$(LEVELS),$(BUILD)/$(level)/power.toml) NUM_CORES=$(NUM_CORES)
	mkdir -p $(BUILD)/signoff
	status=0; pids=""; \
	$(foreach level,$(PARTITIONS),{ $(call signoff_level,$(level)); } & pids="$$pids $$!"; ) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(call signoff_level,tsdf_top) || status=1; \
	for level in $(LEVELS); do tail -1 $(BUILD)/signoff/$$level.log; done; exit $$status

# POWER SOURCES
# The top's supply sources are the strap points under its bumps, which bumps.tcl writes
# with the floorplan. A partition's are the landings of the top's via stacks on its
# supply straps, which landings.tcl finds in its final layout. signoff/LEVEL.power.toml
# is the committed copy of each, and sign-off's rebuilt check compares it with the built one.
$(BUILD)/tsdf_top/power.toml: $(BUILD)/tsdf_top/floorplan.done
	{ echo "# Generated by flow/tsdf_top/bumps.tcl through 'make power-sources'; do not edit."; \
	  echo "[power]"; cat $(BUILD)/tsdf_top/bumps.toml; } > $@

# The lanes at the foot of the die stand in for all four. Their straps hang farther past
# the last landing of each rail than those of the upper row, and both rails drop more
# there (0.50% and 1.04% against 0.41% and 0.37% on run 57's lane).
SOURCES_LANE := u_lane0

$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/power.toml): $(BUILD)/%/power.toml: $(BUILD)/%/final.done \
  flow/landings.tcl flow/tsdf_top/grid.tcl $(BUILD)/flow/floorplan.tcl
	$(call SESSION,$*,$(BUILD)/$*/final.odb) SOURCES_LANE=$(SOURCES_LANE) SOURCES_FILE=$(BUILD)/$*/landings.toml \
	  $(PNR) flow/landings.tcl > $(BUILD)/$*/landings.log 2>&1 || { tail -20 $(BUILD)/$*/landings.log; exit 1; }
	{ echo "# Generated by flow/landings.tcl through 'make power-sources'; do not edit."; \
	  echo "[power]"; cat $(BUILD)/$*/landings.toml; } > $@

power-sources: $(foreach level,$(LEVELS),$(BUILD)/$(level)/power.toml)
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/power.toml signoff/$(level).power.toml &&) true

# PICTURES
# Each level as routed, drawn from its final DEF without the supply straps, for the
# README and the records.
PICTURE_LEFS = $(CELL_LEFS) $(RAM_LEFS) $(BUILD)/tsdf_lane/abstract/tsdf_lane.lef $(BUILD)/tsdf_depth/abstract/tsdf_depth.lef
PICTURE_RESOLUTION_tsdf_lane = 0.3
PICTURE_RESOLUTION_tsdf_depth = 0.4

PICTURE_RESOLUTION_tsdf_top_routed = 0.6
PICTURE_RESOLUTION_tsdf_top_cells = 1.0
PICTURE_LEVEL_tsdf_top_routed = tsdf_top
PICTURE_LEVEL_tsdf_top_cells = tsdf_top

picture: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final_report.done)
	mkdir -p $(BUILD)/flow
	$(foreach picture,tsdf_lane tsdf_depth tsdf_top_routed tsdf_top_cells,QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef CELL_LEFS="$(PICTURE_LEFS)" \
	  PICTURE_DEF=$(BUILD)/$(or $(PICTURE_LEVEL_$(picture)),$(picture))/final.def \
	  PICTURE_WIRES=$(if $(filter tsdf_top_cells,$(picture)),0,1) \
	  PICTURE_FILE=$(PROJECT)/doc/layout_$(picture).png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(picture)) \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/flow/picture_$(picture).log 2>&1 &&) true
