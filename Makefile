# Entiat-TMU build

TOP = tmu
THREADS = 4
BUILD = build

# stage folders and results
SYNTH_DIR = $(BUILD)/$(TOP)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/func.sdc
PLACE_DIR = $(BUILD)/$(TOP)/place
PLACED_NETLIST = $(PLACE_DIR)/$(TOP).v
PLACED_DEF = $(PLACE_DIR)/$(TOP).def
EQUIV_DIR = $(BUILD)/$(TOP)/equiv
BENCH_OUT = $(BUILD)/signoff-bench
EARLY_DEF = $(PLACED_DEF)
EARLY_OUT = $(BUILD)/$(TOP)/early

# sources and constraints
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES = constraints/common.sdc constraints/func.sdc constraints/shift.sdc

# ASAP7 views: SS, TT and FF Liberty of the LVT, SLVT and RVT cells, macros apart
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
VT_FLAVOURS = LVT SLVT RVT
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS = $(call corner_libs,SS)
TT_LIBS = $(call corner_libs,TT)
FF_LIBS = $(call corner_libs,FF)
MACROS = fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64
MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS = $(MACROS:%=$(LEF_DIR)/%.lef)
MACRO_MODELS = $(MACROS:%=rtl/macros/%.sv)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
comma := ,
space := $(subst x,,x x)
STAMP = scripts/stamp.sh

# the bench's workload on the RTL, dumped over sign-off's power window
# Synthesis and the layout's power test price it.
WORKLOAD_DIR = $(BUILD)/$(TOP)/workload
export WORKLOAD_VCD = $(WORKLOAD_DIR)/window.vcd
WORKLOAD_LOG = $(WORKLOAD_DIR)/workload.log

include tools/tools.mk

.PHONY: all synth equiv bench early clean FORCE
.DELETE_ON_ERROR:

all: synth

# synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/vt_mix.txt

$(SYNTH_DIR)/inputs.sha256: $(WORKLOAD_VCD) FORCE
	@$(STAMP) $@ '$(SYNTHESIZE)' $(SYNTH_SCRIPT) $(SDC_FILES) $(RTL_FILES) $(SS_LIBS) $(MACRO_LIBS) \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(WORKLOAD_VCD)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files into $(SYNTH_DIR), log in synth.log"
	@$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@echo "synth: wrote $@"

# RTL of a change that goes into the base layers in metal (ECO=eco/NAME): a copy
# of rtl/ with the change's patch, its design file, and its synthesis, which
# sign-off compares with the change's netlist. With ECO empty, as it is by
# default, the released layout is the base itself.
ECO =
ECO_NAME = $(if $(ECO),$(notdir $(ECO)),base)
ECO_RTL_DIR = $(BUILD)/$(TOP)/eco-rtl/$(ECO_NAME)
ECO_RTL_FILES = $(RTL_FILES:%=$(ECO_RTL_DIR)/%)
ECO_PATCH = $(wildcard $(ECO)/rtl.patch)
ECO_DESIGN = $(ECO_RTL_DIR)/design.json
ECO_SYNTH_DIR = $(ECO_RTL_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTHESIZE = $(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_DESIGN)

$(ECO_RTL_DIR)/inputs.sha256: FORCE
	@test -n "$(ECO)" || { echo "eco-rtl: FAIL, name the change with ECO=eco/NAME"; exit 1; }
	@$(STAMP) $@ 'eco-rtl $(ECO)' design.json scripts/eco_design.py $(RTL_FILES) $(ECO_PATCH)

$(ECO_DESIGN) $(ECO_RTL_FILES) &: $(ECO_RTL_DIR)/inputs.sha256
	@echo "eco-rtl: the base RTL$(if $(ECO_PATCH), with $(ECO_PATCH)) into $(ECO_RTL_DIR)"
	@rm -rf $(ECO_RTL_DIR)/rtl
	@tar cf - $(RTL_FILES) | tar xf - -C $(ECO_RTL_DIR)
	$(if $(ECO_PATCH),patch -p1 --no-backup-if-mismatch -d $(ECO_RTL_DIR) < $(ECO_PATCH))
	scripts/eco_design.py design.json $(ECO_RTL_DIR) $(ECO_DESIGN)

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DESIGN) $(WORKLOAD_VCD) FORCE
	@$(STAMP) $@ '$(ECO_SYNTHESIZE)' $(SYNTH_SCRIPT) $(SDC_FILES) $(ECO_RTL_FILES) $(SS_LIBS) $(MACRO_LIBS) \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(WORKLOAD_VCD)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "eco-synth: $(TOP) from $(ECO_RTL_DIR) into $(ECO_SYNTH_DIR), log in synth.log"
	@$(ECO_SYNTHESIZE) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@echo "eco-synth: wrote $@"

$(SYNTH_DIR)/vt_mix.txt: $(SYNTH_NETLIST)
	scripts/vt_mix.py $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# place and route stages, after synthesis
-include flow/flow.mk

# equivalence of the placed netlist, else the synthesized one, with the RTL
EQUIV_NETLIST = $(if $(wildcard $(PLACED_NETLIST)),$(PLACED_NETLIST),$(SYNTH_NETLIST))

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) FORCE
	@$(STAMP) $@ "$(EQUIV_REFERENCE) $$EQUIV_JOB" $(EQUIV_NETLIST) $(RTL_FILES) $(MACRO_MODELS) $(SS_LIBS)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)/in $@
	@mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE)
	scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	@printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV)
	@echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL" | tee $@

# testbench on the RTL
bench:
	@echo "bench: signoff checks lock, design and bench into $(BENCH_OUT)"
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out $(BENCH_OUT)

# constraints and taps of a placed DEF, or of a netlist given as EARLY_DEF
early: $(EARLY_DEF)
	@echo "early: signoff checks the constraints on $(EARLY_DEF) into $(EARLY_OUT)"
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(EARLY_DEF) --out $(EARLY_OUT)

# scan shift simulation of a stitched netlist, by default the routed one
SCAN_NETLIST = $(FINAL_DIR)/$(TOP).v
SCAN_SIM_DIR = $(BUILD)/$(TOP)/scan_sim
SCAN_BAD_DIR = $(SCAN_SIM_DIR)/bad
SCAN_CHAINS = tests/scan/scan_chains.py
CELL_MODEL_FILE = $(SCAN_SIM_DIR)/cells.v
SCAN_BAD_CHAIN = 5

.PHONY: scan-sim scan-sim-bad xsim xsim-bad

$(SCAN_SIM_DIR)/models.sha256: FORCE
	@$(STAMP) $@ '$(CELL_MODELS)' $(SS_LIBS)

$(CELL_MODEL_FILE): $(SCAN_SIM_DIR)/models.sha256
	@echo "scan-sim: cell models into $@"
	@$(CELL_MODELS) $@ > $(SCAN_SIM_DIR)/models.log 2>&1 || { cat $(SCAN_SIM_DIR)/models.log; exit 1; }

# Trace the chains of a netlist and shift them, in one shell command that fails on
# any error and leaves the log in the folder. Arguments: netlist, folder.
define scan_shift
mkdir -p $(2) && \
$(SCAN_CHAINS) trace $(1) $(2)/chains.svh --stubs $(2)/physical.v --models $(CELL_MODEL_FILE) && \
printf '%s\n' $(CELL_MODEL_FILE) $(2)/physical.v tests/scan/clock_gate_cells.sv $(MACRO_MODELS) \
  $(1) tests/scan/scan_tb.sv > $(2)/files.f && \
echo "scan-sim: shifting $(1), log in $(2)/scan.log" && \
{ $(call simulate_scan,$(2)) > $(2)/scan.log 2>&1; status=$$?; \
  grep -E '^(scan|SCAN)' $(2)/scan.log; \
  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(2)/scan.log || { tail -4 $(2)/scan.log; false; }; }
endef

scan-sim: $(SCAN_NETLIST) $(CELL_MODEL_FILE)
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_SIM_DIR)) \
	  || { echo "scan-sim: FAIL, $(SCAN_NETLIST)"; exit 1; }
	@echo "scan-sim: PASS, every chain of $(SCAN_NETLIST) shifts"

# the same on two copies with a fault on one chain, both of which must fail
scan-sim-bad: $(SCAN_NETLIST) $(CELL_MODEL_FILE)
	@echo "scan-sim-bad: a swapped link, then a tied scan enable, on chain $(SCAN_BAD_CHAIN) of copies of $(SCAN_NETLIST)"
	@mkdir -p $(SCAN_BAD_DIR)
	@$(SCAN_CHAINS) break $(SCAN_NETLIST) $(SCAN_BAD_DIR)/link.v --fault link --chain $(SCAN_BAD_CHAIN) | tail -1
	@if $(SCAN_CHAINS) trace $(SCAN_BAD_DIR)/link.v $(SCAN_BAD_DIR)/link.svh > $(SCAN_BAD_DIR)/link.log 2>&1; then \
	  echo "scan-sim-bad: FAIL, the trace passed the swapped link"; exit 1; fi
	@grep -E 'on no chain|FAIL' $(SCAN_BAD_DIR)/link.log
	@grep -q 'registers are on no chain' $(SCAN_BAD_DIR)/link.log \
	  || { echo "scan-sim-bad: FAIL, the trace failed for another reason"; exit 1; }
	@echo "scan-sim-bad: the trace failed the swapped link, as it must"
	@$(SCAN_CHAINS) break $(SCAN_NETLIST) $(SCAN_BAD_DIR)/scan_enable.v --fault scan-enable --chain $(SCAN_BAD_CHAIN) | tail -1
	@if ( $(call scan_shift,$(SCAN_BAD_DIR)/scan_enable.v,$(SCAN_BAD_DIR)) ) > $(SCAN_BAD_DIR)/shift.out 2>&1; then \
	  cat $(SCAN_BAD_DIR)/shift.out; echo "scan-sim-bad: FAIL, the simulation passed the tied scan enable"; exit 1; fi
	@grep -E '^scan: chain $(SCAN_BAD_CHAIN) |^SCAN' $(SCAN_BAD_DIR)/scan.log
	@grep -q '^SCAN FAIL: 1 of' $(SCAN_BAD_DIR)/scan.log \
	  || { echo "scan-sim-bad: FAIL, the simulation failed for another reason"; exit 1; }
	@echo "scan-sim-bad: PASS, the simulation failed chain $(SCAN_BAD_CHAIN) alone, as it must"

# four-state reset simulation of the RTL
XSIM_DIR = $(BUILD)/$(TOP)/xsim
XSIM_FILES = tests/scan/clock_gate_cells.sv $(MACRO_MODELS) $(RTL_FILES) tests/xsim/xsim_tb.sv

xsim:
	@echo "xsim: RTL from unknown state, log in $(XSIM_DIR)/xsim.log"
	@mkdir -p $(XSIM_DIR)
	@printf '%s\n' $(XSIM_FILES) > $(XSIM_DIR)/files.f
	@$(call simulate_x,$(XSIM_DIR)) > $(XSIM_DIR)/xsim.log 2>&1; status=$$?; \
	  grep -E '^(xsim|XSIM)' $(XSIM_DIR)/xsim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XSIM PASS' $(XSIM_DIR)/xsim.log; then \
	    tail -4 $(XSIM_DIR)/xsim.log; echo "xsim: FAIL"; exit 1; fi
	@echo "xsim: PASS, every control output is known after reset"

# the same without the reset, which must report unknown outputs
xsim-bad:
	@echo "xsim-bad: RTL with the reset skipped, log in $(XSIM_DIR)/skip_reset.log"
	@mkdir -p $(XSIM_DIR)
	@printf '%s\n' $(XSIM_FILES) > $(XSIM_DIR)/files.f
	@if $(call simulate_x,$(XSIM_DIR)) +skip_reset > $(XSIM_DIR)/skip_reset.log 2>&1; then \
	  echo "xsim-bad: FAIL, the run passed without a reset"; exit 1; fi
	@grep -E '^(xsim|XSIM)' $(XSIM_DIR)/skip_reset.log
	@grep -q '^xsim: FAIL after both resets, cycle 0: unknown op_ready' $(XSIM_DIR)/skip_reset.log \
	  || { echo "xsim-bad: FAIL, the run failed for another reason"; exit 1; }
	@echo "xsim-bad: PASS, the run without a reset reported unknown outputs, as it must"

# clock gates and macro enables of the RTL, watched by probes bound into the gate cells and macros
# The sign-off bench may not reach inside the design, so these rules of the interface are checked
# here, on every run of the bench. GATE_RUNS narrows the runs, with commas between plusargs.
GATE_DIR = $(BUILD)/$(TOP)/gate_check
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATE_FILES = tests/scan/clock_gate_cells.sv $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/tmu_tb_probes.sv
GATE_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
GATE_PERIOD_NS = 1.0

.PHONY: gate-check workload

gate-check:
	@echo "gate-check: bench runs on the RTL with gate and macro probes, logs in $(GATE_DIR)"
	@mkdir -p $(GATE_DIR)
	@printf '%s\n' $(GATE_FILES) > $(GATE_DIR)/files.f
	@failed=""; \
	for run in $(GATE_RUNS); do \
	  log=$(GATE_DIR)/$$(echo $$run | tr -d '+').log; \
	  $(call simulate_bench,$(GATE_DIR)) $$(echo $$run | tr ',' ' ') +probes +period_ns=$(GATE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && grep -q '^gate checks: 13 clock gates bound' $$log \
	    && grep -q '^macro checks: 6 macros bound' $$log; then \
	    echo "gate-check: pass $$run"; \
	  else \
	    echo "gate-check: FAIL $$run, log in $$log"; grep -m 4 'BENCH FAIL' $$log; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gate-check: FAIL:$$failed"; exit 1; fi; \
	echo "gate-check: PASS, every gate and macro rule held in every run"

# the workload dump of the layout's power test, cut to the power window
WORKLOAD_FILES = tests/scan/clock_gate_cells.sv $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES)

workload: $(WORKLOAD_VCD)

$(WORKLOAD_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ '$(call simulate_bench,x) $(call dump_design,x) $(GATE_PERIOD_NS)' $(WORKLOAD_FILES) scripts/vcd_window.py

$(WORKLOAD_VCD): $(WORKLOAD_DIR)/inputs.sha256
	@echo "workload: the bench's workload on the RTL, dumped into $(WORKLOAD_DIR)"
	@printf '%s\n' $(WORKLOAD_FILES) > $(WORKLOAD_DIR)/files.f
	@$(call simulate_bench,$(WORKLOAD_DIR)) $(call dump_design,$(WORKLOAD_DIR)/workload.vcd) \
	  +test=workload +period_ns=$(GATE_PERIOD_NS) > $(WORKLOAD_LOG) 2>&1 \
	  && [ "$$(tail -1 $(WORKLOAD_LOG))" = "BENCH PASS" ] \
	  || { tail -5 $(WORKLOAD_LOG); echo "workload: FAIL, the bench run failed, log in $(WORKLOAD_LOG)"; exit 1; }
	scripts/vcd_window.py $(WORKLOAD_LOG) $(WORKLOAD_DIR)/workload.vcd $@
	@rm -f $(WORKLOAD_DIR)/workload.vcd

# continuous integration: function checks, the flow through placement and its checks
# Three lines of work run side by side, each in its own order: the function checks
# on CI_JOBS cores, the flow on its pinned THREADS, and the short simulations. The
# flow's line runs in one make of its own because the equivalence check picks its
# netlist when it starts. CI builds no abstract, so the pin check reads the
# committed one.
CI_OUT = $(BUILD)/signoff-ci
CI_JOBS = 10
FUNCTION_JOBS = $(THREADS)

.PHONY: ci ci-function ci-layout ci-simulation model-test function
ci:
	@$(MAKE) --no-print-directory ci-function & function=$$!; \
	$(MAKE) --no-print-directory ci-layout & layout=$$!; \
	$(MAKE) --no-print-directory ci-simulation & simulation=$$!; \
	failed=""; \
	wait $$function || failed="$$failed function"; \
	wait $$layout || failed="$$failed layout"; \
	wait $$simulation || failed="$$failed simulation"; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi
	@echo "ci: PASS"

ci-function:
	@$(MAKE) --no-print-directory function FUNCTION_JOBS=$(CI_JOBS)

ci-layout:
	@$(MAKE) --no-print-directory place equiv early floorplan-check floorplan-check-bad
	@$(MAKE) --no-print-directory pin-check pin-check-bad PIN_LEF=views/$(TOP).lef

ci-simulation:
	@$(MAKE) --no-print-directory model-test gate-check xsim xsim-bad

model-test:
	@echo "model-test: reference model self-test"
	python3 model/test_model.py

function:
	@echo "function: signoff checks lock, design, bench, coverage and mutants into $(CI_OUT)"
	signoff run signoff/$(TOP).toml -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)

clean:
	@echo "clean: removing $(BUILD)/$(TOP), $(BENCH_OUT)"
	rm -rf $(BUILD)/$(TOP) $(BENCH_OUT)

FORCE:
