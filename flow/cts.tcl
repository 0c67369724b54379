source flow/settings.tcl
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(FLOW_DIR)/placed.odb
read_sdc $::env(SDC)

# Scan enable is left free in the flow, so that hold is repaired on the shift paths as well. It is
# still constant in each mode, so its arc through the scan output gates is no path.
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]

set_routing_layers -signal $signal_layers
wire_estimates
set_placement_padding -masters $spaced_cells -left $tie_padding -right $tie_padding

# PORT BUFFERS
# Each switching port meets a buffer of its own. They are kept from later repair, which would
# otherwise remove the ones that cost time.
buffer_ports -buffer_cell $port_buffer
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $port_buffer} { lappend port_buffers [$inst getName] }
    }
}
set_dont_touch [get_cells $port_buffers]
detailed_placement
puts "PORTS [llength $port_buffers] port buffers"

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[clock_tree_limits $clock_max_skew $clock_sink_slew $clock_cluster_diameter]
detailed_placement
set_dont_touch [get_cells "${spare_prefix}*"]

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]
estimate_parasitics -placement
set clock_report_stage cts
source flow/clock_report.tcl

# REPAIR
source flow/read_buffers.tcl
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_wire_length $max_wire_length
# Setup repair sizes whole paths up, and many of them end with slack to spare, so the cells that
# keep the margin without it are sized back.
source flow/size_back.tcl
set sizes [record_sizes]
repair_timing -setup -setup_margin $setup_margin
size_back $sizes $recover_margin [expr {$max_slew * (1 - $limit_margin / 100.0)}]
repair_timing -hold -hold_margin $hold_margin
source flow/read_buffers.tcl
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
set stage cts
source flow/stage_report.tcl

write_db $::env(FLOW_DIR)/cts.odb
write_def $::env(FLOW_DIR)/cts.def
