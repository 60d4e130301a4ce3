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
taller outline and is being routed; it has no whole `signoff run` yet. The
narrow revision has not been started. Every miss stands in `signoff/pending`
with its figure.

Figures below come from commit `0a7b936` (RTL and testbench) and, for the
layout, from the flow of commit `c02a6b3`, unless the table names another
run. The flow of later commits turns Yosys's FSM pass off
(`SYNTH_ARGS = -noabc -nofsm`), and no database of this README was built
with that setting yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, slice | 1.111 ns | setup +10.7 ps, hold +12.5 ps (SS), +1.7 ps (FF), sign-off's own extraction | `signoff run`, slice `r1` |
| core clock, cluster | 1.111 ns | +0.1 ps setup and +8.0 ps hold after the clock tree (flow estimate) | `2026-12-20-cluster-cts` |
| scan shift clock, slice | 10 ns | setup +7.6 ns; hold misses by 10.7 ps at FF on 141 input paths | `signoff run`, slice `r1` |
| int8 multiply-accumulates a cycle | at least 60 | 64.0 | bench `+test=workload` |
| operations a cycle | at least 1.9 | 2.0 | bench `+test=workload` |
| dot-product latency | at most 7 cycles | 6 | bench `+test=workload` |
| dependent accumulates back to back | every cycle | 623 bundles in 623 cycles | bench `+test=workload` |
| slice utilization, narrow outline | 56% | 58.4% of the narrow core from the routed base slice (54.2% of the base core) | `signoff run`, slice `r1` |
| channels between slices | at most 10 um | 4.032 um | `scripts/floorplan_targets.sh` on the trial placement |
| SLVT share of cells | at most 28% per level | slice 0.1% (36 cells), cluster under 0.1% | `scripts/floorplan_targets.sh` |
| slice cells | 52,000 | 22,325 logic cells | `signoff run`, slice `r1` |
| static IR drop, slice | 0.75% | 0.72% (5.05 mV), fed at its M6 pins | `signoff run`, slice `r1` |
| static IR drop, cluster | 2.25% | not run | |
| slice power (TT, workload) | none | 35.3 mW, of which 28.1 mW in the four register files | `signoff run`, slice `r1` |
| line and branch coverage | 90% each | slice 100% and 100%, cluster 100% and 99.8% | `make test` |
| no control output unknown after reset (Icarus, four-state) | none unknown | passes, also with loads, operations and stores after power-up and mid-traffic resets; fails on the known-bad case | `make reset-xcheck` |
| scan shift through every chain | every chain | 4 slice chains and 36 cluster chains pass on the trial netlists | `scripts/scan_shift.sh` |
| mutants caught | 85% of 30 and 70% of 20 in control | slice 100% and 75% in control | `signoff run`, slice `r1` |

The slice run `r1` is the first routed slice (commit `f027f47`'s clock tree,
then routing), signed off from a copy of its results. Its misses are the
scan-enable slew (81 pins over 320 ps), the shift-mode hold on input paths
(−10.7 ps), and ten registers that the FSM pass re-encoded (the `rtl`
check). The slice is being routed again with repair margins; see
`runs/2026-12-20-slice-route.rst`.

RTL freeze: the RTL is frozen at commit `0a7b936`. Every RTL change after it
names, in its commit message, the report, review or failing test that calls
for it. Coverage runs in CI with the test command.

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
