Cluster routing with the east column's edge band closed
=======================================================

This record covers run ``2026-12-23-east-band``: a build of the base
revision from an empty build folder on a new machine, in a clean clone of
commit ``d644e43`` at 03:21 UTC, restarted at 03:27 UTC after commits
``d970eb8`` and ``b795ea1`` (below) as::

   make signoff NUM_CORES=14 SLICE_CORES=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

pinned to all 15 cores, with nothing else of weight beside it except
the CI trial below on five cores during the slice's stages. The clone
was fast-forwarded to ``292f6d4`` (the east band closed on every layer)
before the cluster's route stage, and to ``5d0fae0`` after that stage
had stopped on a missing variable (below). Each stage is keyed by the
content of its inputs, so only the cluster's route stage ran again.

What it set out to fix: in run ``2026-12-22-band-route`` the detailed
router stood at 45 violations after 9 passes, and 59 of the 62 after its
fifth pass lay in the 0.594 um bands between the slice abstract's M1-M6
obstruction and the east edge of slices 3 and 7, beside the east port
strip, mostly shorts against the M2, M4 and M6 obstructions that the
route stage puts there.

Changes in this run
-------------------

- ``d970eb8``: the slice's stages take their thread count from
  ``SLICE_CORES``, so that the cluster can run on 14 threads while the
  slice repeats, at 10 threads, the results whose views and figures are
  committed (a routed result repeats exactly only at a fixed thread
  count).
- ``b795ea1``: the project's checks (``make own-checks``) run beside the
  cluster's ``signoff run`` instead of after it.
- ``292f6d4``: a band whose edge faces standard-cell rows is closed on
  every layer that the abstract obstructs (M1 to M6), not only on the
  layers that run across it. On the base floorplan that is the east band
  of slices 3 and 7, and the obstructions go from 72 to 78. The bands
  beside the channels and the far bands are unchanged. The reason: a
  strip net that ran along the band on M3 or M5 could turn there only
  onto an obstructed layer.
- ``5d0fae0``: the first route stage with ``292f6d4`` stopped after 15 s,
  because the route stage does not see the floorplan's row-halo setting
  that the hook read (a probe of the floorplan database in a session
  that had the variable set had passed). The hook now looks for rows
  within a fixed 3 um of the band's edge.
- ``62d2b29``, after this run: M7 is obstructed over each band that faces
  rows (see the ECO below). It has not run through routing.

Base slice
----------

The slice's stages took 108 s (floorplan), 486, 135, 2,919 (routing),
148, 85 (abstract) and 82 s (extraction); the synthesis time was not
kept. Its whole ``signoff run`` gave::

   SIGNOFF PASS viu_slice-base: 29 passed; not applicable: lock, antenna, levels, faults, record

with the figures of the earlier runs (setup +17.151 ps at SS, hold
+11.081 ps, 35.259 mW, 157.09 mm of wire). The restart after the route
hook's fix ran that sign-off a second time, with the same verdict.

Base cluster up to the clock tree
---------------------------------

Synthesis took 170 s, the floorplan 111 s, placement 917 s and the clock
tree 704 s, now on 14 threads. The tree is as before to the digit that the
hook prints (slice insertion delay 193.1 ps from the slice's slow view,
slice clock pins at 262.3 ps, spine registers to 455.4 ps at SS,
placement estimate). The tree stage's repair added 1,317 hold buffers
(1,326 at 10 threads in run ``2026-12-22-band-route``).

Route stage
-----------

Global routing, repair included, took 26 min 44 s: 0 overflow after 5
extra passes, 883.8 mm, 597 buffers from slew and capacitance repair,
1,082 hold buffers (743 in the last run), setup +5.4 ps after repair, 73%
utilization (flow count).

Detailed routing took 96 min 45 s at a peak of 22.4 GB and ended after
49 passes (0 to 48) with 2 violations, 800.9 mm of wire. By pass:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9 to 11
     - 12 to 14
     - 15
     - 16 to 48
   * - this run
     - 24,466
     - 7,436
     - 6,198
     - 630
     - 102
     - 72
     - 32
     - 13
     - 13
     - 8
     - 7
     - 4
     - 2
   * - ``2026-12-22-band-route``
     - 23,861
     - 7,305
     - 6,426
     - 487
     - 83
     - 62
     - 62
     - 45
     - 45
     - not run
     -
     -
     -

The reports the router writes every five passes, sorted by place:

.. list-table::
   :header-rows: 1

   * - report
     - east edge of slices 3 and 7
     - spine
   * - after pass 5
     - 12, each against an obstruction (M2 1, M3 1, M4 2, M5 2, M6 6)
     - 60 between nets (M2 34, M3 23, V2 1, V3 2)
   * - after pass 10
     - 8, against obstructions
     - 0
   * - written at pass 15
     - 7, against obstructions
     - 0
   * - after pass 20 and the final report
     - 2, against the M6 obstruction
     - 0

The pass-5 report of the last run held 56 obstruction faults at that
edge; this one holds 12. Those left at passes 10 and 15 are of one kind:
a via stack from M7, the one layer over the slices, down to M4 or M2
inside the band (``net16814`` at x = 390.71 to 390.96 um, y = 168.7 um),
or an M6 wire end 5 nm from the obstruction's edge. The two that remain
are one fault counted twice, spacing and end-of-line spacing, of
``net16092``::

   violation type: Metal Spacing
       srcs: obstruction: ... net:net16092
       bbox = (390.9600, 84.9920) - (390.9650, 85.0240) on Layer M6

``net16092`` runs from a placement buffer in the strip (x = 405.1 um,
y = 65.9 um) to an inverter in the spine (x = 367.1 um, y = 90.5 um). Its
M6 wire ends 5 nm east of slice 7's east edge, 4.6 um below the slice's
corner on the spine side. So closing the band keeps the strip's nets out
of it, and what is left are nets that come down from M7 at the slice's
edge.

.. image:: images/viu_cluster_route_east_band.png
   :width: 600
   :alt: viu_cluster after its route stage in run 2026-12-23-east-band

*The cluster after the route stage and the finish stage (the flow's
routing picture, scaled down with ImageMagick ``convert``). The one fault
left is marked at the east edge of slice 7, near its corner by the
spine.*

The flow's own report after the finish stage, on its own extraction:
setup -62.1 ps at SS, TNS -557.3 ps (-76.7 and -1,111 ps in run
``2026-12-21-clean-signoff``).

ECO
---

The sign-off extraction of the routed cluster took 258 s. The ECO
(``flow/scripts/eco.tcl`` on that extraction) read setup -62.1 ps and
hold +11.5 ps at SS, setup +296.9 ps and hold -3.9 ps at FF, with 22
setup and 4 hold endpoints below zero. It sized up 39 drivers for slew,
added 46 cells and resized 89 (+8.84 um2), and routed 218 nets again, one
of them ``net16092``, named in the route stage's report. Its detailed
routing took 2,442 s over 48 passes: 2,098 violations after the first,
then 136, 87, 4 and 4, 2 from pass 5 to pass 44, and 1 from pass 45 to
the last. The ECO then
stopped, as it must with a violation left, and wrote
``6_eco-failed.odb``. The one left is again ``net16092``::

   violation type: Short
       srcs: obstruction: ... net:net16092
       bbox = (390.9010, 71.2960) - (390.9600, 71.3280) on Layer M6

So routed again from scratch, the net still climbed to M7 at slice 7's
edge, and this time its M6 lay inside the band. The ECO's timing after
repair was not reported, since the stage stopped before that report.

The route stage's routing of ``net16092`` (read from ``5_2_route.odb``):
M3 up the first track outside slice 7 (x = 391.005 um) from y = 64.4 to
80.5 um, M5 (x = 391.068 um) to y = 85.0 um, a short M6 step west, then
M7 on the first track outside the slice (x = 390.992 um) up to the spine
at y = 90.5 um, and M6 west along the spine. M7 is the only layer over the
slices, and the strip's corner beside the spine is the most crowded part
of the east side, so the router climbed to M7 at the edge. Commit
``62d2b29`` therefore obstructs M7 over each band that faces rows, from
the band's inner edge to half an M7 pitch beyond the slice's edge
(x = 390.366 to 390.992 um), which closes the M7 tracks over the band and
the first one outside it; the nearest open M7 track is then 96 nm beyond
the edge. A probe of the floorplan database printed the two M7
obstructions. In the route stage's database, ``net16092`` is the only net
with M7 wire over that span of either band, so the change takes capacity
from no other routed net. It has not been through a route stage. A
detailed-routing probe of the ECO's database with these obstructions in
place (the band obstructions replaced, the router run again on 14
threads) counted 2 violations after its first pass, with the ECO's fault
already in the database; it was still in its second pass when this
record was written, and it ends with the session.

A first version of that change (not committed) stopped M2, M4 and M6 one
pitch short of the slice's edge instead. A detailed-routing probe of the
ECO's database with it (the band obstructions replaced, the router run
again) still counted 2 violations after its first pass; the probe was
stopped during its second pass, before it had written a report.
Since the ECO's last fault lay inside the band under an M7 track, that
version could not have removed it, and it was dropped for the M7 one.

Project's checks, and what was not run
--------------------------------------

The project's checks ran beside, as ``b795ea1`` has them, and passed
where their inputs existed: the slice's scan shift (4 chains, 894 shift
cycles), the floorplan check of both levels (20 and 22 checks, 0 failed,
the cluster's chains at 404 to 405 flip-flops against the slice's 414 to
415) and the slice's floorplan targets at every corner. The cluster's
scan shift, flat timing and floorplan targets failed on their missing
inputs (the ECO's ``6_final.v``, ``.spef`` and ``.odb``), as they must.

Not run: the cluster's hand-off views and its ``signoff run`` (the ECO
failed), ``make scalar-ports``, the narrow revision, and a global or
detailed routing with commit ``62d2b29``.

CI (``.ci/run``) on a clean clone of ``205a658`` (the tree of ``292f6d4``)
with an empty HOME passed in 2,456 s on five cores, beside the slice's
stages. The later commits change only the cluster's route hook, which CI
does not run, documents and this record.
