# FOUR-STATE RESET CHECK
# poppy starts from X by default, so neither -initreg nor --x-initial is given. The RTL
# sets no time unit, and --timescale gives it the testbench's own, which avoids the
# warning about mixed units. Only exit 0 together with the PASS line passes.
RESET_SIM ?= poppy
RESET_SEED ?= 1
RESET_TIMEOUT ?= 120
RESET_THREADS ?= $(NUM_CORES)
RESET_DIR = $(BUILD)/reset
RESET_FILES := tb/reset/reset_tb.f
RESET_RUN = timeout $(RESET_TIMEOUT) $(RESET_SIM) sim --top reset_tb --seed $(RESET_SEED) --timescale 1ps/10fs \
  --threads $(RESET_THREADS) --build-threads $(RESET_THREADS) --cache $(RESET_DIR)/cache

.PHONY: reset-check reset-check-fails

reset-check:
	@mkdir -p $(RESET_DIR)
	@echo "== tsdf_top: four-state reset check"
	@start=$$(date +%s%N); status=0; \
	$(RESET_RUN) -f $(RESET_FILES) > $(RESET_DIR)/reset.log 2>&1 || status=$$?; \
	grep -E "^ERROR|^reset check" $(RESET_DIR)/reset.log | head -40; \
	echo "reset check took $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status ($(RESET_DIR)/reset.log)"; \
	test $$status -eq 0 && grep -q "^reset check: PASS" $(RESET_DIR)/reset.log \
	  || { echo "reset check failed"; exit 1; }

# FAULTY RTL
# Each case removes the reset of one control register in a copy of its RTL file. The run
# must end with exit 1 and name the port that the register leaves unknown. s_axi_bvalid
# holds its own X while bready is low in the idle phase, and di_ready becomes unknown only
# once the transfer phase enables the depth stream.
define reset_fault
	@echo "== tsdf_top: reset check on $(1) without its reset ($(2))"
	rm -rf $(RESET_DIR)/$(1)
	mkdir -p $(RESET_DIR)/$(1)
	sed -e "$(3)" $(2) > $(RESET_DIR)/$(1)/$(notdir $(2))
	diff $(2) $(RESET_DIR)/$(1)/$(notdir $(2)) > $(RESET_DIR)/$(1)/edit.diff; test $$? -eq 1
	test "$$(grep -c '^[<>]' $(RESET_DIR)/$(1)/edit.diff)" = 1 || { echo "the edit must remove exactly one line"; exit 1; }
	cat $(RESET_DIR)/$(1)/edit.diff
	sed -e "s|^$(2)$$|$(RESET_DIR)/$(1)/$(notdir $(2))|" $(RESET_FILES) > $(RESET_DIR)/$(1)/files.f
	grep -qx "$(RESET_DIR)/$(1)/$(notdir $(2))" $(RESET_DIR)/$(1)/files.f || { echo "$(2) is not in $(RESET_FILES)"; exit 1; }
	@status=0; $(RESET_RUN) -f $(RESET_DIR)/$(1)/files.f > $(RESET_DIR)/$(1)/reset.log 2>&1 || status=$$?; \
	grep -E "^ERROR|^reset check" $(RESET_DIR)/$(1)/reset.log | head -6; \
	test $$status -eq 1 && grep -q "^ERROR: .* $(4) is unknown" $(RESET_DIR)/$(1)/reset.log \
	  && ! grep -q "^reset check: PASS" $(RESET_DIR)/$(1)/reset.log \
	  && echo "$(1): the check fails on $(4), as it must (exit $$status)" \
	  || { echo "$(1): the check did not fail on $(4) (exit $$status, $(RESET_DIR)/$(1)/reset.log)"; exit 1; }
endef

reset-check-fails:
	$(call reset_fault,csr_bvalid,rtl/top_csr.sv,/^ *b_valid *<= 1'b0;/d,s_axi_bvalid)
	$(call reset_fault,di_count,rtl/top_di_io.sv,/^ *count *<= '0;/d,di_ready)
