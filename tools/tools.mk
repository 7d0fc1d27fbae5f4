# Entiat-TMU tool commands

# synthesis of the base RTL, and of any list of sources into a folder
SYNTH_SCRIPT = tools/synth.tcl
synthesize = gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) \
  -top $(TOP) -out $(1) -threads $(THREADS) -sdc $(SYNTH_SDC) \
  -libs "$(SS_LIBS) $(MACRO_LIBS)" -lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  -sources "$(2)" -activity $(WORKLOAD_VCD)
SYNTHESIZE = $(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# place and route, followed by a script and its words
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit

# simulator, followed by sources or -f LIST and --top
SIMULATE = poppy sim --threads $(THREADS) --build-threads $(THREADS)

# Liberty cell models for gate-level simulation, followed by the output file.
# Clock gates get no model (UTIL-014), so the scan testbench brings its own.
CELL_MODELS = gatesyn models $(addprefix --lib ,$(SS_LIBS)) -o

# scan shift run of a netlist, given the folder that holds files.f and chains.svh
# In shift the scan data drives the macro enables at random, so the register file
# model reports read and write collisions. These errors do not set the exit code,
# and the testbench fails the run with $fatal on its own findings.
simulate_scan = $(SIMULATE) -nospecify --timescale 1ns/1ps --error-exit 0 -f $(1)/files.f -I $(1) --top scan_tb

# four-state reset run of the RTL, given the folder that holds files.f
simulate_x = $(SIMULATE) -f $(1)/files.f --top xsim_tb

# equivalence of a netlist with the RTL
EQUIV_REFERENCE = gatesyn ref --top $(TOP) --threads $(THREADS) \
  $(addprefix --lib ,$(SS_LIBS)) $(addprefix --blackbox ,$(MACROS)) --remove-port scan_out \
  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) $(MACRO_MODELS)
EQUIV = eqcheck --config job.yaml
EQUIV_BUDGET_S = 3600

# Compare every clock and hold scan_en low. The pulse rule is left off because
# the block has two clocks, so glitches and crossings are not judged here.
# Synthesis stages are no hints here, since they name the macros as Liberty cells
# while the reference holds them as boxes.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: report.json
log_file: eqcheck.log
endef
export EQUIV_JOB

# Layout tool options beyond OpenROAD's commands, which the layout scripts
# take from the environment. The tree builder balances for skew alone, since
# it spends skew on data paths past its bound otherwise, and keeps its wires
# short so that branches far from the root arrive with the rest.
PNR_CTS_ARGS = -max_skew 25 -no_timing -distance_between_buffers 30

# testbench run of the RTL with the gate and macro probes, given the folder that holds files.f
simulate_bench = $(SIMULATE) --cache $(1)/cache -f $(1)/files.f --top tmu_tb

# Layout hooks, sourced by the stage scripts from placement on, and the price
# of power in area that the power test hook sets
PNR_HOOK_FILES = tools/power_test.tcl
export PNR_HOOKS = $(PNR_HOOK_FILES)
export AREA_PER_POWER = 1

# simulator options that dump the bench's design, given the dump file
dump_design = -vcd $(1) --public-depth 2
