Scan-enable and reset-flag timing, and a clean-checkout build at a9164b6
========================================================================

This record covers run ``2026-12-23-scan-reset``: ``make signoff`` of the
base revision from a clean clone of commit ``a9164b6`` on a new machine
with an empty build folder, started at 23:01 UTC as::

   make signoff NUM_CORES=14 SLICE_CORES=10 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

pinned to all 15 cores. Every stage ran from synthesis. Commit ``a9164b6``
leaves ``scan_enable`` free in the shift mode of both levels. While the
run went on, the clone was fast-forwarded to ``08cb010`` (the ECO's slew
limit) before the cluster's ECO, and to ``308a058`` (the project's new
port path checks) before the project's checks ran. Those commits touch no
input of an earlier stage. The narrow slice was built beside it at the
lowest priority (``nice -n 19``, the same thread counts).

Why: both sign-off modes held ``scan_enable`` by case analysis, so its
switch between shift and capture was timed nowhere on the layout, and the
path from ``rst_n`` through the asynchronous clear of the four port flags
to their output pins was timed by nothing, since the timer follows no
clear arc (*Sarlat-VIU design review*, findings S1 and S2).

Base slice
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis, floorplan, placement, clock tree
     - 118, 53, 233, 76
   * - global routing, detailed routing (0 violations)
     - 224, 1,025
   * - fill, finish and GDS, abstract
     - 25, 92, 47

The layout is the one recorded before: every sign-off figure equals
``runs/signoff.csv`` (setup +17.151 ps at SS, hold +11.081 ps at FF,
35.259 mW, 157.09 mm of wire) but two. Its whole ``signoff run`` gave::

   SIGNOFF PASS viu_slice-base: 29 passed; not applicable: lock, antenna, levels, faults, record

The shift mode now times 9,074 endpoints instead of 7,412: the 1,662 more
are the scan-enable pins of the 1,657 scan flip-flops and the test enables
of the 5 clock gates. The exceptions fell from 2 to 1 (the shift mode's
case analysis is gone). The shift mode's worst setup path at every corner
is now a scan-enable path (7.088 ns at SS, from ``scan_enable`` to
``u_regfile.last_write[106]$_DFFE_PP_/SE``); its worst hold is the
functional one.

Base cluster
------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, placement, clock tree
     - 82, 63, 519, 392
     - tree stage: 1,321 hold buffers
   * - global routing
     - 1,881
     - 0 overflow after extra iterations, 890.5 mm, 665 buffers from
       slew and capacitance repair, setup +7.2 ps, hold -20.9 ps (one scan
       input, ``u_load_port.g_slice[1].push_data[48]``, as in earlier
       builds)
   * - detailed routing
     - 3,439
     - 0 violations after 12 passes (26,264, 9,181, 7,878, 611, 106, 36,
       23, 23, 14, 14, 14, 0), 840.6 mm
   * - finish report
     - 299
     - setup -64.8 ps, hold -30.4 ps

This layout is not the one of run ``2026-12-23-m7-band``, although the
inputs of every flow stage are: global routing gave 890.5 mm against
882.8 mm, and detailed routing 840.6 mm against 799.5 mm. The clock
arrivals at the port registers differ too (below). At which stage the two
builds first differ was not looked into.

**ECO** (``eco.tcl`` of ``08cb010``, on sign-off's extraction of the routed
cluster)::

   eco: before slow setup -64.8 ps, hold -15.0 ps
   eco: before fast setup 295.4 ps, hold -28.9 ps
   eco: 9 drivers sized up for slew
   eco: 1518 port registers, mean clock arrival 450.0 ps, 416 delay buffers added, bound 40.6 ps
   eco: 497 cells added, 73 resized, 0 moved, 0 removed, area +40.06 um2
   eco: 668 nets to route again, 0 of them named in 5_route_drc.rpt
   eco: detailed route took 865 s, 0 violations
   eco: after slow setup 18.8 ps, hold 16.0 ps
   eco: after fast setup 307.8 ps, hold 8.0 ps
   eco: after, 105 pins over the SDC's slew limit, 10 over 290 ps

Setup repair reached +5.0 ps on sign-off's extraction before routing, and
it added 81 hold buffers. The port-register step put 416 delay buffers in
front of 362 issue-port registers, which the tree had clocked up to
87.3 ps before the port registers' mean.

Cluster sign-off
----------------

The whole ``signoff run`` of ``base_eco`` (about 40 minutes, with
``--record``, which wrote the cluster's rows of ``runs/signoff.csv``, as
the slice runs wrote theirs) gave::

   SIGNOFF FAIL viu_cluster-base_eco (not signed off): 26 passed; failed: crossings, clocks, electrical, rebuilt; not applicable: lock, antenna, faults, record

DRC (0 violations), LVS, IR drop (1.335%, 9.35 mV), slack (setup
+18.751 ps at SS, hold +9.525 ps at FF, both modes), power 291.93 mW,
frozen, equiv, gatesim, mutants (93.3% and 90%, the four known survivors)
and the rest passed. The four failures:

- ``rebuilt``: the committed Liberty views were those of the earlier
  layout (LEF and east pin order were equal). Commit ``027b7d1`` commits
  the views of this run's hand-off, and ``signoff run --only
  crossings,rebuilt`` then passed both.
- ``crossings``: with ``scan_enable`` free, the shift mode sees ``rst_n``
  reach the reset synchronizer and the four port flags, and the two
  ``rst_n`` entries named only the functional mode. Commit ``027b7d1``
  adds a shift-mode entry (scheme ``other``: ``rst_n`` is held high while
  the chains shift), with which ``crossings`` passed.
- ``clocks``: ``port_skew/func/SS``: 61.7 ps against 55.6 ps, at
  ``u_store_port.store_data[18]`` (505.1 ps against a mean of 443.4 ps);
  181 of 1,528 port registers over at SS, 98 at TT and 18 at FF.
- ``electrical``: ``_32192_/A`` at 503.9 ps at SS (500.6 at TT, 499.7 at FF)
  and nine loads of net ``_29340_`` at up to 335.7 ps at SS, against
  320 ps.

**Port skew.** Sign-off's mean is that of every flip-flop of the cluster
(5,264 at 443.4 ps at SS), not that of the port registers (1,518 at
456.0 ps on the same extraction). The ECO's step took the port registers'
mean. A query of the arrivals on sign-off's extraction of the routed
cluster, before the ECO, against the port registers' mean of 450.0 ps,
gave by group:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - earliest (ps)
     - latest (ps)
     - mean (ps)
   * - issue port
     - 403
     - -87.3
     - -5.0
     - -54.7
   * - load port
     - 521
     - -13.9
     - +55.1
     - -5.9
   * - store port
     - 521
     - +38.7
     - +55.2
     - +46.9
   * - scalar port
     - 73
     - +7.6
     - +11.2
     - +9.2

Against the flip-flops' mean before the ECO (441.6 ps, from the probe
below) the issue registers lay up to 78.9 ps before it and the store
registers up to 63.6 ps after it. After the ECO the same query gave every
group within 49.1 ps of the port registers' mean, but the east registers
sit 61.7 ps after the flip-flops' mean. The tree stage of run ``2026-12-21-cluster-clock`` had put the
input registers about 24 ps before and the output registers about 31 ps
after the mean (placement estimates); on this build's routed extraction
they came out about 55 ps before and 47 ps after it.
A delay buffer cannot make a late register earlier, so this needs the
tree stage: the east output registers' target must come earlier, or
their leaf buffers faster. That is not done.

**Slew.** ``_32192_`` is an INVx1 at x = 139.7 um whose input net
``net16045`` comes from the placement buffer ``place16046`` at x = 278.2
um, 139 um away, with no other load. The ECO sized the driver from BUFx3
to BUFx8 and then BUFx24, so the net was routed again, and its one load
then saw 504 ps: a stronger driver does not shorten the wire. Net
``_29340_`` (an OR3x2 with 16 loads 40 to 53 um away) was not sized; its
loads were under 290 ps on the extraction before the ECO.

Commit ``113d906`` changes the ECO twice:

- the port-skew step takes the mean over every flip-flop, as sign-off
  does, and counts the port registers later than its bound;
- a slew violator whose farthest load lies over 60 um from its driver is
  not sized: its far loads get a BUFx4 midway between the driver and
  their centre.

A probe of the changed ECO on this run's routed cluster, stopped after its
incremental global routing, split five nets (``net15988`` at 135.0 um,
``net16045`` at 139.5 um, ``net16095``, ``net14945`` and ``net17078``),
sized three drivers, and left no pin over 290 ps on the global-route
estimate. Its port step found the flip-flops' mean at 441.6 ps, added 363
delay buffers, and counted 522 port registers later than its bound
(40.6 ps), which it cannot move.

So the late east registers need the clock tree moved, and the ECO has a
step for that, off until now: ``ECO_CLOCK_BALANCE=1`` aligns the slice
clock pins to the latest of them and each clock unit to its goal by
adding or removing delay-chain buffers. A probe of it on the same database
reported::

   eco_clock: slice pins 233.8 to 288.2 ps, units 419.5 to 485.1 ps less their offsets, as routed
   eco_clock: a chain buffer adds 18.2 ps (median of 78)
   eco_clock: slice pins 287.8 to 299.7 ps, units 477.4 to 486.7 ps less their offsets, 84 buffers added, 0 removed

with the east output unit at 497.4 ps, the east input unit at 446.6 ps and
the west input registers at 448.1 ps against a spine of about 480 ps.
Commit ``127414a`` turns the balance on in the cluster's ECO stage.

Second ECO, with the clock balance
----------------------------------

The ECO stage ran again (``127414a``) on the same routed cluster::

   eco: balanced slow setup -55.4 ps, hold 10.5 ps
   eco: balanced fast setup 301.9 ps, hold -12.9 ps
   eco: 3 drivers sized up for slew, 5 nets split by a buffer
   eco: 5264 flip-flops, mean clock arrival 478.0 ps; 1518 port registers, mean 468.0 ps
   eco: 1518 port registers, mean clock arrival 478.0 ps, 1 delay buffers added, bound 40.6 ps, 0 later than the bound
   eco: 122 cells added, 68 resized, 0 moved, 0 removed, area +11.46 um2
   eco: 256 nets to route again, 0 of them named in 5_route_drc.rpt
   eco: detailed route took 1099 s, 0 violations
   eco: after slow setup 4.0 ps, hold 17.0 ps
   eco: after fast setup 297.0 ps, hold -7.6 ps
   eco: after setup endpoints under 0: 0, hold endpoints under 0: 4
   eco: after, 100 pins over the SDC's slew limit, 9 over 290 ps

Setup repair reached +8.3 ps before routing and added 32 hold buffers;
detailed routing took 6 passes (2,620, 348, 268, 51, 35, 0). Its hand-off
views were committed under ``views/``, and a whole ``signoff run`` was
started on it and stopped after 17 checks, once the two misses below were
known, to give the machine to the next ECO. Of those checks ``rebuilt``
(5 of 5), ``crossings`` (7 of 7, with the shift-mode entry), ``clocks``
(10 of 10: the port skew is closed), ``frozen``, ``equiv``, ``lvs``,
``bench``, ``rtl`` and the rest passed, and two failed:

- ``slack``: ``hold/func/FF`` and ``hold/shift/FF`` at -6.9 ps, four scan
  inputs (``u_load_port.g_slice[2].push_data[44]`` to
  ``u_crossbar.g_input[3].index[4]/SI`` the worst). The balanced clock
  nets were estimated on M5 when hold was repaired with its 10 ps margin.
- ``electrical``: nine loads of net ``_29340_`` at up to 334.3 ps at SS.
  The net is as before the ECO, where it read 336.2 ps on sign-off's
  extraction: its OR3x2 driver was over the ECO's limit, but the sizing
  step wants a cell of twice the area, and the OR3 family (x1, x2, x4) has
  none, so it was left alone without a word.

Commit ``08ea381`` sizes such a driver to its family's strongest cell,
says so when a family has none, and gave the cluster's ECO a hold margin
of 20 ps.

Third ECO, with a 20 ps hold margin
-----------------------------------

The ECO stage ran a third time (``08ea381``). The balance and the slew
steps did as before, and ``_59148_`` went from OR3x2 to OR3x4. With the
20 ps margin, hold repair found 2,127 endpoints and added 2,066 hold
buffers::

   eco: 4 drivers sized up for slew, 5 nets split by a buffer
   eco: 2156 cells added, 69 resized, 0 moved, 0 removed, area +219.07 um2
   eco: 4258 nets to route again, 0 of them named in 5_route_drc.rpt

Its detailed routing went from 8,167 violations to 908 and then to 8,862
in its third pass, at about seven minutes a pass, and was stopped there.
Commit ``6b88699`` takes the 20 ps margin out again. The hold miss of the
second ECO has no fix yet: a margin on the scan inputs alone, or a hold
round on the routed extraction, is the next step. The views under
``views/`` are those of the second ECO.

.. image:: images/viu_cluster_route_scan_reset.png
   :width: 600

*The second ECO's routed cluster, from the flow's final routing picture.*

Scan-enable paths
-----------------

``make scan-enable`` (``scripts/port_paths.sh``), on sign-off's extraction
of each level, in the shift mode with ``scan_enable`` free, finds every
scan flip-flop's scan-enable pin, every clock gate's test enable and, at
the cluster, every slice's ``scan_enable`` pin among the ends of the setup
and hold paths from the port. Worst slack in ps (setup / hold):

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - SS
     - TT
     - FF
   * - ``viu_slice`` base
     - 1,657 scan flip-flops, 5 clock gates
     - +7,088.0 / +46.1
     - +7,249.1 / +28.9
     - +7,332.1 / +20.8
   * - ``viu_cluster`` ``base_eco``
     - 5,258 scan flip-flops, 27 clock gates, 8 slices
     - +4,224.9 / +76.1
     - +4,986.3 / +42.4
     - +5,402.2 / +24.7

Sign-off's own shift-mode setup at the slice equals the check's setup at
every corner. The known-bad cases failed as they must: the slice's
scan-enable input delay raised to 9,900 ps failed on setup (-812.0 ps at
SS), and the port held at 1 by case analysis, as the shift mode held it
before, failed for want of paths. The project's flat timing of the
cluster, which now leaves ``scan_enable`` free in the shift mode too,
passed in both modes at every corner (setup +14.0 ps at SS, hold +5.2 ps at
FF); held at 1 it fails on its constraints.

Reset flags
-----------

``make reset-flags`` times, on sign-off's extraction of ``base_eco`` in
the functional mode, the path from ``rst_n`` through each flag's
asynchronous clear to its output pin, with OpenSTA's
``sta_preset_clear_arcs_enabled`` set, against the functional bound of
one period (1,111 ps) less the output's budget. Without the clear arcs
the same script finds no path to any of the four pins.

.. list-table::
   :header-rows: 1

   * - output
     - budget (ps)
     - SS: at clear pin, at port, slack (ps)
     - TT: at port, slack (ps)
     - FF: at port, slack (ps)
   * - ``issue_ready``
     - 450
     - 42.0, 214.6, +446.4
     - 150.1, +510.9
     - 112.8, +548.2
   * - ``load_ready``
     - 500
     - 300.2, 508.8, +102.2
     - 394.1, +216.9
     - 325.6, +285.4
   * - ``store_valid``
     - 500
     - 300.1, 461.9, +149.1
     - 362.1, +248.9
     - 301.6, +309.4
   * - ``scalar_valid``
     - 610
     - 137.1, 333.6, +167.4
     - 248.9, +252.1
     - 199.6, +301.4

Each flag is at its pin 508.8 ps or less after ``rst_n`` falls at SS, so it
is low at every edge one period or more after the fall, with the output
budget to spare. The known-bad case (``issue_ready``'s output delay raised
from 450 to 1,100 ps) failed on slack at SS, by 203.6 ps.

Other project checks
--------------------

On ``base_eco``: scan shift passed through the 4 slice chains and all 45
cluster chains; the floorplan targets passed at every corner (port
registers off the port registers' own mean by at most 49.1 ps at SS,
spine insertion 438.3 ps); the placed cluster's floorplan check passed.
Each known-bad case failed as it must.

Narrow revision
---------------

The narrow slice, laid out from the base netlist beside the base flow,
gave again::

   SIGNOFF OPEN viu_slice-narrow (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

open on the locked ``width_um`` goal only, with setup +21.3 ps at SS and
hold +14.5 ps at FF. The narrow cluster was placed with its clock tree;
its routing waits for the base cluster's routing and ECO, and is not
recorded here.
