# Cluster clock tree completion

# Balance the leaves, then repair with the tree's own arrivals
source $::env(VIU_FLOW_SCRIPTS)/cluster_clock_post.tcl
source $::env(VIU_FLOW_SCRIPTS)/post_cts.tcl
