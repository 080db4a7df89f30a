# GDS layers of the ECO against release 2.0

# The masks that a metal-only ECO may make again: the partition's routing
# layers and the top's, which end one layer higher
GDS_LAYERS_plf_link = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
GDS_LAYERS_plf_top = $(GDS_LAYERS_plf_link) TopVia1 TopMetal1
GDS_BASE ?= $(BUILD)
GDS_NEW ?= $(ECO_BUILD)
GDS_CASE = $(BUILD)/gds_case
gds_layers = $(PYTHON) scripts/gds_layers.py $(1) $(2) $(3) --may-change $(GDS_LAYERS_$(1)) --report $(4)

.PHONY: gds-layers gds-layers-bad

# Each level's ECO GDS against its release 2.0 GDS, with a report beside the ECO's
gds-layers: $(foreach level,$(PD_LEVELS),$(GDS_BASE)/$(level)/8_final.odb \
    $(if $(ECO_PATCHES),$(GDS_NEW)/$(level)/8_final.odb))
	@status=0; $(foreach level,$(PD_LEVELS), \
	  echo "gds-layers: $(level)"; \
	  $(call gds_layers,$(level),$(GDS_BASE)/$(level)/8_final.gds,$(GDS_NEW)/$(level)/8_final.gds,$(GDS_NEW)/$(level)/gds_layers.rpt) \
	    > $(GDS_NEW)/$(level)/gds_layers.log 2>&1 || status=1; \
	  tail -n 4 $(GDS_NEW)/$(level)/gds_layers.log;) \
	exit $$status

# A copy of the partition with one wire moved must pass with Metal2 listed,
# and one with a standard cell moved must fail on the cell's base layers.
gds-layers-bad: $(BUILD)/plf_link/8_final.odb scripts/gds_layers.py tests/cases/gds_layers_bad.py
	@mkdir -p $(GDS_CASE)
	@echo "gds-layers-bad: one Metal2 wire moved"
	@$(PYTHON) tests/cases/gds_layers_bad.py wire $(BUILD)/plf_link/8_final.gds $(GDS_CASE)/wire.gds
	@$(call gds_layers,plf_link,$(BUILD)/plf_link/8_final.gds,$(GDS_CASE)/wire.gds,$(GDS_CASE)/wire.rpt) \
	  > $(GDS_CASE)/wire.log 2>&1 || { tail -n 4 $(GDS_CASE)/wire.log; echo "gds-layers-bad: the compare failed a moved wire"; exit 1; }
	@grep -q '^layers that differ: Metal2.drawing$$' $(GDS_CASE)/wire.rpt || \
	  { echo "gds-layers-bad: the moved wire is not the only change listed"; exit 1; }
	@echo "gds-layers-bad: one standard cell moved"
	@$(PYTHON) tests/cases/gds_layers_bad.py cell $(BUILD)/plf_link/8_final.gds $(GDS_CASE)/cell.gds
	@if $(call gds_layers,plf_link,$(BUILD)/plf_link/8_final.gds,$(GDS_CASE)/cell.gds,$(GDS_CASE)/cell.rpt) \
	    > $(GDS_CASE)/cell.log 2>&1; then \
	  echo "gds-layers-bad: the compare passed a moved cell"; exit 1; \
	fi
	@grep 'check: FAIL' $(GDS_CASE)/cell.rpt
	@grep -q 'check: FAIL  base layers differ: .*Activ.drawing 1/0 GatPoly.drawing 5/0 Cont.drawing 6/0' $(GDS_CASE)/cell.rpt && \
	  echo "gds-layers-bad: the compare passed the moved wire and failed the moved cell, as it must"
