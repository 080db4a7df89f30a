# Recorder and register port budgets

FINAL ?= $(BUILD)
REPORTS ?= $(FINAL)/reports
BUDGET_CORNERS = slow fast
BUDGET_REFERENCES = mean pin
BUDGET_INPUTS = $(FINAL)/plf_top/8_final.odb $(FINAL)/plf_link/plf_link.lef \
  $(foreach corner,$(LINK_CORNERS),$(FINAL)/plf_link/plf_link_$(corner).lib)

budget_env = TOP_NETLIST=$(FINAL)/plf_top/8_final.v TOP_SPEF=$(FINAL)/plf_top/8_final_$(1).spef \
  LINK_LIB=$(FINAL)/plf_link/plf_link_$(1).lib SDC_FILE=constraints/plf_top.func.sdc CORNER=$(1) REFERENCE=$(2)

.PHONY: port-budget port-budget-bad

# Slack of the rec_ and reg_ ports with the budgets counted from the mean
# arrival at the registers and from the core_clk pin, one session each
port-budget: $(BUDGET_INPUTS)
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/port_budget.rpt
	@status=0; for corner in $(BUDGET_CORNERS); do for reference in $(BUDGET_REFERENCES); do \
	  echo "port-budget: $$corner corner, budgets from the $$reference"; \
	  $(call budget_env,$$corner,$$reference) $(PNR) scripts/port_budget.tcl \
	    > $(REPORTS)/port_budget_$${corner}_$$reference.log 2>&1 || status=1; \
	  grep -E '^(check: FAIL|budget:|port budget:)' $(REPORTS)/port_budget_$${corner}_$$reference.log \
	    | tee -a $(REPORTS)/port_budget.rpt; \
	done; done; exit $$status

# With the rec_data budget raised past its path and reg_rdata made a false
# path, the check must fail on both.
port-budget-bad: $(BUDGET_INPUTS)
	@mkdir -p $(REPORTS)
	@if $(call budget_env,slow,mean) EDIT=tests/cases/port_budget_bad.tcl \
	    $(PNR) scripts/port_budget.tcl > $(REPORTS)/port_budget_bad.log 2>&1; then \
	  echo "port-budget-bad: the check passed the bad budgets"; exit 1; \
	fi
	@grep 'check: FAIL' $(REPORTS)/port_budget_bad.log
	@grep -q 'FAIL  slow rec_ out setup' $(REPORTS)/port_budget_bad.log && \
	  grep -q 'FAIL  reg_ out: .* [1-9][0-9]* checks without a timed path' $(REPORTS)/port_budget_bad.log
	@echo "port-budget-bad: the check failed the bad budgets, as it must"
