# Cluster routing layers after global routing

# Return the signal layers to the flow's range
# cluster_route.tcl lent the global router M8, and detailed routing takes its
# layers from the database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "cluster_route_post: signal layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
