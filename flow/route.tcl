source flow/settings.tcl
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(FLOW_DIR)/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]

set_routing_layers -signal $signal_layers -clock $clock_layers
wire_estimates
set_placement_padding -masters $spaced_cells -left $tie_padding -right $tie_padding

# DETAILED ROUTE
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

# Diodes and repeaters from the router's own antenna cure need supply pins.
global_connect

# REPAIR ON EXTRACTED WIRES
# Detours and the router's antenna repeaters lengthen nets beyond what the global routes showed.
repair_on_routes $hold_margin $limit_margin
global_connect
check_antennas -report_file $reports/route_antenna.rpt

write_db $::env(FLOW_DIR)/routed.odb
write_def $::env(FLOW_DIR)/routed.def
