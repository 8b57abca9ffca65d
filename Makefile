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

.PHONY: all place synth floorplan abstract early check check-fails clean stubs outline test-model lock bench slack ci picture $(foreach level,$(LEVELS),$(addprefix $(level)-,synth floorplan place abstract early))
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

FLOORPLAN_SCRIPTS := flow/common.mk flow/util.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/taps.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/write_def.tcl $(PNR_HOOKS)
PLACE_STEPS := do-place do-3_6_place_repair_timing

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
	@python3 scripts/stamp.py $$@ $(SOURCES) constraints/$(1).sdc tools/synth.tcl tools/tools.mk \
	  $(filter $(BUILD)/%,$(SYNTH_LIBS_$(1))) -- $(SYNTH_LIBS_$(1)) $(BLACKBOXES_$(1)) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.key
	@echo "== $(1): synthesis"
	$(call synthesize,$(1),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/synth,$(SOURCES),constraints/$(1).sdc,$(SYNTH_LIBS_$(1)),$(CELL_LEFS),$(BLACKBOXES_$(1)))
	mkdir -p $(call RESULTS,$(1)) $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base
	cp $(BUILD)/$(1)/synth/netlist.v $(call RESULTS,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call RESULTS,$(1))/1_2_yosys.sdc
	$(call ORFS,$(1)) do-1_synth > $(BUILD)/$(1)/synth/load.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth/load.log; exit 1; }
	cp $(call RESULTS,$(1))/1_synth.odb $(BUILD)/$(1)/synth.odb
	touch $$@

$(BUILD)/$(1)/floorplan.key: FORCE $(BUILD)/$(1)/synth.done $(BUILD)/flow/floorplan.tcl $(if $(filter tsdf_top,$(1)),$(BUILD)/tsdf_lane/abstract.done $(BUILD)/tsdf_depth/abstract.done)
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/synth/netlist.v $(BUILD)/flow/floorplan.tcl \
	  $(FLOORPLAN_SCRIPTS) $(wildcard flow/$(1)/*) constraints/$(1).sdc \
	  $(if $(filter tsdf_top,$(1)),$(BUILD)/tsdf_lane/abstract.key $(BUILD)/tsdf_depth/abstract.key) -- $(DONT_USE) serial

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.key
	@echo "== $(1): floorplan"
	rm -f $(call RESULTS,$(1))/2_* $(call RESULTS,$(1))/3_*
	$(call ORFS,$(1)) do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -40 $(BUILD)/$(1)/floorplan.log; exit 1; }
	cp $(call RESULTS,$(1))/2_floorplan.odb $(BUILD)/$(1)/floorplan.odb
	touch $$@

$(BUILD)/$(1)/place.key: FORCE $(BUILD)/$(1)/floorplan.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/floorplan.key $(PLACE_SCRIPTS) -- $(NUM_CORES) $(PLACE_STEPS) serial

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
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/place.key flow/report.tcl flow/session.tcl constraints/$(1).sdc \
	  $(filter $(BUILD)/%,$(SESSION_LIBS_$(1)))

$(BUILD)/$(1)/report.done: $(BUILD)/$(1)/report.key
	$(call SESSION,$(1),$(BUILD)/$(1)/place.odb) SESSION_LIBS="$(call corner_libs,SS) $(SESSION_LIBS_$(1))" \
	  REPORT_FILE=$(BUILD)/$(1)/place.rpt PATHS_FILE=$(BUILD)/$(1)/place.paths $(PNR) flow/report.tcl > $(BUILD)/$(1)/report.log 2>&1
	@echo "== $(1): placed at the slow corner"
	@cat $(BUILD)/$(1)/place.rpt
	touch $$@

$(1)-early: $(BUILD)/$(1)/report.done
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def
endef

SESSION_LIBS_tsdf_lane := $(LIB_DIR)/fakeram_256x64.lib
SESSION_LIBS_tsdf_depth := $(LIB_DIR)/fakeram_256x128.lib
SESSION_LIBS_tsdf_top := $(BUILD)/tsdf_lane/abstract/tsdf_lane_slow.lib $(BUILD)/tsdf_depth/abstract/tsdf_depth_slow.lib

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ABSTRACTS
# Each corner's Liberty is written in a session of its own, from the constraints without
# the driving cell.
define abstract_rules
$(BUILD)/$(1)/abstract.key: FORCE $(BUILD)/$(1)/place.done
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/place.key flow/abstract.tcl constraints/$(1).sdc

$(BUILD)/$(1)/abstract.done: $(BUILD)/$(1)/abstract.key
	@echo "== $(1): abstract"
	$$(foreach corner,slow fast typ,$(call SESSION,$(1),$(BUILD)/$(1)/place.odb) SDC_VIEW=abstract \
	  ABSTRACT_CORNER=$$(corner) ABSTRACT_DIR=$(BUILD)/$(1)/abstract \
	  SESSION_LIBS="$$(call corner_libs,$$(CORNER_$$(corner))) $(SESSION_LIBS_$(1))" \
	  $(PNR) flow/abstract.tcl > $(BUILD)/$(1)/abstract_$$(corner).log 2>&1 &&) true
	touch $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

$(BUILD)/tsdf_lane/abstract/tsdf_lane_slow.lib: $(BUILD)/tsdf_lane/abstract.done
$(BUILD)/tsdf_depth/abstract/tsdf_depth_slow.lib: $(BUILD)/tsdf_depth/abstract.done

outline: $(BUILD)/flow/floorplan.tcl

# GROUPS
synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
abstract: $(foreach level,$(PARTITIONS),$(level)-abstract)
early: $(foreach level,$(LEVELS),$(level)-early)

# CHECKS
check: place
	python3 scripts/check_floorplan.py --build $(BUILD)

# The check must fail on a layout with a cell in the keep-out and a lane pin on M6.
check-fails: place
	python3 scripts/break_def.py $(BUILD) $(BUILD)/flow/faulty
	! python3 scripts/check_floorplan.py --build $(BUILD) --levels tsdf_lane tsdf_top \
	  --def tsdf_top=$(BUILD)/flow/faulty/tsdf_top.def tsdf_lane=$(BUILD)/flow/faulty/tsdf_lane.def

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
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/$$level.bench \
	    > $(BUILD)/signoff/$$level.bench.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -8 $(BUILD)/signoff/$$level.bench.log; done; \
	exit $$status

# SLACK
# Negative placed slack passes only while signoff/pending lists it.
slack: $(foreach level,$(LEVELS),$(BUILD)/$(level)/report.done)
	python3 scripts/check_slack.py --build $(BUILD)

# CI
ci: test-model lock bench
	$(MAKE) -j2 place NUM_CORES=$(NUM_CORES)
	$(MAKE) check check-fails slack
	$(MAKE) equiv equiv-fails NUM_CORES=$(NUM_CORES)
	$(MAKE) -j3 early

# PICTURE
# The README's picture of the top, drawn from its placed DEF without the supply straps.
picture: $(BUILD)/tsdf_top/report.done
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
	  CELL_LEFS="$(CELL_LEFS) $(RAM_LEFS) $(BUILD)/tsdf_lane/abstract/tsdf_lane.lef $(BUILD)/tsdf_depth/abstract/tsdf_depth.lef" \
	  PICTURE_DEF=$(BUILD)/tsdf_top/place.def PICTURE_FILE=$(PROJECT)/doc/layout.png PICTURE_RESOLUTION=0.6 \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/flow/picture.log 2>&1
