# Ports in bit order along one edge, a few tracks apart, from a start point in microns.
proc place_along {patterns edge layer start} {
    global pin_step_tracks
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
        if {![llength $found]} { error "pins: $pattern matches no port" }
        lappend names {*}$found
    }
    if {$edge in {north south}} {
        set pitch [$tech_layer getPitchX]
        set first [lindex [$grid getGridX] 0]
    } else {
        set pitch [$tech_layer getPitchY]
        set first [lindex [$grid getGridY] 0]
    }
    set step [expr {$pitch * $pin_step_tracks}]
    set position [expr {$first + round(($start * $dbu - $first) / double($pitch)) * $pitch}]
    foreach name $names {
        set at [expr {$position / double($dbu)}]
        switch $edge {
            north { set location [list $at [expr {[$die yMax] / double($dbu)}]] }
            south { set location [list $at [expr {[$die yMin] / double($dbu)}]] }
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $at] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $at] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return [expr {[llength $names] * $step / double($dbu)}]
}

proc span {patterns edge} {
    global pin_step_tracks pin_layer_ns pin_layer_ew
    set layer [[ord::get_db_tech] findLayer [expr {$edge in {north south} ? $pin_layer_ns : $pin_layer_ew}]]
    set pitch [expr {$edge in {north south} ? [$layer getPitchX] : [$layer getPitchY]}]
    set count 0
    foreach pattern $patterns { incr count [llength [get_ports $pattern]] }
    return [expr {$count * $pitch * $pin_step_tracks / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_box {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} {
            set box [$inst getBBox]
            set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
            return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    error "pins: no memory under $wrapper"
}

set middle [expr {($core_x0 + $core_x1) / 2}]

# Clock and reset at the middle of the north edge, where the tree's root stands.
place_along $clock_pins north $pin_layer_ns $middle

# Host commands go to the intake and translator over the zone and slip boundary, clear of the clock.
set host_width [span $host_pins north]
set host_center [lindex [macro_box u_slip_lo] 0]
set host_start [expr {$host_center - $host_width / 2}]
if {$host_start + $host_width > $middle - 20 && $host_start < $middle + 20} {
    set host_start [expr {$middle - 20 - $host_width}]
}
place_along $host_pins north $pin_layer_ns $host_start

# Segments leave from the output FIFO at the east end, toward the south-east corner.
set formatter_width [span $formatter_pins south]
place_along $formatter_pins south $pin_layer_ns [expr {$core_x1 - 10 - $formatter_width}]

# Servo words enter beside the lanes, mid-height in the band over the small macros.
set band_bottom [lindex [macro_box u_ext_lo] 3]
set servo_center [expr {($band_bottom + $core_y1) / 2}]
place_along $servo_pins west $pin_layer_ew [expr {$servo_center - [span $servo_pins west] / 2}]

# Register port in the band at the east end, test pins below it beside the macro row.
set band_bottom [lindex [macro_box u_split] 3]
set register_center [expr {($band_bottom + $core_y1) / 2}]
place_along $register_pins east $pin_layer_ew [expr {$register_center - [span $register_pins east] / 2}]
set test_center [expr {([lindex [macro_box u_split] 1] + $band_bottom) / 2}]
place_along $test_pins east $pin_layer_ew [expr {$test_center - [span $test_pins east] / 2}]

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} { error "pins: not placed: $unplaced" }
