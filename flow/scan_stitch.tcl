# Chains are stitched by place after the first global placement: the reg_clk flops form their own
# chain, and the core flops are cut into slices along the strip, each walked in rows that turn.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port that a clock pin's net comes from, through buffers, inverters and clock gates.
proc clock_source {net} {
    global clock_of
    if {[info exists clock_of($net)]} { return $clock_of($net) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                }
            }
        }
    }
    set clock_of($net) $source
    return $source
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "scan: [$inst getName] has a clock from no port" }
    dict lappend flops $clock $inst
}

# A first synchronizer stage takes its D from a flop of the other clock; it must not end a chain.
proc first_stage {inst clock} {
    global flop_clock
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_inst $net]
    return [expr {$driver ne "" && [info exists flop_clock($driver)] && $flop_clock($driver) ne $clock}]
}
dict for {clock members} $flops {
    foreach inst $members { set flop_clock($inst) $clock }
}

# Rows of one band height are walked west to east and back, so each link is short.
proc walk {members band} {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {int($y / $band)}] $x $inst]
    }
    set order {}
    set rows [lsort -integer -unique [lmap entry $keyed { lindex $entry 0 }]]
    set turn 0
    foreach row $rows {
        set members_of_row [lsearch -all -inline -index 0 -integer $keyed $row]
        set members_of_row [lsort -integer -index 1 [expr {$turn ? "-decreasing" : "-increasing"}] $members_of_row]
        foreach entry $members_of_row { lappend order [lindex $entry 2] }
        set turn [expr {!$turn}]
    }
    return $order
}

set band [expr {int($scan_band * $dbu)}]
set chains {}
set core_chains [expr {$scan_chains - [dict size $scan_clock_chains]}]
dict for {clock members} $flops {
    if {[dict exists $scan_clock_chains $clock]} {
        dict set chains [dict get $scan_clock_chains $clock] [list $clock [walk $members $band]]
        continue
    }
    set by_x [lsort -integer -index 0 [lmap inst $members { list [lindex [$inst getLocation] 0] $inst }]]
    set count [llength $by_x]
    set index 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        set slice [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
        dict set chains $chain [list $clock [walk $slice $band]]
    }
}
if {[dict size $chains] != $scan_chains} { error "scan: [dict size $chains] chains made, $scan_chains wanted" }

# STITCH
# The chain order is written out for the shift simulation of the finished netlist.
file mkdir $::env(FLOW_DIR)/reports
set chain_file [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock order
    # Falling-edge flops go to the head of the chain, so that each shift moves exactly one place.
    set falling [lmap inst $order { expr {[string match *dfrtn* [[$inst getMaster] getName]] || [string match *dfbbn* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set rising [lmap inst $order { expr {$inst in $falling ? [continue] : $inst} }]
    set order [concat $falling $rising]
    if {[first_stage [lindex $order end] $clock]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $link
        }
        set previous [$output getNet]
    }

    # The chain's end reaches its scan output through an AND gate with scan_en, so that the port
    # is 0 in functional operation, as the RTL's tie-off is, and never shares a net with a
    # functional output. The last flop may have no reset and stays unknown until it is loaded.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$gate findITerm X] connect $out_net
    $scan_out connect $out_net
    if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] == 1} {
        set tie [driver_inst $tied]
        if {$tie ne ""} { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $tied
    }
    puts $chain_file "chain $chain $clock [llength $order]"
    foreach inst $order { puts $chain_file [$inst getName] }
    puts [format "SCAN chain %d on %s: %d flops" $chain $clock [llength $order]]
}
close $chain_file
