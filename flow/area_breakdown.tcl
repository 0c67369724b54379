set flow_dir $::env(FLOW_DIR)
set report_path $::env(REPORT)

# STAGES
# Each database is paired with the step that owns the sizing and removals found in it against the
# one before. Added cells are mostly told apart by the names that each step gives them.
set stages {
    floorplan netlist
    scan      scan
    global    placement
    placed    design
    cts       setup
    groute    setup
    routed    design
    eco       setup
    repaired  antenna
    repaired2 antenna
    final     fill
}
if {[info exists ::env(STAGES)]} { set stages $::env(STAGES) }
set known_steps {netlist scan placement design setup hold antenna fill}
foreach {stage step} $stages {
    if {$step ni $known_steps} { error "area: stage $stage has an unknown step $step" }
    if {![file readable $flow_dir/$stage.odb]} { error "area: no database $flow_dir/$stage.odb" }
}
set remainder_limit 0.005              ;# share of the growth left unexplained before the query fails

# ITEMS
set items {
    scan_flops        "Scan flip-flops, less the flops they replaced"
    scan_enable       "Scan enable buffer tree"
    scan_end          "Scan-end AND gates, less the tie buffers they replaced"
    clock_tree        "Clock tree buffers and inverters"
    port_buffers      "Port buffers"
    placement_buffers "Global placement, buffers kept"
    placement_removed "Global placement, synthesized buffers taken out"
    placement_sizing  "Global placement, cells sized"
    design_buffers    "Slew, load and fanout repair, buffers"
    design_sizing     "Slew, load and fanout repair, cells sized"
    wire_repeaters    "Wire-length repeaters"
    setup_buffers     "Setup repair, buffers inserted"
    setup_removed     "Setup repair, buffers taken out"
    setup_logic       "Setup repair, logic rebuilt or copied, less the cells it replaced"
    setup_up          "Setup repair, cells sized up"
    setup_down        "Setup repair, cells sized down"
    hold_buffers      "Hold buffers"
    hold_sizing       "Hold repair, other cells sized"
    guard_buffers     "Buffers on reset and memory input nets"
    antenna_diodes    "Antenna diodes"
    antenna_repeaters "Antenna repeaters and load gates from routing"
    antenna_shields   "Antenna buffers before long met4 wires"
    detour_repeaters  "Repeaters on nets that routing led far round"
    tie_cells         "Tie cells added"
    spares            "Spare clusters, with their tie cells"
    remainder         "Remainder, not assigned"
}
foreach {item text} $items {
    set area($item) 0.0
    set count($item) 0
    set masters($item) {}
}

proc book {item delta master {name ""}} {
    global area count masters by_stage stage unassigned
    if {$item eq "remainder" && [llength $unassigned] < 20} { lappend unassigned "$stage $name $master $delta" }
    set area($item) [expr {$area($item) + $delta}]
    incr count($item)
    dict incr masters($item) [regsub {^sky130_fd_sc_hd__} $master {}]
    if {![dict exists $by_stage $stage $item]} { dict set by_stage $stage $item 0.0 }
    dict set by_stage $stage $item [expr {[dict get $by_stage $stage $item] + $delta}]
}

# CELL TAGS
# A repeater is followed back through other repeaters to the driver at the root of its tree, so
# that the scan enable tree is told from repair of functional nets.
proc is_repeater {master} { regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} $master }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc tree_root {inst} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {![is_repeater [[$inst getMaster] getName]]} break
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} { return open }
        set driver [net_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
            return open
        }
        set inst $driver
    }
    if {[[$inst getMaster] isBlock]} { return memory }
    if {[$inst findITerm CLK] ne "NULL"} { return register }
    return logic
}

proc drives_port {inst pattern} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach bterm [[$iterm getNet] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { return 1 }
        }
    }
    return 0
}

# Cells of one database: master, area in um2 and tag, by instance name. Taps, fill and memories are
# summed apart.
proc read_stage {path} {
    global totals
    read_db $path
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set totals(core) [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    foreach kind {cells taps decap fill memories} { set totals($kind) 0.0; set totals(${kind}_count) 0 }
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind memories
        } elseif {[$master isFiller] && [string match *__decap_* $name]} {
            set kind decap
        } elseif {[$master isFiller]} {
            set kind fill
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } else {
            set kind cells
        }
        set totals($kind) [expr {$totals($kind) + $size}]
        incr totals(${kind}_count)
        if {$kind ne "cells"} continue
        set tag ""
        if {[drives_port $inst scan_out*]} {
            set tag scan_out
        } elseif {[is_repeater $name]} {
            set tag [tree_root $inst]
        }
        dict set cells [$inst getName] [list $name $size $tag]
    }
    ord::clear
    return $cells
}

# SYNTHESIZED NETLIST
# The floorplan holds the netlist with taps and memories added, which the netlist's own area proves.
set first_stage [lindex $stages 0]
read_db $flow_dir/$first_stage.odb
set db [ord::get_db]
set netlist_area 0.0
set netlist_cells 0
set netlist_memories 0.0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(sky130_\w+)\s+\S+\s*\(} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "area: netlist cell $name is in no library" }
    set size [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
    if {[$master isBlock]} {
        set netlist_memories [expr {$netlist_memories + $size}]
    } else {
        set netlist_area [expr {$netlist_area + $size}]
        incr netlist_cells
    }
}
close $netlist
ord::clear

# STAGE COMPARISONS
set stage_rows {}
set by_stage [dict create]
set unassigned {}
set previous ""
set upsized [dict create]
foreach {stage step} $stages {
    set cells [read_stage $flow_dir/$stage.odb]
    set cell_area 0.0
    dict for {name record} $cells { set cell_area [expr {$cell_area + [lindex $record 1]}] }
    set utilization [expr {100 * ($cell_area + $totals(taps) + $totals(memories)) / $totals(core)}]
    lappend stage_rows [list $stage $step [dict size $cells] $cell_area $totals(taps_count) $totals(taps) $utilization]
    if {$previous eq ""} {
        set first_taps $totals(taps)
        set first_tap_count $totals(taps_count)
        set first_area $cell_area
        set core_area $totals(core)
        set memory_area $totals(memories)
        set previous $cells
        continue
    }

    # Added cells
    dict for {name record} $cells {
        if {[dict exists $previous $name]} continue
        lassign $record master size tag
        if {[string match spare_* $name]} {
            set item spares
        } elseif {[string match *__conb_* $master]} {
            set item tie_cells
        } elseif {[string match scan_out_gate_* $name]} {
            set item scan_end
        } elseif {[regexp {^clk(buf|inv)_} $name]} {
            set item clock_tree
        } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
            set item port_buffers
        } elseif {[regexp {^hold[0-9]+$} $name]} {
            set item hold_buffers
        } elseif {[string match *__diode_* $master]} {
            set item antenna_diodes
        } elseif {[regexp {^ant(buf|load)[0-9]+$} $name]} {
            set item antenna_repeaters
        } elseif {[regexp {^antenna_buffer[0-9]+$} $name]} {
            set item antenna_shields
        } elseif {[regexp {^detour_buffer[0-9]+$} $name]} {
            set item detour_repeaters
        } elseif {$tag eq "port scan_en"} {
            set item scan_enable
        } elseif {[regexp {^max_length[0-9]+$} $name]} {
            set item wire_repeaters
        } elseif {[regexp {^(load_slew|max_cap|fanout)[0-9]+$} $name]} {
            set item design_buffers
        } elseif {[regexp {^wire[0-9]+$} $name]} {
            set item guard_buffers
        } elseif {[regexp {^(rebuffer|split)[0-9]+$} $name] && $step in {placement setup}} {
            set item ${step}_buffers
        } elseif {[regexp {^(remap|clone)[0-9]+$} $name] && $step eq "setup"} {
            set item setup_logic
        } else {
            set item remainder
        }
        book $item $size $master $name
        if {$tag ne ""} { dict incr added_roots($item) [regsub {\[[0-9]+\]$} $tag {[*]}] }
    }

    # Removed cells
    dict for {name record} $previous {
        if {[dict exists $cells $name]} continue
        lassign $record master size tag
        if {$tag eq "scan_out"} {
            set item scan_end
        } elseif {[regexp {^(clk(buf|inv)_|hold[0-9]|input[0-9]|output[0-9]|ant|ANTENNA|scan_out_gate)} $name]} {
            set item remainder
        } elseif {$tag eq "port scan_en"} {
            set item scan_enable
        } elseif {$step eq "setup" && ![is_repeater $master]} {
            set item setup_logic
        } elseif {$step in {placement setup}} {
            set item ${step}_removed
        } else {
            set item remainder
        }
        book $item [expr {-$size}] $master $name
    }

    # Cells of another size
    dict for {name record} $cells {
        if {![dict exists $previous $name]} continue
        lassign $record master size tag
        lassign [dict get $previous $name] old_master old_size
        if {$master eq $old_master} continue
        set delta [expr {$size - $old_size}]
        if {$step eq "scan"} {
            set item scan_flops
        } elseif {[regexp {^hold[0-9]+$} $name]} {
            set item hold_buffers
        } elseif {[regexp {^clk(buf|inv)_} $name]} {
            set item clock_tree
        } elseif {$tag eq "port scan_en"} {
            set item scan_enable
        } elseif {$step eq "setup"} {
            set item [expr {$delta >= 0 ? "setup_up" : "setup_down"}]
            dict set upsized $name [expr {[dict exists $upsized $name] ? [dict get $upsized $name] + $delta : $delta}]
        } elseif {$step in {placement design hold}} {
            set item ${step}_sizing
        } else {
            set item remainder
        }
        book $item $delta $master $name
    }
    set previous $cells
}
set last_area [lindex $stage_rows end 3]
set last_taps [lindex $stage_rows end 5]
set last_fill $totals(fill)
set last_fill_count $totals(fill_count)
set last_decap $totals(decap)
set last_decap_count $totals(decap_count)

# TIMING OF SIZED CELLS
# Cells that setup repair left larger are binned by the setup slack at their output on the last
# database, with the flow's own extraction, to show how much sizing sits on paths with slack.
source flow/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $flow_dir/[lindex $stages end-1].odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_disable_timing -from B -to X [get_cells scan_out_gate_*]
wire_estimates
extract_for_timing
set slack_bins {0.0 1.0 2.0 4.0}
foreach low $slack_bins { set bin_area($low) 0.0; set bin_count($low) 0 }
set bin_area(negative) 0.0
set bin_count(negative) 0
set unsized 0
foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $upsized $name]} continue
    set delta [dict get $upsized $name]
    if {$delta <= 0} continue
    set slack ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] { set slack [get_property $pin slack_max] }
    if {$slack eq "" || $slack eq "INF" || ![string is double $slack]} { incr unsized; continue }
    set bin negative
    foreach low $slack_bins { if {$slack >= $low} { set bin $low } }
    set bin_area($bin) [expr {$bin_area($bin) + $delta}]
    incr bin_count($bin)
}
set setup_wns [sta::worst_slack -max]

# CHECKS
set growth [expr {$last_area - $netlist_area}]
set booked 0.0
foreach {item text} $items { set booked [expr {$booked + $area($item)}] }
set failures {}
set first_count [lindex $stage_rows 0 2]
if {abs($netlist_area - $first_area) > 1.0 || $netlist_cells != $first_count} {
    lappend failures [format "netlist %d cells of %.0f um2 against %d cells of %.0f um2 in %s" \
        $netlist_cells $netlist_area $first_count $first_area $first_stage]
}
if {abs($booked - ($last_area - $first_area)) > 1.0} {
    lappend failures [format "items add to %.0f um2 against a growth of %.0f um2" $booked [expr {$last_area - $first_area}]]
}
if {abs($last_taps - $first_taps) > 1.0} {
    lappend failures [format "taps changed from %.0f to %.0f um2" $first_taps $last_taps]
}
if {abs($area(remainder)) > $remainder_limit * $growth} {
    lappend failures [format "remainder %.0f um2 is over %.1f%% of the growth" $area(remainder) [expr {100 * $remainder_limit}]]
}

# REPORT
proc points {value} { global core_area; expr {100 * $value / $core_area} }
set report [open $report_path w]
puts $report [format "netlist %d cells %.0f um2, memories %.0f um2, core %.0f um2, utilization %.2f%%" \
    $netlist_cells $netlist_area $netlist_memories $core_area [points [expr {$netlist_area + $netlist_memories}]]]
puts $report [format "last stage %.0f um2 of cells, %.0f um2 of taps, utilization %.2f%%" \
    $last_area $last_taps [points [expr {$last_area + $last_taps + $memory_area}]]]
puts $report [format "growth %.0f um2 (%.3f times), %.2f points; with taps %.0f um2, %.2f points" \
    $growth [expr {$last_area / $netlist_area}] [points $growth] [expr {$growth + $last_taps}] [points [expr {$growth + $last_taps}]]]
puts $report ""
puts $report [format "%-10s %-9s %7s %10s %10s %8s %7s" stage step cells cells_um2 delta_um2 points util_pct]
set before ""
foreach row $stage_rows {
    lassign $row stage step cells cell_area taps_count taps utilization
    set delta [expr {$before eq "" ? 0.0 : $cell_area - $before}]
    puts $report [format "%-10s %-9s %7d %10.0f %10.0f %8.3f %7.2f" $stage $step $cells $cell_area $delta [points $delta] $utilization]
    set before $cell_area
}
puts $report ""
puts $report [format "%-18s %6s %10s %7s   %s" item cells area_um2 points description]
foreach {item text} $items {
    puts $report [format "%-18s %6d %10.1f %7.3f   %s" $item $count($item) $area($item) [points $area($item)] $text]
}
puts $report [format "%-18s %6s %10.1f %7.3f   %s" total "" $booked [points $booked] "Growth over the netlist"]
puts $report [format "%-18s %6d %10.1f %7.3f   %s" taps $first_tap_count $last_taps [points $last_taps] "Taps, counted but outside the growth"]
puts $report [format "%-18s %6d %10.1f %7.3f   %s" decap $last_decap_count $last_decap [points $last_decap] "Decap, not counted"]
puts $report [format "%-18s %6d %10.1f %7.3f   %s" fill $last_fill_count $last_fill [points $last_fill] "Fill, not counted"]
puts $report ""
puts $report "items of each stage (um2)"
dict for {stage booked_items} $by_stage {
    set parts [lmap {item value} $booked_items { format "%s %.1f" $item $value }]
    puts $report [format "%-14s %s" $stage [join $parts ", "]]
}
puts $report ""
puts $report "largest masters of each item, by count of events"
foreach {item text} $items {
    if {![llength $masters($item)]} continue
    puts $report [format "%-18s %s" $item [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters($item)] 0 11]]
}
puts $report ""
puts $report "added cells by the driver at the root of their tree"
foreach {item text} $items {
    if {[info exists added_roots($item)] && [llength $added_roots($item)] > 2} {
        puts $report [format "%-18s %s" $item [lsort -stride 2 -index 1 -integer -decreasing $added_roots($item)]]
    }
}
puts $report ""
puts $report [format "cells left larger by setup repair, by setup slack at their output (wns %.3f ns)" $setup_wns]
puts $report [format "%-12s %6s %10s %7s" slack_ns cells upsize_um2 points]
foreach bin [concat negative $slack_bins] {
    puts $report [format "%-12s %6d %10.1f %7.3f" [expr {$bin eq "negative" ? "below 0" : "from $bin"}] $bin_count($bin) $bin_area($bin) [points $bin_area($bin)]]
}
puts $report "$unsized sized cells have no timed output"
puts $report ""
foreach event $unassigned { puts $report "unassigned: $event" }
foreach failure $failures { puts $report "FAIL $failure" }
puts $report "AREA [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $report_path]
if {[llength $failures]} { error "area: [llength $failures] checks failed" }
