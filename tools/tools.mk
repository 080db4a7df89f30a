# Tool commands

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: gatesyn, with the level, its folder, the thread count and the sources
SYNTH = gatesyn --run-record $(@D)/1_synth.run.json tools/synth.tcl

# reference for equivalence, as written by synthesis but without the scan outputs
REFERENCE = gatesyn ref $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out

# layout: laypnr, with OpenROAD's command line
PNR = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_splash -threads $(THREADS)
# layout with other hooks: $(call PNR_HOOKS,FILE)
PNR_HOOKS = LAYOUT_HOOKS=$(1) laypnr -exit -no_splash -threads $(THREADS)

# simulation
SIM = poppy

# equivalence: eqcheck on a job from tools/eqcheck/job.yaml
EQUIV = eqcheck
EQUIV_JOB = tools/eqcheck/job.yaml
EQUIV_IGNORED = sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp

CLOCKS_plf_link = core_clk lnk_clk
CLOCKS_plf_top = core_clk lnk_clk0 lnk_clk1 lnk_clk2 lnk_clk3

# Turn the scan outputs of the top module into plain wires
UNSCAN = s{(module\s+\Q$$top\E\s*\()(.*?)(\)\s*;)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); \
  $$list =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$head$$list$$tail"}se; \
  s{\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;}{wire $$1scan_out;}

comma = ,
quoted = $(subst $() ,$(comma) ,$(foreach word,$(1),'$(word)'))

# Write the job that proves NETLIST against the RTL of LEVEL in FOLDER:
# $(call equiv_job,LEVEL,NETLIST,FOLDER,SOURCES[,SYNTH_DIR])
# SYNTH_DIR is the synthesis run whose hints guide the proof, $(BUILD)/LEVEL by
# default. The hints must come from the run that wrote the netlist, since they
# name its inferred clock gates. Where the reference holds x (a read past the
# end of an array, an open input), the netlist may take any value there, as its
# findings file lists. A key that the hints ask for and the job lacks stops
# the proof before it starts.
# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
define equiv_job
	rm -rf $(3) && mkdir -p $(3)/in
	$(REFERENCE) --top $(1) $(if $(filter plf_top,$(1)),--blackbox plf_link) \
	  --findings $(3)/in/reference.findings -o $(3)/in/reference.v $(4)
	perl -s -0pe '$(UNSCAN)' -- -top=$(1) $(2) > $(3)/in/netlist.v
	cp -r $(or $(5),$(BUILD)/$(1))/1_synth_hints $(3)/in/hints
	x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/reference.findings && echo dont_care || echo free) && \
	sed -e "s|@TOP@|$(1)|" -e "s|@GOLDEN_X@|$$x|" -e "s|@LIBS@|$(call quoted,$(SLOW_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted,$(CLOCKS_$(1)))|" -e "s|@IGNORED@|$(call quoted,$(EQUIV_IGNORED))|" \
	  -e "s|@THREADS@|$(THREADS)|" $(EQUIV_JOB) > $(3)/job.yaml
	test -s $(3)/in/hints/hints.lec && sed -n 's/^# the job needs //p' $(3)/in/hints/hints.lec | tr ',' '\n' | sed 's/^ *//; /^$$/d' | \
	  while read -r key; do grep -qxF "$$key" $(3)/job.yaml || { echo "prove: the hints need '$$key', which $(EQUIV_JOB) lacks"; exit 1; }; done
endef

# Prove NETLIST equal to the RTL: $(call prove,LEVEL,NETLIST,FOLDER,SOURCES[,SYNTH_DIR])
define prove
	$(call equiv_job,$(1),$(2),$(3),$(4),$(5))
	cd $$(realpath $(3)) && $(EQUIV) --config job.yaml
endef

# Pass only where eqcheck finds a difference (exit 1): no answer (2), a refused
# input (3, 4) or a tool that could not run (5) fails as well.
# $(call disprove,LEVEL,NETLIST,FOLDER,SOURCES[,SYNTH_DIR])
define disprove
	$(call equiv_job,$(1),$(2),$(3),$(4),$(5))
	cd $$(realpath $(3)) || exit 1; $(EQUIV) --config job.yaml; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "disprove: eqcheck exited $$status, where only 1 (a difference) passes"; exit 1; fi
endef

.PHONY: tools-check synth-constraints

# Installed tools and their versions
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy signoff openroad verilator; do \
	  command -v $$tool || { echo "$$tool is not installed"; exit 1; }; \
	done
	gatesyn --version
	laypnr -version
	eqcheck --version
	poppy --version

# Fail on a constraint that synthesis could not apply or whose names match nothing
synth-constraints: $(BUILD)/plf_link/1_synth.v $(BUILD)/plf_top/1_synth.v
	! grep -H 'SDC-[0-9]*' $(BUILD)/plf_link/1_synth.log $(BUILD)/plf_top/1_synth.log

# One bench run in the four-state simulator: make bench-4state TEST=replay SEED=1
TEST ?= workload
SEED ?= 1
BENCH_MODELS = +define+FUNCTIONAL \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: bench-4state
bench-4state:
	mkdir -p $(BUILD)/bench4
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | cat <(printf '%s\n' $(BENCH_MODELS)) - > $(BUILD)/bench4/plf_tb.f
	$(SIM) sim -f $(BUILD)/bench4/plf_tb.f --top plf_tb --seed $(SEED) +test=$(TEST) +period_ns=8

# The partition bench built with two banks (STREAMS = 1), in the four-state
# simulator, for the runs that hold at that size
TWO_BANK_TESTS = banks workload sends time_carry time_borrow
TWO_BANK_DIR = $(BUILD)/bench_two_banks

.PHONY: bench-two-banks
bench-two-banks:
	@mkdir -p $(TWO_BANK_DIR)
	@python3 -c 'import json; d = json.load(open("designs/plf_link.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | cat <(printf '%s\n' $(BENCH_MODELS)) - > $(TWO_BANK_DIR)/plf_link_tb.f
	@status=0; for test in $(TWO_BANK_TESTS); do \
	  $(SIM) sim -f $(TWO_BANK_DIR)/plf_link_tb.f +define+PLF_LINK_STREAMS=1 --top plf_link_tb --seed $(SEED) --threads 1 \
	    +test=$$test +period_ns=8 > $(TWO_BANK_DIR)/$$test.log 2>&1; \
	  code=$$?; \
	  result=$$(grep -h '^BENCH ' $(TWO_BANK_DIR)/$$test.log | tail -n 1); \
	  echo "bench-two-banks: $$test: $${result:-no result}, poppy exit $$code"; \
	  case "$$result" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	  [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# The banks runs with the line bank probes bound in: each must pass and must
# bring a descriptor read-back to a cycle with a late write, in the partition
# bench at four and two banks and in the top bench
PROBE_DIR = $(BUILD)/bench_probes

.PHONY: bench-probes
bench-probes:
	@mkdir -p $(PROBE_DIR)
	@python3 -c 'import json; d = json.load(open("designs/plf_link.json")); print("\n".join(d["files"] + d["bench"]["files"] + ["tb/plf_link_pool_probe.sv"]))' \
	  | cat <(printf '%s\n' $(BENCH_MODELS)) - > $(PROBE_DIR)/plf_link_tb.f
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"] + ["tb/plf_pool_probe.sv"]))' \
	  | cat <(printf '%s\n' $(BENCH_MODELS)) - > $(PROBE_DIR)/plf_tb.f
	@status=0; for build in link4 link2 top; do \
	  case $$build in \
	    link4) args="-f $(PROBE_DIR)/plf_link_tb.f --top plf_link_tb" ;; \
	    link2) args="-f $(PROBE_DIR)/plf_link_tb.f +define+PLF_LINK_STREAMS=1 --top plf_link_tb" ;; \
	    top) args="-f $(PROBE_DIR)/plf_tb.f --top plf_tb" ;; \
	  esac; \
	  $(SIM) sim $$args --seed $(SEED) --threads 1 +test=banks +pool_probe +period_ns=8 > $(PROBE_DIR)/$$build.log 2>&1; \
	  code=$$?; \
	  result=$$(grep -h '^BENCH ' $(PROBE_DIR)/$$build.log | tail -n 1); \
	  echo "bench-probes: $$build banks: $${result:-no result}, poppy exit $$code"; \
	  case "$$result" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	  [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# The listed misses of the benches, which must still fail as recorded
# Each is a top run (top:TEST) or a case of the partition's banks run at two
# or four banks (link2:CASE, link4:CASE). A run that passes is no longer a
# miss, and the target fails so that the design review and tb/README.rst are
# brought up to date.
MISS_DIR = $(BUILD)/bench_misses
BENCH_MISSES = top:banks_behind top:banks_markers_behind \
  link2:copies_behind_older link2:markers_behind_older \
  link4:copies_behind_older link4:markers_behind_older

.PHONY: bench-misses
bench-misses:
	@mkdir -p $(MISS_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | cat <(printf '%s\n' $(BENCH_MODELS)) - > $(MISS_DIR)/plf_tb.f
	@python3 -c 'import json; d = json.load(open("designs/plf_link.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | cat <(printf '%s\n' $(BENCH_MODELS)) - > $(MISS_DIR)/plf_link_tb.f
	@status=0; for miss in $(BENCH_MISSES); do \
	  name=$${miss%%:*}-$${miss#*:}; \
	  case $$miss in \
	    top:*) args="-f $(MISS_DIR)/plf_tb.f --top plf_tb +test=$${miss#*:}" ;; \
	    link2:*) args="-f $(MISS_DIR)/plf_link_tb.f +define+PLF_LINK_STREAMS=1 --top plf_link_tb +test=banks +case=$${miss#*:}" ;; \
	    link4:*) args="-f $(MISS_DIR)/plf_link_tb.f --top plf_link_tb +test=banks +case=$${miss#*:}" ;; \
	    *) echo "bench-misses: $$miss names no bench"; status=1; continue ;; \
	  esac; \
	  $(SIM) sim $$args --seed $(SEED) --threads 1 +period_ns=8 > $(MISS_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  result=$$(grep -h '^BENCH ' $(MISS_DIR)/$$name.log | tail -n 1); \
	  echo "bench-misses: $$miss: $${result:-no result}, poppy exit $$code"; \
	  case "$$result" in \
	    "BENCH FAIL"*) echo "bench-misses: $$miss is still a listed miss" ;; \
	    "BENCH PASS"*) echo "bench-misses: $$miss passes and is no longer a miss"; status=1 ;; \
	    *) echo "bench-misses: $$miss gave no result"; status=1 ;; \
	  esac; \
	done; exit $$status

# simulations of the layouts and the idle power
-include tools/sim.mk
-include tools/power.mk
