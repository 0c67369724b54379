source flow/settings.tcl
source flow/libs.tcl
read_db $::env(FLOW_DIR)/placed.odb
read_sdc $::env(SDC)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# TIMING
# Clocks are ideal before the tree is built; the 0.4 ns setup uncertainty and the derates stand in for it.
set_routing_layers -signal $signal_layers
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
estimate_parasitics -placement

set timing [open $reports/timing.txt w]
puts $timing "setup at ss_100C_1v60, ideal clocks, placement parasitics"
puts $timing "wns [format %.3f [sta::worst_slack -max]] ns"
puts $timing "tns [format %.3f [sta::total_negative_slack -max]] ns"
foreach clock {core_clk reg_clk} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {[llength $paths]} { puts $timing "wns_$clock [format %.3f [get_property [lindex $paths 0] slack]] ns" }
}
close $timing
report_checks -path_delay max -path_group core_clk -group_path_count $report_paths -format end > $reports/endpoints.txt
report_checks -path_delay max -path_group reg_clk -group_path_count 5 -format end >> $reports/endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {fanout cap slew} -digits 3 > $reports/paths.txt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3 >> $reports/paths.txt
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
puts [exec cat $reports/timing.txt]

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Nets that cross a cut line on the given layers, from the route guides, against the tracks that the
# grid leaves there. A net counts once, however many guides it has across the line.
proc crossing_nets {nets layers axis at low high} {
    set count 0
    foreach net $nets {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni $layers} continue
            set box [$guide getBox]
            if {$axis eq "y"} {
                set across [expr {[$box yMin] < $at && [$box yMax] > $at}]
                set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set across [expr {[$box xMin] < $at && [$box xMax] > $at}]
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$across && $middle >= $low && $middle < $high} {
                incr count
                break
            }
        }
    }
    return $count
}

# The same count over every signal net.
proc crossing {layers axis at low high} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { lappend nets $net }
    }
    return [crossing_nets $nets $layers $axis $at $low $high]
}

proc tracks {layers axis at low high} {
    set tech [ord::get_db_tech]
    set count 0
    foreach name $layers {
        set layer [$tech findLayer $name]
        set pitch [expr {$axis eq "y" ? [$layer getPitchX] : [$layer getPitchY]}]
        set free [expr {($high - $low) / $pitch}]
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $name} continue
                    if {$axis eq "y"} {
                        if {[$box yMin] >= $at || [$box yMax] <= $at || [$box xMax] <= $low || [$box xMin] >= $high} continue
                        set width [expr {min([$box xMax], $high) - max([$box xMin], $low)}]
                    } else {
                        if {[$box xMin] >= $at || [$box xMax] <= $at || [$box yMax] <= $low || [$box yMin] >= $high} continue
                        set width [expr {min([$box yMax], $high) - max([$box yMin], $low)}]
                    }
                    set free [expr {$free - ceil(($width + $pitch) / double($pitch))}]
                }
            }
        }
        incr count [expr {int(max($free, 0))}]
    }
    return $count
}

set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
set core [$block getCoreArea]
set congestion [open $reports/channels.txt w]
puts $congestion [format "%-24s %-6s %8s %8s %8s %7s" region cut x_um wires tracks share]
set west [$core xMin]
set west_inst ""
foreach entry [concat $macros [list [list [$core xMax] ""]]] {
    lassign $entry east east_inst
    set boxes [lmap inst [list $west_inst $east_inst] { expr {$inst eq "" ? [continue] : [$inst getBBox]} }]
    set bottom [tcl::mathfunc::max {*}[lmap box $boxes { $box yMin }]]
    set top [tcl::mathfunc::min {*}[lmap box $boxes { $box yMax }]]
    set names [lmap inst [list $west_inst $east_inst] { expr {$inst eq "" ? "edge" : [lindex [split [$inst getName] .] 0]} }]
    foreach {cut at} [list middle [expr {($bottom + $top) / 2}] mouth [expr {$top - 1}]] {
        set wires [crossing {met2 met4} y $at $west $east]
        set capacity [tracks {met2 met4} y $at $west $east]
        puts $congestion [format "%-24s %-6s %8.1f %8d %8d %6.0f%%" [join $names /] $cut \
            [expr {($west + $east) / 2 / $dbu}] $wires $capacity [expr {100.0 * $wires / max($capacity, 1)}]]
    }
    if {$east_inst ne ""} {
        set west [[$east_inst getBBox] xMax]
        set west_inst $east_inst
    }
}

# Seek-curve broadcast: horizontal wires across a north-south cut through the curve registers, in the band.
set curve {}
set broadcast {}
foreach pattern $curve_registers {
    foreach inst [get_cells -quiet $pattern] {
        set db_inst [sta::sta_to_db_inst $inst]
        set output [$db_inst findITerm Q]
        if {$output eq "NULL"} continue
        lappend curve [lindex [$db_inst getLocation] 0]
        if {[$output getNet] ne "NULL"} { lappend broadcast [$output getNet] }
    }
}
# Buffers that placement put on the curve's nets carry the broadcast on.
for {set index 0} {$index < [llength $broadcast]} {incr index} {
    foreach iterm [[lindex $broadcast $index] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isCoreAutoPlaceable] && [string match "*__buf_*" [$master getName]]} {
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend broadcast [$output getNet] }
        }
    }
}
if {[llength $curve]} {
    set at [lindex [lsort -integer $curve] [expr {[llength $curve] / 2}]]
    set band_bottom [[[lindex $macros 0 1] getBBox] yMax]
    set wires [crossing {met1 met3} x $at $band_bottom [$core yMax]]
    set curve_wires [crossing_nets $broadcast {met1 met3} x $at $band_bottom [$core yMax]]
    set capacity [tracks {met1 met3} x $at $band_bottom [$core yMax]]
    puts $congestion [format "%-24s %-6s %8.1f %8d %8d %6.0f%%  (%d curve flops)" curve band \
        [expr {$at / $dbu}] $wires $capacity [expr {100.0 * $wires / max($capacity, 1)}] [llength $curve]]
    puts $congestion [format "%-24s %-6s %8.1f %8d %8d %6.0f%%" curve broadcast \
        [expr {$at / $dbu}] $curve_wires $capacity [expr {100.0 * $curve_wires / max($capacity, 1)}]]
    set step [expr {round($curve_cut_step * $dbu)}]
    set worst {0 0 1}
    for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax]} {incr x $step} {
        set crossing_here [crossing_nets $broadcast {met1 met3} x $x $band_bottom [$core yMax]]
        set capacity_here [tracks {met1 met3} x $x $band_bottom [$core yMax]]
        if {$crossing_here * [lindex $worst 2] > [lindex $worst 1] * $capacity_here} {
            set worst [list $x $crossing_here $capacity_here]
        }
    }
    lassign $worst x crossing_here capacity_here
    puts $congestion [format "%-24s %-6s %8.1f %8d %8d %6.0f%%  (worst of cuts every %.0f um)" curve broadcast \
        [expr {$x / $dbu}] $crossing_here $capacity_here [expr {100.0 * $crossing_here / max($capacity_here, 1)}] $curve_cut_step]
    set metal3 [tracks {met3} x $at $band_bottom [$core yMax]]
    puts $congestion [format "%-24s %-6s %8.1f %8d %8d %6.0f%%" curve "met3" \
        [expr {$at / $dbu}] [crossing {met3} x $at $band_bottom [$core yMax]] $metal3 \
        [expr {100.0 * [crossing {met3} x $at $band_bottom [$core yMax]] / max($metal3, 1)}]]
} else {
    puts $congestion "curve: no register matches $curve_registers"
}
close $congestion
puts [exec cat $reports/channels.txt]
