source flow/settings.tcl
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(FLOW_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]

set_routing_layers -signal $signal_layers -clock $clock_layers
wire_estimates
set_placement_padding -masters $spaced_cells -left $tie_padding -right $tie_padding

# GLOBAL ROUTE
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion_groute.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
set stage groute_before
source flow/stage_report.tcl

global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length $max_wire_length
# Setup is repaired here only where global routing made it fail. Called with every path met, the
# repair still upsized about 2,400 cells with positive slack, for 5,300 um2.
if {[sta::worst_slack -max] < $setup_margin} {
    source flow/size_back.tcl
    set sizes [record_sizes]
    repair_timing -setup -setup_margin $setup_margin
    size_back $sizes $recover_margin [expr {$max_slew * (1 - $limit_margin / 100.0)}]
}
repair_timing -hold -hold_margin $hold_margin
source flow/read_buffers.tcl
detailed_placement
global_route -end_incremental

# The final routes are made afresh, so that the congestion report is that of the routes handed on.
global_route -congestion_report_file $reports/congestion_groute.rpt -verbose

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
global_connect

estimate_parasitics -global_routing
set stage groute
source flow/stage_report.tcl
set clock_report_stage groute
source flow/clock_report.tcl

write_db $::env(FLOW_DIR)/groute.odb
write_def $::env(FLOW_DIR)/groute.def
