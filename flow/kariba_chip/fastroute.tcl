# Global routing layers and capacity at the chip
# The reserve is 20% on Metal2 and 10% on Metal3 and Metal4, and 5% on Metal5. At the flow's 30%
# global routing ended 3 tracks over where the crossing's buses meet the lane 1 and lane 2 port
# edges, and at 20% on every layer the east channel's column just past the lanes' broadcast pins
# stayed 4 to 13 tracks over on Metal3 and Metal5: the S1 banks of lanes 1 and 2 lie along the
# channel, so that their 150 wires all turn into the pin span there. The whole chip uses about a
# tenth of the tracks, and Metal5 4% of its own.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
