# Insertion delay and skew of each clock over every sink that it clocks, memories included, at
# each corner. Arrivals are the late ones of the rising edge, and clock gates are left out, since
# they stand inside the tree.
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set report [open $reports/clocks_$clock_report_stage.txt w]
puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s   %s" clock corner sinks min_ns mean_ns max_ns skew_ns "memories against the register mean (ns)"]

foreach clock {core_clk reg_clk} {
    set head "($clock ^) r "
    foreach corner {slow fast} {
        set registers {}
        set memories {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [$pin instance]
            with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                lappend memories [list [get_full_name $pin] $late]
            } else {
                lappend registers $late
            }
        }
        if {![llength $registers]} continue
        set all [concat $registers [lmap memory $memories { lindex $memory 1 }]]
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
        set offsets [lmap memory $memories { format "%s %+.3f" [lindex $memory 0] [expr {[lindex $memory 1] - $mean}] }]
        puts $report [format "%-8s %-6s %6d %8.3f %8.3f %8.3f %8.3f   %s" $clock $corner [llength $all] \
            $low $mean $high [expr {$high - $low}] [join $offsets ", "]]
    }
}
close $report
puts [exec cat $reports/clocks_$clock_report_stage.txt]
