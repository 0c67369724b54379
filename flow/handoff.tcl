source flow/settings.tcl

# CORNER
# Each corner is loaded in a session of its own. With both loaded, the fast model takes the slow
# corner's clock-to-output, which would hide hold misses at the chip level.
set corner $::env(CORNER)
set libraries [dict get [dict create slow $::env(LIBS) fast $::env(LIBS_FAST)] $corner]
define_corners $corner
foreach lib $libraries { read_liberty $lib }

read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The model is of functional operation, with scan_en and test_mode held at 0 by the constraints.
set top [[ord::get_db_block] getName]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# PARASITICS
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/${top}_$corner.spef
read_spef $handoff/${top}_$corner.spef
puts [format "HANDOFF %s setup %.3f ns hold %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# CLOCK LATENCY
# The hand-off constraints give the port budgets against the clock ports, so each corner's mean
# arrival at the registers is kept for them.
set latency [open $::env(HANDOFF_WORK)/latency_$corner.txt w]
foreach clock {core_clk reg_clk} {
    puts $latency [format "LATENCY %s %s %.3f" $clock $corner [mean_clock_arrival $clock]]
}
close $latency

# TIMING MODEL
# The library is named after the standard cells' own at this corner (ss_100C_1v60 at the slow one).
regsub {^.*__} [file rootname [file tail [lindex $libraries 0]]] {} condition
write_timing_model -corner $corner -library_name ${top}_$condition $handoff/${top}_$corner.lib

# The abstract and the netlists are the same at every corner, so only the slow session writes them.
if {$corner eq "slow"} {
    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

    # The abstract is read back, and must give the die and every pin of the block.
    read_lef -library $handoff/$top.lef
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} { error "handoff: $top.lef gives no $top" }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        error "handoff: $top.lef is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
    }
    set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
    set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
    if {$pins ne $ports} { error "handoff: $top.lef has [llength $pins] pins, the block [llength $ports] ports" }
    set micron [[ord::get_db] getDbuPerMicron]
    puts "HANDOFF abstract [llength $pins] pins, [expr {[$die dx] / double($micron)}] by [expr {[$die dy] / double($micron)}] um"

    # NETLISTS
    # Fill cells are left out. The first netlist has signals only, for timing with the parasitics
    # and for simulation, and leaves out the decap too. The second also joins every cell and memory
    # to VPWR and VGND, for LVS.
    write_verilog -remove_cells [concat $decap_cells $fill_cells] $handoff/$top.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/$top.pg.v
}
