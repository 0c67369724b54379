# FLOORPLAN
set core_utilization 0.44
set core_aspect 3.5
set die_size {3969.98 1134.24}           ;# frozen at RTL freeze; empty sizes the die from synthesis
set margin_north_south 2.72           ;# one row, to keep the edge rails inside the die
set margin_east_west [expr {3.5 * $margin_north_south}]
set macro_row {
    u_ext_lo  MXR90
    u_ext_hi  R90
    u_zone_lo MXR90
    u_zone_hi R90
    u_slip_lo MXR90
    u_slip_hi R90
    u_split   MXR90
}
set south_channel 40.0
set channel_min 60.0
set channel_track_share 0.5            ;# vertical tracks left to signals after straps and pin access
set channel_cell_um2 30.0              ;# capture or write flop with its buffer, per channel signal
set channel_density 0.5
set channel_ports {west {} east {seg_*}}
set macro_halo 5.0
set row_min_width 14.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# PINS
set pin_layer_ns met2
set pin_layer_ew met3
set pin_step_tracks 4
set clock_pins {core_clk core_rst_n}
set host_pins {cmd_valid cmd_ready cmd_data[*]}
set formatter_pins {seg_valid seg_ready seg_data[*]}
set servo_pins {srv_valid srv_pos[*]}
set register_pins {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
set test_pins {scan_en test_mode scan_in[*] scan_out[*]}

# POWER
set rail_width 0.48
set met4_width 1.6
set met4_pitch 100.0
set met4_offset 20.0
set met5_width 1.6
set met5_spacing 1.8
set met5_pitch 68.0

# PLACEMENT
set read_channels {
    {u_ext_lo u_ext_hi}   {u_ext_lo.* u_ext_hi.*}
    {u_zone_lo u_zone_hi} {u_zone_lo.* u_zone_hi.*}
    {u_slip_lo u_slip_hi} {u_slip_lo.* u_slip_hi.* u_merge.u_slip_fetch.*}
    {u_split}             {u_split.*}
}
set read_reach 60.0                    ;# fence width beside a read face that faces no other
set signal_layers met1-met4
set place_density 0.40                 ;# at 0.5 the lanes packed into the middle and global routing overflowed
set tie_padding 1

# SPARES
set spare_prefix spare_
set spare_tie sky130_fd_sc_hd__conb_1
set spare_cells {
    inv0  sky130_fd_sc_hd__inv_2
    inv1  sky130_fd_sc_hd__inv_2
    nand0 sky130_fd_sc_hd__nand2_2
    nand1 sky130_fd_sc_hd__nand2_2
    nor0  sky130_fd_sc_hd__nor2_2
    nor1  sky130_fd_sc_hd__nor2_2
    aoi   sky130_fd_sc_hd__a21oi_2
    oai   sky130_fd_sc_hd__o21ai_2
    xor   sky130_fd_sc_hd__xor2_2
    mux   sky130_fd_sc_hd__mux2_2
    flop  sky130_fd_sc_hd__sdfrtp_1
}
set spare_reach 300.0                   ;# um of route; every spare drives such a wire within the limits less the margin
set spare_row_pitch 200.0
set spare_column_pitch 400.0

# SCAN
set scan_chains 8
set scan_clock_chains {reg_clk 7}
set scan_band 50.0
set scan_out_gate sky130_fd_sc_hd__and2_2

# REPORTS
set report_paths 20
set curve_registers {u_order.point*}
set curve_cut_step 100.0

# CHECKS
set utilization_ceiling 0.48
set aspect_tolerance 0.005
set south_channel_tolerance 5.0
set clock_pin_tolerance 20.0
set supply_layers {met1 met4 met5}

# CLOCK TREE AND REPAIR
set port_buffer sky130_fd_sc_hd__buf_2
set spaced_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}   ;# one of them is in every pair that breaks npc.2 (make npc-pairs)
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.20
set clock_sink_slew 0.30                ;# at ss, about 0.15 ns at typical
set clock_cluster_diameter 200          ;# um; a drop leaf of 12 pins over 290 x 230 um reached 153 ps at typical after routing
set hold_margin 0.05                     ;# over the SDC's 50 ps; at 0.10 the router padded 1,584 endpoints that met it
set limit_margin 20                     ;# percent of slew and load limits; the maximum wires read up to 18% over nominal
set max_wire_length 1000               ;# um; a 2.2 mm wire from a read channel to the merge engine reached 1.75 ns of slew
set setup_margin 0.0
set recover_margin 1.0                  ;# ns of setup slack that a cell sized back must keep at its pins
set max_slew 1.5                        ;# ns, the SDC's limit
set eco_setup_margin 0.30               ;# on wires extracted with the slow corner's rules, after routing
set detour_buffer sky130_fd_sc_hd__buf_4
set detour_slew_margin 10               ;# percent of the slew limit at far loads on the slow corner's wires
set detour_rounds 1

# ROUTING
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set clock_layers met3-met4
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_buffer sky130_fd_sc_hd__buf_8
set route_bottom_layer met1
set route_top_layer met4

# FINISH
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# SPEED GRADE
# The 80 MHz speed grade overrides some of the settings above in a file of its own.
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
