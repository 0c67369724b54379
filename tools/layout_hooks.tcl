# Options and commands of the layout tool's own that the flow's stages call by these names.

# WIRE ESTIMATES
# Estimates follow the extraction rules, so that the tree and the repairs see the wires that are
# extracted in the end.
proc wire_estimates {} { set_extraction_rules_file $::env(RCX_RULES) }

# CLOCK TREE
# The builder spends skew on setup slack unless a limit bounds it.
proc clock_tree_limits {max_skew sink_slew cluster_diameter} {
    return [list -max_skew $max_skew -max_sink_slew $sink_slew -sink_clustering_max_diameter $cluster_diameter]
}

# EXTRACTION
proc extract_for_timing {} { extract_parasitics -for_timing }

# Sign-off's rules for one corner: the maximum ones at the slow corner, the minimum ones at the fast.
proc extract_for_timing_with {rules} { extract_parasitics -for_timing -ext_model_file $rules }

# ROUTER CHECK
proc route_violations {report} { detailed_route -check_only -output_drc $report }

# REPAIR ON ROUTED WIRES
# Slew, load and timing on extracted wires, with the router and the extraction run again after
# each round and bad rounds undone.
proc repair_on_routes {hold_margin limit_margin} {
    repair_routed_timing -hold_margin $hold_margin \
        -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin]
}

# SETUP ECO
# Setup, slew and load on wires extracted with the given rules; hold was repaired before.
proc repair_setup_on_slow_wires {rules setup_margin limit_margin} {
    repair_routed_timing -skip_hold -skip_antennas -setup_margin $setup_margin -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin]
}
