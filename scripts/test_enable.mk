# Clock gate test enable check

FINAL ?= $(BUILD)
TEST_ENABLE_LEVELS = plf_link plf_top
TEST_ENABLE_LOGS = $(FINAL)/reports

test_enable_env = LEVEL=$(1) DEF_FILE=$(FINAL)/$(1)/8_final.def LINK_LEF=$(FINAL)/plf_link/plf_link.lef

.PHONY: test-enable test-enable-bad $(addprefix test-enable-,$(TEST_ENABLE_LEVELS))

# Every clock gate's test enable on scan_en, at both levels
test-enable:
	@status=0; \
	for level in $(TEST_ENABLE_LEVELS); do \
	  $(MAKE) --no-print-directory test-enable-$$level || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "test-enable: PASS at both levels"; \
	else echo "test-enable: FAIL"; fi; \
	exit $$status

$(addprefix test-enable-,$(TEST_ENABLE_LEVELS)): test-enable-%: $(FINAL)/%/8_final.odb \
    $$(if $$(filter plf_top,$$*),$(FINAL)/plf_link/plf_link.lef)
	@mkdir -p $(TEST_ENABLE_LOGS)
	@$(call test_enable_env,$*) $(OPENROAD) scripts/test_enable.tcl > $(TEST_ENABLE_LOGS)/test_enable_$*.log 2>&1; \
	  status=$$?; grep '^test-enable:' $(TEST_ENABLE_LOGS)/test_enable_$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^test-enable: $* PASS$$' $(TEST_ENABLE_LOGS)/test_enable_$*.log; then \
	    echo "test-enable: $*: FAIL, see $(TEST_ENABLE_LOGS)/test_enable_$*.log"; exit 1; \
	  fi

# The check on a partition with one gate's test enable tied low must fail
# on that gate alone.
test-enable-bad: $(FINAL)/plf_link/8_final.odb
	@mkdir -p $(TEST_ENABLE_LOGS)
	@if $(call test_enable_env,plf_link) EDIT=tests/cases/test_enable_bad.tcl \
	    $(OPENROAD) scripts/test_enable.tcl > $(TEST_ENABLE_LOGS)/test_enable_bad.log 2>&1; then \
	  echo "test-enable-bad: the check passed a tied clock gate"; exit 1; \
	fi
	@grep -E '^(edit|test-enable):' $(TEST_ENABLE_LOGS)/test_enable_bad.log
	@gate=$$(sed -n 's/^edit: tied the test enable of \(.*\) low$$/\1/p' $(TEST_ENABLE_LOGS)/test_enable_bad.log); \
	  test -n "$$gate" && \
	  grep -qF "test-enable: FAIL  $$gate test enable on tie cell test_enable_tie" $(TEST_ENABLE_LOGS)/test_enable_bad.log && \
	  grep -q '^test-enable: FAIL  plf_link 1 of [1-9][0-9]* clock gates' $(TEST_ENABLE_LOGS)/test_enable_bad.log && \
	  echo "test-enable-bad: the check failed $$gate alone, as it must" || \
	  { echo "test-enable-bad: the check failed, but not on the tied gate alone"; exit 1; }
