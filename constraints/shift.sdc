# Entiat-TMU scan shift mode

set core_period 10000
set ring_period 10000
source [file join [file dirname [info script]] common.sdc]

# Hold scan_en high, so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]
set core_half [expr {$core_period / 2}]
set ring_half [expr {$ring_period / 2}]

# core_clk ports, with scan chains 0 to 15
set core_inputs {op_valid op_data[*] tw_valid tw_buf[*] tw_slot tw_row[*] tw_data[*]
  cr_req_valid cr_req_bank cr_req_row[*] cr_ready scan_en}
set core_outputs {op_ready tw_ready cr_req_ready cr_valid cr_data[*]}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core_clock -max $core_half $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_half $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring_clk ports, with scan chain 16
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data[*] ring_out_ready scan_in[16]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_start ring_out_data[*] scan_out[16]}]
set_input_delay {*}$ring_clock -max $ring_half $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_half $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
