# Idle power

# Layouts from FINAL and the bench from DESIGN_FILE, the frozen ones unless set
FINAL ?= $(BUILD)
DESIGN_FILE ?= design.json

# The final netlists once both levels have them, else the placed ones
# Layouts other than the frozen ones have no placed stage of their own.
POWER_STAGE ?= $(if $(filter-out $(BUILD),$(FINAL)),8_final,$(if $(and $(wildcard $(FINAL)/plf_top/8_final.v),$(wildcard $(FINAL)/plf_link/8_final.v)),8_final,5_place))
POWER_DIR = $(FINAL)/power/$(POWER_STAGE)
ifneq ($(filter-out $(BUILD),$(FINAL)),)
ifneq ($(POWER_STAGE),8_final)
$(error idle-power: $(FINAL) holds final layouts only, so POWER_STAGE must be 8_final)
endif
endif
POWER_LIMIT_PCT ?= 15
POWER_MIN_ANNOTATED_PCT ?= 95
POWER_SEED ?= 1
POWER_LEVELS = plf_link plf_top

# Extracted parasitics of 8_final (the typical corner if written), a placement estimate of 5_place
final_spef = $(firstword $(wildcard $(FINAL)/$(1)/8_final_typ.spef) $(FINAL)/$(1)/8_final_slow.spef)

ifeq ($(POWER_STAGE),8_final)
$(POWER_DIR)/plf_link.spef: $(call final_spef,plf_link)
	mkdir -p $(@D)
	cp $< $@

$(POWER_DIR)/plf_top.spef: $(call final_spef,plf_top)
	mkdir -p $(@D)
	cp $< $@
else
$(POWER_DIR)/%.spef: $(FINAL)/%/$(POWER_STAGE).def scripts/placed_parasitics.tcl
	mkdir -p $(@D)
	LEVEL=$* DEF_FILE=$< SPEF=$@ LINK_LEF=$(FINAL)/plf_link/plf_link.lef LINK_LIB=$(FINAL)/plf_link/plf_link_typ.lib \
	  $(PNR) -log $(@D)/$*_parasitics.log scripts/placed_parasitics.tcl
endif

# Copy the netlists, so that a layout run meanwhile cannot mix two versions
$(POWER_DIR)/%.v: $(FINAL)/%/$(POWER_STAGE).v
	mkdir -p $(@D)
	cp $< $@

# Bench on the netlists, with the kit's cell and SRAM models
POWER_BENCH = $(if $(wildcard $(DESIGN_FILE)),$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_FILE)))

$(POWER_DIR)/bench.f: $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(level).v) $(DESIGN_FILE)
	printf '%s\n' $(BENCH_MODELS) $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(level).v) > $@
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_FILE) >> $@

# Activity of one run over its window: workload, idle, or idle_open with the gates held open.
# The first run gives the window and must pass. The second, with the same seed, repeats it
# and records from the window's start, and the simulator's time limit ends it at the window's end.
POWER_SIM = $(SIM) sim -f $(POWER_DIR)/bench.f --top plf_tb --seed $(POWER_SEED) -nospecify \
  -initreg random:$(POWER_SEED) --threads $(THREADS) --build-threads $(THREADS) +period_ns=8
power_test = $(firstword $(subst _, ,$(1)))
power_extra = $(if $(findstring open,$(1)),tests/power/gates_open.sv --top power_gates_open)

$(POWER_DIR)/idle_open.saif: tests/power/gates_open.sv

$(POWER_DIR)/%.saif: $(POWER_DIR)/bench.f $(POWER_BENCH)
	@echo "idle-power: $* run of the bench on the $(POWER_STAGE) netlists"
	$(POWER_SIM) $(call power_extra,$*) +test=$(call power_test,$*) > $(POWER_DIR)/$*.log 2>&1; \
	  status=$$?; tail -n 3 $(POWER_DIR)/$*.log; test $$status -eq 0
	grep -qx 'BENCH PASS' $(POWER_DIR)/$*.log
	start=$$(sed -n 's/^FIGURE $(call power_test,$*)_start_ns //p' $(POWER_DIR)/$*.log); \
	end=$$(sed -n 's/^FIGURE $(call power_test,$*)_end_ns //p' $(POWER_DIR)/$*.log); \
	test -n "$$start" -a -n "$$end" || { echo "idle-power: $* run printed no window"; exit 1; }; \
	echo "idle-power: $* window $$start ns to $$end ns"; \
	echo "$$start $$end" > $(POWER_DIR)/$*.window; \
	rm -f $@; \
	$(POWER_SIM) $(call power_extra,$*) +test=$(call power_test,$*) --activity $@ --activity-scope plf_tb.dut \
	  --activity-from $$((start * 1000)) -timeout $$((end * 1000)) > $(POWER_DIR)/$*_window.log 2>&1; \
	test -s $@ || { echo "idle-power: no activity written for $*"; exit 1; }

# Power of both windows at the typical corner
power_check = SDC_FILE=constraints/plf_top.func.sdc POWER_REPORT=$(1) \
  LINK_NETLIST=$(POWER_DIR)/plf_link.v TOP_NETLIST=$(POWER_DIR)/plf_top.v \
  LINK_SPEF=$(POWER_DIR)/plf_link.spef TOP_SPEF=$(POWER_DIR)/plf_top.spef \
  WORKLOAD_SAIF=$(POWER_DIR)/workload.saif IDLE_SAIF=$(POWER_DIR)/$(2).saif SAIF_SCOPE=plf_tb/dut \
  POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
  $(PNR) -log $(1:.rpt=.log) scripts/idle_power.tcl

.PHONY: idle-power idle-power-bad

idle-power: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif \
    $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(level).spef)
	$(call power_check,$(POWER_DIR)/idle_power.rpt,idle)

# With the gates held open through the idle run, the check must fail on the ratio.
idle-power-bad: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle_open.saif \
    $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(level).spef)
	@if $(call power_check,$(POWER_DIR)/idle_power_bad.rpt,idle_open) > $(POWER_DIR)/idle_power_bad.out 2>&1; then \
	  tail -n 5 $(POWER_DIR)/idle_power_bad.out; echo "idle-power-bad: the check passed an idle run with open gates"; exit 1; \
	fi
	@grep -E 'idle-power: (ratio|FAIL)' $(POWER_DIR)/idle_power_bad.out
	@grep -q 'idle-power: FAIL ratio' $(POWER_DIR)/idle_power_bad.out
	@grep -q 'idle-power: FAIL, 1 problem' $(POWER_DIR)/idle_power_bad.out
	@echo "idle-power-bad: the check failed as it must"
