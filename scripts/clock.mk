# Clock and flat timing reports

# Final layouts of both levels and the partition's views
# FINAL=$(BUILD)/eco judges the ECO's layouts, with reports of their own.
FINAL ?= $(BUILD)
REPORTS = $(FINAL)/reports
CLOCK_CORNERS = slow fast
TIMING_MODES = func shift
FINAL_LEVELS = $(FINAL)/plf_top/8_final.odb $(FINAL)/plf_link/8_final.odb

# Routed netlists and parasitics of both levels in a folder, at a corner
layouts_env = TOP_NETLIST=$(2)/plf_top/8_final.v TOP_SPEF=$(2)/plf_top/8_final_$(1).spef \
  LINK_NETLIST=$(2)/plf_link/8_final.v LINK_SPEF=$(2)/plf_link/8_final_$(1).spef CORNER=$(1)
final_env = $(call layouts_env,$(1),$(FINAL))
figures = grep -E '^(check|clock|trunk|timing|edit|flat timing|clock report):'

.PHONY: clock-report flat-timing clock-report-bad flat-timing-bad

# The routed partition's own core_clk latency, which the top's trunk
# balances against. A missed limit is the clock report's to flag, so only a
# latency that was not written stops the flow here. It always reads the
# frozen partition, because only the frozen flow builds the top's clock tree.
$(BUILD)/plf_link/8_final_clock.tcl: $(BUILD)/plf_link/8_final.odb
	rm -f $@
	-$(call layouts_env,slow,$(BUILD)) LEVEL=plf_link SDC_FILE=constraints/plf_link.func.sdc LATENCY_FILE=$@ \
	  $(PNR) scripts/clock_report.tcl > $(BUILD)/plf_link/8_final_clock.log 2>&1
	@$(figures) $(BUILD)/plf_link/8_final_clock.log
	test -f $@

$(BUILD)/plf_top/6_cts.odb: $(BUILD)/plf_link/8_final_clock.tcl

# Insertion delay, skew and trunk arrivals of each level, one corner a session
clock-report: $(FINAL_LEVELS)
	@mkdir -p $(REPORTS)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  echo "clock-report: partition at the $$corner corner"; \
	  $(call final_env,$$corner) LEVEL=plf_link SDC_FILE=constraints/plf_link.func.sdc \
	    $(PNR) scripts/clock_report.tcl > $(REPORTS)/clock_plf_link_$$corner.log 2>&1 || status=1; \
	  $(figures) $(REPORTS)/clock_plf_link_$$corner.log | tee $(REPORTS)/clock_plf_link_$$corner.rpt; \
	  echo "clock-report: top with its partitions at the $$corner corner"; \
	  $(call final_env,$$corner) SDC_FILE=constraints/plf_top.func.sdc \
	    $(PNR) scripts/clock_report.tcl > $(REPORTS)/clock_plf_top_$$corner.log 2>&1 || status=1; \
	  $(figures) $(REPORTS)/clock_plf_top_$$corner.log | tee $(REPORTS)/clock_plf_top_$$corner.rpt; \
	done; exit $$status

# Setup and hold of the whole hierarchy in both modes, one session each
flat-timing: $(FINAL_LEVELS)
	@mkdir -p $(REPORTS)
	@status=0; for mode in $(TIMING_MODES); do for corner in $(CLOCK_CORNERS); do \
	  echo "flat-timing: $$mode mode, $$corner corner"; \
	  $(call final_env,$$corner) MODE=$$mode SDC_FILE=constraints/plf_top.$$mode.sdc \
	    PATHS=$(REPORTS)/flat_timing_$${mode}_$$corner.paths \
	    $(PNR) scripts/flat_timing.tcl > $(REPORTS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  $(figures) $(REPORTS)/flat_timing_$${mode}_$$corner.log | tee $(REPORTS)/flat_timing_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# The clock report must fail with one partition register clocked from its
# partition's pin, with limits below the measured figures, with a gated
# register clocked from a data net, and without its parasitics.
clock-report-bad: $(FINAL_LEVELS)
	@mkdir -p $(REPORTS)
	@echo "clock-report-bad: moved clock and tight limits"
	@if $(call final_env,slow) SDC_FILE=constraints/plf_top.func.sdc EDIT=tests/cases/clock_moved.tcl \
	    INSERTION_LIMIT=1.0 LINK_INSERTION_LIMIT=0.1 GATE_SPREAD_LIMIT=0.001 \
	    $(PNR) scripts/clock_report.tcl > $(REPORTS)/clock_bad.log 2>&1; then \
	  echo "clock-report-bad: the report passed a moved clock"; exit 1; \
	fi
	@grep 'check: FAIL' $(REPORTS)/clock_bad.log
	@grep -q 'FAIL  u_link0 core_clk skew' $(REPORTS)/clock_bad.log && \
	  grep -q 'FAIL  core_clk skew' $(REPORTS)/clock_bad.log && \
	  grep -q 'FAIL  core_clk insertion' $(REPORTS)/clock_bad.log && \
	  grep -q 'FAIL  u_link0 core_clk insertion behind fine-grain gates' $(REPORTS)/clock_bad.log && \
	  grep -q 'FAIL  lnk_clk0 insertion' $(REPORTS)/clock_bad.log && \
	  grep -q 'FAIL  trunk arrivals' $(REPORTS)/clock_bad.log
	@echo "clock-report-bad: gated register on a data net"
	@if $(call final_env,slow) SDC_FILE=constraints/plf_top.func.sdc EDIT=tests/cases/clock_untraced.tcl \
	    $(PNR) scripts/clock_report.tcl > $(REPORTS)/clock_untraced.log 2>&1; then \
	  echo "clock-report-bad: the report passed an untraced register"; exit 1; \
	fi
	@grep 'check: FAIL' $(REPORTS)/clock_untraced.log
	@grep -q 'FAIL  1 of [0-9]* register and SRAM clock pins untraced' $(REPORTS)/clock_untraced.log
	@echo "clock-report-bad: missing parasitics"
	@if $(call final_env,slow) SDC_FILE=constraints/plf_top.func.sdc TOP_SPEF=$(FINAL)/plf_top/8_final_none.spef \
	    $(PNR) scripts/clock_report.tcl > $(REPORTS)/clock_missing.log 2>&1; then \
	  echo "clock-report-bad: the report passed without parasitics"; exit 1; \
	fi
	@grep 'check: FAIL' $(REPORTS)/clock_missing.log
	@echo "clock-report-bad: the report failed each bad input, as it must"

# Flat timing must fail on hold with the moved clock, on setup with a
# margin above the measured slack, without the partition's parasitics, and
# with scan_en switching 30 ns after the clock edge.
flat-timing-bad: $(FINAL_LEVELS)
	@mkdir -p $(REPORTS)
	@echo "flat-timing-bad: moved clock and a setup margin of 2 ns"
	@if $(call final_env,slow) MODE=func SDC_FILE=constraints/plf_top.func.sdc EDIT=tests/cases/clock_moved.tcl \
	    SETUP_MARGIN=2.0 $(PNR) scripts/flat_timing.tcl > $(REPORTS)/flat_timing_bad.log 2>&1; then \
	  echo "flat-timing-bad: flat timing passed a moved clock"; exit 1; \
	fi
	@grep 'check: FAIL' $(REPORTS)/flat_timing_bad.log
	@grep -q 'FAIL  func slow setup' $(REPORTS)/flat_timing_bad.log && \
	  grep -q 'FAIL  func slow hold' $(REPORTS)/flat_timing_bad.log
	@echo "flat-timing-bad: missing parasitics"
	@if $(call final_env,slow) MODE=func SDC_FILE=constraints/plf_top.func.sdc LINK_SPEF=$(FINAL)/plf_link/8_final_none.spef \
	    $(PNR) scripts/flat_timing.tcl > $(REPORTS)/flat_timing_missing.log 2>&1; then \
	  echo "flat-timing-bad: flat timing passed without parasitics"; exit 1; \
	fi
	@grep 'check: FAIL' $(REPORTS)/flat_timing_missing.log
	@echo "flat-timing-bad: scan_en 30 ns late"
	@if $(call final_env,slow) MODE=shift SDC_FILE=constraints/plf_top.shift.sdc SCAN_ENABLE_DELAY=30.0 \
	    $(PNR) scripts/flat_timing.tcl > $(REPORTS)/flat_timing_scan_enable.log 2>&1; then \
	  echo "flat-timing-bad: flat timing passed a late scan_en"; exit 1; \
	fi
	@grep 'check: FAIL' $(REPORTS)/flat_timing_scan_enable.log
	@grep -q 'FAIL  shift slow scan_en latest arrival' $(REPORTS)/flat_timing_scan_enable.log
	@echo "flat-timing-bad: flat timing failed each bad input, as it must"
