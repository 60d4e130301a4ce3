Cluster routing with M7 closed over the east column's edge band
===============================================================

This record covers run ``2026-12-23-m7-band``: the base revision's
``make signoff`` continued in the build folder of run
``2026-12-23-east-band`` (a clean clone of ``d644e43`` on this machine,
built from an empty folder), fast-forwarded to ``e8e7934`` and started
at 09:41 UTC as::

   make signoff NUM_CORES=14 SLICE_CORES=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

pinned to all 15 cores. Each stage is keyed by the content of its inputs,
so every stage up to the cluster's clock tree was kept, and the cluster's
route hook (commit ``62d2b29``) made the route stage and every later
stage run again. The slice's whole ``signoff run`` ran again too, as the
recipe has it. The narrow revision's stages ran beside it at the lowest
priority (``nice -n 19``, same thread counts), see below.

What it set out to fix: in run ``2026-12-23-east-band`` detailed routing
ended with one M6 fault of ``net16092`` at the east edge of slice 7, where
the net climbed to M7 on the first track outside the slice, and the ECO
ended with the same net's M6 inside the band. Commit ``62d2b29`` obstructs
M7 over each band that faces cell rows and half an M7 pitch past the
slice's edge. The route stage printed::

   cluster_route: band u_slice_3 E, M7 obstructed over x 390.366 to 390.992 um
   cluster_route: band u_slice_7 E, M7 obstructed over x 390.366 to 390.992 um
   cluster_route: 78 band obstructions at the slices' edges (E M1, E M2, E M3, E M4, E M5, E M6, N M1, N M3, N M5, W M2, W M4, W M6)

Base slice
----------

Every slice stage was kept. Its whole ``signoff run`` gave again::

   SIGNOFF PASS viu_slice-base: 29 passed; not applicable: lock, antenna, levels, faults, record

with the figures of ``runs/signoff.csv`` (setup +17.151 ps at SS, hold
+11.081 ps, 35.259 mW, 157.09 mm of wire).

Route stage
-----------

Global routing, repair included, took 24 min 53 s: 0 overflow after 5
extra passes, 882.8 mm, 617 buffers from slew and capacitance repair in
347 nets, 3 setup buffers, setup +8.0 ps and hold +13.2 ps after repair
(placement of the tree stage, global-route parasitics). The hold repair
ran 820 passes against one scan input (``u_load_port`` ``push_data[55]``,
-101 ps) before that endpoint cleared. Its summary line reports 7 hold
buffers, but its table restarted its count at pass 480, and the routed
database holds 846 BUFx2 hold buffers that the tree stage's database does
not (the last run's repair reported 1,082).

Detailed routing took 1 h 55 min at a peak of 22.9 GB and ended after 10
passes with 0 violations, in 799.5 mm of wire:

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
     - 9
     - after
   * - this run
     - 24,194
     - 7,649
     - 6,406
     - 324
     - 33
     - 15
     - 5
     - 3
     - 3
     - 0
     - 10 passes
   * - ``2026-12-23-east-band``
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
     - 2 after 49 passes

The report written after pass 5 holds 15 entries, all of them in the spine
(x = 244 to 274 um, y = 116 to 127 um) between nets or against the supply
rails. None lies at a slice's edge (12 at the east edge after pass 5 in
the last run). The first passes took longer than in the last run (pass 1
32.8 min against 26.5) while the narrow revision's stages ran beside them
at the lowest priority.

The finish stage took 457 s. The flow's own report on its own extraction:
setup -52.8 ps at SS, TNS -246.7 ps (-62.1 and -557.3 ps in the last run).

ECO
---

Sign-off's extraction of the routed cluster took 173 s. The ECO read::

   eco: before slow setup -52.8 ps, hold 11.2 ps
   eco: before fast setup 303.8 ps, hold 3.1 ps
   eco: before setup endpoints under 0: 15, hold endpoints under 0: 0

It sized up 27 drivers for slew (four of them scalar port buffers, two
load-port scan flip-flops to SDFHx4), added 43 hold cells (HB4xp67) and
resized 68 cells (+7.23 um2), and routed 164 nets again. Its detailed
routing took 2,491 s over 6 passes (1,824, 80, 52, 1, 1, 0) and ended
clean::

   eco: after slow setup 11.3 ps, hold 13.9 ps
   eco: after fast setup 302.3 ps, hold 6.1 ps
   eco: after setup endpoints under 0: 0, hold endpoints under 0: 0
   eco: after, 42 pins over the SDC's slew limit

The ECO stage took 3,290 s in all. The SDC's slew limit is 240 ps; sign-off
holds the library's 320 ps.

.. image:: images/viu_cluster_route_m7_band.png
   :width: 600
   :alt: viu_cluster after routing and its ECO in run 2026-12-23-m7-band

*The cluster after its ECO (the flow's final routing picture of the ECO
variant, scaled down with ImageMagick ``convert``).*

The signed cluster holds 44,979 cells other than taps and fill, of which
2,206 are hold cells: 1,317 HB4xp67 from the tree stage, 846 BUFx2 from
global routing and 43 HB4xp67 from the ECO (counted by name and cell in
``6_final.odb`` of ``base`` and ``base_eco``). The aim of fewer than 1,000
is still missed.

Hand-off and sign-off
---------------------

``make handoff`` wrote the cluster's views from sign-off's extraction of the
ECO's database (234 s), one corner to a session, and its own checks of the
views passed, as did their known-bad case (the slow Liberty given as the
fast one). The cluster's LEF, Liberty views and east pin order were then
committed under ``views/`` with ``[[rebuilt]]`` entries (commit
``dbec36c``). The whole ``signoff run`` had started before that, so its
``rebuilt`` check had nothing to compare; a ``signoff run --only rebuilt``
of the same build afterwards gave ``PASS rebuilt 5 of 5 items passed``.

The cluster's whole ``signoff run`` (10 threads, ``--record``) gave:

   SIGNOFF FAIL viu_cluster-base_eco (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, antenna, rebuilt, faults, record

in 4,424 s, DRC the longest check (214 of the die's 1,066 windows). Its
figures, written to ``runs/signoff.csv``: setup +11.3 ps at SS
(``u_reduce_tree.segment_value[18]`` to ``u_crossbar.g_return[4]``),
hold +13.9 ps at SS, +15.0 ps at TT and +7.7 ps at FF in both modes,
scalar outputs +175.5 ps at SS, 291.26 mW at TT, static IR drop 1.335%
(9.34 mV) on VDD and 1.070% on VSS against 2.25%, 799.5 mm of wire and
35,500 cells in the netlist. The four known mutant survivors (6, 26, 94
and 107) survived again, and ``mutants`` passed.

Two checks failed, and nothing else::

   FAIL  electrical   7 of 13 items passed, 243 s
           fail slew/func/SS: 7 pins over; worst _45934_/A1 0.3606 ns (at most 0.32), _45003_/B2 0.3599 ns (at most 0.32)
   FAIL  clocks       9 of 10 items passed, 1000 s
           fail port_skew/func/SS/clk: 0.070593 ns (at most 0.05555), u_sequencer.u_issue_port.head_op0[27]$_DFFE_PP_/CLK at 0.3612, mean 0.4318; 1 of 1528 port registers over

The slew items of the other five mode and corner pairs name the same seven
pins, at 0.3562 to 0.3606 ns.

**Slew.** The seven pins are loads of one net, ``net18526``, driven by the
placement buffer ``place18527``. It has twelve loads: five near the driver
and seven about 80 um west and 30 um south of it, at x = 193 to 198 um.
The ECO sized the driver from BUFx5 to BUFx12 for slew, so its net's pins
changed and the net was routed again. The routing before the ECO was
150.1 um long, 69.0 um of it on M6; the ECO's routing is 187.5 um, with
the M2 to M5 share grown from 80.7 to 152.3 um and M6 down to 35.0 um
(read from ``6_final.odb`` of ``base`` and ``base_eco``). With sign-off's
extraction the driver's output slew is 28.2 ps and the far loads see
356 to 361 ps, so the wire, not the driver, sets it. A trial step that
split loads over 280 ps behind a buffer halfway to their centre, judged
on the extraction before the ECO, picked two other nets and not this one,
whose loads were under the limit before the net was routed again; it was
dropped and not committed. The cause is in the ECO's routing of nets whose
driver it resizes, and the fix is not made yet.

**Port skew.** The register's clock pin hangs on
``clkbuf_2_3__f_clknet_leaf_west_in``, an upper level of the issue-port
group's leaf tree that otherwise drives leaf buffers, so it misses the
last buffer level (about 38 ps at SS) of the other registers in its
group, which the tree clocks about 24 ps before the mean by design. The
clock tree stage placed it there (the same net drives it in ``4_cts.odb``),
and the route stage and the ECO left it alone. The project's own floorplan
targets check reported the same group::

   floorplan_targets: viu_cluster slow: FAIL (ports), ... port registers off the mean by issue 64.5, east 46.0, scalar 30.1 ps, ...

Commit ``dc33348`` adds a step to the ECO, ahead of its timing repair: it
finds the registers on port paths (the fan-out of the inputs other than
``rst_n`` and ``scan_*``, and the fan-in of the outputs other than
``scan_out``, clock gates left out), measures their clock arrival at SS on
sign-off's extraction, and puts BUFx2 cells in front of each clock pin that
is more than the bound less 15 ps (40.6 ps) ahead of the mean. A first
trial on the routed database counted the load port's clock gate as a port
register and delayed it by four buffers, which moved the whole load-port
group and the mean by 25 ps; clock gates were then left out. With that,
the step found 1,518 registers with a mean of 425.8 ps and delayed only
``head_op0[27]``, from 361.2 to 385.5 ps with one buffer.

The ECO stage then ran again with ``dc33348`` (3,163 s) on the same routed
database and extraction. It delayed ``head_op0[27]`` by one BUFx2, added 44
cells, resized 68 and routed 166 nets again. Its detailed routing took
2,379 s over 4 passes (1,949, 83, 48, 0) and ended clean::

   eco: after slow setup 5.3 ps, hold 13.9 ps
   eco: after fast setup 316.1 ps, hold 8.1 ps
   eco: after setup endpoints under 0: 0, hold endpoints under 0: 0
   eco: after, 32 pins over the SDC's slew limit

There was no time left in the session for its hand-off and whole sign-off
run. A ``signoff run --only clocks,electrical`` on it (its own extraction)
gave::

   PASS  clocks       10 of 10 items passed, 787 s
           (port_skew/func/SS/clk: 0.046268 ns (at most 0.05555), u_sequencer.u_issue_port.head_op1[61]$_DFFE_PP_/CLK at 0.3857, mean 0.4319; 0 of 1528 port registers over)
   FAIL  electrical   7 of 13 items passed, 187 s
           fail slew/func/SS: 7 pins over; worst _45934_/A1 0.3729 ns (at most 0.32), _45003_/B2 0.3722 ns (at most 0.32)

``net18526`` was routed again once more, now 208.2 um long (M2 35.3,
M3 49.3, M4 59.4, M5 32.7, M6 13.1, M7 18.5 um), and its far loads reach
373 ps. The port skew is closed: the worst port register at SS is now
46.3 ps from the mean (45.4 ps at TT, 36.4 ps at FF). The slew of that
net stays open, and its fix belongs in the
ECO's treatment of nets whose driver it resizes: keep their wire where
the new cell's pins allow, or buffer the far loads by distance before
routing, judged at the ECO's global routing.

Project's checks
----------------

They ran beside the sign-off run on the ECO's first database:

- ``scan_shift``: the slice's 4 chains and the cluster's 45 chains shifted
  through (894 cycles), and the known-bad case failed on the swapped
  chains as it must.
- ``flat_timing``: passed in both modes at every corner, setup +10.5 ps at
  SS (``u_reduce_tree.segment_value[18]`` to ``u_crossbar.g_return[4]``),
  hold +7.5 ps at FF, the slices' flip-flops clocked 10.5 to 12.8 ps after
  the spine's on average; the known-bad case failed at 600 ps.
- ``floorplan_targets``: the slice passed at every corner (55.8% of the
  narrow core). The cluster passed at TT and FF and failed at SS on the
  issue-port group, as above (spine insertion delay 434.3 ps, skew
  50.6 ps).
- ``check_floorplan``: 20 slice and 22 cluster checks, 0 failed.
- ``make scalar-ports`` (run by hand on this build): all 73 scalar outputs
  pass at every corner, worst slack 175.5 ps at SS, 260.4 ps at TT and
  303.8 ps at FF, pin slew at most 252.3 ps. Its figures now stand in the
  specification's Scalar result port section.

Narrow revision beside it
-------------------------

At the start of the run the narrow revision's stages were started in the
same build folder at the lowest priority, with the same thread counts
(``make VARIANT=narrow revision``). Every stage up to the narrow cluster's
clock tree ran (the slice's route, finish and abstract, the cluster's
frozen netlist, scan order, floorplan, placement in 852 s and clock tree
in 687 s; the slice's route stage took 3,032 s), and the narrow slice's whole ``signoff run`` gave again::

   SIGNOFF OPEN viu_slice-narrow (not signed off): 29 passed; open: goals; not applicable: lock, antenna, levels, faults

with setup +21.3 ps at SS, hold +14.5 ps and 35.375 mW, open only on the
locked ``width_um`` goal (``signoff/pending``). The narrow cluster's route
stage took its turn after the base ECO. Its global routing ended with 0
overflow after 6 extra passes, 861.5 mm, 436 repair buffers and setup
-1.0 ps after repair. Its detailed routing was stopped in its first pass
at 13:38 UTC, so that the base cluster's second ECO had the memory, and
the narrow cluster has no routed result.

The cluster's hand-off views were then written again from the second ECO's
database. The LEF and the east pin order were unchanged, and the three
Liberty views differed from the committed ones in the clock's arcs (for
example a slow ``clk`` cell_rise value of 367.5 against 344.1 ps), so
sign-off's ``rebuilt`` check failed (2 of 5 items). The committed Liberty
views were replaced with these, since they are what the current commit
builds, and ``signoff run --only rebuilt`` then passed (5 of 5).

Not run
-------

The base cluster's hand-off, whole sign-off run and own checks on the
second ECO's database (only ``clocks`` and ``electrical`` ran on it); the narrow cluster from detailed routing on; ``make
cluster-views`` for the narrow revision.
