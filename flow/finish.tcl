source flow/settings.tcl
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(FLOW_DIR)/repaired2.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]
wire_estimates
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# DECAP AND FILL
# Decap beside a spaced cell breaks npc.2 as the other cells of its pairs do (make npc-pairs), so
# the free site on each side of a spaced cell takes a fill cell first.
set block [ord::get_db_block]
set fill_site [[ord::get_db] findMaster [lindex $fill_cells end]]
set site_width [$fill_site getWidth]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set spacers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $spaced_cells} continue
    set box [$inst getBBox]
    foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
        set free 0
        foreach span [dict get $rows [$box yMin]] {
            if {$x >= [lindex $span 0] && $x + $site_width <= [lindex $span 1]} { set free 1 }
        }
        foreach span [dict get $taken [$box yMin]] {
            if {$x < [lindex $span 1] && $x + $site_width > [lindex $span 0]} { set free 0 }
        }
        if {!$free} continue
        set fill [odb::dbInst_create $block $fill_site "FILLER_SPACE_[incr spacers]"]
        $fill setOrient [$inst getOrient]
        $fill setLocation $x [$box yMin]
        $fill setPlacementStatus PLACED
        dict lappend taken [$box yMin] [list $x [expr {$x + $site_width}]]
    }
}
puts "FILL $spacers fill cells beside spaced cells"

# The widest cell that fits goes first, so decap fills every gap of three sites or more and fill
# cells take the rest.
filler_placement [concat $decap_cells $fill_cells]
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
