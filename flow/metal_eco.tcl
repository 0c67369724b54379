source flow/settings.tcl
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
source $::env(METAL_HOOKS)
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]
set_routing_layers -signal $signal_layers -clock $clock_layers
wire_estimates
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# The layout's names keep the brackets of bus bits escaped.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

# CELLS BEFORE
# Every cell's master, place and orientation, to show afterwards that nothing was added, removed,
# moved or resized.
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set cells_before [cell_state]

# REWIRING
# Each line of the plan joins a pin to a net, which is made if it does not exist. Spare cells and
# their tie nets are held against repair, so the hold is lifted for the edit and set again after it.
set plan [open $::env(PLAN)]
set touched {}
set held {}
foreach line [split [read $plan] \n] {
    if {[lindex $line 0] ne "connect"} continue
    lassign $line - inst_name pin net_name
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} { error "metal: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: no pin $inst_name/$pin" }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend held $old
        }
        lappend touched $old
        $iterm disconnect
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
    }
    $iterm connect $net
    lappend touched $net
    puts "METAL $inst_name/$pin: [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}
close $plan
foreach object [lsort -unique $held] { $object setDoNotTouch 1 }
foreach net [lsort -unique $touched] {
    if {[string match metal_* [$net getName]]} { $net setDoNotTouch 1 }
}
set touched [lsort -unique $touched]
puts "METAL [llength $touched] nets changed"

# ROUTING
# Only the changed nets are routed again. Their old wires go, the router keeps every other wire
# where it can, and a long new leg that breaks the antenna rule is cured by a bridge to a higher
# layer, since no diode may be added.
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
route_metal_change $route_bottom_layer $route_top_layer $reports/metal_drc.rpt

# CHECKS
# The cells must be exactly those of the start, and the router and the antenna check must find
# nothing.
set cells_after [cell_state]
set differences 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "METAL FAIL removed $name"
        incr differences
    } elseif {[dict get $cells_after $name] ne $state} {
        puts "METAL FAIL changed $name: $state -> [dict get $cells_after $name]"
        incr differences
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "METAL FAIL added $name"
        incr differences
    }
}
set antennas [check_antennas -report_file $reports/metal_antenna.rpt]
route_violations $reports/metal_final_drc.rpt
set violations [exec sh -c "grep -c violation $reports/metal_final_drc.rpt || true"]
puts "METAL cells [dict size $cells_after], $differences differences, $antennas antenna violations, $violations routing violations"

extract_for_timing
set stage metal
source flow/stage_report.tcl
set clock_report_stage final
source flow/clock_report.tcl

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
if {$differences || $antennas || $violations} { error "metal: the change is not metal-only or not clean" }
