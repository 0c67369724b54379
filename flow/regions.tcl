# Read-data capture flops and the prefetch FIFOs stay in the read channels, beside the macros'
# dout1 pins, since the read data arrives half a cycle before it is captured.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set reach [expr {round($read_reach * $dbu)}]

proc macro_of {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} { return $inst }
    }
    error "regions: no memory under $wrapper"
}

# The x of the face that holds the read data pins, and whether it faces east.
proc read_face {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm "dout1\[0\]"] getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        return [list [$box xMin] 0]
    }
    return [list [$box xMax] 1]
}

foreach {wrappers patterns} $read_channels {
    set macros [lmap wrapper $wrappers { macro_of $wrapper }]
    set faces [lmap inst $macros { lindex [read_face $inst] 0 }]
    if {[llength $macros] == 2} {
        set x0 [expr {[tcl::mathfunc::min {*}$faces] + $halo}]
        set x1 [expr {[tcl::mathfunc::max {*}$faces] - $halo}]
    } elseif {[lindex [read_face [lindex $macros 0]] 1]} {
        set x0 [expr {[lindex $faces 0] + $halo}]
        set x1 [expr {$x0 + $reach}]
    } else {
        set x1 [expr {[lindex $faces 0] - $halo}]
        set x0 [expr {$x1 - $reach}]
    }
    set y0 [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMin }]]
    set y1 [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMax }]]

    set name "read_[join $wrappers _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "REGION %-28s %4d cells in %.1f %.1f %.1f %.1f" $name $members \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# CURVE REGISTERS
# Where the settings give a box, the seek-curve registers are held in it, in the middle of the
# lanes that compare against them, so that the broadcast into each lane's second stage is short.
if {[info exists curve_region]} {
    lassign [lmap value $curve_region { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set region [odb::dbRegion_create $block curve_registers]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region curve_registers]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $curve_registers {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "REGION %-28s %4d cells in %s" curve_registers $members $curve_region]
}
