# Cluster sign-off

# The bump feed points are generated from the floorplan by
# scripts/bump_sources.tcl (make bumps).
include = ["signoff/viu_cluster.limits.toml", "signoff/viu_cluster-$outline.limits.toml", "signoff/viu_cluster-$outline.frozen.toml", "signoff/viu_cluster-$outline.bumps.toml"]
design = "designs/viu_cluster.json"
name = "viu_cluster-$variant"

# The cluster is read flat for DRC and LVS, about nine slices of layout, so
# every tool gets four times its usual time.
patience = 4

# slice_variant names the slice results that the cluster was built with
# (base_eco when the cluster took the slice's ECO views, SLICE_FROM=eco).
[vars]
variant = "base"
outline = "base"
slice_variant = "base"

[files]
synth = "build/flow/viu_cluster/results/asap7/viu_cluster/base/1_2_yosys.v"
odb = "build/flow/viu_cluster/results/asap7/viu_cluster/$variant/6_final.odb"
gds = "build/flow/viu_cluster/results/asap7/viu_cluster/$variant/6_final.gds"


[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "viu_slice"
lef = "build/flow/viu_slice/results/asap7/viu_slice/$slice_variant/viu_slice.lef"
gds = "build/flow/viu_slice/results/asap7/viu_slice/$slice_variant/6_final.gds"
lib = { slow = "build/flow/viu_slice/results/asap7/viu_slice/$slice_variant/viu_slice_slow.lib", typical = "build/flow/viu_slice/results/asap7/viu_slice/$slice_variant/viu_slice_typical.lib", fast = "build/flow/viu_slice/results/asap7/viu_slice/$slice_variant/viu_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/viu_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/viu_cluster/shift.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The four port flags are cleared by rst_n itself, so that no handshake or
# valid occurs while it is low. Their inputs stay low until the synchronized
# reset ends, so the clear is released while each flag already holds 0.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_sequencer.u_issue_port.issue_ready", "u_load_port.load_ready", "u_store_port.store_valid", "u_scalar_port.scalar_valid"]
modes = ["func"]
reason = "asynchronous clear of the four port flags, released while their inputs hold 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the core, released through the two-flop synchronizer"

# In the shift mode scan_enable is free, so rst_n's paths to the
# synchronizer and to the four flags are seen there too. rst_n is held high
# while the chains shift (Sarlat-VIU integration notes, Scan), and the
# structure of both schemes is checked in the functional mode above.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_sync.stage", "u_sequencer.u_issue_port.issue_ready", "u_load_port.load_ready", "u_store_port.store_valid", "u_scalar_port.scalar_valid"]
modes = ["shift"]
reason = "rst_n is held high during shift; the reset's schemes are checked in the functional mode"

# Committed abstract and east pin order
# The LEF, the Liberty of each corner and the east pin order that the core
# reads are committed under views/ and must equal what make handoff writes.
[[rebuilt]]
committed = "views/viu_cluster-$outline.lef"
built = "build/handoff/viu_cluster-$outline/viu_cluster.lef"

[[rebuilt]]
committed = "views/viu_cluster-${outline}_slow.lib"
built = "build/handoff/viu_cluster-$outline/viu_cluster_slow.lib"

[[rebuilt]]
committed = "views/viu_cluster-${outline}_typical.lib"
built = "build/handoff/viu_cluster-$outline/viu_cluster_typical.lib"

[[rebuilt]]
committed = "views/viu_cluster-${outline}_fast.lib"
built = "build/handoff/viu_cluster-$outline/viu_cluster_fast.lib"

[[rebuilt]]
committed = "views/viu_cluster-${outline}_east_pins.csv"
built = "build/handoff/viu_cluster-$outline/viu_cluster_east_pins.csv"
