# Layout stages

BUILD ?= build
PD_SDC_plf_link ?= constraints/plf_link.func.sdc
PD_SDC_plf_top ?= constraints/plf_top.func.sdc
OPENROAD ?= openroad -exit -no_splash -threads $(THREADS)
LINK_CORNERS = slow typ fast
LINK_VIEWS = $(BUILD)/plf_link/plf_link.lef $(foreach corner,$(LINK_CORNERS),$(BUILD)/plf_link/plf_link_$(corner).lib)
LINK_PLACE_VIEWS = $(BUILD)/plf_link/plf_link.lef $(BUILD)/plf_link/plf_link_slow.lib
LINK_GDS = $(BUILD)/plf_link/8_final.gds
PD_COMMON = flow/common.tcl flow/settings/kit.tcl tools/layout_hooks.tcl
PD_LEVELS = plf_link plf_top

pd_env = LEVEL=$* STAGE_DIR=$(BUILD)/$* NETLIST=$(BUILD)/$*/1_synth.v SDC_FILE=$(PD_SDC_$*) \
  SHIFT_SDC_FILE=$(subst .func.,.shift.,$(PD_SDC_$*)) \
  LINK_LEF=$(BUILD)/plf_link/plf_link.lef LINK_LIB=$(BUILD)/plf_link/plf_link_slow.lib \
  LINK_LIB_SLOW=$(BUILD)/plf_link/plf_link_slow.lib LINK_LIB_FAST=$(BUILD)/plf_link/plf_link_fast.lib
check_env = LINK_LEF=$(BUILD)/plf_link/plf_link.lef SYNTH_COUNTS=$(BUILD)/$(1)/1_synth.counts

.PHONY: pd-link pd-top pd-pictures check-floorplan check-floorplan-bad merge-gds-bad

pd-link: $(BUILD)/plf_link/8_final.odb $(LINK_VIEWS) $(BUILD)/plf_link/5_place_groute.rpt
pd-top: $(BUILD)/plf_top/8_final.odb $(BUILD)/plf_top/5_place_groute.rpt

# stages
.SECONDEXPANSION:
# Every stage reads the constraints of both modes, so they count from the first.
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/settings/%.tcl $(PD_COMMON) \
    $$(PD_SDC_$$*) $$(subst .func.,.shift.,$$(PD_SDC_$$*)) \
    $$(if $$(filter plf_top,$$*),$(LINK_PLACE_VIEWS))
	$(pd_env) $(PNR) -log $(BUILD)/$*/2_floorplan.log flow/floorplan.tcl

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/pdn.tcl
	$(pd_env) $(PNR) -log $(BUILD)/$*/3_pdn.log flow/pdn.tcl

$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_pdn.odb flow/scan.tcl
	$(pd_env) $(PNR) -log $(BUILD)/$*/4_scan.log flow/scan.tcl

$(BUILD)/%/5_place.odb: $(BUILD)/%/4_scan.odb flow/place.tcl flow/reset_tree.tcl flow/spares.tcl
	$(pd_env) $(PNR) -log $(BUILD)/$*/5_place.log flow/place.tcl

# global route of the placement, as a check
$(BUILD)/%/5_place_groute.rpt: $(BUILD)/%/5_place.odb flow/global_route.tcl
	$(pd_env) $(PNR) -log $(BUILD)/$*/5_place_groute.log flow/global_route.tcl

$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_place.odb flow/cts.tcl flow/scenes.tcl \
    $$(if $$(filter plf_top,$$*),$$(wildcard flow/trunk.tcl) $(LINK_VIEWS))
	$(pd_env) $(PNR) -log $(BUILD)/$*/6_cts.log flow/cts.tcl

$(BUILD)/%/7_route.odb: $(BUILD)/%/6_cts.odb flow/route.tcl
	$(pd_env) $(PNR) -log $(BUILD)/$*/7_route.log flow/route.tcl

# repair of what routing left, and the home of later ECOs
$(BUILD)/%/7_eco.odb: $(BUILD)/%/7_route.odb flow/eco.tcl flow/extraction.tcl
	$(pd_env) $(PNR) -log $(BUILD)/$*/7_eco.log flow/eco.tcl

$(BUILD)/%/8_final.odb: $(BUILD)/%/7_eco.odb flow/finish.tcl flow/extraction.tcl scripts/merge_gds.py \
    $$(if $$(filter plf_top,$$*),$(LINK_GDS))
	$(pd_env) LINK_GDS=$(LINK_GDS) $(PNR) -log $(BUILD)/$*/8_final.log flow/finish.tcl

.SECONDARY: $(foreach level,$(PD_LEVELS),$(foreach stage,2_floorplan 3_pdn 4_scan 5_place 6_cts 7_route 7_eco 8_final,$(BUILD)/$(level)/$(stage).odb))

# views of the routed partition for the top, one session a corner
$(BUILD)/plf_link/views.sdc: $(PD_SDC_plf_link)
	grep -v '^set_driving_cell' $< > $@

$(LINK_VIEWS) &: $(BUILD)/plf_link/8_final.odb $(BUILD)/plf_link/views.sdc flow/abstract.tcl $(PD_COMMON)
	for corner in $(LINK_CORNERS); do \
	  LEVEL=plf_link STAGE_DIR=$(BUILD)/plf_link VIEW_SDC=$(BUILD)/plf_link/views.sdc CORNER=$$corner \
	    $(PNR) -log $(BUILD)/plf_link/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

# pictures of the placed and routed levels and of the top's congestion
pd-pictures: $(foreach level,$(PD_LEVELS),doc/images/$(level)_place.png doc/images/$(level)_final.png) \
  doc/images/plf_top_congestion.png

doc/images/%_place.png: $(BUILD)/%/5_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_FILE=$(BUILD)/$*/5_place.def IMAGE=$@ \
	  LINK_LEF=$(BUILD)/plf_link/plf_link.lef $(OPENROAD) scripts/layout_picture.tcl

doc/images/%_final.png: $(BUILD)/%/8_final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_FILE=$(BUILD)/$*/8_final.def IMAGE=$@ \
	  LINK_LEF=$(BUILD)/plf_link/plf_link.lef $(OPENROAD) scripts/layout_picture.tcl

# pictures of the ECO's final layouts
.PHONY: eco-pictures
eco-pictures: $(foreach level,$(PD_LEVELS),doc/images/$(level)_eco_final.png)

doc/images/%_eco_final.png: $(BUILD)/eco/%/8_final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_FILE=$(BUILD)/eco/$*/8_final.def IMAGE=$@ \
	  LINK_LEF=$(BUILD)/eco/plf_link/plf_link.lef $(OPENROAD) scripts/layout_picture.tcl

doc/images/plf_top_congestion.png: $(BUILD)/plf_top/5_place_groute.rpt scripts/congestion_picture.py
	python3 scripts/congestion_picture.py --def $(BUILD)/plf_top/5_place.def --report $< \
	  --lef $(BUILD)/plf_link/plf_link.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --height 700 --out $@

# floorplan and scan check of the placed levels
# Layouts in a FINAL other than the frozen build have no placed stage, so
# their final DEF is checked, against their own synthesis.
FINAL ?= $(BUILD)
FLOORPLAN_STAGE = $(if $(filter-out $(BUILD),$(FINAL)),8_final,5_place)
check-floorplan: $(foreach level,$(PD_LEVELS),$(FINAL)/$(level)/$(FLOORPLAN_STAGE).odb) \
    $(if $(filter 8_final,$(FLOORPLAN_STAGE)),$(FINAL)/plf_link/plf_link.lef)
	status=0; for level in $(PD_LEVELS); do \
	  LEVEL=$$level DEF_FILE=$(FINAL)/$$level/$(FLOORPLAN_STAGE).def \
	    LINK_LEF=$(FINAL)/plf_link/plf_link.lef SYNTH_COUNTS=$(FINAL)/$$level/1_synth.counts \
	    $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	done; exit $$status

# The same check on a partition with a bank turned, a link pin moved, a
# reset synchronizer on a chain and a spare group taken out must fail.
check-floorplan-bad: $(BUILD)/plf_link/5_place.odb
	@if LEVEL=plf_link DEF_FILE=$(BUILD)/plf_link/5_place.def EDIT=tests/cases/floorplan_bad.tcl \
	    $(call check_env,plf_link) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/plf_link/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -E 'check: FAIL' $(BUILD)/plf_link/check_floorplan_bad.log
	@grep -q 'FAIL  u_pool.u_bank0.u_macro R0' $(BUILD)/plf_link/check_floorplan_bad.log && \
	  grep -q 'FAIL  .*lnk_valid' $(BUILD)/plf_link/check_floorplan_bad.log && \
	  grep -q 'FAIL  .*reset synchronizer flops' $(BUILD)/plf_link/check_floorplan_bad.log && \
	  grep -q 'FAIL  no chain holds one of' $(BUILD)/plf_link/check_floorplan_bad.log && \
	  grep -q 'FAIL  reach of the spare groups' $(BUILD)/plf_link/check_floorplan_bad.log && \
	  echo "check-floorplan-bad: the check failed the bad floorplan, as it must"

# The GDS merge on small inputs: a shared cell that matches is kept once, one
# that differs stops the merge
MERGE_CASE = $(BUILD)/merge_case
PYTHON ?= $(or $(PYTHON_EXE),python3)
merge-gds-bad: scripts/merge_gds.py tests/cases/merge_gds_bad.py
	$(PYTHON) tests/cases/merge_gds_bad.py $(MERGE_CASE)
	$(PYTHON) scripts/merge_gds.py $(MERGE_CASE)/good_out.gds $(MERGE_CASE)/base.gds \
	  $(MERGE_CASE)/shared.gds $(MERGE_CASE)/good.gds
	if $(PYTHON) scripts/merge_gds.py $(MERGE_CASE)/bad_out.gds $(MERGE_CASE)/base.gds \
	  $(MERGE_CASE)/shared.gds $(MERGE_CASE)/bad.gds; then \
	  echo "the merge passed a shared cell that differs"; exit 1; fi
	@echo "the merge stopped on the shared cell that differs, as it must"

# ECO on the frozen layouts
# Each patch named by ECO_PATCHES is applied to a copy of the frozen sources,
# the copy is synthesized, and the ECO stage takes each level's new netlist
# on that level's final database, all under build/eco. The frozen sources
# and layouts stay as they are, so make still rebuilds them. The layouts are
# built from the RTL as it stands, so by default no patch is taken and no
# ECO is built. The patches in eco/revision3 made release 2.1 and apply only
# to the sources of that release (eco/README.rst).
ECO_PATCHES ?=
ECO_BUILD = $(BUILD)/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_VIEWS = $(ECO_BUILD)/plf_link/plf_link.lef $(foreach corner,$(LINK_CORNERS),$(ECO_BUILD)/plf_link/plf_link_$(corner).lib)
eco_env = LEVEL=$* STAGE_DIR=$(ECO_BUILD)/$* SDC_FILE=$(PD_SDC_$*) SHIFT_SDC_FILE=$(subst .func.,.shift.,$(PD_SDC_$*)) \
  LINK_LEF=$(ECO_BUILD)/plf_link/plf_link.lef LINK_LIB=$(ECO_BUILD)/plf_link/plf_link_slow.lib \
  LINK_LIB_SLOW=$(ECO_BUILD)/plf_link/plf_link_slow.lib LINK_LIB_FAST=$(ECO_BUILD)/plf_link/plf_link_fast.lib

# ECO_KIND=metal (the default) makes the change with spare gates and wiring
# alone; ECO_KIND=base takes the new netlist with added and sized cells.
ECO_KIND ?= metal

.PHONY: eco

ifeq ($(ECO_PATCHES),)
eco:
	@echo "eco: ECO_PATCHES names no patch, so the layouts stand as built"
else
eco: $(ECO_BUILD)/plf_link/8_final.odb $(ECO_BUILD)/plf_top/8_final.odb $(ECO_VIEWS)
ifeq ($(ECO_KIND),metal)
	@grep -h '^spare cells\|^nets rerouted\|^layers changed' $(ECO_BUILD)/*/8_final_metal.rpt || true
else
	@grep -h '^ECO of\|^[0-9]* resized' $(ECO_BUILD)/*/7_eco_changes.rpt
endif

# Apply the patches to a copy, and point the copy's design files at it
# The RTL, the bench files and the model of each design file are the copy's,
# so a sign-off run on it judges the patched sources.
ECO_BENCH = $(sort $(wildcard tb/*.sv))
$(ECO_SOURCES)/applied: $$(call stamps,$(ECO_PATCHES) $$(sort $$(LINK_RTL) $$(TOP_RTL)) $(ECO_BENCH) design.json designs/plf_link.json)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	tar -c $(sort $(LINK_RTL) $(TOP_RTL)) tb design.json designs doc/interface.rst | tar -x -C $(ECO_SOURCES)
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -p1 -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	for file in design.json designs/plf_link.json; do \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); at = lambda f: sys.argv[2] + "/" + f; \
	    d["files"] = [at(f) for f in d["files"]]; d["bench"]["files"] = [at(f) for f in d["bench"]["files"]]; \
	    d["model"] = at(d["model"]); json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_SOURCES)/$$file $(ECO_SOURCES); \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

# Stamp the patched RTL, so that a patch of the bench alone synthesizes nothing
$(ECO_BUILD)/rtl.sha256: $(ECO_SOURCES)/applied
	cd $(ECO_SOURCES) && sha256sum $(sort $(LINK_RTL) $(TOP_RTL)) | cmp -s - $(abspath $@) 2>/dev/null \
	  || sha256sum $(sort $(LINK_RTL) $(TOP_RTL)) > $(abspath $@)

$(ECO_BUILD)/%/1_synth.v: $(ECO_BUILD)/rtl.sha256 constraints/%.func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH) $* $(@D) $(THREADS) $(call sources,$(ECO_SOURCES)/$(if $(filter plf_top,$*),design.json,designs/plf_link.json)) \
	  2>&1 | tee $(@D)/1_synth.log; test $${PIPESTATUS[0]} -eq 0

ifeq ($(ECO_KIND),metal)
# Map the change onto spare gates
# The patched netlist is compared with the frozen final netlist, and each
# frozen net that must change gets its new function from spares near its loads.
ECO_PATCH_LIBS = $(SLOW_LIBS) $(BUILD)/plf_link/plf_link_slow.lib
$(ECO_BUILD)/plf_link/metal_patch.tcl $(ECO_BUILD)/plf_top/metal_patch.tcl: $(ECO_BUILD)/%/metal_patch.tcl: $(ECO_BUILD)/%/1_synth.v $(BUILD)/%/8_final.odb scripts/eco_patch.py \
    $$(if $$(filter plf_top,$$*),$(LINK_VIEWS))
	python3 scripts/eco_patch.py $(addprefix --lib ,$(ECO_PATCH_LIBS)) \
	  --frozen $(BUILD)/$*/8_final.v --def $(BUILD)/$*/8_final.def --patched $< \
	  $(addprefix --clock ,$(CLOCKS_$*)) --hold scan_en=0 --skip 'port scan_out.*' --prefix eco_ \
	  --patch $@ --report $(@D)/metal_patch.rpt 2>&1 | tee $(@D)/metal_patch.log; test $${PIPESTATUS[0]} -eq 0

# Make the change on the final layout with wiring alone
$(ECO_BUILD)/plf_link/8_final.odb $(ECO_BUILD)/plf_top/8_final.odb: $(ECO_BUILD)/%/8_final.odb: $(ECO_BUILD)/%/metal_patch.tcl $(BUILD)/%/8_final.odb flow/metal_eco.tcl \
    flow/scenes.tcl flow/extraction.tcl scripts/merge_gds.py \
    $$(if $$(filter plf_top,$$*),$(ECO_VIEWS) $(ECO_BUILD)/plf_link/8_final.odb)
	mkdir -p $(@D)
	$(eco_env) LINK_GDS=$(ECO_BUILD)/plf_link/8_final.gds ECO_INPUT=$(BUILD)/$*/8_final.odb ECO_PATCH=$< \
	  $(PNR) -log $(@D)/8_final.log flow/metal_eco.tcl

.SECONDARY: $(foreach level,$(PD_LEVELS),$(foreach file,1_synth.v metal_patch.tcl 8_final.odb,$(ECO_BUILD)/$(level)/$(file)))

# Slack through the loads that the patch moves, on the frozen and on the ECO
# layout, one corner a session
.PHONY: eco-paths
eco-paths: $(ECO_BUILD)/plf_link/8_final.odb $(ECO_BUILD)/plf_top/8_final.odb scripts/eco_paths.tcl
	@status=0; for level in $(PD_LEVELS); do \
	  sed -n 's/^eco_pin \([^s{][^ ]*\|{[^}]*}\) \([^ ]*\) .*/\1\/\2/p' $(ECO_BUILD)/$$level/metal_patch.tcl | tr -d '{}' \
	    > $(ECO_BUILD)/$$level/eco_paths.pins; \
	  for corner in slow fast; do for layout in $(BUILD) $(ECO_BUILD); do \
	    side=$$([ $$layout = $(BUILD) ] && echo before || echo after); \
	    env LEVEL=$$level CORNER=$$corner NETLIST=$$layout/$$level/8_final.v SPEF=$$layout/$$level/8_final_$$corner.spef \
	      SDC_FILE=constraints/$$level.func.sdc $$([ $$level = plf_top ] && echo LINK_LIB=$$layout/plf_link/plf_link_$$corner.lib) \
	      PINS_FILE=$(ECO_BUILD)/$$level/eco_paths.pins REPORT=$(ECO_BUILD)/$$level/eco_paths_$${side}_$$corner.rpt \
	      $(PNR) scripts/eco_paths.tcl > $(ECO_BUILD)/$$level/eco_paths_$${side}_$$corner.log 2>&1 || status=1; \
	    grep '^eco paths' $(ECO_BUILD)/$$level/eco_paths_$${side}_$$corner.log || status=1; \
	  done; done; \
	done; exit $$status

# The metal-only stage must stop on a patch that gives a net a second
# driver, and on hooks that move a fill cell, turn a tie, cut the supply,
# draw on TopMetal2 and leave wiring, router and antenna faults.
METAL_CASE = $(BUILD)/metal_case
metal_case_env = LEVEL=plf_link SDC_FILE=$(PD_SDC_plf_link) SHIFT_SDC_FILE=$(subst .func.,.shift.,$(PD_SDC_plf_link)) \
  LINK_LEF=$(BUILD)/plf_link/plf_link.lef LINK_LIB=$(BUILD)/plf_link/plf_link_slow.lib \
  LINK_LIB_SLOW=$(BUILD)/plf_link/plf_link_slow.lib LINK_LIB_FAST=$(BUILD)/plf_link/plf_link_fast.lib \
  ECO_INPUT=$(BUILD)/plf_link/8_final.odb
.PHONY: metal-eco-bad
metal-eco-bad: $(BUILD)/plf_link/8_final.odb flow/metal_eco.tcl tests/cases/metal_eco_trial.tcl \
    tests/cases/metal_eco_bad_driver.tcl tests/cases/metal_eco_bad_hooks.tcl
	@rm -rf $(METAL_CASE) && mkdir -p $(METAL_CASE)/driver $(METAL_CASE)/hooks
	@if $(metal_case_env) STAGE_DIR=$(METAL_CASE)/driver ECO_PATCH=tests/cases/metal_eco_bad_driver.tcl \
	    $(PNR) -log $(METAL_CASE)/driver/8_final.log flow/metal_eco.tcl > /dev/null 2>&1; then \
	  echo "metal-eco-bad: the stage took a net with two drivers"; exit 1; fi
	@grep -m 1 'is driven by' $(METAL_CASE)/driver/8_final.log
	@if $(metal_case_env) STAGE_DIR=$(METAL_CASE)/hooks ECO_PATCH=tests/cases/metal_eco_trial.tcl \
	    $(call PNR_HOOKS,tests/cases/metal_eco_bad_hooks.tcl) -log $(METAL_CASE)/hooks/8_final.log flow/metal_eco.tcl \
	    > /dev/null 2>&1; then \
	  echo "metal-eco-bad: the stage passed a broken layout"; exit 1; fi
	@grep '^metal: FAIL' $(METAL_CASE)/hooks/8_final.log
	@test $$(grep -c '^metal: FAIL' $(METAL_CASE)/hooks/8_final.log) -eq 6 && test ! -f $(METAL_CASE)/hooks/8_final.odb && \
	  echo "metal-eco-bad: the stage stopped on both bad cases, as it must"

# Equivalence of the ECO's final netlists with the patched RTL
# The final netlist keeps the frozen layout's clock gates, so the frozen
# synthesis run's hints name them.
.PHONY: equiv-eco
equiv-eco: $(ECO_BUILD)/plf_link/equiv_final.ok $(ECO_BUILD)/plf_top/equiv_final.ok

$(ECO_BUILD)/%/equiv_final.ok: $(ECO_BUILD)/%/8_final.odb $(ECO_BUILD)/%/1_synth.v $(EQUIV_JOB)
	$(call prove,$*,$(ECO_BUILD)/$*/8_final.v,$(ECO_BUILD)/$*/equiv_final,\
	  $(call sources,$(ECO_SOURCES)/$(if $(filter plf_top,$*),design.json,designs/plf_link.json)),$(BUILD)/$*)
	touch $@
else
# Give the new netlist the scan flops and chain order of the final layout
$(ECO_BUILD)/%/eco_netlist.v: $(ECO_BUILD)/%/1_synth.v $(BUILD)/%/8_final.odb flow/eco_netlist.tcl \
    $$(if $$(filter plf_top,$$*),$(ECO_VIEWS))
	for phase in record apply; do \
	  $(eco_env) PHASE=$$phase CHAIN_FILE=$(@D)/chains.tcl ECO_INPUT=$(BUILD)/$*/8_final.odb ECO_NETLIST=$< \
	    ECO_SCAN_NETLIST=$@ $(PNR) -log $(@D)/eco_netlist_$$phase.log flow/eco_netlist.tcl || exit 1; \
	done

# Take the new netlist on the final database, then finish as the flow does
$(ECO_BUILD)/%/7_eco.odb: $(ECO_BUILD)/%/eco_netlist.v $(BUILD)/%/8_final.odb flow/eco.tcl flow/eco_take.tcl
	$(eco_env) ECO_INPUT=$(BUILD)/$*/8_final.odb ECO_NETLIST=$< $(PNR) -log $(@D)/7_eco.log flow/eco.tcl

$(ECO_BUILD)/%/8_final.odb: $(ECO_BUILD)/%/7_eco.odb flow/finish.tcl scripts/merge_gds.py \
    $$(if $$(filter plf_top,$$*),$(ECO_BUILD)/plf_link/8_final.odb)
	$(eco_env) LINK_GDS=$(ECO_BUILD)/plf_link/8_final.gds $(PNR) -log $(@D)/8_final.log flow/finish.tcl

.SECONDARY: $(foreach level,$(PD_LEVELS),$(foreach file,1_synth.v eco_netlist.v 7_eco.odb 8_final.odb,$(ECO_BUILD)/$(level)/$(file)))

# Equivalence of the ECO's final netlists with the patched RTL
.PHONY: equiv-eco
equiv-eco: $(ECO_BUILD)/plf_link/equiv_final.ok $(ECO_BUILD)/plf_top/equiv_final.ok

$(ECO_BUILD)/%/equiv_final.ok: $(ECO_BUILD)/%/8_final.odb $(ECO_BUILD)/%/1_synth.v $(EQUIV_JOB)
	$(call prove,$*,$(ECO_BUILD)/$*/8_final.v,$(ECO_BUILD)/$*/equiv_final,\
	  $(call sources,$(ECO_SOURCES)/$(if $(filter plf_top,$*),design.json,designs/plf_link.json)),$(ECO_BUILD)/$*)
	touch $@
endif

$(ECO_BUILD)/plf_link/views.sdc: $(PD_SDC_plf_link)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO_VIEWS) &: $(ECO_BUILD)/plf_link/8_final.odb $(ECO_BUILD)/plf_link/views.sdc flow/abstract.tcl $(PD_COMMON)
	for corner in $(LINK_CORNERS); do \
	  LEVEL=plf_link STAGE_DIR=$(ECO_BUILD)/plf_link VIEW_SDC=$(ECO_BUILD)/plf_link/views.sdc CORNER=$$corner \
	    $(PNR) -log $(ECO_BUILD)/plf_link/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done
endif
