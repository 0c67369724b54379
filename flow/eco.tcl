source flow/settings.tcl
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(FLOW_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]
set_routing_layers -signal $signal_layers -clock $clock_layers
wire_estimates
set_placement_padding -masters $spaced_cells -left $tie_padding -right $tie_padding

# SETUP ON THE SLOW CORNER'S WIRES
# Sign-off extracts the slow corner with the maximum rules, where the flow's nominal estimates left
# long wires short (0.84 ns on the drop's register file read path) and some slews over the limit.
# Setup, slew and load are repaired here on wires extracted with those rules, and the router mends
# what changed. The margin covers what sign-off's own extraction still read worse (65 ps on that
# path). A layout that meets all three is left as it is.
repair_setup_on_slow_wires $::env(RCX_RULES_SLOW) $eco_setup_margin $limit_margin
global_connect

set stage eco
source flow/stage_report.tcl

write_db $::env(FLOW_DIR)/eco.odb
write_def $::env(FLOW_DIR)/eco.def
