# Hand-off views

HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS = plf_link plf_top
HANDOFF_CORNERS = slow typ fast

handoff_common = $(foreach level,$(1),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
  $(HANDOFF)/$(level)/$(level).func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef))
HANDOFF_FILES = $(call handoff_common,$(HANDOFF_LEVELS)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/plf_link/plf_link_$(corner).lib) \
  $(HANDOFF)/plf_top/trunk.rpt $(HANDOFF)/plf_top/idle_power.rpt

.PHONY: handoff

# Every view of both levels in build/handoff/LEVEL, with a manifest each
handoff: $(HANDOFF_FILES)
	@for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/handoff_manifest.py $$level $(HANDOFF)/$$level || exit 1; \
	done

# Copies of the final layout, parasitics and partition views
$(HANDOFF)/%.gds: $$(BUILD)/$$(notdir $$*)/8_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$(notdir $*)/8_final.gds $@

$(HANDOFF)/plf_link/plf_link_%.spef: $(BUILD)/plf_link/8_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/plf_link/8_final_$*.spef $@

$(HANDOFF)/plf_top/plf_top_%.spef: $(BUILD)/plf_top/8_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/plf_top/8_final_$*.spef $@

$(HANDOFF)/plf_link/plf_link.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/plf_link/plf_link_$(corner).lib) &: $(LINK_VIEWS)
	@mkdir -p $(@D)
	cp $(LINK_VIEWS) $(@D)/

# The top's outline and pins
$(HANDOFF)/plf_top/plf_top.lef: $(BUILD)/plf_top/8_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	LEVEL=plf_top STAGE_DIR=$(BUILD)/plf_top LINK_LEF=$(BUILD)/plf_link/plf_link.lef VIEW_LEF=$@ \
	  $(PNR) -log $(@D)/abstract.log flow/abstract.tcl

# Constraints of each mode and the netlists, one session a mode
$(HANDOFF)/%.func.sdc: $$(BUILD)/$$(notdir $$*)/8_final.odb scripts/handoff_views.tcl $(LINK_VIEWS)
	@mkdir -p $(@D)
	for mode in func shift; do \
	  LEVEL=$(notdir $*) STAGE_DIR=$(BUILD)/$(notdir $*) MODE=$$mode HANDOFF_DIR=$(@D) \
	    MODE_SDC=constraints/$(notdir $*).$$mode.sdc \
	    LINK_LEF=$(BUILD)/plf_link/plf_link.lef LINK_LIB=$(BUILD)/plf_link/plf_link_slow.lib \
	    $(PNR) -log $(@D)/views_$$mode.log scripts/handoff_views.tcl || exit 1; \
	done

# Trunk arrival at the five regional gates, at both corners
$(HANDOFF)/plf_top/trunk.rpt: $(FINAL_LEVELS) scripts/clock_report.tcl
	@mkdir -p $(@D)
	@echo "# core_clk trunk arrival at the regional gates, written by make handoff with scripts/clock_report.tcl" > $@.new
	@echo "# from $(BUILD)/plf_top/8_final.v and four copies of $(BUILD)/plf_link/8_final.v with their SPEF" >> $@.new
	@for corner in $(CLOCK_CORNERS); do \
	  $(call final_env,$$corner) SDC_FILE=constraints/plf_top.func.sdc \
	    $(PNR) scripts/clock_report.tcl > $(@D)/clock_$$corner.log 2>&1; \
	  grep -q '^clock report:' $(@D)/clock_$$corner.log || { echo "handoff: no clock report at $$corner"; exit 1; }; \
	  sed -n "s/^trunk: *\(\S*\) *\(.*\)/$$corner  \1  \2/p" $(@D)/clock_$$corner.log >> $@.new; \
	  sed -n "s/^check: \(ok\|FAIL\) *trunk arrivals at the gates spread \([0-9.]*\) ns (limit \([0-9.]*\)).*/$$corner  spread \2 ns, limit \3 ns, \1/p" \
	    $(@D)/clock_$$corner.log >> $@.new; \
	done
	@test $$(grep -c ' spread ' $@.new) -eq 2 || { echo "handoff: trunk spread missing"; exit 1; }
	mv $@.new $@
	@cat $@

# Idle against workload power of the final netlists
$(HANDOFF)/plf_top/idle_power.rpt: $(FINAL_LEVELS)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory idle-power POWER_STAGE=8_final
	{ echo "# Idle against workload standard-cell power, written by make idle-power with scripts/idle_power.tcl"; \
	  cat $(BUILD)/power/8_final/idle_power.rpt; } > $@
