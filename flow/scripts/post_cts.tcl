# After the clock tree

# Port budgets count from the clock arrival that the tree gives, so the
# constraints are read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(VIU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result at both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
