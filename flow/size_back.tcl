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

# The smaller masters of a cell's family (same name but the drive suffix, same pins), largest first.
proc smaller_masters {master} {
    set name [$master getName]
    if {![regexp {^(.*_)[0-9]+$} $name -> stem]} { return {} }
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp "^[string map {. \\.} $stem]\[0-9\]+\$" [$other getName]]} continue
            if {[cell_area $other] >= [cell_area $master]} continue
            if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
            lappend found [list [cell_area $other] $other]
        }
    }
    return [lmap entry [lsort -real -decreasing -index 0 $found] { lindex $entry 1 }]
}

proc hold_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta_pin $inst $iterm] slack_min]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The worst slew on the nets that a cell drives, at their far loads as well as at the cell.
proc driven_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach pin [[$iterm getNet] getITerms] {
            set worst [expr {max($worst, [get_property [sta_pin [$pin getInst] $pin] slew_max])}]
        }
    }
    return $worst
}

# Every cell outside the clock tree with more than the setup margin at every pin steps down its
# family, widest slack first, as far as every pin keeps the setup margin, the hold margin where it
# had it, and the nets that it drives keep their slew within the limit at every load.
proc size_down {margin hold_margin slew_limit} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} continue
        set slack [pin_slack $inst]
        if {$slack eq "" || $slack < $margin} continue
        lappend candidates [list $slack $inst]
    }
    set kept 0
    set saved 0.0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        set inst [lindex $candidate 1]
        set original [$inst getMaster]
        set hold_before [hold_slack $inst]
        set best $original
        foreach smaller [smaller_masters $original] {
            $inst swapMaster $smaller
            set slack [pin_slack $inst]
            set hold [hold_slack $inst]
            set hold_ok [expr {$hold eq "" || $hold >= $hold_margin || ($hold_before ne "" && $hold >= $hold_before)}]
            if {$slack eq "" || $slack < $margin || !$hold_ok || [driven_slew $inst] > $slew_limit} break
            set best $smaller
        }
        $inst swapMaster $best
        if {$best ne $original} {
            incr kept
            set saved [expr {$saved + ([cell_area $original] - [cell_area $best]) / 1e6}]
        }
    }
    puts [format "SIZED DOWN %d of %d cells, %.0f um2, margin %.2f ns" $kept [llength $candidates] $saved $margin]
}
