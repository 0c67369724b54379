read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

# Every gate pin that breaks a rule, one a line, for the antenna repair that follows.
check_antennas -report_file $::env(REPORT)
set pins [open $::env(PINS) w]
set report [open $::env(REPORT)]
set pin ""
while {[gets $report line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set pin $name }
    if {[string match "*VIOLATED*" $line] && $pin ne ""} {
        puts $pins $pin
        set pin ""
    }
}
close $report
close $pins
