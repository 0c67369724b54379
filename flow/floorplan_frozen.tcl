source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
source flow/libs.tcl
read_verilog $::env(NETLIST)
link_design tsg_top
read_sdc $::env(SDC)

set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# FROZEN FLOORPLAN
# Die, core rows, tracks, pin shapes and macro places come from the base's floorplan, not from this
# netlist. Its taps and supply nets are not read, so both are made again below by the base's scripts.
read_def -floorplan_initialize $::env(FROZEN_DEF)

set die [$block getDieArea]
puts [format "OUTLINE die %.2f x %.2f um from %s" [um [$die dx]] [um [$die dy]] $::env(FROZEN_DEF)]

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} { error "frozen floorplan: [$inst getName] is not placed" }
    set box [$inst getBBox]
    puts [format "MACRO %-18s %-6s x %8.3f y %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    incr macros
}
if {$macros != [llength $macro_row] / 2} { error "frozen floorplan: $macros memories placed" }

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "frozen floorplan: pin [$bterm getName] has no place" }
}
puts "PINS [llength [$block getBTerms]] placed"

# ROWS AND TAPS
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# POWER
# The met5 straps keep the base's offset, which puts a ground strap over the memories' lowest ground
# ring side. It is read back from the placed memory rather than from the base's settings.
set lowest {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "GROUND"} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] ne "met4"} continue
            set center [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$lowest eq "" || $center < $lowest} { set lowest $center }
        }
    }
    break
}
set dbu [$block getDbUnitsPerMicron]
set met5_offset [expr {fmod([um $lowest] - [um [[$block getCoreArea] yMin]], $met5_pitch)}]
set met5_offset [expr {round($met5_offset * $dbu) / double($dbu)}]
puts [format "POWER first met5 strap centred %.3f um above the core" $met5_offset]
source flow/pdn.tcl

write_db $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
