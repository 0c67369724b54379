source flow/settings.tcl
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(FLOW_DIR)/$::env(FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]
set_routing_layers -signal $signal_layers -clock $clock_layers
wire_estimates
set_placement_padding -masters $spaced_cells -left $tie_padding -right $tie_padding

# GATES TO SHIELD
# The router cured these pins with diodes, which count for little against the side area of a long
# met4 wire. A large buffer beside each pin takes the wire on a gate several times wider instead.
set pins {}
set list [open $::env(PINS)]
while {[gets $list line] >= 0} { if {[string trim $line] ne ""} { lappend pins [string trim $line] } }
close $list
puts "ANTENNA [llength $pins] pins to shield"

set block [ord::get_db_block]
if {[llength $pins]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    global_route -start_incremental
    set dbu [$block getDbUnitsPerMicron]
    set touched {}
    foreach name [lsort -unique $pins] {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        lappend touched [$iterm getNet]
        # A port buffer is kept from repair, so it is released for its own shield and held again.
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        if {$held} { $inst setDoNotTouch 0 }
        insert_buffer -buffer_cell $antenna_buffer -load_pins $pin -location $location \
            -buffer_name antenna_buffer -net_name antenna_net
        if {$held} { $inst setDoNotTouch 1 }
        lappend touched [$iterm getNet]

        # A shield for a pin that faces a read channel joins the channel's region, or legalization
        # moves it out of the channel and its wire to the pin stays long. A memory pin lies the
        # halo's width outside the region.
        set near [expr {2 * $macro_halo * $dbu}]
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach region [$block getRegions] {
                foreach bound [$region getBoundaries] {
                    if {[$box xCenter] >= [$bound xMin] - $near && [$box xCenter] <= [$bound xMax] + $near &&
                        [$box yCenter] >= [$bound yMin] && [$box yCenter] <= [$bound yMax]} {
                        [lindex [$region getGroups] 0] addInst [$driver getInst]
                    }
                }
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    global_connect
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $::env(FLOW_DIR)/reports/repair_drc.rpt -verbose 1
    global_connect
}

write_db $::env(FLOW_DIR)/$::env(TO).odb
write_def $::env(FLOW_DIR)/$::env(TO).def
