# Frozen netlist, narrow cluster
# The narrow cluster is laid out from the base revision's netlist and keeps
# its logic, ports, pin order, and the pins of the west and north edges where
# the signed-off base has them. The east pins move with the east edge, which
# the narrow outline brings 28.539 um west.

[frozen]
start = "build/flow/viu_cluster/results/asap7/viu_cluster/base_eco/6_final.odb"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["load_*", "store_*"]
reason = "the east pins follow the east edge of the narrow outline"
