# Frozen netlist, narrow slice
# The narrow slice is laid out from the base revision's netlist and keeps its
# logic, ports and pin order. Its spine-edge pins are spread over the
# narrower edge, so their shapes move.

[frozen]
start = "build/flow/viu_slice/results/asap7/viu_slice/base/6_final.odb"
keep = ["logic", "ports", "pin_order"]
