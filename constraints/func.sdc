# Entiat-TMU functional mode

set core_period 1000
set ring_period 5000
source [file join [file dirname [info script]] common.sdc]

# Hold scan_en low, since the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]

# decoded op port
set op_inputs [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_clock -max 530 $op_inputs
set_input_delay {*}$core_clock -min 0 $op_inputs
set_output_delay {*}$core_clock -max 530 [get_ports op_ready]
set_output_delay {*}$core_clock -min 0 [get_ports op_ready]

# tile write port
set tw_inputs [get_ports {tw_valid tw_buf[*] tw_slot tw_row[*] tw_data[*]}]
set_input_delay {*}$core_clock -max 590 $tw_inputs
set_input_delay {*}$core_clock -min 0 $tw_inputs
set_output_delay {*}$core_clock -max 590 [get_ports tw_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tw_ready]

# C read port
set cr_inputs [get_ports {cr_req_valid cr_req_bank cr_req_row[*] cr_ready}]
set cr_outputs [get_ports {cr_req_ready cr_valid cr_data[*]}]
set_input_delay {*}$core_clock -max 470 $cr_inputs
set_input_delay {*}$core_clock -min 0 $cr_inputs
set_output_delay {*}$core_clock -max 470 $cr_outputs
set_output_delay {*}$core_clock -min 0 $cr_outputs

# scan ports, chains 0 to 15 on core_clk and chain 16 on ring_clk
# They carry nothing in this mode, but half a period keeps every scan path constrained.
set core_scan_inputs scan_en
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports {scan_in[16]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max [expr {$ring_period / 2}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[16]}]

# ring in, north edge
set ring_in_inputs [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 2500 $ring_in_inputs
set_input_delay {*}$ring_clock -min 0 $ring_in_inputs
set_output_delay {*}$ring_clock -max 2500 [get_ports ring_in_ready]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_in_ready]

# ring out, south edge
set ring_out_outputs [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 2500 [get_ports ring_out_ready]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_out_ready]
set_output_delay {*}$ring_clock -max 2500 $ring_out_outputs
set_output_delay {*}$ring_clock -min 0 $ring_out_outputs
