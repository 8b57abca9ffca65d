# SCAN SHIFT SIMULATION
# poppy flushes a pattern through every chain of each level's netlist, written from the
# database of SCAN_STAGE. The top runs with the partitions' own netlists linked in, so its
# 24 chains are checked port to port. Cells run on the kit's RVT models, to which the LVT
# and SLVT cells of a copy of the netlist are mapped, with -nospecify and from X.
SCAN_SIM_EXE ?= poppy
SCAN_STAGE ?= final
SCAN_THREADS ?= $(NUM_CORES)
SCAN_TIMEOUT ?= 900
SCAN_OUT = $(BUILD)/scan/$(SCAN_STAGE)
SCAN_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_RUN = timeout $(SCAN_TIMEOUT) $(SCAN_SIM_EXE) sim -f sim.f --top scan_tb -nospecify --seed 1 \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

SCAN_LINKED_tsdf_lane = tb/models/fakeram_256x64.sv
SCAN_LINKED_tsdf_depth = tb/models/fakeram_256x128.sv
SCAN_LINKED_tsdf_top = $(SCAN_OUT)/tsdf_lane/sim_netlist.v $(SCAN_OUT)/tsdf_depth/sim_netlist.v \
  tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

.PHONY: scan-sim scan-sim-fails $(foreach level,$(LEVELS),$(level)-scan-sim)

scan-sim: $(foreach level,$(LEVELS),$(level)-scan-sim)

# NETLISTS
# A missing database fails here. No other stage stands in for it, and no flow step is run.
define scan_netlist
$(SCAN_OUT)/$(1)/netlist.v: $(wildcard $(BUILD)/$(1)/$(SCAN_STAGE).odb) tb/scan/netlist.tcl
	@test -f $(BUILD)/$(1)/$(SCAN_STAGE).odb || { echo "scan: no database $(BUILD)/$(1)/$(SCAN_STAGE).odb"; exit 1; }
	mkdir -p $$(@D)
	env SCAN_DB=$(BUILD)/$(1)/$(SCAN_STAGE).odb SCAN_NETLIST=$$@.part $$(PNR) tb/scan/netlist.tcl > $$(@D)/netlist.log 2>&1 \
	  || { tail -20 $$(@D)/netlist.log; exit 1; }
	mv $$@.part $$@

$(SCAN_OUT)/$(1)/sim_netlist.v: $(SCAN_OUT)/$(1)/netlist.v scripts/scan_sim.py
	python3 scripts/scan_sim.py netlist $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call scan_netlist,$(level))))

# RUN
# scan_sim.py check passes a level only when every chain of its list reports PASS, so a
# crash, a time-out or a missing chain fails it as well as a wrong bit.
define scan_simulate
	python3 scripts/scan_sim.py setup $(1) --build $(BUILD) --out $(2) --testbench tb/scan/scan_tb.sv \
	  --netlists $(3) $(SCAN_LINKED_$(1)) --models $(SCAN_MODELS)
	@cd $(2) && start=$$(date +%s); status=0; $(SCAN_RUN) > sim.log 2>&1 || status=$$?; \
	  echo "$(1): poppy took $$(( $$(date +%s) - start )) s, exit $$status ($(2)/sim.log)"; echo $$status > sim.status
endef

define scan_level
$(1)-scan-sim: $(SCAN_OUT)/$(1)/sim_netlist.v $(if $(filter tsdf_top,$(1)),$(SCAN_OUT)/tsdf_lane/sim_netlist.v $(SCAN_OUT)/tsdf_depth/sim_netlist.v)
	@echo "== $(1): scan shift simulation of the $(SCAN_STAGE) netlist"
	$$(call scan_simulate,$(1),$(SCAN_OUT)/$(1),$(SCAN_OUT)/$(1)/sim_netlist.v)
	@python3 scripts/scan_sim.py check $(1) $(SCAN_OUT)/$(1)/sim.log --build $(BUILD) \
	  && test "$$$$(cat $(SCAN_OUT)/$(1)/sim.status)" = 0 || { echo "$(1): scan shift simulation failed"; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call scan_level,$(level))))

# FAULTY NETLIST
# A copy of one level's netlist (the top's by default) has two chains cut in the middle:
# the scan input of the first is tied low and the second skips one flop. Exactly these two
# must fail, with exit 1 from poppy, and every other chain must still pass.
SCAN_FAULT_LEVEL ?= tsdf_top
SCAN_FAULT_CHAINS ?= 21 23
SCAN_FAULT = $(SCAN_OUT)/faulty/$(SCAN_FAULT_LEVEL)

scan-sim-fails: $(SCAN_OUT)/$(SCAN_FAULT_LEVEL)/sim_netlist.v $(SCAN_LINKED_$(SCAN_FAULT_LEVEL))
	@echo "== $(SCAN_FAULT_LEVEL): scan shift simulation with chains $(SCAN_FAULT_CHAINS) cut"
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)
	python3 scripts/scan_sim.py break $(SCAN_FAULT_LEVEL) $(SCAN_OUT)/$(SCAN_FAULT_LEVEL)/sim_netlist.v \
	  $(SCAN_FAULT)/sim_netlist.v --build $(BUILD) --chains $(SCAN_FAULT_CHAINS)
	$(call scan_simulate,$(SCAN_FAULT_LEVEL),$(SCAN_FAULT),$(SCAN_FAULT)/sim_netlist.v)
	@python3 scripts/scan_sim.py check $(SCAN_FAULT_LEVEL) $(SCAN_FAULT)/sim.log --build $(BUILD) \
	  --expect-fail $(SCAN_FAULT_CHAINS) && test "$$(cat $(SCAN_FAULT)/sim.status)" = 1 \
	  && echo "$(SCAN_FAULT_LEVEL): the cut chains are found" \
	  || { echo "$(SCAN_FAULT_LEVEL): the cut chains were not found as expected"; exit 1; }
