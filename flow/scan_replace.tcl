source flow/settings.tcl
source flow/libs.tcl
read_db $::env(FLOW_DIR)/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flip-flop takes its scan twin of the same drive: df* becomes sdf*, edf* becomes sedf*.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> kind]} continue
    set twin_name sky130_fd_sc_hd__s$kind
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan: $name has no scan twin $twin_name" }
    # The twin has two more pins, so a new instance takes the old one's nets, place and name.
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "SCAN $swapped flip-flops swapped for scan flip-flops, enable on [$scan_enable getName]"

# CLOCK GATES
# A gate that synthesis adds has its test enable tied low. It goes to scan_en, as on the gates of
# the RTL, so that the shift clocks every flop behind it.
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
if {$gates > 0} { puts "SCAN $gates clock gates given their test enable on [$scan_enable getName]" }

write_db $::env(FLOW_DIR)/scan.odb
write_def $::env(FLOW_DIR)/scan.def
