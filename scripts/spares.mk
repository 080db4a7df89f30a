# Spares used on a final layout

.PHONY: check-floorplan-spares

# The floorplan check on the final partition with one spare used and one
# left half connected must count both, give the used one's distance to its
# load, and fail on the other.
check-floorplan-spares: $(BUILD)/plf_link/8_final.odb tests/cases/spare_used.tcl
	@if LEVEL=plf_link DEF_FILE=$(BUILD)/plf_link/8_final.def EDIT=tests/cases/spare_used.tcl \
	    $(call check_env,plf_link) $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/plf_link/check_floorplan_spares.log 2>&1; then \
	  echo "check-floorplan-spares: the check passed a spare with an undriven input"; exit 1; \
	fi
	@grep -E '^check: (spares used|spare used|FAIL)' $(BUILD)/plf_link/check_floorplan_spares.log
	@grep -q 'spares used: 2 of [0-9]* gates' $(BUILD)/plf_link/check_floorplan_spares.log && \
	  grep -q 'spare used: spare_[0-9]*_[0-9]* sg13g2_nor2_1, .* with 1 loads, nearest [0-9.]* um' $(BUILD)/plf_link/check_floorplan_spares.log && \
	  grep -q 'FAIL  every input of a used spare driven (1 not)' $(BUILD)/plf_link/check_floorplan_spares.log && \
	  grep -q 'FAIL  every used spare drives a load (1 not)' $(BUILD)/plf_link/check_floorplan_spares.log && \
	  echo "check-floorplan-spares: the check counted both spares and failed the half-connected one, as it must"
