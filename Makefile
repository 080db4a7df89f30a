# SANICLE-PLF build

SHELL := /bin/bash
BUILD ?= build
PD_SDC_plf_link = constraints/plf_link.func.sdc
PD_SDC_plf_top = constraints/plf_top.func.sdc

include tools/tools.mk
include flow/flow.mk
-include scripts/clock.mk
include scripts/port_budget.mk
include scripts/handoff.mk
include scripts/reset.mk
include scripts/test_enable.mk
include scripts/gds_layers.mk
include scripts/spares.mk

# Content stamps
# Stages depend on stamps of their source files, which change only with the
# files' content, so a touched file redoes nothing. The stamp of a touched
# file is compared again at each call, which costs only its checksum.
.PRECIOUS: $(BUILD)/stamps/%.sha256
$(BUILD)/stamps/%.sha256: %
	@mkdir -p $(@D); sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@
stamps = $(patsubst %,$(BUILD)/stamps/%.sha256,$(1))

sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LINK_RTL := $(call sources,designs/plf_link.json)
TOP_RTL := $(call sources,design.json)
RTL_plf_link = $(LINK_RTL)
RTL_plf_top = $(TOP_RTL)

.PHONY: all synth equiv equiv-synth equiv-placed equiv-final signoff checks early model ci clean

all: synth pd-link pd-top

# synthesis
synth: $(BUILD)/plf_link/1_synth.v $(BUILD)/plf_top/1_synth.v

$(BUILD)/plf_link/1_synth.v: $(call stamps,$(LINK_RTL) constraints/plf_link.func.sdc tools/synth.tcl designs/plf_link.json)
	mkdir -p $(@D)
	$(SYNTH) plf_link $(@D) $(THREADS) $(LINK_RTL) 2>&1 | tee $(@D)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/plf_top/1_synth.v: $(call stamps,$(TOP_RTL) constraints/plf_top.func.sdc tools/synth.tcl design.json)
	mkdir -p $(@D)
	$(SYNTH) plf_top $(@D) $(THREADS) $(TOP_RTL) 2>&1 | tee $(@D)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# equivalence of the synthesized and the placed netlists with the RTL
equiv: equiv-synth equiv-placed
equiv-synth: $(BUILD)/plf_link/equiv_synth.ok $(BUILD)/plf_top/equiv_synth.ok
equiv-placed: $(BUILD)/plf_link/equiv_place.ok $(BUILD)/plf_top/equiv_place.ok

$(BUILD)/%/equiv_synth.ok: $(BUILD)/%/1_synth.v $(EQUIV_JOB)
	$(call prove,$*,$<,$(BUILD)/$*/equiv_synth,$(RTL_$*))
	touch $@

$(BUILD)/%/5_place.v: $(BUILD)/%/5_place.odb tools/netlist.tcl
	STAGE_DEF=$(BUILD)/$*/5_place.def NETLIST=$@ LINK_LEF=$(BUILD)/plf_link/plf_link.lef \
	  $(PNR) -log $(BUILD)/$*/5_place.netlist.log tools/netlist.tcl

$(BUILD)/%/equiv_place.ok: $(BUILD)/%/5_place.v $(BUILD)/%/1_synth.v $(EQUIV_JOB)
	$(call prove,$*,$<,$(BUILD)/$*/equiv_place,$(RTL_$*))
	touch $@

# equivalence of the final netlists with the RTL
equiv-final: $(BUILD)/plf_link/equiv_final.ok $(BUILD)/plf_top/equiv_final.ok

$(BUILD)/%/equiv_final.ok: $(BUILD)/%/8_final.odb $(BUILD)/%/1_synth.v $(EQUIV_JOB)
	$(call prove,$*,$(BUILD)/$*/8_final.v,$(BUILD)/$*/equiv_final,$(RTL_$*))
	touch $@

# The same proof on the final partition with one clock gate moved to another
# gate's enable must fail.
.PHONY: equiv-bad
equiv-bad: $(BUILD)/plf_link/8_final.odb $(BUILD)/plf_link/1_synth.v $(EQUIV_JOB) tests/cases/equiv_bad.pl
	perl tests/cases/equiv_bad.pl $(BUILD)/plf_link/8_final.v > $(BUILD)/plf_link/equiv_bad.v
	$(call disprove,plf_link,$(BUILD)/plf_link/equiv_bad.v,$(BUILD)/plf_link/equiv_bad,$(RTL_plf_link))
	@echo "equiv-bad: the proof failed the netlist with a moved gate enable, as it must"

# Whole sign-off
# Both levels are built to GDS, the sign-off command judges the partition and
# the top, and the project's own checks follow on the layouts that are handed
# off (an ECO's when ECO_PATCHES names a patch). Every step runs, and the
# summary names each that failed.
OWN_CHECKS = check-floorplan clock-report flat-timing scan-shift reset-4state idle-power test-enable \
  $(if $(ECO_PATCHES),gds-layers)
SIGNOFF_CONFIGS = signoff/plf_link.toml signoff/plf_top.toml \
  $(if $(ECO_PATCHES),signoff/eco/plf_link.toml signoff/eco/plf_top.toml)
# Layouts and sources that the own checks judge, the ECO's when ECO_PATCHES names a patch
OWN_CHECKS_FINAL = $(if $(ECO_PATCHES),$(ECO_BUILD),$(BUILD))
OWN_CHECKS_DESIGN_FILE = $(if $(ECO_PATCHES),$(ECO_SOURCES)/design.json,design.json)
# RELEASE=1 applies the release bars
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release)

signoff:
	@mkdir -p $(BUILD) && rm -f $(BUILD)/signoff.failed
	-@$(MAKE) --no-print-directory all || echo layout >> $(BUILD)/signoff.failed
	$(if $(ECO_PATCHES),-@$(MAKE) --no-print-directory eco || echo eco >> $(BUILD)/signoff.failed)
	-@for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config -j $(THREADS) $(SIGNOFF_FLAGS) || echo $$config >> $(BUILD)/signoff.failed; \
	done
	-@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FINAL=$(OWN_CHECKS_FINAL) DESIGN_FILE=$(OWN_CHECKS_DESIGN_FILE) \
	    || echo $$check >> $(BUILD)/signoff.failed; \
	done
	@if [ -s $(BUILD)/signoff.failed ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(BUILD)/signoff.failed)"; exit 1; fi
	@echo "signoff: every level and every own check passed"

# sign-off checks that need no layout
checks: $(if $(ECO_PATCHES),eco-sources)
	signoff run signoff/plf_link.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/checks/plf_link
	signoff run signoff/plf_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/checks/plf_top
	$(if $(ECO_PATCHES),signoff run signoff/eco/plf_link.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/checks/plf_link_eco)
	$(if $(ECO_PATCHES),signoff run signoff/eco/plf_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/checks/plf_top_eco)

# constraints and taps on the placed levels, the top on the partition's views
early: $(BUILD)/plf_link/5_place.def $(BUILD)/plf_top/5_place.def $(LINK_VIEWS)
	signoff run signoff/plf_link.toml -j $(THREADS) --early $(BUILD)/plf_link/5_place.def --out $(BUILD)/early/plf_link
	signoff run signoff/plf_top.toml -j $(THREADS) --early $(BUILD)/plf_top/5_place.def --out $(BUILD)/early/plf_top

$(BUILD)/%/5_place.def: $(BUILD)/%/5_place.odb
	@test -f $@

# protocol models
model:
	model/run.sh

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/plf_link $(BUILD)/plf_top $(BUILD)/eco $(BUILD)/checks $(BUILD)/early $(BUILD)/ci
