# Sizes of every cell before a repair, by instance name.
proc record_sizes {} {
    set sizes [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set sizes [$inst getName] [[$inst getMaster] getName] }
    return $sizes
}

proc sta_pin {inst iterm} {
    get_pins [string map {\[ \\[ \] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
}

proc pin_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta_pin $inst $iterm] slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc cell_area {master} { expr {[$master getWidth] * double([$master getHeight])} }

proc output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set worst [expr {max($worst, [get_property [sta_pin $inst $iterm] slew_max])}]
    }
    return $worst
}

# Each cell that the repair left larger, with more than the margin of slack at every pin, takes back
# its size from before, widest slack first. It keeps that size only if every pin still has the
# margin and its output slew stays within the limit.
proc size_back {sizes margin slew_limit} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $sizes $name] || [$inst isDoNotTouch]} continue
        set before [$db findMaster [dict get $sizes $name]]
        set master [$inst getMaster]
        if {$before eq $master || [cell_area $before] >= [cell_area $master]} continue
        set slack [pin_slack $inst]
        if {$slack eq "" || $slack < $margin} continue
        lappend candidates [list $slack $inst $before]
    }
    set kept 0
    set saved 0.0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack inst before
        set master [$inst getMaster]
        $inst swapMaster $before
        set slack [pin_slack $inst]
        if {$slack eq "" || $slack < $margin || [output_slew $inst] > $slew_limit} {
            $inst swapMaster $master
            continue
        }
        incr kept
        set saved [expr {$saved + ([cell_area $master] - [cell_area $before]) / 1e6}]
    }
    puts [format "SIZED BACK %d of %d cells, %.0f um2, margin %.2f ns" $kept [llength $candidates] $saved $margin]
}
