source flow/settings.tcl
source flow/libs.tcl
read_db $::env(FLOW_DIR)/scan.odb
read_sdc $::env(SDC)

set_routing_layers -signal $signal_layers
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
# Tie cells get a site of room on each side, as beside some cells they break the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# READ CHANNELS
source flow/regions.tcl

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density
write_db $::env(FLOW_DIR)/global.odb

# SPARE CLUSTERS
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Scan-out and repair buffers arrive after the grid, so their supply pins are joined here.
global_connect

write_db $::env(FLOW_DIR)/placed.odb
write_def $::env(FLOW_DIR)/placed.def
write_verilog $::env(FLOW_DIR)/placed.v
