# Logic power of the finished layout at one corner, on the workload's activity from sign-off.
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(FLOW_DIR)/final.def
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PARASITICS
# The corner's own extraction rules, so that wire capacitance follows the corner as at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CORNER_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# WORKLOAD ACTIVITY
namespace eval ::so {}
source $::env(ACTIVITY)

# POWER
# The memories are left out: their views are typical only, and the specification counts them
# at a fixed figure.
set logic 0.0
foreach inst [get_cells *] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} continue
    set logic [expr {$logic + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts [format "POWER %s logic %.3f mW" $::env(CORNER) [expr {$logic * 1e3}]]
