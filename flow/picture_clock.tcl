read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

# CLOCK NETS BY SUBTREE
# The core clock's nets ahead of every gate, the nets behind the gates, and the gates themselves.
set block [ord::get_db_block]
set running {}
set gated {}
set gates {}
set pending [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net behind
    set pending [lrange $pending 1 end]
    if {$behind} { lappend gated [$net getName] } else { lappend running [$net getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
            lappend pending [list [[$inst findITerm X] getNet] $behind]
        } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates [$inst getName]
            lappend pending [list [[$inst findITerm GCLK] getNet] 1]
        }
    }
}
puts "CLOCK [llength $running] nets ahead of the gates, [llength $gated] behind [llength $gates] gates"

# Cells and macros dimmed, the running tree in one colour, the gated subtrees in another.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $running { select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 0 }
    foreach name $gated { select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 1 }
    foreach name $gates { select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 3 }
    save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
}
gui::show $view false
