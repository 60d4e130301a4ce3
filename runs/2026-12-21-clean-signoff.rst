Clean-checkout build of the base revision at b122a52
====================================================

This record covers ``make signoff`` of the base revision from a clean clone
of commit ``b122a52`` (run ``2026-12-21-clean-signoff``), the first such run
with the rebuilt cluster clock, the thirteen spine scan chains and the ECO
changes of trials ``eco-2`` and ``eco-3``. It was started as::

   make signoff NUM_CORES=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

on a new machine with an empty build folder, so every stage ran from
synthesis. Two scratch builds of the narrow revision ran beside it at lower
priority (3 and 2 to 4 threads), which slowed its routing. The run had not
finished when this record was written: it is given here up to the stage
that it had reached, and what was not reached is listed at the end.

Slice
-----

Every slice stage ran once, and the slice's whole ``signoff run`` gave::

   SIGNOFF PASS viu_slice-base: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable outside the project's own checkout, ``rebuilt``
had no entries at this commit, and ``record`` wrote its 16 figures instead
of comparing them. They equal the committed ``runs/signoff.csv`` in every
digit, so the clean build reproduced the slice of run
``2026-12-20-slice-route-4`` exactly at 10 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 215
     - 22,215 logic cells
   * - floorplan, placement, clock tree
     - 113, 519, 188
     -
   * - routing
     - 2,776
     - 0 violations, 157.1 mm of wire
   * - finish and GDS, abstract, extraction
     - 197, 93, 111
     -

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, SS (func / shift)
     - +17.2 ps / +7.606 ns
   * - hold, FF / TT / SS (both modes)
     - +11.1 / +23.8 / +34.6 ps
   * - clock insertion delay, SS / TT / FF
     - 200.8 / 146.8 / 115.9 ps
   * - clock skew, port skew
     - 26.9 ps, 10.6 ps
   * - utilization of the base core
     - 51.9%
   * - placed cells
     - 26,651
   * - power (TT, workload)
     - 35.26 mW
   * - static IR drop
     - 0.72% (5.06 mV)

The slice's hand-off views (LEF and one Liberty view per corner) from this
build are committed under ``views/`` since commit ``4912fa9``.

Cluster
-------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 199
     -
   * - floorplan
     - 176
     -
   * - placement
     - 995
     - 13 spine chains of 404 and 405 flops, 713 to 1,323 um between stages
   * - clock tree
     - 820
     - 1,327 hold buffers (HB4xp67) at 1,364 endpoints
   * - global and detailed routing
     - 9,808
     - no overflow, 888.8 mm after global routing; 970 hold buffers
       (BUFx2) at 910 endpoints; 0 violations after 10 passes
       (24,281, 7,157, 6,126, 426, 93, 17, 8, 2, 2, 0)

The clock tree came out as in the trials of run
``2026-12-21-cluster-clock``: the slice insertion delay read from the new
slice view is 193.1 ps, the slice pins are placed at 262.9 ps and the spine
registers at 456.0 ps (placement estimate, SS), with the input port
registers 35 ps before and the output port registers 20 ps after that
target. The taps of the four slice columns lie within 5.2 ps of each other
(248.7 to 253.9 ps), and the 13 runs of port registers in the spine chains
were stitched again (220 steps toward a later clock before, 62 after).

Detailed routing took 131 minutes at 10 threads, against 70 minutes for the
same stage in an earlier build of the same scripts, because the scratch
builds shared the machine.

Narrow revision, scratch builds
-------------------------------

Two scratch clones of ``b122a52`` with the changes of commits ``a6c068d``
and ``d9486d8`` ran beside the clean build. They are not clean-checkout
runs, and their figures come from their own base builds (3 threads for the
slice), not from the run above.

The narrow slice, with its chains stitched in the base order before global
placement, came to 901, 1,719, 1,195 and 1,135 um between stages after
global placement, against 718, 736, 794 and 721 um at base in that clone.
Routed, sign-off's timing (``--only`` the timing checks) gave setup
+21.3 ps at SS in mode ``func`` and +7.656 ns in mode ``shift``, and hold
+41.6, +27.7 and +14.5 ps at SS, TT and FF in both modes. Sign-off's frozen
check against the base slice's routed database passed with logic, ports
and pin order unchanged (1,051 cells added, 1,077 removed and 715 resized,
all buffers and sizes), where the first narrow slice had failed it with
1,577 scan connections changed.

Global-route probes of the cluster (``global_route -allow_congestion`` on
the placed database with the flow's layer settings):

.. list-table::
   :header-rows: 1

   * - outline and setting
     - overflow
   * - narrow, M5 and M7 north pins (first narrow build)
     - 1,972
   * - narrow, every north pin on M7, M7 derated 0.25
     - 638 (M2 258, M3 259, M4 66, M5 50, M6 1, M7 4)
   * - narrow, M7 not derated
     - 601
   * - narrow, M7 not derated, global routing lent M8 without capacity
     - 94, all on M6; 866.2 mm
   * - base, the same scripts
     - 0; 867.0 mm

The router keeps half of the M7 tracks over a slice free for M7's wide
vias, so 73 pins on adjacent M7 tracks have about 32 tracks straight down
in the 4.6 um under them, and about 40 scalar nets turn sideways through the
slice's M6 blockage above slice 2. Spreading the pins over more tracks in
both outlines is the next step. No detailed routing with these scripts has
been run.

Later commits
-------------

Commits ``a6c068d`` and ``d9486d8`` came after this run. The first changes
only the narrow revision's flow. The second moves the 73 north pins onto
M7 tracks in both outlines and lends global routing M8, so the base cluster
must be built again from its floorplan for the next clean-checkout run.

Not reached
-----------

The cluster's ECO finished just before this record was committed. Read
with sign-off's extraction of the routed cluster it started from setup
-76.7 ps at SS (60 endpoints below zero) and hold +10.6 ps at SS and
+2.0 ps at FF. It resized 155 cells, added 33, routed 136 nets again (68 of
them without their non-default rule) in 2,745 s with 0 violations, and
ended at setup +19.4 ps at SS and hold +13.5 ps at SS and +6.7 ps at FF on
the routed result::

   eco: before slow setup -76.7 ps, hold 10.6 ps
   eco: detailed route took 2745 s, 0 violations
   eco: after slow setup 19.4 ps, hold 13.5 ps
   eco: after fast setup 289.6 ps, hold 6.7 ps

After the ECO, the cluster's hand-off views, its whole ``signoff run``, the own checks (scan
shift through every chain, flat timing, floorplan targets and the cluster
floorplan check) and the recording of the cluster's figures had not run.
The base revision is therefore not yet signed off from a clean checkout.

