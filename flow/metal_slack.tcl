source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
source $::env(METAL_HOOKS)

# One corner a session, extracted with its own rules as sign-off extracts it: the slow corner with
# the maximum rules for setup, the fast one with the minimum rules for hold.
set corner $::env(CORNER)
set libraries [dict get [dict create slow $::env(LIBS) fast $::env(LIBS_FAST)] $corner]
define_corners $corner
foreach lib $libraries { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 $corner
extract_for_timing_with $::env(RCX_RULES)

# PINS
# The signal pins of the cells named by the pattern, or those listed in a file.
set pins {}
if {[info exists ::env(PINS)]} {
    set file [open $::env(PINS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} { lappend pins [lindex $line 0]/[lindex $line 1] }
    }
    close $file
} else {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::env(PATTERN) [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}

set out [open $::env(OUT) w]
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no pin $name" }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out [format "%s %s %s" $name [expr {$setup eq "INF" ? "inf" : [format %.3f $setup]}] \
        [expr {$hold eq "INF" ? "inf" : [format %.3f $hold]}]]
}
close $out
puts [format "SLACK %s %d pins, worst setup %.3f ns, worst hold %.3f ns" $corner [llength $pins] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
