# Entiat-TMU sign-off of the released layout

include = ["signoff/tmu.limits.toml", "signoff/tmu.common.toml"]
design = "design.json"

[files]
synth = "build/tmu/synth/tmu.v"
def = "build/tmu/final/tmu.def"
gds = "build/tmu/final/tmu.gds"

# faults of the project's own checks, each planted in a copy of the project and its build
[[fault]]
name = "lane3_loop_multicycle"
patch = "tests/faults/lane3_loop_multicycle.patch"
command = "make -o build/tmu/final/tmu.def loop-report LOOP_SPEF=build/tmu/final/tmu.spef"
says = "loop_report: FAIL lane 3: the loop is under an exception"
needs = ["build/tmu/final/tmu.def", "build/tmu/final/tmu.odb", "build/tmu/final/tmu.spef"]

[[fault]]
name = "heavy_clock_leaf"
build = "tests/faults/heavy_clock_leaf.py build/tmu/final/tmu.spef"
command = "make -o build/tmu/final/tmu.def clock-report"
says = "clock_report: core_clk skew at slow"
needs = ["build/tmu/final/tmu.def", "build/tmu/final/tmu.odb", "build/tmu/final/tmu.spef"]

[[fault]]
name = "slvt_lanes"
build = "tests/faults/damage_def.py slvt-lanes build/tmu/final/tmu.def"
command = "make -o build/tmu/final/tmu.def vt-mix"
says = "vt_mix: FAIL, SLVT share"
needs = ["build/tmu/final/tmu.def"]

[[fault]]
name = "unplaced_cell"
build = "tests/faults/damage_def.py unplace build/tmu/final/tmu.def"
command = "make -o build/tmu/final/tmu.def cell-count"
says = "is not placed"
needs = ["build/tmu/final/tmu.def"]

[[fault]]
name = "turned_macro"
build = "tests/faults/damage_def.py turn-macro build/tmu/final/tmu.def"
command = "make -o build/tmu/final/tmu.def final-check"
says = "check: FAIL macros/fakeram7_256x32"
needs = ["build/tmu/final/tmu.def"]

[[fault]]
name = "scan_enable_tied"
build = "tests/scan/scan_chains.py break build/tmu/final/tmu.v build/tmu/final/tmu.v --fault scan-enable --chain 9"
command = "make -o build/tmu/final/tmu.v scan-sim"
says = "scan: chain 9 FAIL"
needs = ["build/tmu/final/tmu.v"]

[[fault]]
name = "dropped_spare_clusters"
build = "tests/faults/damage_def.py drop-cluster build/tmu/final/tmu.def"
command = "make -o build/tmu/final/tmu.def spare-map"
says = "registers lie farther than 22 um from a cluster with a free cell of every gate kind"
needs = ["build/tmu/final/tmu.def"]

[[fault]]
name = "moved_pin"
build = "tests/faults/move_pin.py build/tmu/handoff/tmu.lef"
command = "make -o build/tmu/handoff/tmu.lef pin-check"
says = "pin_check: FAIL west edge order: op_valid is index"
needs = ["build/tmu/handoff/tmu.lef"]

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

# mutants of STATUS.dropped, caught by the sign-off bench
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
