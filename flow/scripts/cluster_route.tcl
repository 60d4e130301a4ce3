# Cluster global routing layers

# Derate M2 more and M4 and M6 less than the platform's flat 0.25. M2 also
# carries the rails and the pin access of the spine cells, while M4 and M6
# take the spine's long wires and lose tracks only to the M6 straps, which
# the router deducts by itself. The placer keeps the platform's setting from
# the floorplan, so that its congestion estimate stays the stricter one.
# M7 is not derated. Over a slice it is the only routing layer, the router
# already halves it there because M7's wide vias make it a transition layer
# above the slices' M6 blockage, and in the narrow outline the 73 scalar nets
# need every M7 track below their pins. M7 carries about 3% of the cluster's
# routing demand.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
puts "cluster_route: layer adjustments M2 0.40, M4 0.15, M6 0.10, M3 and M5 0.25, M7 none"

# Keep M7 open over the slices
# The global router closes the top routing layer over a block that obstructs
# the layer below it, so with M7 on top it treated M7 over every slice as
# blocked and sent the narrow outline's scalar nets sideways to the channels.
# It is given M8 as well, with no capacity, and cluster_route_post.tcl
# returns the signal layers to M2-M7 before the database is written.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
puts "cluster_route: signal layers $::env(MIN_ROUTING_LAYER)-M8 for global routing, M8 without capacity"

# Repair at global route with margins for the routed wires
# On the slice, routed wires raised a scan-enable branch's slew about 30%
# over its global-route estimate and took 8 ps from the fast-corner hold.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN) 15
