# Sarlat-VIU

Sarlat-VIU is the 512-bit vector integer execution cluster of one core of a
client CPU. It takes decoded operations on a two-slot issue channel, load data
from the load-store unit, and returns store data and 64-bit scalar results.
Eight identical 64-bit slices (`viu_slice`, hardened once and placed eight
times) sit in two rows of four beside a horizontal spine that holds the issue
sequencer, the mask registers, the dword shuffle crossbar, the segmented
reduction tree and the port registers. Each slice holds its share of the 128
vector registers in four 64x64 register-file macros, a bypass network, four
16x16 multiplier arrays with per-lane carry-save trees, an add pipe and a
six-entry load queue. The target is ASAP7 at 900 MHz (1.111 ns at the SS
corner), first in the base outline and then in an outline 7% narrower.

<img src="runs/images/viu_cluster_route.png" width="560" alt="viu_cluster after routing: eight slices in two rows of four, the spine between them, the east port strip at the right">

*viu_cluster after detailed routing, 407.7 x 250.56 um (run `2026-12-20-cluster-route-3`).*

## Status

The design is **not signed off**. The RTL is frozen (see below).

- `viu_slice`, base revision: **SIGNOFF PASS**. The whole `signoff run`
  with `--record` (both modes, every check) passed on the slice routed in
  the 94.608 x 89.10 um outline, and wrote `runs/signoff.csv`.
- `viu_cluster`, base revision: routed to GDS and judged by a whole
  `signoff run`, which fails. The misses are setup (-80.8 ps at SS), hold
  (-13.8 to -16.3 ps), slew on 26 pins, static IR drop (4.53% against
  2.25%) and a cluster placed with the placed slice's abstract. Each stands
  in `signoff/pending` with its figure and cause.
- The narrow revision has not been started.

Figures come from commit `0a7b936` (RTL and testbench), from the slice flow
of commit `ffbe9c7`, and from the cluster flow of commit `711df9a`,
unless the table names another run. Before the cluster's final report, its
clock nets were renamed apart from their buffers by a one-off script on the
routed database (the clock hooks of `a3904f1` now name them so) and the
final-report hook of `a3904f1` was added. The whole cluster run judged a GDS
without the slices' layout. Its DRC and LVS were run again on the GDS
merged as commit `7774274` does, and both pass (DRC on a sample of 214 of
the die's 1,066 windows, LVS with the slices traced to their pins).

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, slice | 1.111 ns | setup +17.2 ps at SS; hold +11.1 ps at FF in both modes | `signoff run`, slice `base` |
| core clock, cluster | 1.111 ns | setup -80.8 ps at SS (194 endpoints); hold -13.8 ps (SS) to -16.3 ps (FF) | `signoff run`, cluster `base` |
| scan shift clock | 10 ns | slice +7.6 ns setup; cluster +756 ps setup (its worst path is `rst_n`, held to one core period), hold as in the core clock | `signoff run`, both levels |
| port registers within 5% of the mean clock arrival | 55.6 ps | slice 10.6 ps, cluster 16.8 ps | `signoff run`, both levels |
| int8 multiply-accumulates a cycle | at least 60 | 64.0 | bench `+test=workload` |
| operations a cycle | at least 1.9 | 2.0 | bench `+test=workload` |
| dot-product latency | at most 7 cycles | 6 | bench `+test=workload` |
| dependent accumulates back to back | every cycle | 623 bundles in 623 cycles | bench `+test=workload` |
| slice utilization, narrow outline | 56% | 55.8% of the narrow core from the routed base slice (51.9% of the base core) | `scripts/floorplan_targets.sh` |
| channels between slices | at most 10 um | 4.032 um, six equal channels | `scripts/floorplan_targets.sh` |
| SLVT share of cells | at most 28% per level | slice 0.3% (79 cells), cluster 0.3% (154 cells) | `scripts/floorplan_targets.sh` |
| slice cells | 52,000 | 22,215 logic cells, 26,651 placed | `signoff run`, slice `base` |
| cluster cells | 34,000 | 31,590 logic cells, 48,697 placed | `signoff run`, cluster `base` |
| static IR drop, slice | 0.75% | 0.72% (5.06 mV), fed at its M6 pins | `signoff run`, slice `base` |
| static IR drop, cluster | 2.25% | 4.53% on VSS, 2.96% on VDD, fed from the bumps | `signoff run`, cluster `base` |
| power (TT, workload) | none | slice 35.3 mW, cluster 291 mW, most of it in the register files | `signoff run`, both levels |
| line and branch coverage | 90% each | slice 100% and 100%, cluster 100% and 100% | `signoff run`, both levels |
| no control output unknown after reset (Icarus, four-state) | none unknown | passes, also with loads, operations and stores after power-up and mid-traffic resets; fails on the known-bad case | `make reset-xcheck` |
| scan shift through every chain | every chain | 4 slice chains and 36 cluster chains pass on the routed netlists | `scripts/scan_shift.sh` |
| flat timing of the cluster | no miss | setup -80.8 ps at SS, hold -13.8 to -16.3 ps, both modes, as sign-off's cluster run | `scripts/flat_timing.sh` |
| mutants caught | 85% of 30 and 70% of 20 in control | slice 100% and 75%, cluster 93.3% and 90% | `signoff run`, both levels |

The slice and cluster runs are `2026-12-20-slice-route-4` and
`2026-12-20-cluster-route-3`; see `runs/2026-12-20-wide-outline.rst`.

Figures that pass through the register-file macros (their paths, power and
IR drop) rest on the macros' typical-only views with a 10% derate, and the
cluster's figures rest on the slice's abstract views, so both are estimates.

RTL freeze: the RTL is frozen at commit `0a7b936`. Every RTL change after it
names, in its commit message, the report, review or failing test that calls
for it. Coverage runs in CI with the test command.

CI (`.ci/run`) on a clean clone of commit `d40a392` with an empty HOME
passed in 24 minutes. Later commits change only documents, records and
`signoff/pending`.

`make signoff` has not yet been run from a clean checkout. The timing ECO
stage (`make slice-eco`, `make cluster-eco`) has been run only on a copy of
an earlier slice routing, not on the cluster.

Open items, each with its figure, are in `signoff/pending`. The run records
are in `runs/`.

## Using it

The project needs these tools of the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and KLayout.
`scripts/install.sh` installs the Debian packages it also uses.

Test command (sign-off's lock, design, bench, coverage and mutant checks of
both levels, and the four-state reset check, as CI runs them):

    make test

Other targets:

| target | what it does |
|---|---|
| `make slice-place`, `make cluster-place` | synthesis, floorplan and placement of one level; every stage reruns only when its inputs' content changed |
| `make slice-abstract` | the slice's LEF and one Liberty view per corner |
| `make ci-flow` | slice placement, cluster synthesis, `signoff run --early` on both levels and the floorplan check |
| `make slice-final`, `make cluster-final` | each level through clock tree, routing, fill and GDS |
| `make slice-eco`, `make cluster-eco` | a timing ECO on the routed database, into the variant `VARIANT_eco` (`ECO_PARASITICS` names a folder of sign-off's SS and FF extraction); `SLICE_FROM=eco` builds the cluster with the slice's ECO result |
| `make signoff` | every level to GDS, the full `signoff run` of both levels, and the project's own checks (hours) |
| `make scan-shift` | the scan shift simulation through every chain of both levels, and its known-bad case |
| `make flat-timing` | flat timing of the cluster with both levels' netlists and parasitics, every mode and corner, and its known-bad case |
| `make floorplan-targets` | slice utilization in both outlines, channel widths, SLVT share and clock arrival at the port-register groups, and its known-bad case |
| `make docs` | HTML of the documents in `doc/` |

Set `NUM_CORES` (default 4) to pin the thread count of a flow run, and
`VARIANT=narrow` for the narrowed outline.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers, instruction set and ordering rules
- `doc/integration.rst`: notes for the core team
- `doc/design_review.rst`: the review table and the test or run that covers each finding
