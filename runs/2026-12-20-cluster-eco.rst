Cluster clock balance and timing ECO on the routed database
============================================================

This record covers the timing ECO of the clean build's routed cluster (run
``2026-12-20-clean-build``, commit ``aaf671f``) and the sign-off of its
result. Both ECO runs were made by ``make signoff NUM_CORES=8
SIGNOFF_CORES=6`` in the clean clone of that build, pulled to the commit
named with each run. Every stage up to the routed cluster was kept by its
stage key, so each ECO started from the clean build's database.

- ``2026-12-20-cluster-eco-1`` (commit ``d0a3762``): the ECO's routing was
  clean, but its database was written after the extraction, which drops the
  router's patch shapes, so sign-off's routing check failed. Stopped.
- ``2026-12-20-cluster-eco-2`` (commit ``4a73fc4``): the same ECO with the
  database written first. Signed off below.

Where the skew came from
------------------------

The previous record expected the units' spread to come from leaf trees of
different depth. Timing the routed database alone, with the SPEF of
sign-off's extraction read into OpenROAD at SS, showed otherwise. The
arrivals below are late rising arrivals at SS, in ps, for the placement
estimate that balanced the tree (clock wires on M5), the global-route
estimate (``5_1_grt.odb``) and the routed extraction:

.. list-table::
   :header-rows: 1

   * - clock node
     - placement
     - global route
     - routed
   * - ``clock_arm_column_0_1`` output
     - 245.3
     -
     - 238.3
   * - ``clock_arm_column_2_1`` output
     - 224.5
     -
     - 222.7
   * - ``clock_arm_column_3_1`` output
     - 241.3
     -
     - 262.7
   * - ``clock_arm_east_1`` output
     - 245.4
     -
     - 266.3
   * - clock pins of slices 0 and 4
     - 392
     - 412
     - 378
   * - clock pins of slices 3 and 7
     - 386
     - 418
     - 408

Every unit behind the column 3 and east arms came out about 20 ps late, and
every unit of columns 0 and 1 about 13 ps early, whatever its leaf tree.
The trunk's last buffer drives all seven arms through one star net. In the
extraction its branch to the east jogs between layers (17 via steps) and
crosses one 679 ohm segment, about 2,230 ohm from the driver to
``clock_arm_column_3_1``, where the estimate assumed a straight M5 wire. The
global-route estimate did not predict the routed arrivals either: its
per-unit error against the extraction ranged from -47 to +4 ps with no
pattern, so balancing again at global route, as the previous record
proposed, would not have removed the spread.

Fix: balance on the routed parasitics
-------------------------------------

``flow/scripts/eco_clock.tcl``, which the ECO runs before its timing repair,
reads sign-off's extraction and moves each slice clock pin toward the mean of
the slice pins, and each gated unit (mean arrival of its registers) toward
the mean of the units. It adds or removes whole BUFx2 delay buffers (18.4 ps
each, the median step of the 95 routed chain buffers), first in a tap's
shared spine chain where all of its units are off the same way, then in
each unit's own chain, and then sizes the last buffer of each chain. New and
merged clock nets are estimated on M5 until they are routed. From the ECO's
log::

    eco_clock: slice pins 355.6 to 385.2 ps, units 539.4 to 579.5 ps, as routed
    eco_clock: a chain buffer adds 18.4 ps (median of 95)
    eco_clock: slice pins 367.0 to 371.6 ps, units 550.3 to 568.2 ps, 14 buffers added, 12 removed
    eco: balanced slow setup -56.5 ps, hold 6.0 ps
    eco: balanced fast setup 311.3 ps, hold -3.3 ps

Timing repair (sizing and Vt swaps for setup, buffers for hold, 10 ps of
margin each) then resized 73 cells (60 of them Vt swaps) and added 329 hold
buffers. Without the balance, the same repair on the same database needed
423 hold buffers (a run stopped in its routing, not signed off). The 900
changed nets were routed again in 52 minutes with 8 threads in run 1 and
55 in run 2 (2,321 violations after the first pass, none after the
eighth). From run 1's log::

    eco: 343 cells added, 75 resized, 0 moved, 12 removed, area +24.98 um2
    eco: 900 nets to route again
    eco: detailed route took 3115 s, 0 violations
    eco: after slow setup 10.8 ps, hold 14.8 ps
    eco: after fast setup 313.3 ps, hold 5.2 ps

The last two lines are OpenRCX's extraction in the ECO session.

Sign-off
--------

Run ``2026-12-20-cluster-eco-1`` wrote the ECO's database after
``extract_parasitics``, which drops the router's patch shapes. Its sign-off
timing met (setup +10.6 ps at SS, hold +8.5 ps at FF), but a partial
sign-off run (``--only design,bench,size,placement,routing,exceptions,slack,power``)
failed the routing check on the written database::

    fail rules/Corner_Spacing/M3: 5151 in .../routing/violations.txt: ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

44,705 markers in all, 27,811 of them minimum area on M2. The router itself
had ended with none. ``eco.tcl`` now writes the database before it extracts
(commit ``4a73fc4``), and run ``2026-12-20-cluster-eco-2`` repeated the ECO,
with the same log figures as above.

In run ``2026-12-20-cluster-eco-2`` the slice's whole run gave SIGNOFF PASS
(27 passed) with the figures of run ``2026-12-20-slice-route-4``. The
cluster's whole run, started beside it, passed 27 checks and failed two::

    FAIL  levels       0 of 1 items passed, 0 s
            fail viu_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The slice's run empties its report when it starts, and the cluster's run,
started at the same moment, found no run of the slice. For the same reason
its power check counted each slice by its Liberty view alone::

    note: the power of viu_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

which gave 9.3 mW and an IR drop of 0.36%. The clean build's run had found
the slice's previous report and counted each slice with the 35.26 mW of its
own run (291.4 mW). Runs with ``--record`` after the slice's run had ended
(``--only bench,power,ir`` and ``--only constrained``) wrote the cluster's
figures into ``runs/signoff.csv``; the power run passed the IR check at
291.4 mW with 1.33% (9.35 mV). ``make signoff`` now runs the slice's
sign-off before the cluster's (commit ``af76e87``), and the cluster's whole
run was repeated outside make at that commit, with the slice's report in place and
8 jobs (run ``2026-12-20-cluster-eco-3``)::

    PASS  power        3 of 3 items passed, 1694 s
            note: each viu_slice counts with the 35.26 mW of its own run
    PASS  ir           2 of 2 items passed, 1984 s
    PASS  drc          3 of 3 items passed, 3258 s
            note: the deck ran on 214 of the die's 1066 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS viu_cluster-base_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures equal run 2's except power (291.4 mW, 282.1 mW of it the eight
slices) and IR drop (1.33%, 9.35 mV, against 2.25%). Mutants caught: 93.3%
and 90% in control, as in the clean build. Four survive and have no
better test yet: survivors 6 (a bit of the add pipe's segment mask), 26
(a clock gate's test enable stuck at 1), 94 (a slice's clock-gate force
flag inverted) and 107 (the configuration's apply stuck at 0).

Every timing figure of run 2 at every corner and mode, from its report::

    setup_slack_func_SS_ns 0.010607    hold_slack_func_SS_ns 0.014795
    setup_slack_func_TT_ns 0.199003    hold_slack_func_TT_ns 0.010877
    setup_slack_func_FF_ns 0.298297    hold_slack_func_FF_ns 0.008531
    port_skew_ns 0.0277005             clock_latency_ns 0.562368

The project's own checks, run outside make on run 2's results at commit
``4a73fc4`` (``CLUSTER_VARIANT=base_eco``; ``make signoff`` was stopped
before it reached them):

- Scan shift: all 4 slice chains and all 36 cluster chains pass; the
  known-bad case fails as it must.
- Flat timing passes in both modes at every corner::

      flat_timing: viu_cluster flat, func slow: PASS, setup 10.8 ps (TNS 0.0), hold 14.8 ps, 0 unconstrained, slices -2.9 ps from the spine
      flat_timing: viu_cluster flat, func typical: PASS, setup 199.4 ps (TNS 0.0), hold 10.9 ps, 0 unconstrained, slices -0.5 ps from the spine
      flat_timing: viu_cluster flat, func fast: PASS, setup 297.0 ps (TNS 0.0), hold 8.5 ps, 0 unconstrained, slices +0.8 ps from the spine

  The known-bad case (the func mode at 600 ps) fails as it must.
- Floorplan targets pass at all three corners: the spine's insertion delay
  is 561.9 ps at SS, the port-register groups lie 5.7 to 14.3 ps off the
  mean, SLVT is 0.5% of the cluster's cells (253) after the ECO's Vt swaps.

Figures
-------

The clock spreads are late rising arrivals at SS with sign-off's
extraction, read into OpenROAD from each run's ``parasitics/SS.spef``
(a unit is the mean of its registers).

.. list-table::
   :header-rows: 1

   * - figure
     - clean build (``aaf671f``)
     - after the ECO (run 2, ``4a73fc4``)
   * - setup at SS
     - -70.5 ps, 79 endpoints
     - +10.6 ps
   * - hold (SS / TT / FF)
     - -6.6 / -8.3 / -8.9 ps
     - +14.8 / +10.9 / +8.5 ps
   * - slice clock pins, spread at SS
     - 30.9 ps
     - 6.1 ps
   * - gated units, spread of means at SS
     - 42.0 ps
     - 20.9 ps
   * - port-register skew
     - 38.1 ps
     - 27.7 ps
   * - placed cells
     - 49,529
     - 49,860

Open
----

- The units still spread by 20.9 ps after the balance, because a unit that
  is late with no chain of its own can only be moved with its whole tap.
- ``eco_clock.tcl`` repeats the arrival and sink procedures of
  ``cluster_clock_post.tcl``. Moving them into one file changes the clock
  tree stage's inputs, so it waits for the next rebuild of that stage.
- ``make signoff`` with the slice's sign-off ahead of the cluster's (commit
  ``af76e87``) has not been run as a whole. Run 3 ran its cluster step
  outside make.
- The ECO's balance measures new and merged clock nets on the M5 estimate
  until they are routed, so its own figures for the spread after the
  balance (4.6 and 17.9 ps) are a little better than the routed ones.
