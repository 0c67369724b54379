# Commands of the layout tool's own that the stages of a metal-only change call by these names.

# METAL-ONLY ROUTING
# The nets of a change are routed in detail, and an antenna violation on them is cured by a bridge to
# a higher layer alone, since no diode or other cell may be added.
proc route_metal_change {bottom top report} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas -output_drc $report -verbose 1
}
