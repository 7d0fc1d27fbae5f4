# Entiat-TMU sign-off of the released layout
#
# The released layout is the base layers of release 1.2 with a change in metal
# only. make eco-rtl and make eco-synth patch and synthesize a copy of the base
# RTL for the change, and make eco-metal connects the change's spares. -D eco=NAME
# signs off another change on the same base.
include = ["signoff/tmu.limits.toml", "signoff/tmu.common.toml"]
design = "build/tmu/eco-rtl/$eco/design.json"

[vars]
eco = "status_dropped"

[files]
synth = "build/tmu/eco-rtl/$eco/synth/tmu.v"
def = "build/tmu/eco-metal/$eco/tmu.def"
gds = "build/tmu/eco-metal/$eco/tmu.gds"

# A metal-only change keeps every cell of the base in its place, fill
# included, and the pins, their order, the outline and the clock tree. Only
# the wires of the nets that the change reconnects, and of their neighbours
# that the router moves, may differ.
[frozen]
start = "build/tmu/final/tmu.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO connects spare cells of the base layers and reroutes only metal and vias"

# faults of the project's own checks, each planted in a copy of the project and its build
[[fault]]
name = "lane3_loop_multicycle"
patch = "tests/faults/lane3_loop_multicycle.patch"
command = "make -o build/tmu/eco-metal/status_dropped/tmu.def loop-report LOOP_SPEF=build/tmu/eco-metal/status_dropped/tmu.spef"
says = "loop_report: FAIL lane 3: the loop is under an exception"
needs = ["build/tmu/eco-metal/status_dropped/tmu.def", "build/tmu/eco-metal/status_dropped/tmu.odb", "build/tmu/eco-metal/status_dropped/tmu.spef"]

[[fault]]
name = "heavy_clock_leaf"
build = "tests/faults/heavy_clock_leaf.py build/tmu/eco-metal/status_dropped/tmu.spef"
command = "make -o build/tmu/eco-metal/status_dropped/tmu.def clock-report"
says = "clock_report: core_clk skew at slow"
needs = ["build/tmu/eco-metal/status_dropped/tmu.def", "build/tmu/eco-metal/status_dropped/tmu.odb", "build/tmu/eco-metal/status_dropped/tmu.spef"]

[[fault]]
name = "slvt_lanes"
build = "tests/faults/damage_def.py slvt-lanes build/tmu/eco-metal/status_dropped/tmu.def"
command = "make -o build/tmu/eco-metal/status_dropped/tmu.def vt-mix"
says = "vt_mix: FAIL, SLVT share"
needs = ["build/tmu/eco-metal/status_dropped/tmu.def"]

[[fault]]
name = "unplaced_cell"
build = "tests/faults/damage_def.py unplace build/tmu/eco-metal/status_dropped/tmu.def"
command = "make -o build/tmu/eco-metal/status_dropped/tmu.def cell-count"
says = "is not placed"
needs = ["build/tmu/eco-metal/status_dropped/tmu.def"]

[[fault]]
name = "turned_macro"
build = "tests/faults/damage_def.py turn-macro build/tmu/eco-metal/status_dropped/tmu.def"
command = "make -o build/tmu/eco-metal/status_dropped/tmu.def final-check"
says = "check: FAIL macros/fakeram7_256x32"
needs = ["build/tmu/eco-metal/status_dropped/tmu.def"]

[[fault]]
name = "scan_enable_tied"
build = "tests/scan/scan_chains.py break build/tmu/eco-metal/status_dropped/tmu.v build/tmu/eco-metal/status_dropped/tmu.v --fault scan-enable --chain 9"
command = "make -o build/tmu/eco-metal/status_dropped/tmu.v scan-sim"
says = "scan: chain 9 FAIL"
needs = ["build/tmu/eco-metal/status_dropped/tmu.v"]

[[fault]]
name = "dropped_spare_clusters"
build = "tests/faults/damage_def.py drop-cluster build/tmu/eco-metal/status_dropped/tmu.def"
command = "make -o build/tmu/eco-metal/status_dropped/tmu.def spare-map"
says = "registers lie farther than 23 um from a cluster with a free cell of every gate kind"
needs = ["build/tmu/eco-metal/status_dropped/tmu.def"]

[[fault]]
name = "base_layers_changed"
build = "tests/faults/damage_def.py unplace build/tmu/final/tmu.def"
command = "make -o build/tmu/final/tmu.def base-check"
says = "base-check: FAIL"
needs = ["build/tmu/final/tmu.def"]

[[fault]]
name = "ring_count_reset"
patch = "tests/faults/ring_count_reset.patch"
command = "make xsim"
says = "xsim: FAIL after both resets, cycle 0: unknown ring_out_start"

# committed views that the core links against, equal to those of the signed-off layout
[[rebuilt]]
committed = "views/tmu.lef"
built = "build/tmu/handoff/tmu.lef"

[[rebuilt]]
committed = "views/tmu_SS.lib"
built = "build/tmu/handoff/tmu_SS.lib"

[[rebuilt]]
committed = "views/tmu_TT.lib"
built = "build/tmu/handoff/tmu_TT.lib"

[[rebuilt]]
committed = "views/tmu_FF.lib"
built = "build/tmu/handoff/tmu_FF.lib"

[[rebuilt]]
committed = "views/tmu_func.sdc"
built = "build/tmu/handoff/tmu_func.sdc"

[[rebuilt]]
committed = "views/tmu_shift.sdc"
built = "build/tmu/handoff/tmu_shift.sdc"

[[rebuilt]]
committed = "views/tmu_spares.tsv"
built = "build/tmu/handoff/tmu_spares.tsv"

[[rebuilt]]
committed = "views/tmu_scan.tsv"
built = "build/tmu/handoff/tmu_scan.tsv"

# mutants of the gates and macro enables that no port shows, caught by the probes of make gate-check
[[fault]]
name = "lane3_gate_open"
patch = "tests/faults/lane3_gate_open.patch"
command = "make gate-check GATE_RUNS=+test=workload"
says = "BENCH FAIL lane 3 gate passed edge"

[[fault]]
name = "b0_read_idle"
patch = "tests/faults/b0_read_idle.patch"
command = "make gate-check GATE_RUNS=+test=vectors"
says = "with no A macro read (M1)"

# mutants of STATUS.dropped in the patched RTL, caught by the sign-off bench
[[fault]]
name = "dropped_set_ignored"
patch = "tests/faults/dropped_set_ignored.patch"
fails = "bench"

[[fault]]
name = "dropped_clear_ignored"
patch = "tests/faults/dropped_clear_ignored.patch"
fails = "bench"

[[fault]]
name = "dropped_clear_wins"
patch = "tests/faults/dropped_clear_wins.patch"
fails = "bench"

[[fault]]
name = "dropped_read_new"
patch = "tests/faults/dropped_read_new.patch"
fails = "bench"

[[fault]]
name = "dropped_no_reset"
patch = "tests/faults/dropped_no_reset.patch"
fails = "bench"

[[fault]]
name = "dropped_wrong_bit"
patch = "tests/faults/dropped_wrong_bit.patch"
fails = "bench"

[[fault]]
name = "dropped_at_accept"
patch = "tests/faults/dropped_at_accept.patch"
fails = "bench"
