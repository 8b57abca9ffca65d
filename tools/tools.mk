# SYNTHESIS
# gatesyn runs tools/synth.tcl with its inputs in the environment.
SYNTH_EXE ?= gatesyn
SYNTH_EFFORT ?= medium

define synthesize
	mkdir -p $(dir $(2)) $(3)
	env SYNTH_TOP=$(1) SYNTH_NETLIST=$(abspath $(2)) SYNTH_REPORTS=$(abspath $(3)) \
	    SYNTH_FILES="$(abspath $(4))" SYNTH_SDC=$(abspath $(5)) SYNTH_LIBS="$(6)" SYNTH_LEFS="$(7)" \
	    SYNTH_BLACKBOXES="$(8)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    NUM_CORES=$(NUM_CORES) SCAN_EN_FREE=1 \
	    $(SYNTH_EXE) --run-record $(abspath $(3))/run.json tools/synth.tcl > $(3)/synth.log 2>&1 \
	    || { tail -30 $(3)/synth.log; exit 1; }
endef

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line, so the stock flow and the flow's own sessions run on it.
PNR_EXE ?= /usr/local/bin/laypnr
PNR = $(PNR_EXE) -no_init -exit -threads $(NUM_CORES)
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) PRE_REPAIR_TIMING_POST_PLACE_TCL=$(CURDIR)/tools/repair.tcl \
  REPAIR_SETTINGS_TCL=$(CURDIR)/tools/repair.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/repair.tcl
PNR_HOOKS = tools/repair.tcl

# ECO
# laypnr's repair otherwise moves cells along late paths, and every moved cell's nets are
# routed again.
ECO_REPAIR_OPTIONS = -skip_cell_moves -skip_placing_again
# Where the flow's own repair leaves setup below zero, laypnr's repair of the routed
# database takes over.
ECO_ROUTED_REPAIR_TCL = $(CURDIR)/tools/eco_routed.tcl
