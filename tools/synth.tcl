set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef -library $lef }

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# DESIGN
read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$sources
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay as written, also where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# CLOCK GATING
# Where the make file names a gate cell, registers with an enable that no instantiated gate covers
# get gates of that cell, and the hints for the equivalence proof are written beside the stages.
set clock_gating [expr {[info exists ::env(CLOCK_GATE)] && $::env(CLOCK_GATE) ne ""}]
if {$clock_gating} {
    set_clock_gating -cells $::env(CLOCK_GATE) -not_behind_gates
}

# BUILD
synthesize -stages $out/stages
if {$clock_gating} {
    write_hints $out/hints
    write_register_record $out/registers.tsv
}
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells_flat.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
report_memories > $out/memories.txt
write_netlist -flat -paths $out/netlist.v
