# Frozen netlist, base cluster
# The ECO keeps the routed cluster's logic, ports and pins.

[frozen]
start = "build/flow/viu_cluster/results/asap7/viu_cluster/base/6_final.odb"
keep = ["logic", "ports", "pin_order", "pins"]
