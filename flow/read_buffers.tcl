# Buffers that repair puts behind a memory's outputs join its read channel and start at the pin.
# Outside the fence they were legalized at the channel's mouth, hundreds of microns from dout1,
# which then broke the macro's small capacitance limit.
set block [ord::get_db_block]
set joined 0
foreach {wrappers patterns} $read_channels {
    set group [$block findGroup "read_[join $wrappers _]"]
    if {$group eq "NULL"} { error "read buffers: no channel for $wrappers" }
    set drivers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach wrapper $wrappers {
            if {[string match "${wrapper}.*" [$inst getName]]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend drivers $iterm }
                }
            }
        }
    }
    while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        lassign [[$driver getBBox] xCenter] x
        set y [[$driver getBBox] yCenter]
        foreach load [[$driver getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            if {![regexp {__(buf|clkbuf|dlygate4sd[0-9]|inv)_[0-9]+$} [$master getName]]} continue
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
            $group addInst $inst
            $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
            incr joined
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend drivers $output }
            }
        }
    }
}
puts "READ buffers joined to their channels: $joined"
