Cluster routing with the slices' edge bands obstructed
======================================================

This record covers run ``2026-12-22-band-route``: a build of the base
revision from an empty build folder on a new machine, in a clean clone of
commit ``001e422``, started at 20:57 UTC as::

   make signoff NUM_CORES=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

pinned to 10 of the 15 cores, with the narrow slice and the narrow cluster
up to its clock tree built beside it on the other five
(``make VARIANT=narrow ... slice-abstract slice-handoff``, then
``cluster-cts``, with the same ``NUM_CORES``), each started once the base
stages that it reads were stamped. The clone was fast-forwarded to later
commits of this run before the stages that read them: ``a94f784`` (the
route stage obstructs the slices' edge bands), ``01ebc50`` (the ECO's
router writes its report every five passes) and ``a0a7e3e`` (the band
obstructions stop at the corners). Each stage is keyed by the content of
its inputs, so only the cluster's route stage and those after it ran
again.

What it set out to fix: the route stage of run
``2026-12-22-clean-signoff`` ended with 3 M6 shorts where vias fell into
the 0.594 um band between the slice abstract's M1-M6 obstruction and the
east edge of slices 3 and 7, and no ECO routing on that database cleared
them (see that record).

Base slice
----------

The stages took 196 s (synthesis), 91, 405, 161, 2,680 (routing, 0
violations after 7 passes), 178, 73 (abstract) and 94 s (extraction). Its
whole ``signoff run`` gave::

   SIGNOFF PASS viu_slice-base: 29 passed; not applicable: lock, antenna, levels, faults, record

with every figure equal to the last runs (setup +17.151 ps at SS, hold
+11.081 ps at FF, 35.259 mW, 157.09 mm). ``rebuilt`` passed against the
views committed under ``views/``.

The route stage's report ``5_route_drc.rpt`` of the slice exists and is
empty when routing ends clean, so the ECO's reading of that report (commit
``6a57018``) finds no net to route again in that case.

Base cluster up to the clock tree
---------------------------------

Synthesis took 176 s, the floorplan 156 s, placement 938 s (72%
utilization, flow count) and the clock tree 653 s. The tree came out as in
run ``2026-12-22-clean-signoff``, to the digit: slice insertion delay
193.1 ps from the slice's slow view, slice clock pins at 262.3 ps, spine
registers at 455.4 ps (SS, placement estimate), input port registers
35.0 ps before and output port registers 20.0 ps after that target, 670
input port buffers and 1,326 hold buffers from the tree stage's repair.

First route stage: bands obstructed through the corners
--------------------------------------------------------

Commit ``a94f784`` obstructs, before global routing, each band between the
slice abstract's obstruction and the slice's edge on the layers that run
across it: M2, M4 and M6 in the west and east bands, over the slice's whole
height, and M1, M3 and M5 in the far-edge band (72 obstructions). A probe
of the floorplan database found no cluster supply wire inside any of them.

The global router needed all 30 extra passes and still left 14 overflows
on 5 edges, and the stage stopped with ``GRT-0116`` after 54 min 26 s. Its
last report (``congestion.rpt``; the per-pass reports show the same
kind)::

   violation type: Horizontal congestion
       srcs: net:net15898
       comment: capacity:0 usage:1 overflow:1
       bbox = (291.2700, 249.0900) - (291.8400, 249.6600) on Layer -
   violation type: Horizontal congestion
       srcs: net:scalar_data[19]
       comment: capacity:0 usage:1 overflow:1
       bbox = (192.6600, 242.8200) - (193.2300, 243.3900) on Layer -

Every overflow lay in the column of routing cells that holds a slice's east
or west edge, next to a channel, in the top 16 um of the north row. The
nets were scalar result nets and three spine nets (``net15892``,
``net15898``, ``net15904``) whose cells all lie in the spine's top rows
(y = 158.76 to 160.11 um, x = 169.3 to 293.7 um), up to 90 um below the
overflowing cells. So the router had sent them up a channel and along the
far edge of the north row's slices; this is read from the report's
coordinates, since the failed stage wrote no guides. In a two-pass probe
with the same hook (below), ``net15898`` stayed in the spine. The far band
keeps its horizontal tracks, and with the west and east bands closed up to
the slice's corner, those tracks end against obstructions at both ends,
so that a net along them can leave only upwards, into the 0.54 um strip
below the die's north edge.

Global-route probes
-------------------

Each probe read the clock-tree database of this build in a scratch
session, sourced the hook under test and ran ``global_route`` with
``-allow_congestion`` (no pin access step, no repair), with 2 threads.

.. list-table::
   :header-rows: 1

   * - bands obstructed
     - congestion passes
     - overflow
   * - none (the hook of ``001e422``)
     - 2
     - 20 (M2 4, M4 15, M6 1), reported on 6 cells, all in the spine
   * - M2, M4, M6 in the west and east bands through the corners; M1, M3,
       M5 in the far band (``a94f784``)
     - 2
     - 19 (M2 1, M4 17, M6 1), reported on 3 cells of the spine's top rows
       and 1 at slice 1's east edge below the die's north edge
   * - every layer that the abstract obstructs, in every band (144
       obstructions)
     - 2
     - about 200 edges, nearly all scalar result nets over slices 1 and 2
       within 10 um of the die's north edge
   * - M2, M4, M6 in the west and east bands, stopping at the
       obstruction's corners; none in the far band (48 obstructions)
     - 30
     - 0 after 4 extra passes, 882.6 mm
   * - as before, and M1, M3, M5 in the far band (72 obstructions,
       ``a0a7e3e``)
     - 30
     - 0 after 4 extra passes, 882.6 mm

With every layer closed in every band, the scalar result nets have only
the 0.54 um strip between the slices and the die's north edge for the
sideways steps from their pins, and overflow there. The last variant keeps
the corners open and closes every band on the layers that run across it
along the obstruction's own length, which is the case that produced the
shorts. It is committed as ``a0a7e3e``.

Second route stage
------------------

The route stage ran again at 23:58 UTC with ``a0a7e3e``. Global routing
took 22 min 2 s: 0 overflow after 5 extra passes, 883.3 mm, 570 buffers
from slew and capacitance repair, 743 hold buffers, setup +3.6 ps after
repair (against +11.7 ps in run ``2026-12-22-clean-signoff``), 73%
utilization (flow count). Detailed routing started at about 00:30 UTC.

Detailed routing left 23,861 violations after its first pass, then 7,305,
6,426, 487, 83, 62, 62, 45 and 45 after the ninth, at 02:35 UTC, when this
record was written; the stage was left running, and it ends with the
session. The report after the fifth pass (``5_route_drc.rpt-5.rpt``) holds
62 violations. 59 of them lie at the east edge of slices 3 and 7, at
x = 390.47 to 390.96 um, next to the east port strip: 56 are shorts or
spacing faults on M2, M4 and M6 between cluster nets (load port data,
placement buffers' nets and spine logic) and the new band obstructions,
and 3 are shorts between two nets on M3 and M5. At
slice 3 they lie at y = 163.0 to 179.5 um, at slice 7 at y = 68.8 to
87.1 um, that is within 19 um of the slices' corners on the spine side.
The other 3 are in the spine. A
typical one::

   violation type: Short
       srcs: obstruction:  obstruction:  obstruction:  net:u_load_port.port_data\[496\]
       bbox = (390.9550, 71.0010) - ... on Layer M2

So at the east edge of the east column the obstructions moved the fault
from via landings to wires over the band; the run does not show whether
the router clears them in its later passes. The west and east bands along
the 4 um channels and the far bands hold no violation in that report.

Narrow revision
---------------

The narrow slice took 17 s (the frozen netlist), 111, 2 (the base chain
order), 466, 145, 4,658 (routing on five cores), 190, 80 (abstract) and
107 s (extraction). Its ``signoff run`` (``-D variant=narrow -D
outline=narrow``, without ``--record``) gave:

   SIGNOFF OPEN viu_slice-narrow (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, faults

``rebuilt`` passed 4 of 4 against the narrow views committed under
``views/``, ``frozen`` 3 of 3 against the base slice, and ``record`` 18 of
18: every figure equals the one in ``runs/signoff.csv`` to the digit it
prints (setup +21.315 ps at SS, hold +14.487 ps, 35.375 mW, 159.78 mm of
wire).
``goals`` is open only on the locked ``width_um`` goal, which this sign-off
does not measure (``signoff/pending``).

The narrow cluster took 17 s (the base netlist), 137 s (floorplan), 2 s
(the base chain order), 769 s (placement) and 647 s (clock tree). Its
route stage waits for the base cluster's, since two cluster detailed routes
do not fit in memory together. The same global-route probe on its
clock-tree database, with the hook of ``a0a7e3e`` (72 band obstructions),
ended with 0 overflow after 9 extra passes and 864.1 mm; with the hook of
``001e422`` (no bands), 0 overflow after 10 extra passes and 870.0 mm.

Not run
-------

The end of the cluster's route stage (left running at 02:36 UTC), its
finish and GDS, the sign-off extraction, the ECO, the cluster's sign-off,
the hand-off views of either level, the own checks of either revision
(scan shift, flat timing, floorplan targets, floorplan check), ``make
scalar-ports`` and the narrow cluster's routing.
