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

<img src="runs/images/viu_cluster_route_fence_order.png" width="560" alt="viu_cluster after routing and its timing ECO: eight slices in two rows of four, the spine between them, the east port strip at the right">

*viu_cluster, base revision: after detailed routing and the timing ECO, 407.7 x 250.56 um (run `2026-12-25-fence-order`, the flow's final routing picture).*

## Status

The base revision is **signed off** at both levels from a build in an
empty build folder (run `2026-12-25-fence-order`), with the figures of
that build recorded in `runs/signoff.csv`. The narrow revision's SIGNOFF
PASS at both levels is of a narrow cluster that the present flow no
longer builds (below, and Open).

- `viu_slice`, base revision: **SIGNOFF PASS** in `make signoff` from a
  clean clone of `51058b8` on this machine, 31 checks passed with
  `record` comparing 18 of 18 figures (run `2026-12-25-fence-order`).
  Every figure equals `runs/signoff.csv`, as in every clean build since
  `b122a52`, and the hand-off LEF and Liberty views are byte for byte the
  committed ones under `views/`, which sign-off's `rebuilt` check
  compares. Built at 4 threads instead of 10, the routed slice is the
  same database.
- `viu_cluster`, base revision: **SIGNOFF PASS** (run
  `2026-12-25-fence-order`, commit `28dc20e`): every stage from
  synthesis in an empty build folder, routed with 0 violations (801.5 mm),
  and the timing ECO, whose first round balances the routed clock tree
  and repairs slew, port skew, setup and hold on sign-off's extraction
  (96 cells added, 49 resized) and whose second round found nothing to
  repair. Setup +14.8 ps at SS, hold +8.0 ps at FF, port skew 34.9 ps
  against 55.6 ps, worst slew 283.4 ps against 320 ps, DRC 0, IR drop
  1.335%. The whole `signoff run` of `make signoff` failed only on
  `rebuilt`, against the Liberty views of the earlier layout; this run's
  views are committed, `rebuilt` passes 5 of 5 with them, and a whole
  `signoff run` with them and with the recorded figures then gave
  SIGNOFF PASS with 32 checks passed, `record` comparing 19 of 19. The
  project's own checks (scan shift, flat timing, floorplan targets and
  check, scan-enable paths, reset flags) all pass on it.
- Narrow revision: the narrow slice gives **SIGNOFF PASS** with 30
  checks passed and the narrow cluster **SIGNOFF PASS** with 31 (run
  `2026-12-24-narrow-width`, at commit `042b045`, on the narrow slice
  of run `2026-12-23-scan-reset` and the narrow cluster of run
  `2026-12-24-eco-rounds`), and both pass with `--release` too. The
  slice: setup +21.3 ps at SS, hold +14.5 ps at FF, 55.7% of the
  narrow core, die 87.984 um wide against the 87.985 um goal. The
  cluster, routed with 0 violations and through the two-round ECO: setup
  +20.2 ps at SS, hold +4.7 ps at FF, port skew 33.8 ps, IR drop 1.60%,
  DRC 0, die 379.161 um wide (93.0% of the base) against the
  379.161 um goal. The narrow slice's flow is unchanged since. The
  cluster's flow now adds each port fence's flip-flops in name order
  (commit `a935692`), and with it a build of the narrow cluster gives
  another layout than the one these figures and the committed narrow
  cluster views are of; that build has not been run.

The rebuilt cluster against the first tree, at the clock tree stage
(placement estimates, SS unless named; run `2026-12-21-cluster-clock`):

| figure | first tree | rebuilt |
|---|---|---|
| spine registers' clock arrival (insertion delay), SS / FF | 559.5 / 333.3 ps | 456.0 / 283.1 ps |
| slice clock pins, SS | 367.1 ps | 261.4 ps |
| input and output port registers against their mean, SS | within 14.1 ps | inputs about 24 ps before, outputs about 31 ps after |
| hold buffers from the tree stage's repair | 5,653 | 1,546 |
| hold buffers in the routed cluster before its ECO | 6,848 | 2,575 |
| clock power, SS / FF | 4.69 / 7.72 mW | 4.56 / 7.51 mW |

The aims were under 400 ps and fewer than 1,000 hold buffers. What limits
both is in the run record: the slice's own insertion delay (193 ps) after
about 370 um of repeated clock wire to the latest slice column, and the
load-data inputs and scan steps between clock-gate units that still need one
hold cell each.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, slice | 1.111 ns | setup +17.2 ps at SS; hold +11.1 ps at FF in both modes | `signoff run`, slice `base` |
| core clock, cluster | 1.111 ns | setup +14.8 ps at SS; hold +19.5 ps (SS), +15.1 ps (TT), +8.0 ps (FF), both modes | `signoff run`, cluster `base_eco` |
| scan shift clock, `scan_enable` free | 10 ns | slice +7,088 ps setup (a scan-enable path); cluster +846 ps setup (its worst path is `rst_n`, held to one core period), hold as in the core clock | `signoff run`, both levels |
| port registers within 5% of the mean clock arrival | 55.6 ps | slice 10.6 ps, cluster 34.9 ps | `signoff run`, both levels |
| int8 multiply-accumulates a cycle | at least 60 | 64.0 | bench `+test=workload` |
| operations a cycle | at least 1.9 | 2.0 | bench `+test=workload` |
| dot-product latency | at most 7 cycles | 6 | bench `+test=workload` |
| dependent accumulates back to back | every cycle | 623 bundles in 623 cycles | bench `+test=workload` |
| slice utilization, narrow outline | 56% | 55.8% of the narrow core from the routed base slice (51.9% of the base core) | `scripts/floorplan_targets.sh` |
| channels between slices | at most 10 um | 4.032 um, six equal channels | `scripts/floorplan_targets.sh` |
| SLVT share of cells | at most 28% per level | slice 0.3% (79 cells), cluster 0.7% (318 cells) | `scripts/floorplan_targets.sh` |
| slice cells | 52,000 | 22,215 logic cells, 26,651 placed | `signoff run`, slice `base` |
| cluster cells | 34,000 | 31,590 logic cells; 45,394 standard cells without taps, fill and decap | `signoff run`, cluster `base_eco`; `scripts/floorplan_targets.sh` |
| static IR drop, slice | 0.75% | 0.72% (5.06 mV), fed at its M6 pins | `signoff run`, slice `base` |
| static IR drop, cluster | 2.25% | 1.335% (9.34 mV) at 291.4 mW, fed from the bumps | `signoff run`, cluster `base_eco` |
| power (TT, workload) | none | slice 35.3 mW, cluster 291.4 mW, 282.1 mW of it the eight slices | `signoff run`, both levels |
| line and branch coverage | 90% each | slice 100% and 100%, cluster 100% and 100% | `signoff run`, both levels |
| no control output unknown after reset (Icarus, four-state) | none unknown | passes, also with loads, operations and stores after power-up and mid-traffic resets; fails on the known-bad case | `make reset-xcheck` |
| scan shift through every chain | every chain | 4 slice chains and all 45 cluster chains pass on the routed netlists | `scripts/scan_shift.sh` |
| scan-enable paths at every scan-enable pin and clock-gate test enable | no miss, 2 ns outside at 10 ns | slice: 1,662 pins, setup +7,088.0 ps (SS), hold +20.8 ps (FF); cluster: 5,293 pins, setup +4,191.9 ps (SS), hold +22.8 ps (FF) | `make scan-enable` |
| port flags low one period after `rst_n` falls | one period less each output's budget | worst `load_ready`, at its pin 469.5 ps after `rst_n` at SS, slack +141.5 ps | `make reset-flags` |
| flat timing of the cluster | no miss | passes in both modes at every corner, `scan_enable` free in shift: setup +14.8 ps at SS, hold +8.0 ps at FF; the slices' flip-flops are clocked 1.6 to 3.5 ps after the spine's on average | `scripts/flat_timing.sh` |
| mutants caught | 85% of 30 and 70% of 20 in control | slice 100% and 75%, cluster 93.3% and 90% | `signoff run`, both levels |

The slice's figures are from run `2026-12-21-clean-signoff` (the clean
checkout of commit `b122a52`); every slice build since, the last in run
`2026-12-25-fence-order`, gave them again. The cluster's figures, and the
rows of the project's own checks, are from run `2026-12-25-fence-order`
(every stage in an empty build folder; cluster flow of commit `a935692`,
ECO of commit `28dc20e`). See `runs/2026-12-25-fence-order.rst`,
`runs/2026-12-21-clean-signoff.rst` and `runs/2026-12-20-wide-outline.rst`.
The cluster's DRC ran on the GDS with the slices merged, on 214 of the
die's 1,066 windows, as sign-off samples them.

Figures that pass through the register-file macros (their paths, power and
IR drop) rest on the macros' typical-only views with a 10% derate, and the
cluster's figures rest on the slice's abstract views, so both are estimates.

RTL freeze: the RTL is frozen at commit `0a7b936`. Every RTL change after it
names, in its commit message, the report, review or failing test that calls
for it. Coverage runs in CI with the test command.

CI (`.ci/run`) on a clean clone of commit `28dc20e` with an empty HOME
passed in 43 minutes, beside the flow runs of run
`2026-12-25-fence-order` at a lower priority. Later commits change only
the committed cluster views, the recorded figures, this README and the
run records, none of which CI reads.

The four cluster mutants that survive (93.3% and 90% caught, above the
bars) change no output: one is proved equivalent, the other three only open
slice clock gates at extra edges whose values are never read
(`runs/2026-12-21-mutants.rst`).

Open:

- the narrow cluster at the present flow: its port fences now take their
  flip-flops in name order (commit `a935692`), so a build of it gives a
  layout other than the one of run `2026-12-24-eco-rounds`, whose figures
  `runs/signoff.csv` holds and whose views are committed. That build, its
  ECO and its sign-off have not been run; until they are, `make signoff
  REVISIONS=narrow` is expected to fail `record` and `rebuilt` on the
  narrow cluster;
- repeatability of the cluster's detailed routing, ECO and sign-off: in
  run `2026-12-25-fence-order` two builds of the cluster gave the same
  databases through global routing, at 14 threads and at 4, but only one
  build was routed. The slice's routing gave the same database at 4 and
  at 10 threads;
- hold at FF is thin: +8.0 ps on the base cluster (a scan input of the
  crossbar's return registers) and +4.7 ps on the narrow one;
- the clock insertion delay (the flip-flops' mean 464.8 ps at SS after
  the ECO's balance, against an aim of 400) and the hold cells (aim
  1,000; the tree stage adds 1,326 and global routing 1,230 more);
- the base revision has had no `--release` run.

The run records are in `runs/`.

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
| `make cluster-eco` | sign-off's extraction of the routed cluster (`signoff run --only parasitics`), then the timing ECO on it in two to four rounds, into the variant `VARIANT_eco`: clock balance, slew, port-skew, setup and hold repair and routing, then slew, hold and setup repair and routing on the round before's routed result and its extraction; a third and fourth round run only while a pin stays over the ECO's 290 ps slew limit |
| `make slice-eco` | the same ECO for the slice (`ECO_PARASITICS` names a folder of sign-off's SS and FF extraction); `SLICE_FROM=eco` builds the cluster with the slice's ECO result |
| `make signoff` | every level to GDS, the cluster's ECO, the full `signoff run` of the slice and then of the cluster, and the project's own checks (hours) |
| `make scan-shift` | the scan shift simulation through every chain of both levels, and its known-bad case |
| `make flat-timing` | flat timing of the cluster with both levels' netlists and parasitics, every mode and corner, and its known-bad case |
| `make scalar-ports` | timing, placement and routing of the 73 scalar result outputs at every corner from the routed cluster and sign-off's extraction, with the tables of the specification's Scalar result port section, and its known-bad case |
| `make floorplan-targets` | slice utilization in both outlines, channel widths, SLVT share and clock arrival at the port-register groups, and its known-bad case |
| `make scan-enable` | the scan enable's setup and hold paths in the shift mode, from the port to every scan flip-flop's scan-enable pin, every clock gate's test enable and (at the cluster) every slice's `scan_enable` pin, at both levels and every corner on sign-off's extraction, and its two known-bad cases |
| `make reset-flags` | the path from `rst_n` through the clear of `issue_ready`, `load_ready`, `store_valid` and `scalar_valid` to their pins, with the timer's clear arcs followed, against one period less each output's budget, at every corner on sign-off's extraction, and its known-bad case |
| `make docs` | HTML of the documents in `doc/` |

Set `NUM_CORES` (default 4) to pin the thread count of a flow run, and
`VARIANT=narrow` for the narrowed outline.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers, instruction set and ordering rules
- `doc/integration.rst`: notes for the core team
- `doc/design_review.rst`: the review table and the test or run that covers each finding
