Clean-checkout build of the base revision, and the port fences' order
=====================================================================

This record covers run ``2026-12-25-fence-order``: ``make signoff`` of the
base revision from clean clones on a new machine with an empty build
folder, at commit ``51058b8`` and then at ``a935692`` and ``28dc20e``, and
the builds that were run beside it to find where two builds of the same inputs part.

Why: ``make signoff`` of a clean checkout of ``51058b8`` failed on two
other machines, on three items::

   viu_cluster-base_eco:electrical:slew/func/SS: 3 pins over; worst place15254/A 0.3547 ns (at most 0.32), _40003_/B3 0.3361 ns (at most 0.32)
   viu_cluster-base_eco:electrical:slew/shift/SS: 3 pins over; worst place15254/A 0.3547 ns (at most 0.32), _40003_/B3 0.3361 ns (at most 0.32)
   viu_cluster-base_eco:record:wire_length_um: 8.0235e+05, recorded as 8.4055e+05 (within 1.68e+04)

The recorded 840.55 mm came from the layout of run
``2026-12-23-scan-reset``, whose record already noted that it was not the
layout of run ``2026-12-23-m7-band`` although every flow stage had the same
inputs (detailed routing 840.6 mm against 799.5 mm). That layout was not
built here and is not looked at again; the failing layout of those machines was
not available here either.

Commands
--------

All on this machine (15 cores, 47 GB), pinned with ``taskset -c 0-14``::

   # 23:37 UTC, clean clone of 51058b8
   make signoff NUM_CORES=14 SLICE_CORES=10 SIGNOFF_CORES=10
   # 00:28 UTC, the same clone fast-forwarded to a935692 (the first run stopped
   # in the cluster's clock tree stage)
   make signoff NUM_CORES=14 SLICE_CORES=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record
   # 02:52 UTC, fast-forwarded to 28dc20e (the second run stopped in the
   # cluster's sign-off run, below)
   make signoff NUM_CORES=14 SLICE_CORES=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record
   # 04:27 UTC, with this run's cluster views in views/ and its figures in
   # runs/signoff.csv
   signoff run signoff/viu_cluster.toml -j 10 --only rebuilt -D variant=base_eco -D outline=base -D slice_variant=base --out build/signoff/rebuilt-viu_cluster-base_eco
   signoff run signoff/viu_cluster.toml -j 10 -D variant=base_eco -D outline=base -D slice_variant=base --out build/signoff/viu_cluster-base_eco-check

Beside it, at a lower priority (``nice``), each in a clone of its own:

- ``make slice-final NUM_CORES=4`` at ``51058b8`` (the slice at 4 threads
  instead of 10);
- ``make slice-place NUM_CORES=10`` at ``51058b8`` (the slice's placement
  a second time);
- the cluster's flow stages through placement at ``51058b8``, and through
  global routing at ``a935692``, by the flow's own make targets
  (``do-yosys`` to ``do-grt``) with the same settings and 14 threads,
  reading the first clone's routed slice;
- the same at ``a935692`` with 4 threads (``NUM_CORES=4``).

Each pair of databases was compared as DEF written by OpenROAD, without its
header lines.

The slice
---------

At ``51058b8`` the slice's stages ran from synthesis, and its whole
``signoff run`` (without ``--record``) gave::

   SIGNOFF PASS viu_slice-base: 31 passed; not applicable: antenna, levels, faults

with ``record`` 18 of 18 and every figure equal to ``runs/signoff.csv``
(setup +17.151 ps at SS, hold +11.081 ps at FF, 157.09 mm of wire,
35.259 mW). Its hand-off Liberty and LEF views are byte for byte the
committed ones. The second run at ``a935692`` kept every slice stage (their
inputs are unchanged) and ran the slice's ``signoff run`` again, with
``--record``, twice (at ``a935692`` and at ``28dc20e``): SIGNOFF PASS with 30
checks passed and ``record`` not applicable; the 16 figures it wrote left
``runs/signoff.csv`` unchanged.

Built at 4 threads, the slice's placement, clock tree and routed database
(``6_final.odb``) are the same as at 10 threads (157,087 um of wire in
both); its placement run a second time at 10 threads is the same too.

Where two cluster builds part
-----------------------------

At ``51058b8`` two builds of the cluster from the same slice gave:

.. list-table::
   :header-rows: 1

   * - stage
     - the two builds
   * - synthesis (``1_2_yosys.v``)
     - the same but for the source paths in the ``src`` attributes
   * - floorplan
     - the same cells, nets and places; the ``GROUPS`` section lists the
       same 1,436 members of the three port fences in another order
   * - global placement, resizing
     - the same but for that order
   * - detailed placement (``3_place``)
     - 11 fenced port flip-flops in other rows or other places within
       their fence (load, store and issue port registers)

``cluster_regions.tcl`` added each fence's flip-flops in the order of
``lsort -unique`` over their odb handles, which are strings that hold the
object's memory address, and addresses differ from run to run. Detailed
placement depends on the order of a group's members. Every stage after it
then starts from another placement, which is where builds of the same
inputs parted: the two layouts above, and the other machines' 802.35 mm against
the recorded 840.55 mm.

Commit ``a935692`` adds the members in name order, and the ECO takes the
port registers of its clock step in name order too (the same
``lsort -unique`` over handles). At ``a935692`` the two builds at
14 threads gave the same floorplan (groups included), placement, clock
tree database (1,326 hold buffers in the tree stage) and global routing
database and guides (883,730 um). The build at 4 threads gave the same
placement, clock tree database and global routing database and guides
as at 14 threads.

Not compared: the two builds' detailed routing, the ECO and sign-off,
since only one of each ran. The slice's routing was the same at 4 and 10
threads, and the slice's figures have been the same in every build since
``b122a52``.

The ECO's slew misses
---------------------

Two commits change the ECO:

- ``4603c80`` moves the rounds into ``flow/scripts/eco_rounds.sh`` (an
  input of the ECO stages) and runs a third and a fourth round while the
  last round's routed result has a pin over 290 ps on the ECO's own
  extraction, since the nets that a round changes are routed only in that
  round. Its round logic was run against a stand-in for the flow command
  (a script that writes each round's last line) for: no pin left after
  round 2; pins left after round 2 and none after round 3; pins left after
  round 4 (it stops and leaves them to sign-off); a round that routed
  nothing (it stops); and a round whose last line is missing, which fails
  the stage as it must.
- ``28dc20e``: the slew step looked a violator's net up in the database by
  the timer's name of it. For a bus bit the two differ (``in_data[138]``
  against ``in_data\[138\]``), the look-up found nothing, and the step
  went on to the next pin without a word, in every round. The step now
  maps the net (``sta::sta_to_db_net``) and stops with an error where it
  cannot.

The two pins named there, ``place15254/A`` and ``_40003_/B3``, are both
loads of ``in_data[138]``: an INVx2 at (260.7, 145.3) um drives a NAND2
3 um away, the AO33x2 80.6 um away and the BUFx3 96.4 um away. The first
ECO of this run (below) left ``place15254/A`` at 322.5 ps.

A probe of the changed slew step alone (``eco.tcl`` up to the end of that
step, without the clock balance, on the routed cluster of this run and
sign-off's extraction of it) split ``in_data[138]``: its two far loads went
behind a BUFx4 at (295.5, 139.7) um, whose own net (67.0 um) was split
once more, with 13 nets split and 6 drivers sized in all.

Base cluster at a935692
-----------------------

Every cluster stage from floorplan ran at ``a935692`` (synthesis was kept
from ``51058b8``: its inputs are unchanged).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - floorplan, placement, clock tree
     - 68, 579, 403
     - tree stage: 1,326 hold buffers
   * - global and detailed routing
     - 4,462
     - global routing without overflow, 883.7 mm, 600 buffers from slew
       and capacitance repair and 1,230 hold buffers; detailed routing
       0 violations after 10 passes (24,876, 7,677, 6,549, 428, 77, 36,
       16, 10, 10, 0), 801.5 mm
   * - finish report
     - 422 with fill and GDS
     - setup -79.4 ps at SS

**First ECO** (``eco.tcl`` of ``a935692``): round 1
balanced the clock (slice pins 273.8 to 282.6 ps at SS, 51 buffers), split
11 nets and sized 6 drivers for slew, added one delay buffer at a port
register, repaired setup and hold (94 cells added, 49 resized) and routed
217 nets clean; after it the ECO's timer read setup +13.3 ps at SS, hold
+4.5 ps at FF and 2 pins over 290 ps. Round 2 changed nothing, and the
rounds stopped there, since it had routed nothing. The whole
``signoff run`` (``--record``) was stopped at 02:52 UTC, after ``rebuilt``
(the committed views were those of the earlier layout), ``electrical``
(``place15254/A`` at 322.5 ps against 320 ps at SS, in both modes) and
passes of ``slack``, ``corners``, ``crossings`` and the checks before them.

**Second ECO** (``eco.tcl`` of ``28dc20e``, 02:57 to 03:28 UTC, then the
finish report and GDS to 03:35)::

   eco: before slow setup -79.4 ps, hold 10.5 ps
   eco: before fast setup 298.4 ps, hold -0.8 ps
   eco: balanced slow setup -64.1 ps, hold 6.6 ps
   eco: 6 drivers sized up for slew, 13 nets split by a buffer
   eco: 1518 port registers, mean clock arrival 464.9 ps, 1 delay buffers added, bound 40.6 ps, 0 later than the bound
   eco: 96 cells added, 49 resized, 0 moved, 0 removed, area +10.44 um2
   eco: 220 nets to route again, 0 of them named in 5_route_drc.rpt
   eco: detailed route took 1351 s, 0 violations
   eco: after slow setup 14.8 ps, hold 19.5 ps
   eco: after fast setup 295.4 ps, hold 5.0 ps
   eco: after, 95 pins over the SDC's slew limit, 0 over 290 ps
   eco_rounds: round 2 left no pin over the slew limit

Setup repair took 42 endpoints by 54 cells (11 sized up, 43 Vt swaps) and
hold repair added 31 buffers; the routing took 8 passes (1,656, 176, 128,
7, 2, 1, 1, 0). Round 2 read hold +8.0 ps at FF on round 1's extraction,
above its 5 ps margin, and changed nothing.

**Sign-off.** The whole ``signoff run`` of ``make signoff`` (about 03:40
to 04:23 UTC, with ``--record``, which wrote the cluster's rows of
``runs/signoff.csv``) gave::

   SIGNOFF FAIL viu_cluster-base_eco (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, faults, record

``rebuilt`` compared the three committed Liberty views, those of the
earlier layout, with this run's (5,199 to 5,233 entries differ in each);
LEF and east pin order were equal. With this run's three views committed,
``signoff run --only rebuilt`` passed 5 of 5. The whole ``signoff run``
with them and with the figures that ``--record`` had written, without
``--record`` (04:25 to 05:11 UTC), gave::

   SIGNOFF PASS viu_cluster-base_eco: 32 passed; not applicable: antenna, faults

with ``record`` 19 of 19 and ``levels`` and ``goals`` passed.


.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional mode, SS / TT / FF
     - +14.82 / +213.7 / +308.7 ps
   * - hold slack, both modes, SS / TT / FF
     - +19.5 / +15.1 / +8.048 ps (FF: ``u_reduce_tree.tree_sum`` to the
       scan input of ``u_crossbar.g_return[2].held[8]``)
   * - port skew, its bound
     - 34.9 ps at SS, 55.6 ps (5% of the period)
   * - clock arrival, mean of the flip-flops, SS / TT / FF
     - 464.8 / 356.0 / 293.7 ps
   * - worst slew, its limit
     - 283.4 ps at ``_59528_/B2`` (SS), 320 ps
   * - power (each slice counted with its own run's 35.26 mW)
     - 291.4 mW
   * - IR drop, VDD / VSS
     - 1.335% (9.34 mV) / 1.070%
   * - wire, DRC
     - 801.53 mm, 0 violations on 214 of 1,066 windows
   * - cells added / resized / moved against the frozen placement
     - 96 / 49 / 7
   * - mutants, control mutants
     - 93.3%, 90%

Against the figures recorded before (run ``2026-12-24-eco-rounds``, the
layout of run ``2026-12-23-scan-reset``): wire 801.53 mm against
840.55 mm, setup +14.82 against +9.93 ps, hold at FF +8.05 against
+5.66 ps, power 291.37 against 291.49 mW, cell area 6,075.8 against
6,170.9 um2.

**The project's checks** (``make own-checks`` in ``make signoff``) passed
every check, and each known-bad case failed as it must: scan shift through
4 slice and 45 cluster chains (894 cycles); flat timing in both modes at
every corner (setup +14.8 ps at SS, hold +8.0 ps at FF, the slices'
flip-flops 1.6 to 3.5 ps after the spine's); floorplan targets and check
(port registers up to 33.4, 39.4 and 36.7 ps from the port mean for the
issue, east and scalar groups; SLVT 0.7%, 318 cells); scan-enable paths
(cluster 5,293 pins, setup +4,191.9 ps at SS, hold +22.8 ps at FF); the
port flags' clear paths (worst ``load_ready``, 469.5 ps after ``rst_n``
at SS, slack +141.5 ps).

What was not run
----------------

- The narrow revision. Its cluster's fences change order with
  ``a935692`` as the base's do, so a clean build of the narrow cluster now
  gives another layout than the one of run ``2026-12-24-eco-rounds``, whose
  figures ``runs/signoff.csv`` holds and whose views are committed.
- ``make signoff`` at the default thread count (``NUM_CORES`` 4): only the
  cluster's stages through global routing ran at 4 threads (above).
- A second build of the cluster's detailed routing, ECO and sign-off.
- ``--release`` runs of the base revision.
