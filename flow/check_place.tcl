source flow/settings.tcl
source flow/libs.tcl
read_db $::env(FLOW_DIR)/placed.odb
read_sdc $::env(SDC)

# CONSTRAINTS
# check_setup returns 1 when it finds nothing.
set unconstrained [expr {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]}]
puts "CHECK setup problems $unconstrained"

# PLACEMENT AND MACROS
check_placement -verbose
set block [ord::get_db_block]
set core [$block getCoreArea]
set outside 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro outside the core: [$inst getName]"
        incr outside
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "macro not fixed: [$inst getName]"
        incr outside
    }
}
puts "CHECK misplaced macros $outside"

# SUPPLIES
foreach net {VPWR VGND} { check_power_grid -net $net }
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
puts "CHECK open supply pins $open"

if {$unconstrained || $outside || $open} { error "placed design fails the flow checks" }
