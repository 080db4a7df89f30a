# Reset tree report

FINAL ?= $(BUILD)
REPORTS ?= $(FINAL)/reports

.PHONY: reset-report

reset_env = LEVEL=$(1) STAGE_DIR=$(FINAL)/$(1) SDC_FILE=constraints/$(1).func.sdc \
  SHIFT_SDC_FILE=constraints/$(1).shift.sdc LINK_LEF=$(FINAL)/plf_link/plf_link.lef \
  LINK_LIB_SLOW=$(FINAL)/plf_link/plf_link_slow.lib LINK_LIB_FAST=$(FINAL)/plf_link/plf_link_fast.lib

# Trees, arrival, recovery and removal of each level's final layout
reset-report: $(FINAL)/plf_link/8_final.odb $(FINAL)/plf_top/8_final.odb $(FINAL)/plf_link/plf_link.lef \
    $(foreach corner,$(LINK_CORNERS),$(FINAL)/plf_link/plf_link_$(corner).lib)
	@mkdir -p $(REPORTS)
	@for level in plf_link plf_top; do \
	  echo "reset-report: $$level"; \
	  $(call reset_env,$$level) $(PNR) scripts/reset_report.tcl > $(REPORTS)/reset_$$level.log 2>&1 || exit 1; \
	  grep '^reset:' $(REPORTS)/reset_$$level.log | tee $(REPORTS)/reset_$$level.rpt; \
	done
