Cluster clock insertion, input hold and balanced scan chains
============================================================

The first routed base cluster reached its own registers 562 ps after ``clk``
at SS, with the slice clock pins at about 370 ps, and the tree stage put
5,653 hold buffers into the spine. This record covers the rebuild of the
cluster from synthesis with thirteen spine scan chains and a new clock
distribution, in the clean clone pulled to commit ``1f540e7`` (``make
cluster-final NUM_CORES=8``, run ``2026-12-21-cluster-clock``), and the
trials at the tree stage that decided it. Slice stages were kept by their
stage keys, since no slice input changed.

Figures at the tree stage are placement estimates with clock wires on M5,
taken from each database by one OpenROAD session per corner that reads the
kit's Liberty and the slice's view of that corner. An arrival is the middle
of the early and late rising arrival. Clock power is OpenROAD's
``report_power`` clock group at that corner with an input activity of 0.1.

Placement
---------

Global placement of the 45-chain netlist failed: the routability mode ran 16
rounds without reaching its target (weighted congestion 1.17 against 1.01),
inflated the cells by 35% and then diverged::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The first base placement had also ended its routability rounds with "could
not reach target". Two placements of the same floorplan were tried: without
the routability mode, and with it at a density of 0.42. The first converged
at +29.3 ps and its global route ended without overflow in 853 mm of wire
(the first base placement: 860 mm, also without overflow); the second at
+13.1 ps with 41% inflation. The cluster now places without the routability
mode (``GPL_ROUTABILITY_DRIVEN = 0``). The thirteen spine chains hold 404 and
405 flip-flops, and ``make check-floorplan-cluster`` passes with the slice
chains of 414 and 415 (it fails as it must when given slice chains of 300).

Clock trials
------------

Trials 1 to 3 ran on the first base placement, trials 4 and 5 and the build
on the new one. Each changes what the one before it left as the limit.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 16 16

   * - trial
     - change
     - spine target at SS (ps)
     - hold before repair (ps)
     - hold buffers
   * - first tree
     - BUFx12 trunk every 69 um, spine and slice buffers at each tap
     - 559.3
     - -75.7
     - 5,653
   * - 1
     - BUFx16f trunk every 140 um or less, no spine or slice buffers, nine
       taps with input registers 35 ps early and output registers 30 ps late
     - 510.7
     - -91.6
     - 5,475
   * - 2
     - the probe buffers of the balance removed again
     - 510.7
     - -91.0
     - 5,483
   * - 3
     - the issue skid entry among the input registers, outputs 20 ps late,
       HB delay cells for hold repair
     - 510.7
     - -78.9
     - 2,334
   * - 4 (the build)
     - a late clock-gate unit ahead of its tap buffer, BUFx8 gate drivers,
       HB4xp67 input port buffers, scan pins out of the port classes
     - 456.0
     - -59.4
     - 1,546
   * - 5
     - runs of port registers in the spine chains stitched again by clock
       goal (commit ``3c0cafb``, after the build)
     - 456.0
     - -40.2
     - 1,328

In trial 1 the balance left its two probe buffers on the unit that it had
measured, and that unit then set the target. Removing them (trial 2) showed
the real limit: the reduction tree's gate, whose 272 registers lie along the
spine, landed 58 ps after the slices' registers by nature. In trials 1 to 3
the hold endpoints before repair were mostly the 520 load-data inputs and
143 issue inputs at FF, where the chain-made input offset shrinks to about
7 ps, and the scan inputs of the store port registers, which the chains
reached from load port registers clocked 55 ps earlier. Trial 4 made the
input port buffers delay cells, which left the load-data inputs 7.6 ps short
at worst at FF and the issue inputs not short at all, and trial 5 took most
of the scan steps from early to late registers away (store port scan inputs
174 to 4 at SS).

Hold endpoints before repair in trials 4 and 5, by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - trial 4 SS
     - trial 4 FF
     - trial 5 SS
     - trial 5 FF
   * - input pin to register (load data)
     - 0
     - 456 (-7.6)
     - 0
     - 456 (-7.6)
   * - scan input of a store port register
     - 174 (-59.4)
     - 175 (-44.1)
     - 4 (-22.0)
     - 5 (-33.2)
   * - scan input of a crossbar register
     - 34 (-10.2)
     - 166 (-17.6)
     - 34 (-10.2)
     - 166 (-17.6)
   * - other scan inputs
     - 80 (-40.2)
     - 137 (-34.5)
     - 80 (-40.2)
     - 137 (-34.5)
   * - register to register data input
     - 5 (-6.7)
     - 22 (-12.3)
     - 5 (-6.7)
     - 22 (-12.3)
   * - scan enable of an issue port register
     - 0
     - 4 (-2.8)
     - 0
     - 4 (-2.8)
   * - all
     - 293
     - 960
     - 123
     - 790

The clock tree at the tree stage, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - first tree SS
     - first tree FF
     - build SS
     - build FF
   * - taps, mean (ps)
     - 277.4
     - 174.4
     - 243.4
     - 166.5
   * - slice clock pins, mean and spread (ps)
     - 367.1, 6.8
     - 225.0, 10.7
     - 261.4, 4.9
     - 176.3, 13.7
   * - slice registers (pins plus the slice's 193.1 and 115.5 ps)
     - 560.2
     - 340.5
     - 454.5
     - 291.9
   * - spine registers, mean (ps)
     - 559.5
     - 333.3
     - 456.0
     - 283.1
   * - port registers, mean (ps)
     - 561.1
     - 341.5
     - 443.5
     - 288.3
   * - input port registers, mean (ps)
     -
     -
     - 420
     -
   * - output port registers, mean (ps)
     -
     -
     - 475
     -
   * - port skew, largest distance from the mean (ps)
     - 14.1
     - 13.1
     - 39.9
     - 24.1
   * - clock power (mW)
     - 4.69
     - 7.72
     - 4.56
     - 7.51
   * - delay chain buffers
     - 163
     -
     - 136
     -
   * - hold buffers at the tree stage
     - 5,653
     -
     - 1,546
     -

Setup after the tree-stage repair is +12.1 ps at SS, against -231.1 ps before
it: the HB4xp67 cells on the 76 issue inputs that fan out to the port
register and the skid entry were too slow for a 450 ps input delay, and
repair sized them up. Hold after repair is +10.0 ps.

What limits the insertion delay
-------------------------------

The aim was under 400 ps at SS and fewer than 1,000 hold buffers. Two changes
of structure (trials 1 and 4) reached 456 ps and 1,546 buffers, and the chain
order (trial 5) 1,328.

- The spine target is the slice clock pins' arrival plus the slice's own
  insertion delay (193.1 ps at SS). The pins cannot come much earlier than
  262 ps: the latest column is about 370 um of repeated clock wire from the
  west entry, which costs about 0.5 ps per um at SS with BUFx16f every
  140 um or less, plus the port's own transition into the first buffer
  (about 30 ps). Under 400 ps needs a faster slice tree as well, which
  means rebuilding the slice from its clock tree. Two trials of the slice's
  tree stage on its base placement, with BUFx16f among the tree's buffers
  and larger sink clusters (``CTS_BUF_LIST`` of BUFx8, BUFx12 and BUFx16f
  with clusters of 40 and 60 um, or of BUFx12 and BUFx16f with clusters of
  30), put the slice's registers at 166.4 and 166.3 ps at SS against
  190.7 ps, for 1,170 and 1,096 hold buffers in the slice against 915.
  With such a slice the cluster's target would be about 431 ps, still above
  400. These trials were not carried further.
- Of the hold buffers left in trial 5, 456 are one cell each on the load-data
  inputs, which still miss by up to 7.6 ps at FF plus the repair's 10 ps
  margin, because the input offset, made with delay chains, shrinks from
  35 ps at SS to about 13 ps at FF while a tenth of the insertion delay is
  still 28 ps there. Most of the rest are scan steps between clock-gate units
  of different columns (166 crossbar scan inputs at FF).

Routing and the ECO
-------------------

Global routing ended without overflow (28.2% of the resources). Its repair
found 935 hold endpoints with its 15 ps margin and added 1,029 BUFx2, none of
them HB cells: the global-route step sets the platform's dont-use list again
after its hook, so the hook's release of the HB cells had no effect and was
removed afterwards. Detailed routing took 95 minutes at 8 threads and ended
with 0 violations, against 92 minutes for the first base cluster, in
803.8 mm of wire. The routed cluster holds 43,867 placed cells and 2,575 hold
cells (1,546 HB4xp67 from the tree stage and 1,029 BUFx2 from global
routing), against 6,848 in the first base cluster before its ECO.

The routed clock nets are in ``runs/images/viu_cluster_clock.png`` (the
flow's final clock picture): the trunk along the spine's centerline from the
west edge, the branch at the middle, and the leaf trees of the spine and the
port strips.

The flow's final report, on its own extraction, gives setup -85.6 ps at SS
(TNS -1,229 ps). Read with sign-off's extraction at the start of the ECO:

::

   eco: before slow setup -85.6 ps, hold 11.2 ps
   eco: before fast setup 292.0 ps, hold 4.3 ps
   eco_clock: slice pins 243.0 to 255.4 ps, units 430.8 to 474.4 ps less their offsets, as routed
   eco_clock: slice pins 247.4 to 270.6 ps, units 443.3 to 459.4 ps less their offsets, 16 buffers added, 1 removed
   eco: balanced slow setup -80.8 ps, hold -3.0 ps

The worst path ran from the reduction tree's registers, clocked 25 ps after
the target because their gate was moved ahead of its tap and then given a
chain, to the crossbar's return registers. The clock balance moved the units
to within 16 ps of each other, but it overshot on the slice pins: a slice pin
12 ps early takes one whole buffer of about 18 ps, and the pins ended 23 ps
apart where they had been 12 ps apart. Repair then resized 78 cells (64 of
them Vt swaps) and added 41 hold buffers, for an estimated +10.3 ps, and 324
nets were routed again. The router stopped on a pin without access point
(DRT-1231) at a scan-enable pin of a crossbar register, and the ECO destroyed
the wires of that pin's net and routed again, as it is written to do. That
net is a 35-pin branch of the scan-enable tree. The second routing took 77
minutes
and stopped at 389 violations (spacing and shorts on M1 to M3), the same
count over its last twelve iterations, so the ECO failed as it must::

   eco: detailed route took 4627 s, 389 violations
   Error: eco.tcl, 228 eco: detailed routing left 389 violations

Its database is kept as ``6_eco-failed.odb``. The rebuilt cluster therefore
has no ECO result and no sign-off from this run.

The router's report of the failed ECO (``5_eco_drc.rpt``) names a clock net
in 248 of the 389 violations: the tap net of column 2 (25), the delay
chains ahead of the crossbar's units and the gated clock nets of the
crossbar's input and return units, mostly against the supply rails on M1
and M2. Those nets are routed at double spacing, and the
balance had changed their pins, so the ECO had destroyed their wires and the
router could not place them again among the routed cells. The pin-access
fix was not the cause. The balance gave 4.8 ps of setup at SS and cost
14 ps of hold, while the routed tree already had its slice pins within
12.4 ps, so the ECO no longer balances the clock unless
``ECO_CLOCK_BALANCE=1`` is set (commit ``cad68e9``).

A second ECO of the same routed cluster without the balance (trial
``eco-2``, 4 threads) repaired setup to +10.8 ps with 65 resized cells (56
of them Vt swaps) and 12 hold buffers, and routed 247 nets again. The router
stopped on the same scan-enable pin (DRT-1231), the ECO routed that branch
again, and the second routing held 269 violations from its 4th to its 64th
iteration (142 minutes in all). 197 of the 269 named a clock net, again the
gated units' clock roots in the crossbar and the load port beside the
supply rails, nets that the ECO had not touched but the router had ripped
up around new cells. Two changes followed (commit ``3eeaefe``): a Vt swap no
longer counts as a change of its nets, since the L and SL cells differ only
in their implant layer, which cuts the nets routed again to 114, and every
net loses its non-default rule before the ECO's routing, so that ripped-up
clock nets may be placed again at the normal spacing. Their routed wires
are kept.

With both changes the same ECO (trial ``eco-3``, 6 threads) routed 114 nets
again and ended with 0 violations after 35 minutes of routing (110, 64, 8
and 0 violations in its last passes). Its slack on the flow's own extraction
was -0.4 ps at SS (hold +11.5 ps at SS, +3.6 ps at FF), on a reduction tree
register into a crossbar return register, where the repair had estimated
+10.8 ps. The reduction tree's registers are clocked at 479 ps and the
return register at 418 ps, so that path carries 61 ps of skew. The ECO's
setup margin was raised from 10 to 20 ps for the clean build.

The own checks on the routed cluster before its ECO (commit ``1f540e7``):

- ``make scan-shift``: 45 of 45 cluster chains pass (404 and 405 flops, 894
  shift cycles), and the known-bad case fails as it must.
- ``make floorplan-targets`` with the flow's extraction: every port register
  within 40.9 ps (SS), 32.0 ps (TT) and 26.8 ps (FF) of the port mean of
  438.1, 342.1 and 287.2 ps; spine insertion 442.1, 334.3 and 273.2 ps; the
  spine's leaf latency within 14 ps of the slice's insertion delay in every
  column.

Not run in this session: any ``signoff run`` of the rebuilt cluster, the
flat timing check of it, and ``make signoff`` from a clean checkout.
