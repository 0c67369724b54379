source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
source flow/libs.tcl
read_verilog $::env(NETLIST)
link_design tsg_top
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite unithd] ne "NULL"} { set site [$lib findSite unithd] }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The frozen die is used as it stands, and the core is what lies inside the margins on the site grid.
if {[llength $die_size]} {
    lassign $die_size die_width die_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [expr {sqrt($core_area * $core_aspect)}]
    set core_height [expr {$core_width / $core_aspect}]
    set core_width [expr {round($core_width / $site_width) * $site_width}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
    set die_width [expr {$core_width + 2 * $margin_east_west}]
    set die_height [expr {$core_height + 2 * $margin_north_south}]
}
set core_x0 $margin_east_west
set core_y0 $margin_north_south
set core_x1 [expr {$die_width - $margin_east_west}]
set core_y1 [expr {$die_height - $margin_north_south}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

puts [format "OUTLINE synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "OUTLINE core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um (%.0f um2)" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "OUTLINE base utilization %.1f%%, die aspect %.3f, core aspect %.3f" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$die_width / $die_height}] [expr {$core_width / $core_height}]]

# TRACKS
set tracks [open $::env(TRACKS)]
while {[gets $tracks line] >= 0} {
    lassign $line layer direction offset pitch
    if {$direction eq "X"} {
        make_tracks $layer -x_offset $offset -x_pitch $pitch
    } elseif {$direction eq "Y"} {
        make_tracks $layer -y_offset $offset -y_pitch $pitch
    }
}
close $tracks

# MACRO ROW
# Instances are found by master and named by their wrapper; the row order and turns come from the settings.
set row {}
foreach {wrapper orient} $macro_row {
    set found {}
    foreach inst $macros {
        if {[string match "${wrapper}.*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro row: $wrapper matches [llength $found] memories" }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $core_x0 $core_y0] -orientation $orient -exact -allow_overlap
    lappend row $inst
}
if {[llength $row] != [llength $macros]} { error "macro row holds [llength $row] of [llength $macros] memories" }

# Signal pins on each side face of a turned macro, counted where the net leads elsewhere.
proc face_signals {inst side} {
    set box [$inst getBBox]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set pin [$iterm getBBox]
        if {$side eq "west" && [$pin xMin] - [$box xMin] < 2000} { incr count }
        if {$side eq "east" && [$box xMax] - [$pin xMax] < 2000} { incr count }
    }
    return $count
}

set vertical_tracks 0.0
foreach layer {met2 met4} {
    set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitchX]]
    set vertical_tracks [expr {$vertical_tracks + 1.0 / $pitch}]
}
set um_per_signal [expr {1.0 / ($vertical_tracks * $channel_track_share)}]

set channels {}
for {set index 0} {$index <= [llength $row]} {incr index} {
    set signals 0
    set height 0.0
    if {$index > 0} {
        set west [lindex $row [expr {$index - 1}]]
        incr signals [face_signals $west east]
        set height [um [[$west getBBox] getDY]]
    }
    if {$index < [llength $row]} {
        set east [lindex $row $index]
        incr signals [face_signals $east west]
        set height [expr {max($height, [um [[$east getBBox] getDY]])}]
    }
    if {$index == 0 || $index == [llength $row]} {
        set end [expr {$index == 0 ? "west" : "east"}]
        foreach pattern [dict get $channel_ports $end] { incr signals [llength [get_ports $pattern]] }
    }
    set width [expr {$signals * $um_per_signal + $signals * $channel_cell_um2 / ($height * $channel_density)}]
    lappend channels [list $signals [expr {max($width, $channel_min)}]]
}

set macro_width 0.0
foreach inst $row { set macro_width [expr {$macro_width + [um [[$inst getBBox] getDX]]}] }
set needed 0.0
foreach channel $channels { set needed [expr {$needed + [lindex $channel 1]}] }
set spare [expr {$core_width - $macro_width}]
if {$spare < $needed} { error [format "macro row: %.1f um of channels needed, %.1f um left" $needed $spare] }
set stretch [expr {$spare / $needed}]

# The row's south edge sits on the south channel, and the met5 straps are offset so that a ground
# strap lies over each memory's lowest ground ring side: once turned, the rings' met4 sides run
# east-west, and the straps reach them only where the two overlap.
proc ring_offset {inst} {
    set lowest {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "GROUND"} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] ne "met4"} continue
            set center [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$lowest eq "" || $center < $lowest} { set lowest $center }
        }
    }
    return [expr {$lowest - [[$inst getBBox] yMin]}]
}

set ring [um [ring_offset [lindex $row 0]]]
foreach inst $row {
    if {abs([um [ring_offset $inst]] - $ring) > 0.001} { error "macro row: ring sides differ between memories" }
}
set met5_offset [expr {fmod($south_channel + $ring, $met5_pitch)}]
set met5_offset [expr {round($met5_offset * $dbu) / double($dbu)}]
set y [expr {$core_y0 + $met5_offset + floor(($south_channel + $ring - $met5_offset) / $met5_pitch) * $met5_pitch - $ring}]
puts [format "MACRO row south edge %.3f um, first met5 strap centred %.3f um above the core" $y $met5_offset]

set x [expr {$core_x0 + [lindex $channels 0 1] * $stretch}]
set index 0
foreach inst $row {
    set x_site [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x_site $y] \
        -orientation [$inst getOrient] -exact -allow_overlap
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    incr index
    puts [format "MACRO %-18s %-6s x %8.3f y %8.3f  channel west %3d signals %6.1f um" \
        [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
        [lindex $channels [expr {$index - 1}] 0] [expr {[lindex $channels [expr {$index - 1}] 1] * $stretch}]]
    set x [expr {[um [$box xMax]] + [lindex $channels $index 1] * $stretch}]
}
puts [format "MACRO east end channel %3d signals %6.1f um" [lindex $channels end 0] [expr {[lindex $channels end 1] * $stretch}]]

# ROWS AND TAPS
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
source flow/pins.tcl

# POWER
source flow/pdn.tcl

write_db $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
