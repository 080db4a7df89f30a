# Reset tree report

REPORTS ?= $(BUILD)/reports

.PHONY: reset-report

reset_env = LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).func.sdc \
  SHIFT_SDC_FILE=constraints/$(1).shift.sdc LINK_LEF=$(BUILD)/plf_link/plf_link.lef \
  LINK_LIB_SLOW=$(BUILD)/plf_link/plf_link_slow.lib LINK_LIB_FAST=$(BUILD)/plf_link/plf_link_fast.lib

# Trees, arrival, recovery and removal of each level's final layout
reset-report: $(BUILD)/plf_link/8_final.odb $(BUILD)/plf_top/8_final.odb $(LINK_VIEWS)
	@mkdir -p $(REPORTS)
	@for level in plf_link plf_top; do \
	  echo "reset-report: $$level"; \
	  $(call reset_env,$$level) $(PNR) scripts/reset_report.tcl > $(REPORTS)/reset_$$level.log 2>&1 || exit 1; \
	  grep '^reset:' $(REPORTS)/reset_$$level.log | tee $(REPORTS)/reset_$$level.rpt; \
	done
