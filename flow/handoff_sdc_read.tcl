# The hand-off constraints are read alone, on the hand-off netlist, as chip integration would.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_DIR)/tsg_top.v
link_design tsg_top
read_sdc $::env(SDC)
puts "HANDOFF [file tail $::env(SDC)] read alone: [llength [all_clocks]] clocks"
check_setup -unconstrained_endpoints
