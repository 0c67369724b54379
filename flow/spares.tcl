# Spare clusters go in after the first placement, so that each flop joins a scan chain by place and
# becomes a sink of the clock tree like any other flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {$macro_halo * $dbu}]
set reach [expr {$spare_reach * $dbu}]

# FREE SPACE
# Macro boxes with their halos, and the gaps between them along the strip, west to east.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set macros [lsort -real -index 0 $macros]
set gaps {}
set west [$core xMin]
foreach box $macros {
    lappend gaps [list $west [lindex $box 0]]
    set west [lindex $box 2]
}
lappend gaps [list $west [$core xMax]]

proc inside_macro {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $box }
    }
    return ""
}

# The centre of the gap beside a macro that lies nearer to x.
proc nearest_gap {x} {
    set best ""
    foreach gap $::gaps {
        set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
    }
    return $best
}

# SITES
# Rows run from the top of the core down at the row pitch, and alternate rows are offset by half
# the column pitch. A site that falls on a macro moves to the channel beside it, on the same row.
set row_pitch [expr {$spare_row_pitch * $dbu}]
set column_pitch [expr {$spare_column_pitch * $dbu}]
set sites {}
set row 0
for {set y [expr {[$core yMax] - $row_pitch / 2}]} {$y > [$core yMin]} {set y [expr {$y - $row_pitch}]} {
    set offset [expr {($row % 2) * $column_pitch / 2}]
    for {set x [expr {[$core xMin] + $column_pitch / 4 + $offset}]} {$x < [$core xMax]} {set x [expr {$x + $column_pitch}]} {
        set site_x $x
        if {[inside_macro $x $y] ne ""} { set site_x [nearest_gap $x] }
        set key [list [expr {round($site_x)}] [expr {round($y)}]]
        if {$key ni $sites} { lappend sites $key }
    }
    incr row
}

# A site is kept where some logic cell of the synthesized netlist lies within the reach. Tie cells
# and the buffers of the first placement carry no logic to fix. Cells still move after this
# placement (a drop lane flop was legalized into the south channel, 337 um from every site that
# cells had adopted as their nearest), so a site is not kept only for the cells nearest to it.
set centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match *__conb_* [$master getName]] || [regexp {^(rebuffer|split)[0-9]+$} [$inst getName]]} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set kept {}
foreach site $sites {
    lassign $site x y
    foreach {cx cy} $centres {
        if {abs($cx - $x) + abs($cy - $y) <= $reach} {
            lappend kept $site
            break
        }
    }
}

# CORE RESET
# The root that most reset pins trace back to through buffers and inverters is the core's reset
# tree. Each spare flop takes its reset from the reset pin of the nearest core flop on that tree.
proc reset_root {net} {
    global root_of
    set start $net
    if {[info exists root_of($start)]} { return $root_of($start) }
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {__(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set root_of($start) [$net getName]
    return $root_of($start)
}
set roots [dict create]
set reset_pins {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set root [reset_root [$pin getNet]]
    dict incr roots $root
    lappend reset_pins [list $root [$pin getNet] {*}[$inst getLocation]]
}
set core_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
set core_reset_pins [lsearch -all -inline -index 0 -exact $reset_pins $core_root]

proc nearest_reset {pins x y} {
    set best ""
    foreach pin $pins {
        lassign $pin root net px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    return $nearest
}

# CLUSTERS
# Every input is tied on the cluster's own tie cell, low and high in turn. Two inputs of one cell
# on the same tie net got access vias that broke the mcon cut spacing at sign-off. The flop's
# clock and scan enable are those of the core, and its reset is the core's.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_net [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $spare_tie]
file mkdir $::env(FLOW_DIR)/reports
set plan [open $::env(FLOW_DIR)/reports/spare_plan.txt w]
puts $plan "reach $spare_reach"
set index 0
set held {}
foreach site $kept {
    lassign $site x y
    set cluster "${spare_prefix}$index"
    set tie [odb::dbInst_create $block $tie_master "${cluster}_tie"]
    set low [odb::dbNet_create $block "${cluster}_lo"]
    set high [odb::dbNet_create $block "${cluster}_hi"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set members [list $tie]
    lappend held $tie
    foreach {role master_name} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] "${cluster}_$role"]
        set ties [list $low $high]
        set tied 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set iterm [$inst findITerm [$mterm getName]]
            switch [$mterm getName] {
                CLK     { $iterm connect $clock_net }
                SCE     { $iterm connect $scan_net }
                SCD     { }
                RESET_B { $iterm connect [nearest_reset $core_reset_pins $x $y] }
                default { $iterm connect [lindex $ties [expr {[incr tied] % 2 == 0}]] }
            }
        }
        lappend members $inst
        if {[$inst findITerm CLK] eq "NULL"} { lappend held $inst }
    }

    # A cluster in a read channel joins the channel's region, which keeps other cells out.
    set group ""
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set group [lindex [$region getGroups] 0]
            }
        }
    }
    foreach inst $members {
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        if {$group ne ""} { $group addInst $inst }
    }
    puts $plan [format "cluster %s %.2f %.2f" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend cluster_sites [list $cluster $x $y]
    incr index
}

# REGISTER PORT FLOP
# The speed grade adds a spare flop on reg_clk. It goes where the most reg_clk flops lie within the
# reach, not at their centroid, because the placer can pull the reply register toward the register
# file. In one layout it lay 1,300 um west of the other reg_clk flops, and the centroid near none.
if {[info exists spare_port_flop]} {
    set port_clock [[$block findBTerm reg_clk] getNet]
    set port_flops {}
    foreach iterm [$port_clock getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set box [[$iterm getInst] getBBox]
        lappend port_flops [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$port_flops eq ""} { error "spares: no flop on reg_clk" }

    set group {}
    foreach flop $port_flops {
        lassign $flop inst x y
        set near [lmap other $port_flops {
            expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= $reach ? $other : [continue]}
        }]
        if {[llength $near] > [llength $group]} { set group $near }
    }
    set port_x [expr {round([tcl::mathop::+ {*}[lmap flop $group { lindex $flop 1 }]] / double([llength $group]))}]
    set port_y [expr {round([tcl::mathop::+ {*}[lmap flop $group { lindex $flop 2 }]] / double([llength $group]))}]
    set covered 0
    foreach flop $port_flops {
        if {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y) <= $reach} { incr covered }
    }

    # The register port's reset root is found as the core's is, over the reg_clk flops alone.
    set port_roots [dict create]
    set port_reset_pins {}
    foreach flop $port_flops {
        set inst [lindex $flop 0]
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set root [reset_root [$pin getNet]]
        dict incr port_roots $root
        lappend port_reset_pins [list $root [$pin getNet] {*}[$inst getLocation]]
    }
    set port_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_roots] 0]
    if {$port_root eq "" || $port_root eq $core_root} { error "spares: no register port reset apart from the core's" }
    set port_reset_pins [lsearch -all -inline -index 0 -exact $port_reset_pins $port_root]

    # The flop joins the nearest cluster and is tied on its LO net. SCD is left to the stitcher.
    set owner ""
    foreach site $cluster_sites {
        lassign $site cluster x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$owner eq "" || $distance < $owner_distance} {
            set owner $cluster
            set owner_distance $distance
        }
    }
    set master [$db findMaster $spare_port_flop]
    set port_flop [odb::dbInst_create $block $master "${owner}_portflop"]
    [$port_flop findITerm CLK] connect $port_clock
    [$port_flop findITerm SCE] connect $scan_net
    [$port_flop findITerm RESET_B] connect [nearest_reset $port_reset_pins $port_x $port_y]
    [$port_flop findITerm D] connect [$block findNet "${owner}_lo"]
    $port_flop setLocation [expr {$port_x - [$master getWidth] / 2}] [expr {$port_y - [$master getHeight] / 2}]
    $port_flop setPlacementStatus PLACED
    puts $plan [format "port_flop %s %.2f %.2f" [$port_flop getName] [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
}
close $plan

# No repair may size, buffer or remove a spare. The flops are held once the clock tree is built,
# since the tree builder cannot connect a held sink.
set_dont_touch [get_nets "${spare_prefix}*"]
set_dont_touch [get_cells [lmap inst $held { $inst getName }]]
puts "SPARES reset from $core_root, [llength $core_reset_pins] core reset pins"
puts [format "SPARES %d clusters of %d cells from %d sites, reach %.0f um" $index [expr {[llength $spare_cells] / 2 + 1}] [llength $sites] $spare_reach]
if {[info exists spare_port_flop]} {
    puts [format "SPARES port flop %s at %.2f %.2f on reg_clk, %d of %d reg_clk flops within %.0f um, reset from %s, %.0f um from %s" \
        [$port_flop getName] [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}] $covered [llength $port_flops] \
        $spare_reach $port_root [expr {$owner_distance / double($dbu)}] $owner]
}
