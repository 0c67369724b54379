# CLOCKS
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# TEST CONTROLS
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Test mode is held high while the chains shift, so the reset ports drive every clear directly.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# TESTER PORTS
# Every port is driven and sampled by the tester at 16 ns, 40% of the shift period. Chain 7 holds the
# register port's flops, so its ends and the register port are timed on reg_clk.
set core_inputs [get_ports {core_rst_n scan_en test_mode cmd_valid cmd_data[*] seg_ready srv_valid srv_pos[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cmd_ready seg_valid seg_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]

set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$reg_outside -max 16.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 16.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
