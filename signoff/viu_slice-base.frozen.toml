# Frozen netlist, base slice
# The routed slice keeps the logic, ports and pin order of its placement.

[frozen]
start = "build/flow/viu_slice/results/asap7/viu_slice/base/3_place.odb"
keep = ["logic", "ports", "pin_order"]
