# PLACEMENT
set curve_region {1700 820 2000 1040}   ;# um; the lanes' second stages read these 768 flops

# SPARES
set spare_port_flop sky130_fd_sc_hd__sdfrtp_1   ;# on reg_clk, beside the register port's flops

# SETUP ECO
set size_down_margin 0.40               ;# ns at every pin on the slow corner's wires; sign-off read up to 65 ps worse
set detour_rounds 2                     ;# a repeater's own input reached 1.537 ns at sign-off in the first run

