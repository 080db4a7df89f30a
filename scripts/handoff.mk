# Hand-off views

HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS = plf_link plf_top
HANDOFF_CORNERS = slow typ fast

# Layouts and sources of the views
# Once eco/ holds a patch, the views, the trunk report and the idle power
# come from the ECO's layouts and patched sources, else from the frozen ones.
HANDOFF_FINAL = $(if $(ECO_PATCHES),$(ECO_BUILD),$(BUILD))
HANDOFF_DESIGN_FILE = $(if $(ECO_PATCHES),$(ECO_SOURCES)/design.json,design.json)
HANDOFF_LAYOUTS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FINAL)/$(level)/8_final.odb)
HANDOFF_LINK_VIEWS = $(HANDOFF_FINAL)/plf_link/plf_link.lef \
  $(foreach corner,$(LINK_CORNERS),$(HANDOFF_FINAL)/plf_link/plf_link_$(corner).lib)
HANDOFF_ORIGIN = $(strip $(HANDOFF_FINAL) $(HANDOFF_DESIGN_FILE) $(ECO_PATCHES))

handoff_common = $(foreach level,$(1),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
  $(HANDOFF)/$(level)/$(level).func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef))
HANDOFF_FILES = $(call handoff_common,$(HANDOFF_LEVELS)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/plf_link/plf_link_$(corner).lib) \
  $(HANDOFF)/plf_top/trunk.rpt $(HANDOFF)/plf_top/idle_power.rpt

.PHONY: handoff handoff-origin

# Every view of both levels in build/handoff/LEVEL, with a manifest each
handoff: $(HANDOFF_FILES)
	@for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/handoff_manifest.py $$level $(HANDOFF)/$$level --layouts $(HANDOFF_FINAL)/$$level \
	    --design $(HANDOFF_DESIGN_FILE) $(addprefix --patch ,$(ECO_PATCHES)) || exit 1; \
	done

# Record where the views come from, rewritten only when that changes
# Every view depends on it, so a change between the frozen and the ECO
# layouts replaces each view, even one newer than the layout it now needs.
$(HANDOFF)/origin: handoff-origin
	@mkdir -p $(@D)
	@echo "handoff: views from $(HANDOFF_FINAL), sources of $(HANDOFF_DESIGN_FILE)"
	@echo '$(HANDOFF_ORIGIN)' | cmp -s - $@ || echo '$(HANDOFF_ORIGIN)' > $@

# Copies of the final layout, parasitics and partition views
$(HANDOFF)/%.gds: $(HANDOFF_FINAL)/$$(notdir $$*)/8_final.odb $(HANDOFF)/origin
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/$(notdir $*)/8_final.gds $@

$(HANDOFF)/plf_link/plf_link_%.spef: $(HANDOFF_FINAL)/plf_link/8_final.odb $(HANDOFF)/origin
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/plf_link/8_final_$*.spef $@

$(HANDOFF)/plf_top/plf_top_%.spef: $(HANDOFF_FINAL)/plf_top/8_final.odb $(HANDOFF)/origin
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/plf_top/8_final_$*.spef $@

$(HANDOFF)/plf_link/plf_link.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/plf_link/plf_link_$(corner).lib) &: \
    $(HANDOFF_LINK_VIEWS) $(HANDOFF)/origin
	@mkdir -p $(@D)
	cp $(HANDOFF_LINK_VIEWS) $(@D)/

# The top's outline and pins
$(HANDOFF)/plf_top/plf_top.lef: $(HANDOFF_FINAL)/plf_top/8_final.odb $(HANDOFF_FINAL)/plf_link/plf_link.lef \
    flow/abstract.tcl $(HANDOFF)/origin
	@mkdir -p $(@D)
	LEVEL=plf_top STAGE_DIR=$(HANDOFF_FINAL)/plf_top LINK_LEF=$(HANDOFF_FINAL)/plf_link/plf_link.lef VIEW_LEF=$@ \
	  $(PNR) -log $(@D)/abstract.log flow/abstract.tcl

# Constraints of each mode and the netlists, one session a mode
$(HANDOFF)/%.func.sdc: $(HANDOFF_FINAL)/$$(notdir $$*)/8_final.odb scripts/handoff_views.tcl $(HANDOFF_LINK_VIEWS) \
    $(HANDOFF)/origin
	@mkdir -p $(@D)
	for mode in func shift; do \
	  LEVEL=$(notdir $*) STAGE_DIR=$(HANDOFF_FINAL)/$(notdir $*) MODE=$$mode HANDOFF_DIR=$(@D) \
	    MODE_SDC=constraints/$(notdir $*).$$mode.sdc \
	    LINK_LEF=$(HANDOFF_FINAL)/plf_link/plf_link.lef LINK_LIB=$(HANDOFF_FINAL)/plf_link/plf_link_slow.lib \
	    $(PNR) -log $(@D)/views_$$mode.log scripts/handoff_views.tcl || exit 1; \
	done

# Trunk arrival at the five regional gates, at both corners
$(HANDOFF)/plf_top/trunk.rpt: $(HANDOFF_LAYOUTS) scripts/clock_report.tcl $(HANDOFF)/origin
	@mkdir -p $(@D)
	@echo "# core_clk trunk arrival at the regional gates, written by make handoff with scripts/clock_report.tcl" > $@.new
	@echo "# from $(HANDOFF_FINAL)/plf_top/8_final.v and four copies of $(HANDOFF_FINAL)/plf_link/8_final.v with their SPEF" >> $@.new
	@for corner in $(CLOCK_CORNERS); do \
	  $(call layouts_env,$$corner,$(HANDOFF_FINAL)) SDC_FILE=constraints/plf_top.func.sdc \
	    $(PNR) scripts/clock_report.tcl > $(@D)/clock_$$corner.log 2>&1; \
	  grep -q '^clock report:' $(@D)/clock_$$corner.log || { echo "handoff: no clock report at $$corner"; exit 1; }; \
	  sed -n "s/^trunk: *\(\S*\) *\(.*\)/$$corner  \1  \2/p" $(@D)/clock_$$corner.log >> $@.new; \
	  sed -n "s/^check: \(ok\|FAIL\) *trunk arrivals at the gates spread \([0-9.]*\) ns (limit \([0-9.]*\)).*/$$corner  spread \2 ns, limit \3 ns, \1/p" \
	    $(@D)/clock_$$corner.log >> $@.new; \
	done
	@test $$(grep -c ' spread ' $@.new) -eq 2 || { echo "handoff: trunk spread missing"; exit 1; }
	mv $@.new $@
	@cat $@

# Idle against workload power of the same final netlists, with the bench of their sources
$(HANDOFF)/plf_top/idle_power.rpt: $(HANDOFF_LAYOUTS) $(HANDOFF)/origin
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory idle-power POWER_STAGE=8_final FINAL=$(HANDOFF_FINAL) DESIGN_FILE=$(HANDOFF_DESIGN_FILE)
	{ echo "# Idle against workload standard-cell power, written by make idle-power with scripts/idle_power.tcl"; \
	  echo "# from the netlists in $(HANDOFF_FINAL), with the bench of $(HANDOFF_DESIGN_FILE)"; \
	  cat $(HANDOFF_FINAL)/power/8_final/idle_power.rpt; } > $@
