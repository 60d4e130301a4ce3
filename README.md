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

<img src="runs/images/viu_cluster_route_m7_band.png" width="560" alt="viu_cluster after routing and its timing ECO: eight slices in two rows of four, the spine between them, the east port strip at the right">

*viu_cluster after detailed routing and its timing ECO, 407.7 x 250.56 um (run `2026-12-23-m7-band`, the flow's final routing picture).*

## Status

The design at the current commit is **not signed off**. The slice is signed
off in the base outline; the rebuilt cluster's whole sign-off run fails on
two items, and the narrow revision is in progress.

- `viu_slice`, base revision: **SIGNOFF PASS** in `make signoff` from a
  clean clone of `d644e43` on a new machine, restarted at `b795ea1` (run
  `2026-12-23-east-band`; no commit between them and the current one
  touches the slice), with every figure equal to `runs/signoff.csv`, as
  in runs `2026-12-22-band-route` and the clean checkouts of `c51482c` and
  `b122a52` before it, and again in run `2026-12-23-m7-band`. Its LEF
  and Liberty views are committed under `views/` and compared by
  sign-off's `rebuilt` check. The cluster's LEF, Liberty views and east
  pin order from run `2026-12-23-m7-band` are committed there too, the
  Liberty views from its second ECO; that run's sign-off started before
  they were listed, and `signoff run --only rebuilt` on the second ECO's
  hand-off passed on all five.
- `viu_cluster`, base revision, run `2026-12-23-m7-band` (the build of
  run `2026-12-23-east-band` continued at commit `e8e7934`): detailed
  routing ended with 0 violations after 10 passes, with M7 closed over the
  east bands (commit `62d2b29`), and the ECO routed clean with setup
  +11.3 ps and hold +13.9 ps at SS on its own extraction. Its whole
  `signoff run` gave **SIGNOFF FAIL** on two checks, every other check
  passing: `electrical`, seven loads of one net at up to 360.6 ps against
  the 320 ps slew limit, the net of a buffer that the ECO had sized up and
  so routed again; and `clocks`, one issue-port register clocked 70.6 ps
  before the port registers' mean at SS against a bound of 55.6 ps. The
  project's scan shift (45 chains) and flat timing (every mode and corner)
  passed on it, and its floorplan targets failed at SS on the issue-port
  group, 64.5 ps off the mean. Commit `dc33348` gives the ECO a step
  that delays such a register. The ECO run again with it routed clean,
  and `signoff run --only clocks,electrical` on it passed `clocks` (worst
  port register 46.3 ps from the mean at SS) and still failed
  `electrical` on the same net at 372.9 ps
  (`runs/2026-12-23-m7-band.rst`).
- `viu_cluster`, the clean checkout of `b122a52` (north pins before commit
  `6cd4e9d`): **SIGNOFF FAIL** on six pins over the 320 ps slew limit at
  SS, every other check and every own check passing
  (`runs/2026-12-21-clean-signoff.rst`). The ECO now sizes up the drivers
  of such nets, including scan flip-flops within their own family
  (commits `2afc3cd`, `7b5177f`); that ECO has not yet run to the end on a
  build.
- `viu_cluster`, base revision, first clock tree and four spine chains:
  **SIGNOFF PASS** at commit `af76e87` (run `2026-12-20-cluster-eco-3`).
  Most cluster figures in the table below are from that run.
- Narrow revision: the narrow slice, laid out again from the base netlist
  in run `2026-12-22-band-route`, gives **SIGNOFF OPEN** with 29 checks
  passed, `rebuilt` and `frozen` among them, and every figure equal to
  `runs/signoff.csv`; it is open only on the locked `width_um` goal, which
  sign-off does not measure (`signoff/pending`). Setup +21.3 ps at SS, hold
  +14.5 ps at FF, 55.7% of the narrow core. The narrow cluster is placed
  with its clock tree; a global-route probe of it with the band
  obstructions ends without overflow. It has not been routed: its route
  stage waits for the base cluster's.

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
| core clock, cluster | 1.111 ns | setup +10.6 ps at SS; hold +14.8 ps (SS), +10.9 ps (TT), +8.5 ps (FF), both modes | `signoff run`, cluster `base_eco` |
| scan shift clock | 10 ns | slice +7.6 ns setup; cluster +828 ps setup (its worst path is `rst_n`, held to one core period), hold as in the core clock | `signoff run`, both levels |
| port registers within 5% of the mean clock arrival | 55.6 ps | slice 10.6 ps, cluster 27.7 ps | `signoff run`, both levels |
| int8 multiply-accumulates a cycle | at least 60 | 64.0 | bench `+test=workload` |
| operations a cycle | at least 1.9 | 2.0 | bench `+test=workload` |
| dot-product latency | at most 7 cycles | 6 | bench `+test=workload` |
| dependent accumulates back to back | every cycle | 623 bundles in 623 cycles | bench `+test=workload` |
| slice utilization, narrow outline | 56% | 55.8% of the narrow core from the routed base slice (51.9% of the base core) | `scripts/floorplan_targets.sh` |
| channels between slices | at most 10 um | 4.032 um, six equal channels | `scripts/floorplan_targets.sh` |
| SLVT share of cells | at most 28% per level | slice 0.3% (79 cells), cluster 0.5% (253 cells) | `scripts/floorplan_targets.sh` |
| slice cells | 52,000 | 22,215 logic cells, 26,651 placed | `signoff run`, slice `base` |
| cluster cells | 34,000 | 31,590 logic cells, 49,860 placed | `signoff run`, cluster `base_eco` |
| static IR drop, slice | 0.75% | 0.72% (5.06 mV), fed at its M6 pins | `signoff run`, slice `base` |
| static IR drop, cluster | 2.25% | 1.33% (9.35 mV) at 291.4 mW, fed from the bumps | `signoff run`, cluster `base_eco` |
| power (TT, workload) | none | slice 35.3 mW, cluster 291.4 mW, 282.1 mW of it the eight slices | `signoff run`, both levels |
| line and branch coverage | 90% each | slice 100% and 100%, cluster 100% and 100% | `signoff run`, both levels |
| no control output unknown after reset (Icarus, four-state) | none unknown | passes, also with loads, operations and stores after power-up and mid-traffic resets; fails on the known-bad case | `make reset-xcheck` |
| scan shift through every chain | every chain | 4 slice chains and all 45 cluster chains pass on the routed netlists (run `2026-12-23-m7-band`) | `scripts/scan_shift.sh` |
| flat timing of the cluster | no miss | passes in both modes at every corner: setup +10.5 ps at SS, hold +7.5 ps at FF; the slices' flip-flops are clocked 10.5 to 12.8 ps after the spine's on average (run `2026-12-23-m7-band`) | `scripts/flat_timing.sh` |
| mutants caught | 85% of 30 and 70% of 20 in control | slice 100% and 75%, cluster 93.3% and 90% | `signoff run`, both levels |

The slice's figures are from run `2026-12-21-clean-signoff` (the clean
checkout of commit `b122a52`), which gave every figure of the earlier slice
runs again. The cluster's sign-off figures are from run
`2026-12-20-cluster-eco-3` (commit `af76e87`, four spine chains, first
clock tree), the last cluster with SIGNOFF PASS, and the scan shift and
flat timing rows from run `2026-12-23-m7-band` (commit `e8e7934`), whose
cluster failed sign-off on the two items above. See
`runs/2026-12-21-clean-signoff.rst`, `runs/2026-12-20-cluster-eco.rst` and
`runs/2026-12-20-wide-outline.rst`.
The cluster's DRC ran on the GDS with the slices merged, on 214 of the
die's 1,066 windows, as sign-off samples them.

Figures that pass through the register-file macros (their paths, power and
IR drop) rest on the macros' typical-only views with a 10% derate, and the
cluster's figures rest on the slice's abstract views, so both are estimates.

RTL freeze: the RTL is frozen at commit `0a7b936`. Every RTL change after it
names, in its commit message, the report, review or failing test that calls
for it. Coverage runs in CI with the test command.

CI (`.ci/run`) on a clean clone of commit `dbec36c` with an empty HOME
passed in 35 minutes, at low priority beside the cluster's sign-off run of
run `2026-12-23-m7-band`. Later commits change only the ECO script, which
CI does not run, documents and run records.

The four cluster mutants that survive (93.3% and 90% caught, above the
bars) change no output: one is proved equivalent, the other three only open
slice clock gates at extra edges whose values are never read
(`runs/2026-12-21-mutants.rst`).

Open:

- the base cluster's slew failure: one net whose driver the ECO sizes up
  is routed again on lower layers and reaches its far loads at 372.9 ps
  against 320 ps (run `2026-12-23-m7-band`). The early issue-port register
  is fixed by commit `dc33348`, which no whole sign-off run has yet shown.
  So a whole `make signoff` with SIGNOFF PASS at both levels is open. From an empty
  build folder that run takes about six hours on this machine (in run
  `2026-12-23-m7-band` the cluster's route stage took 2 h 20 min, its ECO
  55 min and its sign-off about an hour);
- the clock insertion delay (456 ps at SS against an aim of 400) and the
  hold cells (2,206 in the signed cluster of run `2026-12-23-m7-band`:
  1,317 from the tree stage, 846 from global routing and 43 from the ECO,
  against an aim of 1,000);
- the narrow revision at both levels, its hand-off views and the release.
  Its slice gives SIGNOFF OPEN again in run `2026-12-23-m7-band`; its
  cluster's global routing ended without overflow and its detailed
  routing was stopped, to give the base cluster's ECO the memory;
- the two rows of `signoff/pending`: the locked narrow limits bound a
  figure named `width_um`, which sign-off does not measure (it reports
  `die_width_um`), so the narrow width goal cannot pass as written.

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
| `make cluster-eco` | sign-off's extraction of the routed cluster (`signoff run --only parasitics`), then the timing ECO on it: clock balance, setup and hold repair and routing, into the variant `VARIANT_eco` |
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
