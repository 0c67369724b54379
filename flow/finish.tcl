source flow/settings.tcl
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(FLOW_DIR)/repaired.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]
wire_estimates
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
route_violations $reports/final_drc.rpt
foreach net {VPWR VGND} { check_power_grid -net $net }

# TIMING ON EXTRACTED WIRES
# The nominal rules serve both corners here, so these figures only guide. Sign-off extracts the
# slow corner with the maximum rules and the fast one with the minimum.
extract_for_timing
set stage final
source flow/stage_report.tcl
set clock_report_stage final
source flow/clock_report.tcl

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
if {$antennas} { error "finish: $antennas antenna violations" }
