# Slice sign-off

include = ["signoff/viu_slice.limits.toml", "signoff/viu_slice-$outline.limits.toml", "signoff/viu_slice-$outline.frozen.toml"]
design = "designs/viu_slice.json"
name = "viu_slice-$variant"

# outline names the outline that the variant was laid out in (base or
# narrow), whose limits file is included.
[vars]
variant = "base"
outline = "base"

[files]
synth = "build/flow/viu_slice/results/asap7/viu_slice/base/1_2_yosys.v"
odb = "build/flow/viu_slice/results/asap7/viu_slice/$variant/6_final.odb"
gds = "build/flow/viu_slice/results/asap7/viu_slice/$variant/6_final.gds"


# Committed abstract
# The LEF and the Liberty of each corner that the cluster and the core read
# are committed under views/ and must equal what make handoff writes.
[[rebuilt]]
committed = "views/viu_slice-$outline.lef"
built = "build/handoff/viu_slice-$outline/viu_slice.lef"

[[rebuilt]]
committed = "views/viu_slice-${outline}_slow.lib"
built = "build/handoff/viu_slice-$outline/viu_slice_slow.lib"

[[rebuilt]]
committed = "views/viu_slice-${outline}_typical.lib"
built = "build/handoff/viu_slice-$outline/viu_slice_typical.lib"

[[rebuilt]]
committed = "views/viu_slice-${outline}_fast.lib"
built = "build/handoff/viu_slice-$outline/viu_slice_fast.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/viu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/viu_slice/shift.sdc"]

# Slice port budgets
# The spine drives every slice input from a flip-flop 100 to 200 um away and
# captures every slice output in a flip-flop; the budgets leave the slice
# 460 ps of each input cycle and 610 ps of each output cycle.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.65]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
