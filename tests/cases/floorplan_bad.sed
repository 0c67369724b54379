s/^\(    - u_ext_lo\.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( [0-9]* [0-9]* )\) FW ;/\1 W ;/
/^    - cmd_data\[5\] + NET/,/;$/s/+ LAYER met2/+ LAYER met4/
s/ ( u_order\.u_lane_gate\.u_gate SCE )//
