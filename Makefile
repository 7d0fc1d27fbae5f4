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

# ASAP7 views: SS, TT and FF Liberty of the LVT and SLVT cells, macros apart
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
VT_FLAVOURS = LVT SLVT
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
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
comma := ,
space := $(subst x,,x x)
STAMP = scripts/stamp.sh

include tools/tools.mk

.PHONY: all synth equiv bench early clean FORCE
.DELETE_ON_ERROR:

all: synth

# synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/vt_mix.txt

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ '$(SYNTHESIZE)' $(SYNTH_SCRIPT) $(SDC_FILES) $(RTL_FILES) $(SS_LIBS) $(MACRO_LIBS) \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files into $(SYNTH_DIR), log in synth.log"
	@$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@echo "synth: wrote $@"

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

clean:
	@echo "clean: removing $(BUILD)/$(TOP), $(BENCH_OUT)"
	rm -rf $(BUILD)/$(TOP) $(BENCH_OUT)

FORCE:
