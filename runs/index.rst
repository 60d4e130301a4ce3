Runs
====

Every flow run that decided something is listed here, failed ones too, with a
record of its own below the table. Slack is at the SS corner (0.63 V, 100 C)
against 1.111 ns with 33 ps of setup uncertainty and 5% derates, from
OpenROAD after the named stage. Before clock-tree synthesis the clock is ideal
and the parasitics are placement estimates. Hold, overflow and DRC count are
blank until a run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - 2026-12-19-slice-synth
     - viu_slice
     - synthesis
     -
     -
     -
     -
     -
     - 24,347 cells, 3,868 um2 with macros
   * - 2026-12-19-slice-macros
     - viu_slice
     - floorplan, failed in macro placement
     -
     -
     -
     -
     -
     -
   * - 2026-12-19-slice-gpl
     - viu_slice
     - global placement, failed after scan stitching
     -
     -
     -
     -
     -
     -
   * - 2026-12-19-slice-place
     - viu_slice
     - detailed placement
     - +20.5
     - 0
     -
     -
     -
     - 24,602 cells, 52.5% of the core
   * - 2026-12-20-cluster-dpl
     - viu_cluster
     - detailed placement, failed on 73 scalar port buffers
     -
     -
     -
     -
     -
     -
   * - 2026-12-20-cluster-place
     - viu_cluster
     - detailed placement
     - +3.8
     - 0
     -
     -
     -
     - 34,800 cells, 4,833 um2 of cells
   * - 2026-12-20-clean-clone
     - viu_slice, viu_cluster
     - detailed placement of both, from a clean clone of ``e6af8bb``
     - +20.5 (slice), +0.7 (cluster)
     - 0
     -
     -
     -
     - 34,800 cells, 4,833 um2 of cells
   * - 2026-12-20-cluster-grt
     - viu_cluster
     - global-route probe after placement with port-register fences
     - +2.0
     - 0
     -
     - 9,424
     -
     - 35,465 cells
   * - 2026-12-20-slice-cts
     - viu_slice
     - clock tree, register files on their own buffers
     - +1.0
     - 0
     - +10.0
     -
     -
     - 685 hold buffers
   * - 2026-12-20-slice-route
     - viu_slice
     - detailed routing, fill, GDS (sign-off copy ``r1``)
     - +10.7
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 25,386 cells, 54.2% of the core
   * - 2026-12-20-slice-route-2
     - viu_slice
     - detailed routing with repair margins, fill, GDS, whole sign-off run (``base``)
     - +8.4
     - 0
     - +8.1 (FF); shift -0.5
     - 0
     - 0
     - 26,346 cells, 55.2% of the core
   * - 2026-12-20-slice-eco
     - viu_slice
     - repair on the routed database, stopped in detailed routing
     -
     -
     -
     -
     - 386,602
     -
   * - 2026-12-20-cluster-route
     - viu_cluster
     - global-route probe, 71.28 um spine
     - +10.9
     - 0
     -
     - 0
     -
     - 42,100 cells
   * - 2026-12-20-cluster-cts
     - viu_cluster
     - clock tree with trunk, arms and taps
     - +0.1
     - 0
     - +8.0
     -
     -
     - 5,624 hold buffers
   * - 2026-12-20-cluster-route-2
     - viu_cluster
     - global route, detailed routing running at the stop
     - +1.7
     - 0
     - +11.9
     - 0
     -
     -
   * - 2026-12-20-slice-route-3
     - viu_slice
     - detailed routing, fill, GDS and whole sign-off run in the 94.608 um outline
     - -6.7
     - -14.9
     - -3.0 (shift, FF)
     - 0
     - 0
     - 26,198 cells, 51.5% of the core
   * - 2026-12-20-slice-eco
     - viu_slice
     - timing ECO on a copy of route 3, sign-off's slack check
     - +14.7
     - 0
     - +12.2 (shift, FF)
     -
     - 0
     - 261 hold buffers, 3 cells resized
   * - 2026-12-20-slice-route-4
     - viu_slice
     - detailed routing, fill, GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +17.2
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 26,651 cells, 51.9% of the core
   * - 2026-12-20-cluster-clock-study
     - viu_cluster
     - clock tree with matched arms on a copy of the placed cluster, not adopted
     - -0.4
     - -0.4
     - +9.4
     -
     -
     - 5,809 hold buffers
   * - 2026-12-20-cluster-route-3
     - viu_cluster
     - detailed routing, fill, GDS, whole sign-off run
     - -80.8
     - -4,199
     - -16.3 (FF)
     - 0
     - 0
     - 48,697 cells
   * - 2026-12-20-cluster-trial-clk1
     - viu_cluster
     - detailed routing at 7 threads in the working tree, sign-off's slack, electrical and clocks checks
     - -52.9
     - -797
     - -5.3 (FF)
     - 0
     - 0
     -
   * - 2026-12-20-cluster-eco-study
     - viu_cluster
     - timing ECO repair on a copy of the trial, on sign-off's extraction, before routing
     - +10.1 (estimate)
     - 0
     - +10.0 (FF, estimate)
     -
     -
     - 206 cells added, 45 resized
   * - 2026-12-20-clean-build
     - viu_slice
     - clean-checkout ``make signoff``: whole sign-off run, SIGNOFF PASS
     - +17.2
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 26,651 cells
   * - 2026-12-20-clean-build
     - viu_cluster
     - clean-checkout ``make signoff``: detailed routing, fill, GDS, whole sign-off run
     - -70.5
     - -1,361
     - -8.9 (FF)
     - 0
     - 0
     - 49,529 cells
   * - 2026-12-20-cluster-eco-1
     - viu_cluster
     - timing ECO with clock balance on the clean build, routed clean; database written without the router's patches, routing check failed, stopped
     - +10.6
     - 0
     - +8.5 (FF)
     -
     - 44,705 in sign-off's routing check
     - 343 cells added, 12 removed
   * - 2026-12-20-cluster-eco-2
     - viu_cluster
     - the same ECO, database written before extraction; ``make signoff``, both levels' sign-off side by side: slice SIGNOFF PASS, cluster FAIL on ``levels`` and ``record`` only
     - +10.6
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 49,860 cells
   * - 2026-12-20-cluster-eco-3
     - viu_cluster
     - whole sign-off run of the ECO's result again, with the slice's run in place: SIGNOFF PASS
     - +10.6
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 49,860 cells

   * - 2026-12-21-cluster-place
     - viu_cluster
     - placement of the 45-chain netlist, failed in global placement (GPL-0305, routability mode diverged)
     -
     -
     -
     -
     -
     -
   * - 2026-12-21-cluster-clock
     - viu_cluster
     - rebuild from synthesis with thirteen spine chains, placement without the routability mode, new clock distribution, to GDS; its ECO failed with 389 router violations, not signed off
     - -85.6
     - -1,229
     - +11.2 (SS), +4.3 (FF)
     - 0
     - 0
     - 43,867 cells
   * - 2026-12-21-clean-signoff
     - viu_slice
     - clean checkout of ``b122a52``, synthesis to GDS, ``signoff run``: SIGNOFF PASS, every figure as recorded
     - +17.2
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 26,651 cells
   * - 2026-12-21-clean-signoff
     - viu_cluster
     - clean checkout of ``b122a52``, synthesis through detailed routing and the ECO (after it: setup +19.4 ps at SS, hold +13.5 ps at SS and +6.7 ps at FF, 0 violations); sign-off not reached; figures before the ECO
     - -76.7
     - -1,111
     - +10.6 (SS), +2.0 (FF)
     - 0
     - 0
     - 48,978 instances before fill (flow count)

   * - 2026-12-22-clean-signoff
     - viu_slice
     - clean checkout of ``c51482c``, synthesis to GDS, ``signoff run``: SIGNOFF PASS, every figure as recorded
     - +17.2
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 26,651 cells
   * - 2026-12-22-clean-signoff
     - viu_slice (narrow)
     - same build, narrow outline from the base netlist, ``signoff run``: 27 passed, ``rebuilt`` failed (no committed narrow views at that commit), ``goals`` open on ``width_um``
     - +21.3
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 26,625 cells
   * - 2026-12-22-clean-signoff
     - viu_cluster
     - same build, synthesis through detailed routing (3 M6 shorts left at slice 3's east edge); ECO started, sign-off not reached; figures after global routing
     - +11.7
     - 0
     - +15.0 (margin reached)
     - 0
     - 3 router violations (no DRC run)
     - 43,501 cells (flow count at global routing)
   * - 2026-12-22-clean-signoff
     - viu_cluster (narrow)
     - same build, placement and clock tree; global-route probe of that database: 0 overflow, setup +1.1 ps after repair
     - +1.1
     - 0
     -
     - 0
     -
     -
   * - 2026-12-22-band-route
     - viu_slice
     - clean clone of ``001e422`` on a new machine, synthesis to GDS, ``signoff run``: SIGNOFF PASS, every figure as recorded
     - +17.2
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 26,651 cells
   * - 2026-12-22-band-route
     - viu_slice (narrow)
     - same build, ``signoff run``: SIGNOFF OPEN, 29 passed, open on ``width_um`` only
     - +21.3
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 26,625 cells
   * - 2026-12-22-band-route
     - viu_cluster
     - same build; route stage of ``a94f784`` (edge bands closed through the corners): global routing failed, GRT-0116 after 30 extra passes
     -
     -
     -
     - 14 on 5 edges
     -
     -
   * - 2026-12-22-band-route
     - viu_cluster
     - route stage again with ``a0a7e3e`` (bands stop at the corners); figures after global routing
     - +3.6
     - 0
     - +15.0 (margin reached)
     - 0
     - 45 router violations after 9 passes, stage not finished
     -
   * - 2026-12-23-east-band
     - viu_slice
     - clean clone of ``d644e43`` (restarted at ``b795ea1``) on a new machine, synthesis to GDS at 10 threads, ``signoff run``: SIGNOFF PASS, every figure as recorded
     - +17.2
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 26,651 cells
   * - 2026-12-23-east-band
     - viu_cluster
     - same build at 14 threads, route stage of ``5d0fae0`` (the east column's edge band closed on M1-M6); figures after global routing
     - +5.4
     - 0
     - +15.0 (margin reached)
     - 0
     - 2 router violations after 49 passes, one M6 fault counted twice
     -
   * - 2026-12-23-east-band
     - viu_cluster
     - ECO on sign-off's extraction: stopped with 1 violation left (the same net, M6 inside the band)
     - -62.1 before
     - -557 (flow, before)
     - +11.5 SS, -3.9 FF before
     -
     - 1 router violation
     - +46 cells, 89 resized
   * - 2026-12-23-m7-band
     - viu_slice
     - same build continued at ``e8e7934``, every slice stage kept, ``signoff run``: SIGNOFF PASS, every figure as recorded
     - +17.2
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 26,651 cells
   * - 2026-12-23-m7-band
     - viu_cluster
     - route stage with M7 closed over the east bands (``62d2b29``); figures after global routing
     - +8.0
     - 0
     - +13.2
     - 0
     - 0 router violations after 10 passes
     -
   * - 2026-12-23-m7-band
     - viu_cluster
     - ECO on sign-off's extraction (routed clean), ``signoff run``: SIGNOFF FAIL on slew (7 loads of one net, 360.6 ps) and port skew (1 register, 70.6 ps)
     - +11.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 44,979 cells
   * - 2026-12-23-m7-band
     - viu_cluster
     - ECO again with the port-register clock step (``dc33348``), routed clean; ``signoff run --only clocks,electrical``: clocks pass (46.3 ps), slew fails on the same net (372.9 ps)
     - +5.3 (ECO's extraction)
     - 0
     - +8.1 (FF, ECO's extraction)
     - 0
     - 0
     - +44 cells, 68 resized
   * - 2026-12-23-m7-band
     - viu_slice (narrow)
     - narrow slice beside it at low priority, ``signoff run``: SIGNOFF OPEN on the ``width_um`` goal only
     - +21.3
     - 0
     - +14.5 (FF)
     - 0
     - 0
     -
   * - 2026-12-23-m7-band
     - viu_cluster (narrow)
     - narrow cluster to global routing; detailed routing stopped in its first pass
     - -1.0
     -
     -
     - 0
     -
     -
   * - 2026-12-23-scan-reset
     - viu_slice
     - clean clone of ``a9164b6``, every stage from synthesis; shift mode with ``scan_enable`` free; ``signoff run``: SIGNOFF PASS, figures as recorded but for 1,662 more timed endpoints and one exception fewer
     - +17.2
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 26,651 cells
   * - 2026-12-23-scan-reset
     - viu_cluster
     - same build; figures after global routing
     - +7.2
     - 0
     - -20.9
     - 0
     - 0 router violations after 12 passes
     -
   * - 2026-12-23-scan-reset
     - viu_cluster
     - ECO on sign-off's extraction (``08cb010``, routed clean), ``signoff run``: SIGNOFF FAIL on port skew (181 east registers over at SS, 61.7 ps), slew (one net at 503.9 ps, one at up to 335.7 ps), and on crossings and rebuilt, which ``027b7d1`` fixes
     - +18.8
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - +497 cells, 73 resized
   * - 2026-12-23-scan-reset
     - viu_cluster
     - second ECO with the clock balance (``127414a``, routed clean); ``signoff run`` stopped after 17 checks: clocks, rebuilt and crossings pass, hold at FF fails (4 scan inputs, -6.9 ps), slew fails (one net, 334.3 ps)
     - +4.0 (ECO's extraction)
     - 0
     - -6.9 (FF)
     - 0
     - 0
     - +122 cells, 68 resized
   * - 2026-12-23-scan-reset
     - viu_cluster
     - third ECO with a 20 ps hold margin (``08ea381``): 2,066 hold buffers; detailed routing stopped after three passes (8,167, 908, 8,862)
     -
     -
     -
     -
     - 8,862
     - +2,156 cells
   * - 2026-12-23-scan-reset
     - viu_slice (narrow)
     - narrow slice beside it at low priority, ``signoff run``: SIGNOFF OPEN on the ``width_um`` goal only
     - +21.3
     - 0
     - +14.5 (FF)
     - 0
     - 0
     -
   * - 2026-12-24-eco-rounds
     - viu_cluster
     - two-round ECO (``1013eef``) on the layout of run 2026-12-23-scan-reset, both rounds routed clean; ``signoff run``: SIGNOFF PASS, 30 passed
     - +9.9
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - +128 cells, 69 resized
   * - 2026-12-24-eco-rounds
     - viu_cluster (narrow)
     - narrow cluster route stage; figures after global routing
     - +1.9
     - 0
     -
     - 0
     - 0 router violations after 9 passes
     -
   * - 2026-12-24-eco-rounds
     - viu_cluster (narrow)
     - two-round ECO (``1013eef``), both rounds routed clean; ``signoff run``: SIGNOFF OPEN, 28 passed, open only on the ``width_um`` goal (``goals`` and ``levels``)
     - +20.2
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - +79 cells, 59 resized
   * - 2026-12-24-narrow-width
     - viu_slice (narrow)
     - locked width goal on ``die_width_um`` (``042b045``), layout of run 2026-12-24-eco-rounds; ``signoff run``: SIGNOFF PASS, 30 passed; with ``--release``: SIGNOFF PASS, 31 passed
     - +21.3
     - 0
     - +14.5 (FF)
     - 0
     - 0
     -
   * - 2026-12-24-narrow-width
     - viu_cluster (narrow)
     - same, ECO result of run 2026-12-24-eco-rounds; ``signoff run``: SIGNOFF PASS, 31 passed; with ``--release``: SIGNOFF PASS, 32 passed
     - +20.2
     - 0
     - +4.7 (FF)
     - 0
     - 0
     -
   * - 2026-12-25-fence-order
     - viu_slice
     - ``make signoff`` from an empty build folder at ``51058b8``: SIGNOFF PASS, 31 passed, ``record`` 18 of 18; the same routed slice at 4 and 10 threads
     - +17.2
     - 0
     - +11.1 (FF)
     - 0
     - 0
     -
   * - 2026-12-25-fence-order
     - viu_cluster
     - two builds at ``51058b8`` part at detailed placement (port fences' members in memory order); at ``a935692`` two builds, and one at 4 threads, give the same databases through global routing
     -
     -
     -
     - 0
     -
     -
   * - 2026-12-25-fence-order
     - viu_cluster
     - every stage at ``a935692``, routed clean (801.5 mm); ECO of ``a935692``: ``place15254/A`` left at 322.5 ps (a bus bit's net skipped by the slew step), sign-off stopped
     - +13.3
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - +94 cells, 49 resized
   * - 2026-12-25-fence-order
     - viu_cluster
     - ECO of ``28dc20e``, round 2 with nothing to repair; ``signoff run``: SIGNOFF FAIL on ``rebuilt`` only (views of the earlier layout), 30 passed; with this run's views ``rebuilt`` 5 of 5; whole ``signoff run`` then SIGNOFF PASS, 32 passed, ``record`` 19 of 19
     - +14.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - +96 cells, 49 resized

RTL freeze
----------

The RTL was frozen at commit ``0a7b936``, after the slice had been routed
and the cluster placed with it. From there on an RTL change must name, in
its commit message, the report, review or failing test that calls for it.
Line and branch coverage (at least 90% each) runs in CI with the test
command.

Records
-------

- `Slice trial netlist through placement <2026-12-19-slice-trial.rst>`_
- `Cluster trial netlist through placement <2026-12-20-cluster-trial.rst>`_
- `Testbench and mutants on the first complete RTL <2026-12-20-function.rst>`_
- `Slice clock tree and routing <2026-12-20-slice-route.rst>`_
- `Cluster spine height, clock tree and routing <2026-12-20-cluster-route.rst>`_
- `Wider slice outline, slice sign-off and cluster routing <2026-12-20-wide-outline.rst>`_
- `Clock-gate drivers, cluster power grid and the clean-checkout build <2026-12-20-clean-build.rst>`_
- `Cluster clock balance and timing ECO on the routed database <2026-12-20-cluster-eco.rst>`_
- `Cluster clock insertion, input hold and balanced scan chains <2026-12-21-cluster-clock.rst>`_
- `Surviving cluster mutants <2026-12-21-mutants.rst>`_
- `Clean-checkout build of the base revision at b122a52 <2026-12-21-clean-signoff.rst>`_
- `North pins and global routing over slice 2 <2026-12-21-north-pins.rst>`_
- `Clean-checkout build at c51482c, and the narrow slice <2026-12-22-clean-signoff.rst>`_
- `Cluster routing with the slices' edge bands obstructed <2026-12-22-band-route.rst>`_
- `Cluster routing with the east column's edge band closed <2026-12-23-east-band.rst>`_
- `Cluster routing with M7 closed over the east bands, and its sign-off <2026-12-23-m7-band.rst>`_
- `Scan-enable and reset-flag timing, and a clean-checkout build at a9164b6 <2026-12-23-scan-reset.rst>`_
- `Two-round cluster ECO, and the narrow cluster <2026-12-24-eco-rounds.rst>`_
- `Narrow revision signed off against the die-width goal <2026-12-24-narrow-width.rst>`_
- `Clean-checkout build of the base revision, and the port fences' order <2026-12-25-fence-order.rst>`_
