Clean-checkout build at c51482c, and the narrow slice
=====================================================

This record covers ``make signoff`` of the base revision from a clean clone
of commit ``c51482c`` (run ``2026-12-22-clean-signoff``), started as::

   make signoff NUM_CORES=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

on a new machine with an empty build folder, pinned to 10 of the 15 cores.
Every stage ran from synthesis. The narrow revision was built beside it in
the same build folder on the other five cores, at lower priority, with the
same ``NUM_CORES`` and ``SIGNOFF_CORES``. Each narrow part was started only
once the base stages that it reads were stamped, so that no base stage ran
twice at once.

An earlier clean clone, of commit ``7b5177f``, had reached the cluster's
detailed routing when its machine was replaced, and nothing of it is used
here. Its first invocation had been stopped by the kernel's out-of-memory
killer while a trial routing of the ECO ran beside the cluster's detailed
route (about 21 GB and 19 GB on a 47 GB machine). Commit ``e65f2ac`` makes
the cluster's routing and ECO stages of two revisions wait for each other,
so that ``make signoff REVISIONS="base narrow"`` cannot run two of them at
once.

The base slice is signed off and reproduces the recorded slice to the
digit. The base cluster was routed with 3 violations left. Four ECO
routings on that database, three of them with a fix that was then taken
out again, each left violations, and no cluster sign-off run exists for
this build (section `ECO routings of the base cluster`_).

Base slice
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan, placement, clock tree
     - 239, 111, 468, 142
   * - routing (0 overflow, 0 violations after 7 passes)
     - 2,717
   * - finish and GDS, abstract, extraction
     - 161, 94, 93

Its whole ``signoff run`` gave::

   SIGNOFF PASS viu_slice-base: 29 passed; not applicable: lock, antenna, levels, faults, record

``rebuilt`` passes against the views committed under ``views/``, and the 16
recorded figures equal ``runs/signoff.csv`` in every digit (setup
+17.151 ps at SS, hold +11.081 ps at FF, 35.259 mW, 157.09 mm of wire).

Base cluster
------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan
     - 199, 153
     -
   * - placement
     - 910
     - 72% utilization (flow count)
   * - clock tree
     - 676
     - 1,321 hold buffers at 1,300 endpoints; 670 input port buffers
   * - global routing
     - 1,362
     - 0 overflow after extra iterations, 883.1 mm; 602 buffers from
       slew and capacitance repair; setup +11.7 ps after repair; 843 hold
       buffers

The clock tree came out as in run ``2026-12-21-clean-signoff``: slice
insertion delay 193.1 ps from the slice's slow view, slice clock pins at
262.3 ps, spine registers at 455.4 ps (SS, placement estimate), input port
registers 35.0 ps before and output port registers 20.0 ps after that
target, and the four column taps within 3.7 ps of each other (248.6 to
252.3 ps).

   * - detailed routing (64 passes)
     - 10,721
     - 3 violations left, all M6 shorts at slice 3's east edge; 799.7 mm
       after the last pass
   * - finish and GDS, sign-off extraction
     - 587, 181
     -

Hold repair at global routing spent about 790 of its 843 buffers while one
scan input (``u_load_port.g_slice[1].push_data[48]``, ``SI``) stayed at
-0.55 ps, and then reached its 15 ps margin everywhere.

Detailed routing fell from 24,112 violations to 47 in five passes, as in
earlier builds, but then held at 8 for about fifty passes and ended the
stage's 64 passes with 3. The route stage took 12,114 s, against 9,808 s in
run ``2026-12-21-clean-signoff``. Every one of the last violations is an M6
short between a spine net and a supply pin or the obstruction of an
east-column slice, 0.6 to 0.8 um inside the slice's east edge::

   violation type: Short
       srcs: net:net16169 net:VSS
       bbox = (390.1970, 167.3600) - (390.3660, 167.3920) on Layer M6
   violation type: Short
       srcs: net:net14997 inst:u_slice_7
       bbox = (390.2610, 82.1760) - (390.3660, 82.2080) on Layer M6

The slice's abstract blocks M6 from x = 0.54 to 94.014 um of its 94.608 um
width, and its M6 supply pins end at 94.014 um. The band of 0.594 um between
the obstruction and the east edge is free, so the router drops vias there
for nets that run from the spine into the east port strip (placement buffers
and one store data register), and the M6 end of each via reaches the
obstruction and the supply pin. Slice 3 ends at x = 390.96 um, so the
obstruction edge lies at 390.366 um, where every short ends. The shorts
were diagnosed from the stage's reports and the slice's LEF; no fix was run.
Two are open: routing blockages over the free bands along each slice's east
and west edges in the cluster's route stage, which needs the cluster to be
routed again, or the same blockages with the wires of the shorted nets
removed in the ECO, ahead of its detailed route. The ECO as committed stops
when its routing leaves a violation.

ECO routings of the base cluster
--------------------------------

Every ECO below read the same routed database and sign-off's extraction of
it, and began the same way::

   eco: before slow setup -33.5 ps, hold 12.5 ps
   eco: before fast setup 305.3 ps, hold -4.9 ps
   eco: before setup endpoints under 0: 18, hold endpoints under 0: 8

It sized 28 drivers for slew (three of them load-port scan flip-flops,
SDFHx1 to SDFHx4, by commit ``7b5177f``), and repair then added 45 cells
and resized 83 (+7.52 um2). The runs differ only in what they routed again
around the slices' edges. Each was one ``make signoff`` (or, for the last,
``make VARIANT=base cluster-eco``) in the same clone, fast-forwarded to the
commit named, with the stages before the ECO taken from their stamps.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - nets routed again
     - router violations
   * - ``c51482c``
     - none
     - 197
     - 10,307 after the first pass, 2 and then 1 after 3,338 s; the ECO
       stopped as it must and wrote ``6_eco-failed.odb``
   * - ``d6d4137``
     - every free band at each slice's edges obstructed on M1 to M6, the
       layers that the abstract obstructs (144 obstructions), and the 122
       nets with wires in a band or named in the route stage's report
       routed again
     - 314
     - 10,307 after the first pass, 54 after 20 passes and unchanged for
       the last 3; stopped by hand
   * - ``1baf4bc``
     - as before, with every net within 0.3 um of a band
     - 418
     - 10,484 after the first pass, 87 after about 12 passes (76 shorts on
       M2 to M7); stopped by hand
   * - ``f5cce37``
     - the bands obstructed only on the layers that run across them (72
       obstructions: M2, M4, M6 in the west and east bands, M1, M3, M5 in
       the far-edge band), 190 nets
     - 382
     - 2,889 after the first pass, 77 after 11 passes (69 shorts, 67 of
       them on M2, M4 and M6); stopped by hand
   * - ``6a57018``
     - the obstructions taken out; the wires of the three nets in the
       route stage's report destroyed and routed again
     - 200
     - 2,322 after the first pass, 6 after five passes and unchanged to
       the 49th (the last table read: 4 M6 shorts); still running when
       this record was written

The first ECO routed none of the three shorted nets again. Its passes
repaired two of the shorts and kept the third, on ``net14997``, to the
end::

   violation type: Short
       srcs: net:net14997 inst:u_slice_7
       bbox = (390.2610, 83.4560) - (390.3660, 83.4880) on Layer M6

Read from its database, the net runs from ``place14998`` at the top of the
spine on M7 over slice 7 at x = 390.288 um, drops by a VIA67 onto an M6
stub from x = 390.272 to 390.508 um, and takes M5 down the free band to
the store data register in the east strip. The VIA67's M6 end lies inside
the obstruction, which ends at 390.366 um.

The band obstructions were meant to take the free tracks out of the global
router's capacity, so that no guide leads into a band. In each of the
three runs with them, the router fell to about 100 violations within six
passes and then stalled, far above the first ECO. The violations were
not located, because the router writes its report only at the end, and
all three runs were stopped before that. A count on the routed database
showed 119 nets with wires inside the bands and 104 more within 0.3 um of
one, mostly on the vertical layers of the 4 um channels between slices,
so the obstructions took tracks that the channels use. With that not
understood, the obstructions were taken out, and the ECO now routes again
only what the route stage's report names (200 nets in all), which is how it already
treats a pin without access. That ECO, started at 18:49 UTC, held at 6
violations, M6 shorts, so routing the named nets again does not cure the
cause either. The route stage itself still routes in the bands.

The base slice's whole ``signoff run`` ran again with the ECOs of
``d6d4137`` and ``f5cce37``, and gave SIGNOFF PASS with the same 29 checks
and figures both times.

Narrow slice
------------

The narrow slice is laid out from the base netlist, with its scan chains
stitched in the base order. Its stages took 22 s (the frozen netlist), 96,
434, 159, 4,793 (routing on five cores), 193 and 82 s. Its whole
``signoff run`` (``-D variant=narrow -D outline=narrow --record``) gave::

   SIGNOFF FAIL viu_slice-narrow (not signed off): 27 passed; failed: rebuilt; open: goals; not applicable: lock, antenna, levels, faults, record

``rebuilt`` failed because commit ``c51482c`` holds no narrow views:
``rebuilt.committed: there is no file views/viu_slice-narrow.lef``. The
views of this build are committed in ``5fdb8e7`` (``make VARIANT=narrow
slice-views`` from this build's hand-off folder), and ``signoff run
signoff/viu_slice.toml --only rebuilt -D variant=narrow -D outline=narrow``
then passed 4 of 4. ``goals`` is open only on the locked ``width_um`` goal,
which sign-off does not measure (``signoff/pending``). The die is
87.984 um wide, and ``die_area_um2`` (7,839.4 against 7,840) passes.
``frozen`` passed: logic, ports and pin order equal the base slice's.

The project's floorplan-target script on the routed narrow slice
(``TARGETS_LEVELS=viu_slice VARIANT=narrow scripts/floorplan_targets.sh``)
gave a utilization of 55.7% of the narrow core against 56%, 0.4% SLVT, and
a clock insertion delay of 225.6 / 165.1 / 130.5 ps at SS / TT / FF with
28.8 ps of skew (flow parasitics). The scan shift simulation and flat
timing of the narrow revision need its routed cluster and were not run.

Base and narrow slice, sign-off figures of this run unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - die
     - 94.608 x 89.10 um
     - 87.984 x 89.10 um
   * - utilization of the narrow core (floorplan-target script)
     - 55.8%
     - 55.7%
   * - setup at SS, ``func`` / ``shift``
     - +17.2 ps / +7.606 ns
     - +21.3 ps / +7.598 ns
   * - TNS at SS
     - 0
     - 0
   * - hold at SS / TT / FF, both modes
     - +34.6 / +23.8 / +11.1 ps
     - +41.6 / +27.7 / +14.5 ps
   * - global-route overflow (flow)
     - 0
     - 0
   * - router violations, by pass (flow)
     - 8,982 to 0 in 7 passes
     - 9,559 to 0 in 6 passes
   * - DRC
     - 0
     - 0
   * - placed cells
     - 26,651
     - 26,625
   * - hold buffers (``hold*`` cells in the final netlist)
     - 1,917
     - 1,799
   * - wire length
     - 157.1 mm
     - 159.8 mm
   * - clock insertion delay at SS / TT / FF
     - 200.8 / 146.8 / 115.9 ps
     - 225.6 / 165.1 / 130.5 ps
   * - clock skew, port skew
     - 26.9 ps, 10.6 ps
     - 28.8 ps, 13.8 ps
   * - power (TT, workload)
     - 35.26 mW
     - 35.38 mW
   * - static IR drop
     - 0.72% (5.06 mV)
     - 0.72% (5.06 mV)

The narrow slice's worst setup path is 4.2 ps better and its insertion
delay 24.8 ps longer. The tree builder gave the multiply pipe's gated
clock (413 sinks) three levels and 76 buffers in the narrow slice, against
two levels and 59 buffers at base; the other six clock nets kept their
levels. Whether that level alone explains the 24.8 ps was not examined. Its
views give the cluster a slice
insertion delay of 217.0 ps at SS, against 193.1 ps at base. The IR drop is
equal to the digit in both outlines; the cause was not examined.

Narrow cluster
--------------

The narrow cluster took the base netlist (23 s), floorplan (119 s), the
base chain order (3 s), placement (843 s, 72% utilization) and the clock
tree (956 s). The tree placed the slice pins at 247.0 ps and the spine
registers at 464.0 ps, 8.6 ps later than at base because of the slice's
longer insertion delay, with the taps within 3.7 ps (232.2 to 235.9 ps).
The tree stage inserted 1,191 hold buffers.

Its routing was held back, so that only one cluster detailed route ran at a
time. A global-route probe of its clock-tree database, in a scratch folder
with the flow's own command at 10 threads, ended with 0 overflow after
extra iterations, 868.7 mm of wire, 458 repair buffers, setup +1.1 ps after
repair (against +11.7 ps at base) and 923 hold buffers. Its detailed
routing, ECO and sign-off are the next work.

Not run
-------

The cluster sign-off of either revision, the own checks of the cluster
(scan shift, flat timing, floorplan targets of the cluster, the floorplan
check), ``make scalar-ports`` on this build and the narrow cluster's
detailed routing were not reached. The narrow cluster's routing waits for
the base ECO, since two cluster detailed routes do not fit in memory
together and the base comes first.
