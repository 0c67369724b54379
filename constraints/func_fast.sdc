# CLOCKS
set core_period 12.5
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# TEST CONTROLS
# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Test mode is held low in functional operation, so the reset synchronizers drive every clear.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# HOST COMMANDS
set_input_delay {*}$core_outside -max 6.0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_outside -max 6.0 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cmd_ready]

# FORMATTER
set_input_delay {*}$core_outside -max 5.3 [get_ports seg_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports seg_ready]
set_output_delay {*}$core_outside -max 5.3 [get_ports {seg_valid seg_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {seg_valid seg_data[*]}]

# SERVO
set_input_delay {*}$core_outside -max 6.7 [get_ports {srv_valid srv_pos[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {srv_valid srv_pos[*]}]

# REGISTER PORT
set_input_delay {*}$reg_outside -max 16.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 16.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# TEST PORTS
# Chain 7 holds the register port's flops, so its ends are timed on reg_clk.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]
