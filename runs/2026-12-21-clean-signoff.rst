Clean-checkout build of the base revision at b122a52
====================================================

This record covers ``make signoff`` of the base revision from a clean clone
of commit ``b122a52`` (run ``2026-12-21-clean-signoff``), the first such run
with the rebuilt cluster clock, the thirteen spine scan chains and the ECO
changes of trials ``eco-2`` and ``eco-3``. It was started as::

   make signoff NUM_CORES=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

on a new machine with an empty build folder, so every stage ran from
synthesis. Two scratch builds of the narrow revision ran beside it at lower
priority (3 and 2 to 4 threads), which slowed its routing. The session
ended during the cluster's ECO. In the next session the same command was
run again in the same clone and build folder, and the content stamps kept
every finished stage, so the ECO ran again from its start and the rest
followed. Nothing was run by hand in between.

The slice is signed off. The cluster is not: its ``signoff run`` failed
``electrical`` on six pins over the slew limit at SS, and every other check
and every own check passed.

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
M7 tracks in both outlines and lends global routing M8, and commit
``6cd4e9d`` spreads those pins out, so the base cluster must be built again
from its floorplan for the next clean-checkout run.

Cluster ECO and sign-off
------------------------

The ECO ran again from its start in the second session and gave the same
result to the digit (155 resized, 33 added, 136 nets routed again, 0
violations)::

   eco: before slow setup -76.7 ps, hold 10.6 ps
   eco: detailed route took 2745 s, 0 violations
   eco: after slow setup 19.4 ps, hold 13.5 ps
   eco: after fast setup 289.6 ps, hold 6.7 ps

The stage took 4,023 s with its report and GDS. The cluster's hand-off
views were written, and its whole ``signoff run`` gave::

   FAIL  electrical   11 of 13 items passed, 242 s
   SIGNOFF FAIL viu_cluster-base_eco (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, faults, record

The two failed items are the slew at SS in both modes::

   slew/func/SS  6 pins over; worst _32126_/A 0.3455 ns (at most 0.32), _46014_/A 0.3405 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``viu_cluster-base_eco``)
     - value
   * - setup, SS (func / shift)
     - +19.4 ps / +860.6 ps
   * - hold, SS / TT / FF (both modes)
     - +13.5 / +14.2 / +6.1 ps
   * - clock arrival at the registers, SS / TT / FF
     - 439.5 / 334.7 / 275.1 ps
   * - clock skew, port skew
     - 94.4 ps, 42.2 ps
   * - placed cells, cell area
     - 45,059, 6,002.9 um2
   * - wire
     - 801.9 mm, 0 router violations, 0 DRC violations
   * - power (TT, workload), of which slices
     - 291.3 mW, 282.1 mW
   * - static IR drop
     - 1.33% (9.34 mV)
   * - mutants caught, control mutants
     - 93.3%, 90.0%

Cause of the slew failure
-------------------------

All six pins sit at the far end of long nets across the spine that the
flow's placement repair buffered: a BUFx3 at x = 311.9 um drives one
inverter at x = 185.3 um (126 um), another BUFx3 drives four cells 90 um
away, and a load-port flip-flop drives an inverter 46 um away. The flow
held them to the SDC's 240 ps on its own estimates, while sign-off's
extraction put them at 321 to 346 ps against 320 ps. The ECO repaired setup
and hold only, and read no slew.

Two ECO trials ran on this build's routed cluster and sign-off extraction,
in a scratch folder with a changed copy of ``eco.tcl``:

- ``repair_design`` ahead of the timing repair found 41 nets over the SDC's
  limit and inserted 24 buffers. Routed (0 violations, setup +7.6 ps at SS),
  the ECO's own extraction showed the slew worse, up to 560 ps at the new
  buffers' nets, because the buffers were legalized where the spine had room.
  The change was dropped.
- Sizing up the drivers of every net over the SDC's limit, each to the
  smallest equivalent cell of at least twice its area, in two rounds (30
  drivers, then 5 of them again to BUFx24). With the timing repair after it
  (33 cells added, 185 resized, 196 nets routed again in 5,021 s at 5
  threads, 0 violations) the ECO ended at setup +20.1 ps at SS and hold
  +13.4 ps at SS and +6.7 ps at FF. Sign-off's ``electrical`` check on that
  result (``signoff run --only electrical``) left one pin over the limit::

     fail slew/func/SS: 1 pins over; worst _32427_/A 0.3224 ns (at most 0.32)

  Its driver is a load-port scan flip-flop (SDFHx1) 46 um away, and the
  larger scan flip-flops are on the flow's don't-use list, so the ECO left
  it as it was. This sizing is the ECO's from the following commit on; the
  flip-flop's net is still open.

Own checks
----------

Every own check passed on this build:

- scan shift: 4 slice chains (414 and 415 flip-flops) and all 45 cluster
  chains (404 to 415), 894 shift cycles, and the known-bad case failed as it
  must;
- flat timing of the cluster with the eight slices, both modes, three
  corners: setup +16.2 ps at SS in ``func``, hold +13.7 / +17.0 / +5.7 ps at
  SS / TT / FF, 0 unconstrained endpoints, and the 600 ps case failed as it
  must;
- floorplan targets at all three corners: slice utilization 55.8% of the
  narrow core (51.9% here), channels 4.032 um, SLVT 0.3% and 0.9%, port
  registers within 32.7 / 22.1 / 15.0 ps of the mean arrival at SS / TT / FF
  (issue) and 41.3 / 32.6 / 27.4 ps (east), and the wide-channel case failed
  as it must;
- the cluster floorplan check: 20 checks, 0 failed, spine chains 404 to
  405 against slice chains of 414 to 415.

The base revision is therefore not signed off from a clean checkout: the
cluster's slew at SS is the one open item.
