# FLAT TIMING
# laypnr times the whole chip flat, with each partition linked from its own netlist and
# its SPEF read under every copy, in one session for each mode and corner.
FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# FLAT_STAGE=place times the placed databases, with netlists and placement-estimated
# parasitics written to build/flat/place/ and ideal clocks, since no level has a tree yet.
FLAT_STAGE ?= final
ifeq ($(FLAT_STAGE),place)
FLAT_NETLIST_tsdf_lane ?= $(FLAT_DIR)/place/tsdf_lane.v
FLAT_NETLIST_tsdf_depth ?= $(FLAT_DIR)/place/tsdf_depth.v
FLAT_NETLIST_tsdf_top ?= $(FLAT_DIR)/place/tsdf_top.v
FLAT_SPEF_tsdf_lane ?= $(FLAT_DIR)/place/tsdf_lane.spef
FLAT_SPEF_tsdf_depth ?= $(FLAT_DIR)/place/tsdf_depth.spef
FLAT_SPEF_tsdf_top ?= $(FLAT_DIR)/place/tsdf_top.spef
FLAT_CLOCKS ?= ideal
FLAT_CHECK_ARGS ?= --ideal-clocks
endif
FLAT_NETLIST_tsdf_lane ?= $(BUILD)/tsdf_lane/final.v
FLAT_NETLIST_tsdf_depth ?= $(BUILD)/tsdf_depth/final.v
FLAT_NETLIST_tsdf_top ?= $(BUILD)/tsdf_top/final.v
FLAT_SPEF_tsdf_lane ?= $(BUILD)/tsdf_lane/final.spef
FLAT_SPEF_tsdf_depth ?= $(BUILD)/tsdf_depth/final.spef
FLAT_SPEF_tsdf_top ?= $(BUILD)/tsdf_top/final.spef
FLAT_CLOCKS ?= propagated
FLAT_CHECK_ARGS ?=

# A corner's own SPEF can be named as FLAT_SPEF_LEVEL_CORNER.
flat_spef = $(or $(FLAT_SPEF_$(1)_$(2)),$(FLAT_SPEF_$(1)))
flat_inputs = $(foreach level,$(LEVELS),$(FLAT_NETLIST_$(level)) $(call flat_spef,$(level),$(1)))

.PHONY: flat flat-reports flat-fails flat-views

flat-views: $(foreach level,$(LEVELS),$(FLAT_DIR)/place/$(level).v)

# Libraries are named in recipes only, so that this file can be included before they are set.
FLAT_VIEW_LIBS_tsdf_lane = $(call corner_libs,SS) $(LIB_DIR)/fakeram_256x64.lib
FLAT_VIEW_LIBS_tsdf_depth = $(call corner_libs,SS) $(LIB_DIR)/fakeram_256x128.lib
FLAT_VIEW_LIBS_tsdf_top = $(call corner_libs,SS) $(SESSION_LIBS_tsdf_top)

# Views and sessions rerun when the content of an input changes, like the flow's stages.
$(foreach level,$(LEVELS),$(FLAT_DIR)/place/$(level).key): $(FLAT_DIR)/place/%.key: FORCE
	@python3 scripts/stamp.py $@ $(BUILD)/$*/place.odb flow/flat_views.tcl -- $(FLAT_VIEW_LIBS_$*)

$(foreach level,$(LEVELS),$(FLAT_DIR)/place/$(level).spef): $(FLAT_DIR)/place/%.spef: $(FLAT_DIR)/place/%.v
$(foreach level,$(LEVELS),$(FLAT_DIR)/place/$(level).v): $(FLAT_DIR)/place/%.v: $(FLAT_DIR)/place/%.key
	@echo "== $*: netlist and placement parasitics for flat timing"
	@env FLAT_LIBS="$(FLAT_VIEW_LIBS_$*)" FLAT_DB=$(BUILD)/$*/place.odb FLAT_NETLIST=$@ \
	  FLAT_SPEF=$(FLAT_DIR)/place/$*.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) flow/flat_views.tcl > $(FLAT_DIR)/place/$*.log 2>&1 || { tail -20 $(FLAT_DIR)/place/$*.log; exit 1; }

# A session took 12 to 16 seconds and 2.4 GB on the placed data with ideal clocks.
define flat_session
$(FLAT_DIR)/$(1)_$(2).key: FORCE $(call flat_inputs,$(2))
	@python3 scripts/stamp.py $$@ $(call flat_inputs,$(2)) flow/flat_timing.tcl constraints/tsdf_top.sdc constraints/budgets.tcl \
	  tools/flat.mk -- $$(call corner_libs,$(2)) $$(RAM_LIBS) $(FLAT_CLOCKS)

$(FLAT_DIR)/$(1)_$(2)/timing.rpt: $(FLAT_DIR)/$(1)_$(2).key
	@echo "== flat timing, $(1) at $(2)"
	@rm -rf $(FLAT_DIR)/$(1)_$(2)
	@mkdir -p $(FLAT_DIR)/$(1)_$(2)
	@env FLAT_LIBS="$$(call corner_libs,$(2)) $$(RAM_LIBS)" \
	  FLAT_NETLISTS="$(foreach level,$(LEVELS),$(FLAT_NETLIST_$(level)))" FLAT_TOP=tsdf_top \
	  FLAT_BLOCK_SPEFS="$(foreach level,$(PARTITIONS),$(level) $(call flat_spef,$(level),$(2)))" \
	  FLAT_TOP_SPEF=$(call flat_spef,tsdf_top,$(2)) FLAT_LANE_BLOCK=tsdf_lane FLAT_DEPTH_BLOCK=tsdf_depth \
	  FLAT_SDC=$(PROJECT)/constraints/tsdf_top.sdc FLAT_BUDGETS=$(PROJECT)/constraints/budgets.tcl SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
	  $(PNR) flow/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)/session.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$(1)_$(2)/session.log; exit 1; }
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat-reports: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/timing.rpt)

flat: flat-reports
	python3 scripts/check_flat.py --reports $(FLAT_DIR) $(FLAT_CHECK_ARGS)

# Each faulty copy of the reports must fail, and on the item that was broken.
flat-fails: flat-reports
	python3 scripts/break_flat.py $(FLAT_DIR) $(FLAT_DIR)/faulty
	@status=0; while read name item; do \
	  if python3 scripts/check_flat.py --reports $(FLAT_DIR)/faulty/$$name $(FLAT_CHECK_ARGS) \
	      > $(FLAT_DIR)/faulty/$$name.log 2>&1; then \
	    echo "$$name: the check passed"; status=1; \
	  elif ! grep -q "^FAIL .*$$item" $(FLAT_DIR)/faulty/$$name.log; then \
	    echo "$$name: the check failed, but not on $$item"; status=1; \
	  else \
	    echo "$$name: failed on $$item, as it must"; \
	  fi; \
	done < $(FLAT_DIR)/faulty/cases; exit $$status
