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

<img src="runs/images/viu_slice_route.png" width="420" alt="viu_slice after routing: four register-file macros along the outer edge, logic towards the port edge">

*viu_slice after detailed routing (run `2026-12-20-slice-route-2`, flow of commit `e46ae83`).*

## Status

The design is **not signed off**. The RTL is frozen (see below). The slice of
the base revision is routed, with a GDS and a whole `signoff run` in both
modes. The cluster of the base revision is placed and clock-tree built in a
taller outline (383.5 x 250.56 um) and routes globally without overflow;
its detailed routing, GDS and whole `signoff run` are not done yet. The
narrow revision has not been started. Every miss stands in `signoff/pending`
with its figure.

Figures below come from commit `0a7b936` (RTL and testbench) and, for the
layout, from the flow of commit `c02a6b3` (slice hooks of `e46ae83`),
unless the table names another run. The flow of later commits turns Yosys's FSM pass off
(`SYNTH_ARGS = -noabc -nofsm`), and no database of this README was built
with that setting yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, slice | 1.111 ns | setup +8.4 ps at SS; func hold +8.1 ps at FF; sign-off's own extraction | `signoff run`, slice `base` |
| core clock, cluster | 1.111 ns | +1.7 ps setup and +11.9 ps hold at global route (flow estimate); not yet timed by sign-off | `2026-12-20-cluster-route-2` |
| scan shift clock, slice | 10 ns | setup +7.6 ns; hold misses by 0.5 ps at FF on one input path | `signoff run`, slice `base` |
| port registers within 5% of the mean clock arrival | 55.6 ps | slice 24.8 ps (sign-off); cluster groups within 41 ps at SS (flow estimate after the tree) | `signoff run`, slice `base`; `2026-12-20-cluster-cts` |
| int8 multiply-accumulates a cycle | at least 60 | 64.0 | bench `+test=workload` |
| operations a cycle | at least 1.9 | 2.0 | bench `+test=workload` |
| dot-product latency | at most 7 cycles | 6 | bench `+test=workload` |
| dependent accumulates back to back | every cycle | 623 bundles in 623 cycles | bench `+test=workload` |
| slice utilization, narrow outline | 56% | 59.4% of the narrow core from the routed base slice (55.2% of the base core) | `scripts/floorplan_targets.sh` on slice `base` |
| channels between slices | at most 10 um | 4.032 um, six equal channels | `scripts/floorplan_targets.sh` on the cluster clock-tree database |
| SLVT share of cells | at most 28% per level | slice 0.3% (83 cells), cluster 0.3% (160 cells) | `scripts/floorplan_targets.sh` |
| slice cells | 52,000 | 22,325 logic cells | `signoff run`, slice `base` |
| static IR drop, slice | 0.75% | 0.72% (5.05 mV), fed at its M6 pins | `signoff run`, slice `base` |
| static IR drop, cluster | 2.25% | not run | |
| slice power (TT, workload) | none | 35.4 mW, of which about 28 mW in the four register files | `signoff run`, slice `base` |
| line and branch coverage | 90% each | slice 100% and 100%, cluster 100% and 99.8% | `make test` |
| no control output unknown after reset (Icarus, four-state) | none unknown | passes, also with loads, operations and stores after power-up and mid-traffic resets; fails on the known-bad case | `make reset-xcheck` |
| scan shift through every chain | every chain | 4 slice chains pass on the routed slice; 36 cluster chains pass on the placed trial netlist | `scripts/scan_shift.sh` |
| mutants caught | 85% of 30 and 70% of 20 in control | slice 100% and 75% in control | `signoff run`, slice `base` |

The slice run `base` is the whole `signoff run` of the routed slice (both
modes, every check). Its misses are the scan-enable slew (24 pins up to
338 ps at SS against 320 ps), one shift-mode hold miss of 0.5 ps, and ten
registers that Yosys's FSM pass re-encoded (the `rtl` check). DRC, LVS as
far as the kit allows, IR drop, power, gate-level simulation, equivalence,
crossings and clocks pass. The run read an earlier `signoff/pending`, so
its verdict also lists rows that no longer fail; the committed file holds
only the misses. See `runs/2026-12-20-slice-route.rst`.

Figures that pass through the register-file macros (their paths, power and
IR drop) rest on the macros' typical-only views with a 10% derate, and the
cluster's figures rest on the slice's abstract views, so both are estimates.

RTL freeze: the RTL is frozen at commit `0a7b936`. Every RTL change after it
names, in its commit message, the report, review or failing test that calls
for it. Coverage runs in CI with the test command.

CI (`.ci/run`) on a clean clone of commit `32111cf` with an empty HOME passed
in 47 minutes, on a machine also running the flows of both levels.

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
