# Cluster sign-off

# The bump feed points are generated from the floorplan by
# scripts/bump_sources.tcl (make bumps).
include = ["signoff/viu_cluster.limits.toml", "signoff/viu_cluster.bumps.toml"]
design = "designs/viu_cluster.json"
name = "viu_cluster-$variant"

# The cluster is read flat for DRC and LVS, about nine slices of layout, so
# every tool gets four times its usual time.
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/viu_cluster/results/asap7/viu_cluster/$variant/1_2_yosys.v"
odb = "build/flow/viu_cluster/results/asap7/viu_cluster/$variant/6_final.odb"
gds = "build/flow/viu_cluster/results/asap7/viu_cluster/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "viu_slice"
lef = "build/flow/viu_slice/results/asap7/viu_slice/$variant/viu_slice.lef"
gds = "build/flow/viu_slice/results/asap7/viu_slice/$variant/6_final.gds"
lib = { slow = "build/flow/viu_slice/results/asap7/viu_slice/$variant/viu_slice_slow.lib", typical = "build/flow/viu_slice/results/asap7/viu_slice/$variant/viu_slice_typical.lib", fast = "build/flow/viu_slice/results/asap7/viu_slice/$variant/viu_slice_fast.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from the core, released through the two-flop synchronizer"
