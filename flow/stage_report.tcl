# Slack at both corners, area and the worst paths of a stage, under reports/.
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

proc worst_path {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    return [format "%.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}] }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]

set figures [open $reports/stage_$stage.txt w]
puts $figures "stage $stage"
puts $figures [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
puts $figures "setup_slow [worst_path max slow]"
puts $figures "hold_fast [worst_path min fast]"
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $figures
puts [exec cat $reports/stage_$stage.txt]

report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/${stage}_setup.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $reports/${stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/${stage}_hold.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
