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

# SIZE DOWN ON THE SLOW CORNER'S WIRES
# The speed grade sets size_down_margin. Placement, repair and the tree's estimates leave cells and
# buffers larger than the routed wires need, so before the setup round every cell whose pins all
# keep that margin on these wires steps down its family. A smaller master is never wider, so the
# cells keep their places, and the nets on their pins are routed again. Slew and load are then
# repaired with setup below.
source flow/size_back.tcl
set block [ord::get_db_block]
if {[info exists size_down_margin]} {
    extract_for_timing_with $::env(RCX_RULES_SLOW)
    set routed [record_sizes]
    size_down $size_down_margin $hold_margin [expr {$max_slew * (1 - $limit_margin / 100.0)}]
    set touched {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [dict get $routed [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend touched [$iterm getNet] }
        }
    }
    set touched [lsort -unique $touched]
    puts "SIZE DOWN [llength $touched] nets to route again"
    if {[llength $touched]} {
        global_route -start_incremental
        foreach net $touched {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        global_connect
        detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
            -output_drc $::env(FLOW_DIR)/reports/size_down_drc.rpt -verbose 1
    }
}

# SETUP ON THE SLOW CORNER'S WIRES
# Sign-off extracts the slow corner with the maximum rules, where the flow's nominal estimates left
# long wires short (0.84 ns on the drop's register file read path) and some slews over the limit.
# Setup, slew and load are repaired here on wires extracted with those rules, and the router mends
# what changed. The margin covers what sign-off's own extraction still read worse (65 ps on that
# path). A layout that meets all three is left as it is.
repair_setup_on_slow_wires $::env(RCX_RULES_SLOW) $eco_setup_margin $limit_margin
global_connect

# LONG DETOURS
# A net that detailed routing leads far round keeps a high slew at its far loads however its driver
# is sized, since the wire then sets the slew. A drop net from the register file ran 3 mm through
# the south channel and read 1.39 ns here, 10% under the 1.53 ns of sign-off. Each net whose
# loads are within that 10% of the limit gets a repeater halfway between its driver and those
# loads, and both halves are routed again.
# A second round, where the speed grade asks for it, takes the repeaters whose own input is still
# over the limit.
set slew_limit [expr {$max_slew * (1 - $detour_slew_margin / 100.0)}]
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= $detour_rounds} {incr round} {
    extract_for_timing_with $::env(RCX_RULES_SLOW)
    set far_loads [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            if {[$inst isDoNotTouch]} continue
            if {[get_property [sta_pin $inst $iterm] slew_max] > $slew_limit} { dict lappend far_loads [$iterm getNet] $iterm }
        }
    }
    puts "DETOURS [dict size $far_loads] nets with loads over $slew_limit ns"
    if {[dict size $far_loads]} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        }
        global_route -start_incremental
        set touched {}
        dict for {net loads} $far_loads {
            set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            set points [list [$driver getBBox]]
            foreach iterm $loads { lappend points [$iterm getBBox] }
            set x [expr {([[$driver getBBox] xCenter] + [tcl::mathop::+ {*}[lmap box [lrange $points 1 end] { $box xCenter }]] / double([llength $loads])) / 2.0 / $dbu}]
            set y [expr {([[$driver getBBox] yCenter] + [tcl::mathop::+ {*}[lmap box [lrange $points 1 end] { $box yCenter }]] / double([llength $loads])) / 2.0 / $dbu}]
            set pins [lmap iterm $loads { sta_pin [$iterm getInst] $iterm }]
            insert_buffer -buffer_cell $detour_buffer -load_pins $pins -location [list $x $y] \
                -buffer_name detour_buffer -net_name detour_net
            lappend touched $net [[lindex $loads 0] getNet]
            puts [format "DETOUR %s: %d loads, repeater at %.1f %.1f" [$net getName] [llength $loads] $x $y]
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
            -output_drc $::env(FLOW_DIR)/reports/detour_drc.rpt -verbose 1

        # The new halves are long wires again, so the router's antenna cure follows at once.
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
            -output_drc $::env(FLOW_DIR)/reports/detour_drc.rpt -verbose 1
        global_connect
    }
}

# The repeaters change the timing of their nets, and the speed grade keeps less slack on them, so
# there a setup round on the new wires follows. Its legalization moved taps that the earlier
# rounds had left unfixed, so the taps are held first.
if {[info exists size_down_margin]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { $inst setPlacementStatus FIRM }
    }
    repair_setup_on_slow_wires $::env(RCX_RULES_SLOW) $eco_setup_margin $limit_margin
    global_connect
    extract_for_timing_with $::env(RCX_RULES_SLOW)
}

set stage eco
source flow/stage_report.tcl

write_db $::env(FLOW_DIR)/eco.odb
write_def $::env(FLOW_DIR)/eco.def
