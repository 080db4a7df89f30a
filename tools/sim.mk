# Gate-level simulations

# Layouts from FINAL and RTL from DESIGN_FILE, the frozen ones unless set
FINAL ?= $(BUILD)
DESIGN_FILE ?= design.json
NETLIST_STAGE ?= 8_final
GATESIM = $(FINAL)/gatesim
GATESIM_SEED ?= 1
GATESIM_LEVELS = plf_link plf_top

# Netlists of a level, its own last; the top holds the partition as a black box
# They are not prerequisites, so that a check never starts a layout. A
# missing netlist fails the check.
gatesim_netlists = $(if $(filter plf_top,$(1)),$(FINAL)/plf_link/$(NETLIST_STAGE).v) $(FINAL)/$(1)/$(NETLIST_STAGE).v
gatesim_harness = tests/gatesim/$(if $(filter plf_top,$(1)),top,link)_harness.sv
gatesim_show = for file in $(call gatesim_netlists,$(1)); do \
  test -f $$file || { echo "$(2): $(1): no netlist $$file"; exit 1; }; \
  echo "$(2): $(1): $$file of $$(date -r $$file +%F.%H:%M)"; \
done

# Delay flop and latch outputs by 10 ps in a copy of the cell models
# The netlists carry no delays, so a flop behind more clock buffers than its
# neighbour takes the neighbour's old value only by the order of events.
# Icarus loses chain bits that way on the kit's models. poppy was not seen
# to, but the delay keeps the result independent of event order.
GATESIM_CELLS = $(GATESIM)/models/sg13g2_stdcell.v
$(GATESIM_CELLS): $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	perl -pe 's/^(\s*)buf \((Q|Q_N), /$$1buf #(0.01) ($$2, /' $< > $@
	test $$(grep -c 'buf #(0.01) (Q,' $@) -ge 10

GATESIM_MODELS = +define+FUNCTIONAL \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(GATESIM_CELLS)

GATESIM_RUN = $(SIM) sim -nospecify --seed $(GATESIM_SEED) --threads 1

.PHONY: scan-shift scan-shift-bad reset-4state reset-4state-bad gatesim-scan gatesim-reset
.PHONY: $(addprefix scan-shift-,$(GATESIM_LEVELS)) $(addprefix reset-4state-,$(GATESIM_LEVELS) rtl)

# Shift through every chain at both levels
scan-shift:
	@status=0; \
	for level in $(GATESIM_LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift-$$level || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan-shift: PASS on $(NETLIST_STAGE) at both levels"; \
	else echo "scan-shift: FAIL on $(NETLIST_STAGE)"; fi; \
	exit $$status

$(addprefix scan-shift-,$(GATESIM_LEVELS)): scan-shift-%: $(GATESIM_CELLS)
	@$(call gatesim_show,$*,scan-shift)
	$(MAKE) --no-print-directory gatesim-scan LEVEL=$* RUN_DIR=$(GATESIM)/$(NETLIST_STAGE)/$*/scan \
	  NETLIST=$(lastword $(call gatesim_netlists,$*)) \
	  BLOCK="$(filter-out $(lastword $(call gatesim_netlists,$*)),$(call gatesim_netlists,$*))"

# Trace the chains of one netlist and shift through them
# The shift runs even where the trace fails, so that a broken chain also
# shows in simulation.
gatesim-scan: $(GATESIM_CELLS)
	rm -rf $(RUN_DIR) && mkdir -p $(RUN_DIR)
	python3 -B tests/gatesim/scan_chains.py --top $(LEVEL) --netlist $(NETLIST) $(addprefix --block ,$(BLOCK)) \
	  --include $(RUN_DIR)/chains.svh --json $(RUN_DIR)/chains.json | tee $(RUN_DIR)/chains.log; \
	  echo $${PIPESTATUS[0]} > $(RUN_DIR)/chains.status
	printf '%s\n' $(GATESIM_MODELS) $(BLOCK) $(NETLIST) $(call gatesim_harness,$(LEVEL)) \
	  tests/gatesim/scan_shift_tb.sv > $(RUN_DIR)/files.f
	$(GATESIM_RUN) -f $(RUN_DIR)/files.f +incdir+$(RUN_DIR) --top scan_shift_tb 2>&1 | tee $(RUN_DIR)/scan_shift.log; \
	  echo $${PIPESTATUS[0]} > $(RUN_DIR)/scan_shift.status
	@test "$$(cat $(RUN_DIR)/chains.status)" = 0 || { echo "scan-shift: $(LEVEL): FAIL in the chain trace"; exit 1; }
	@test "$$(cat $(RUN_DIR)/scan_shift.status)" = 0 && grep -q '^SCAN PASS' $(RUN_DIR)/scan_shift.log \
	  || { echo "scan-shift: $(LEVEL): FAIL in simulation"; exit 1; }
	@echo "scan-shift: $(LEVEL): PASS"

# Fail a partition with broken chains
SCAN_BAD = $(GATESIM)/$(NETLIST_STAGE)/scan_bad
scan-shift-bad: $(GATESIM_CELLS) tests/cases/scan_shift_bad.json
	@$(call gatesim_show,plf_link,scan-shift-bad)
	mkdir -p $(SCAN_BAD)
	python3 -B tests/gatesim/netlist_edit.py --case tests/cases/scan_shift_bad.json \
	  --netlist $(FINAL)/plf_link/$(NETLIST_STAGE).v --out $(SCAN_BAD)/plf_link.v
	@if $(MAKE) --no-print-directory gatesim-scan LEVEL=plf_link RUN_DIR=$(SCAN_BAD)/run \
	    NETLIST=$(SCAN_BAD)/plf_link.v > $(SCAN_BAD)/check.log 2>&1; then \
	  echo "scan-shift-bad: the check passed a netlist with broken chains"; exit 1; \
	fi
	@grep -E '^chains: FAIL|^scan: chain|^SCAN|^ERROR' $(SCAN_BAD)/check.log
	@grep -q '^chains: FAIL chain 1 ends after' $(SCAN_BAD)/check.log && \
	  grep -q 'scan: chain  1 .*broken in the netlist, and no shifted bit' $(SCAN_BAD)/check.log && \
	  grep -q 'scan: chain  2 .*bits wrong' $(SCAN_BAD)/check.log && \
	  grep -q '^scan: chain  0 .* ok$$' $(SCAN_BAD)/check.log && \
	  grep -q '^scan: chain  3 .* ok$$' $(SCAN_BAD)/check.log && \
	  echo "scan-shift-bad: the check failed chains 1 and 2 and passed 0 and 3, as it must" || \
	  { echo "scan-shift-bad: the check failed, but not on the faulty chains alone"; exit 1; }

# Reset from x and from a random start, both levels and the RTL
reset-4state:
	@status=0; \
	for level in $(GATESIM_LEVELS) rtl; do \
	  $(MAKE) --no-print-directory reset-4state-$$level || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "reset-4state: PASS on $(NETLIST_STAGE) at both levels and on the RTL"; \
	else echo "reset-4state: FAIL on $(NETLIST_STAGE)"; fi; \
	exit $$status

$(addprefix reset-4state-,$(GATESIM_LEVELS)): reset-4state-%: $(GATESIM_CELLS)
	@$(call gatesim_show,$*,reset-4state)
	$(MAKE) --no-print-directory gatesim-reset RUN_DIR=$(GATESIM)/$(NETLIST_STAGE)/$*/reset \
	  SOURCES="$(call gatesim_netlists,$*) $(call gatesim_harness,$*)"
	@echo "reset-4state: $* from a random start, seed $(GATESIM_SEED)"
	$(MAKE) --no-print-directory gatesim-reset RUN_DIR=$(GATESIM)/$(NETLIST_STAGE)/$*/reset_random \
	  SOURCES="$(call gatesim_netlists,$*) $(call gatesim_harness,$*)" START="-initreg random:$(GATESIM_SEED)"

reset-4state-rtl: $(GATESIM_CELLS) $(DESIGN_FILE)
	@echo "reset-4state: plf_top from the RTL of $(DESIGN_FILE)"
	$(MAKE) --no-print-directory gatesim-reset RUN_DIR=$(GATESIM)/rtl/reset \
	  SOURCES="+define+RTL $(call sources,$(DESIGN_FILE)) $(call gatesim_harness,plf_top)"
	@echo "reset-4state: plf_top from the RTL and a random start, seed $(GATESIM_SEED)"
	$(MAKE) --no-print-directory gatesim-reset RUN_DIR=$(GATESIM)/rtl/reset_random \
	  SOURCES="+define+RTL $(call sources,$(DESIGN_FILE)) $(call gatesim_harness,plf_top)" \
	  START="--two-state=random:$(GATESIM_SEED) --two-state-module plf_top"

# Run one reset from x, or from the start that START sets
# Cells keep their state in primitive tables, which -initreg sets. RTL
# variables take a random start only in a two-state part.
gatesim-reset: $(GATESIM_CELLS)
	rm -rf $(RUN_DIR) && mkdir -p $(RUN_DIR)
	printf '%s\n' $(GATESIM_MODELS) $(SOURCES) tests/gatesim/reset4_tb.sv > $(RUN_DIR)/files.f
	$(GATESIM_RUN) -f $(RUN_DIR)/files.f --top reset4_tb $(START) 2>&1 | tee $(RUN_DIR)/reset4.log; \
	  echo $${PIPESTATUS[0]} > $(RUN_DIR)/reset4.status
	@test "$$(cat $(RUN_DIR)/reset4.status)" = 0 && grep -q '^RESET PASS' $(RUN_DIR)/reset4.log \
	  || { echo "reset-4state: FAIL, see $(RUN_DIR)/reset4.log"; exit 1; }

# Fail a partition whose desc_valid flop has no reset
RESET_BAD = $(GATESIM)/$(NETLIST_STAGE)/reset_bad
reset-4state-bad: $(GATESIM_CELLS) tests/cases/reset_4state_bad.json
	@$(call gatesim_show,plf_link,reset-4state-bad)
	mkdir -p $(RESET_BAD)
	python3 -B tests/gatesim/netlist_edit.py --case tests/cases/reset_4state_bad.json \
	  --netlist $(FINAL)/plf_link/$(NETLIST_STAGE).v --out $(RESET_BAD)/plf_link.v
	@if $(MAKE) --no-print-directory gatesim-reset RUN_DIR=$(RESET_BAD)/run \
	    SOURCES="$(RESET_BAD)/plf_link.v $(call gatesim_harness,plf_link)" > $(RESET_BAD)/check.log 2>&1; then \
	  echo "reset-4state-bad: the check passed a netlist with a flop out of reset"; exit 1; \
	fi
	@grep -E '^reset: .* (is|unknown in)|^RESET' $(RESET_BAD)/check.log
	@grep -q 'reset: desc_valid unknown in' $(RESET_BAD)/check.log && \
	  grep -q '^RESET FAIL' $(RESET_BAD)/check.log && \
	  echo "reset-4state-bad: the check found desc_valid unknown after reset, as it must" || \
	  { echo "reset-4state-bad: the check failed, but not on desc_valid"; exit 1; }
