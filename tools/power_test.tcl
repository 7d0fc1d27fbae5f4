# Entiat-TMU layout hook: price the power of the bench's workload
#
# Sourced by each stage script through run_tool_hooks. set_power_test has
# placement and repair weigh the power of the workload's port activity (the
# bench's power window, cut from its dump), and -area_per_power sets what 1%
# of that power is worth in area; from 1 on, placement also lines registers
# up for their clock. Both are the layout tool's own and last one session.

if {![info exists ::env(WORKLOAD_VCD)] || ![file exists $::env(WORKLOAD_VCD)]} {
  error "power_test: the workload dump WORKLOAD_VCD is missing; make builds it before placement"
}
set_power_test -input_vcd $::env(WORKLOAD_VCD) -scope tmu_tb/dut
set_opt_config -area_per_power $::env(AREA_PER_POWER)
puts "power_test: $::hook_stage prices the workload of $::env(WORKLOAD_VCD), area per power $::env(AREA_PER_POWER)"
