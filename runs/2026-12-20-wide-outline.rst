Wider slice outline, slice sign-off and cluster routing
=======================================================

The routed slice of the earlier outline (88.56 x 89.10 um) filled 59.4% of
the narrow core against 56%. This record covers the wider outline, two
routings of the slice in it, the cluster's clock tree and routing in the
407.7 x 250.56 um outline, a study of the cluster's hold buffers and a
timing ECO script. Every flow run here used 8 threads (``NUM_CORES=8``) and
the flow of the commit named in each section; the studies on copies give
their own thread counts.

Outline from the routed area
----------------------------

The outline had been sized from the placed area (4,040 um2 of cells, taps
and macros), but the clock tree, hold buffers and repair after placement
added about 5%, and the routed slice held 4,249 um2 (cells, taps and
macros as ``scripts/floorplan_targets.sh`` counts them, in both rows of the
table below). Sized from the routed
area (Sarlat-VIU design specification, Outline from area), the slice is
94.608 x 89.10 um and its narrow outline 87.984 um wide, and the cluster is
407.7 x 250.56 um (narrow 379.161 um, exactly 93%). The placed-floorplan
check now holds the placed slice to 50% to 56% of the narrow core, which
leaves the room that the tree and repair take, and the target check holds
the routed slice to 56% (it allowed 57% before). Commit ``711df9a``.

.. list-table::
   :header-rows: 1

   * - slice outline
     - base core (um)
     - narrow core (um)
     - routed area (um2)
     - narrow utilization
   * - 88.56 x 89.10 (run ``2026-12-20-slice-route-2``)
     - 87.48 x 88.02
     - 81.27 x 88.02
     - 4,249
     - 59.4%
   * - 94.608 x 89.10 (run ``2026-12-20-slice-route-4``)
     - 93.474 x 88.02
     - 86.886 x 88.02
     - 4,271
     - 55.8%

The placed slice of the new outline reads 49.3% of its core and 53.1% of
the narrow core (``scripts/check_floorplan.tcl``).

Slice routing in the new outline (2026-12-20-slice-route-3)
-----------------------------------------------------------

The slice was rebuilt from synthesis with Yosys's FSM pass off and a slew
target of 240 ps in the flow SDC. Global route read +1.1 ps of setup, and
detailed routing ended with 0 violations. The whole ``signoff run`` passed
the ``rtl`` check (the register that the FSM pass had re-encoded is back)
and the ``electrical`` check (the scan-enable slew that had missed by up to
42 ps now passes), but missed ``slack``::

    fail setup/func/SS: -0.006713 ns (at least 0), u_add_pipe.subtract$_DFF_P_/QN to u_add_pipe.result[40]$_DFF_P_/D; 3 of 3630 endpoints miss
    fail hold/shift/FF: -0.003041 ns (at least 0), d_rd_en[0] to rd_en_q[0]$_SDFF_PP0_/D; 12 of 3630 endpoints miss

The hold misses were slice inputs in shift mode. The shift mode gives the
inputs no minimum delay, while the flow SDC gave them the functional 20 ps,
so hold repair left them 20 ps short in shift. The setup miss was three
add-pipe result paths that global-route repair had left at +1.1 ps.

Fix: the flow SDC gives the slice inputs a minimum delay of 0, and global
route repairs with 15 ps of setup margin (commit ``ffbe9c7``).

Slice routing with both fixes (2026-12-20-slice-route-4)
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - note
   * - clock tree
     - +11.5
     - +10.0
     - 915 hold buffers (454 in route 3)
   * - global route
     - +15.2
     - positive
     - 0 overflow, 27.58% use, 1,002 hold buffers
   * - detailed route
     -
     -
     - 0 violations, 32 minutes
   * - ORFS final report (SS)
     - +17.2
     - positive
     -
   * - sign-off, func
     - +17.2 (SS)
     - +11.1 (FF)
     - 0 endpoints miss
   * - sign-off, shift
     - +7,606 (SS)
     - +11.1 (FF)
     -

The whole ``signoff run`` of route 4 passed every check except ``slack``,
where it failed only because the ``signoff/pending`` row for the old slack
misses was still listed, and ``record``. Its figures: 26,651 placed cells
and 22,215 logic cells, 51.9% of the core, IR drop 0.72% (5.06 mV) against
0.75%, DRC 0, power 35.3 mW (28.1 mW in the register files, typical-only
views), clock latency 201 ps at SS, skew 27 ps, port skew 10.6 ps. With the
row removed, a whole run with ``--record`` gave::

    SIGNOFF PASS viu_slice-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote ``runs/signoff.csv``.

Cluster clock tree and routing (2026-12-20-cluster-route-3)
-----------------------------------------------------------

The cluster was synthesized and placed with the placed slice's views
(``SLICE_FROM=place``), because the slice was still being routed, and its
clock tree, routing and sign-off used the routed slice's views, which the
same folder held by then. Placement read +31.1 ps. The tree, built as in
run ``2026-12-20-cluster-cts``, read the slice insertion delay as 191.8 ps
(167.9 to 215.7 ps) and put the taps between 271.9 and 280.6 ps and every
port-register group within 8 ps of the 561.1 ps target at SS. Hold repair
after the tree added 5,763 buffers (setup +1.1 ps, hold +8.6 ps after it).
Global route found no overflow at 28.93% use::

    Total          5133537       1485321           28.93%             0 /  0 /  0

but left setup at -11.2 ps on 4 endpoints (crossbar input registers to the
reduction tree) and 14 hold misses down to -4.7 ps (crossbar registers on
different gated leaves). Hold repair at global route spent 1,034 s and
stopped with ``RSZ-0064``. Detailed routing was started in the same make
step, before these figures were read; its first pass left 24,723
violations and its second 7,608, and it ended with 0 after 96 minutes.

The final report then stopped on the power layers::

    [ERROR PSM-0021] Resistance map constains invalid values.

because the platform gives M8 and M9 no resistance. A final-report hook now
sets the extraction rules' values (commit ``a3904f1``). Sign-off's netlist
reader then stopped::

    ERROR: Cannot add cell `\clock_arm_column_0_1' because a signal with the same name was already created

because the clock hooks named each trunk, arm and tap buffer and its output
net alike, which a Verilog netlist cannot hold. The hooks now name the nets
``clknet_*`` (commit ``a3904f1``). For this database the 44 colliding nets
were renamed on the fill database by a one-off script, and the final report
and GDS were written again from it::

    foreach net [$block getNets] {
      set name [$net getName]
      if {[$block findInst $name] ne "NULL"} {
        $net rename [regsub {^clock_} $name clknet_]
      }
    }

Cluster sign-off (2026-12-20-cluster-route-3)
---------------------------------------------

The whole ``signoff run`` of the routed cluster (both modes, every check,
``patience = 4``) ended::

    SIGNOFF FAIL viu_cluster-base (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, placement, grid, routing, antenna, power, corners, parasitics, clocks, levels; open: crossings, macros, ir, drc, lvs, slack, electrical, record

Every check under "failed" failed only because ``signoff/pending`` still
held its row from before routing, so gate-level simulation, equivalence,
rtl, structure, placement, grid, routing, power, corners, parasitics,
clocks (port skew 16.8 ps, skew 62 ps, latency 556 ps at SS) and levels
pass. The real misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -80.8 ps at SS (194 endpoints, TNS -4.2 ns); hold -13.8, -16.1 and -16.3 ps at SS, TT and FF
     - routed clock arrivals, see below
   * - electrical
     - 26 pins over 320 ps, worst 419 ps
     - nets that global route judged within the limit
   * - ir
     - VSS 4.53% (31.7 mV), VDD 2.96%, against 2.25%
     - see below
   * - macros
     - 10 differences between the slice LEF of the layout and the routed slice's
     - the cluster was placed with the placed slice's abstract
   * - drc, lvs
     - the slices were empty cells in the cluster's GDS
     - the routed slice's GDS was not merged; fixed in commit ``7774274``,
       after which both pass (below)
   * - crossings
     - the four port flags that ``rst_n`` clears directly were taken for reset-synchronizer stages
     - fixed in commit ``7774274`` by a crossing entry of their own

With the slice's GDS merged into the cluster's and the crossing entry added,
``signoff run --only drc,lvs,crossings`` passed all three (each failed only
on its stale ``signoff/pending`` row)::

    note: the deck ran on 214 of the die's 1066 windows; --seed draws others
    note: 189306 markers lie in 20 rules that stock blocks break too, and are not judged
    note: traced to their pins, and not checked inside: viu_slice

DRC took 40 minutes with 6 jobs. Both notes are limits of that run: the deck
judged a sample of the die's windows, and LVS traced the slices only to
their pins (the slice's own run checks its inside).

Flat timing (``scripts/flat_timing.sh``) with both levels' netlists and
parasitics gives the same setup and hold figures in every mode and corner,
and puts the slices' flip-flops 3.5 to 5.9 ps after the spine's on average.
The scan shift simulation passes all 36 chains on the routed cluster
netlist, and ``scripts/floorplan_targets.sh`` passes on both routed levels.

The worst setup path shows the cause of the timing misses. It launches from
a crossbar input register of column 2 at 615 ps and is captured at a
reduction-tree register of column 1 at 507 ps, where the tree's estimate
had both within a few ps of 561 ps::

     15   95.5  117.8   44.4  379.8 ^ clock_spine_column_2/Y (BUFx12_ASAP7_75t_L)
      1    0.6   16.1   80.0  459.8 ^ clock_delay_gate_column_2_317197/Y (BUFx2_ASAP7_75t_L)

Each column's spine buffer drives the heads of the delay chains of up to 15
gated units spread over the column (95 fF). The tree was balanced with
clock wires estimated on M5, but the routed net, on lower layers, gives a
118 ps slew, and the first BUFx2 of a chain then takes 80 ps instead of
about 20. The next clock work is a buffer per unit at the spine net (or the
chain head moved beside the spine buffer), clock nets held to M5 and above,
and balancing measured again after global route.

The IR drop has two causes. The M9 straps are laid every 12.5 um, so two
VDD straps but only one VSS strap lie under each 16 um pad (720 against 327
feed points), and no VSS bump lies west of x = 42 um, where the worst VSS
drop sits (x = 6 um). The cluster also draws 291 mW in sign-off's power
check (an estimate from the register files' typical-only views), against
the plan's 110 mW. The straps' offset can put two straps of each net under
every pad, and a VSS bump column on the west edge would feed the issue
port.

Make keys and the placed slice's abstract
-----------------------------------------

The cluster's stages were run with ``SLICE_FROM=place`` so that its
synthesis and placement could start before the slice was routed. When the
slice was routed again, ``make cluster-final`` in that mode wrote the placed
slice's abstract over the routed one before it was stopped. The routed
views were written again (``slice-abstract`` with its stamp removed), and
the final stage was run through ``scripts/stage.sh`` with the Makefile's
command. ``make signoff`` builds the cluster from the routed slice's views
from synthesis on, which also removes the ``macros`` miss.

Cause of the cluster's hold buffers
-----------------------------------

The earlier record (``2026-12-20-cluster-route``) put the 5,624 hold
buffers down to tap skew at FF. A study on copies of the placed cluster
measured every tap and unit at SS and FF before repair:

.. list-table::
   :header-rows: 1

   * - tree
     - tap spread SS / FF (ps)
     - east port group against the mean, FF (ps)
     - hold buffers
   * - arms aligned with BUFx2 chains (the flow)
     - 8.7 / 17.2
     - -7.7 to +12.7 (SS -7.7 to +6.3)
     - 5,763
   * - every arm the longest arm's length, own branch buffer, taps sized at both corners
     - 9.9 / 6.4
     - -4.4 to +6.3
     - 5,809

The matched arms removed most of the FF tap spread, but not the hold
buffers. The worst hold path before repair is ``load_data[326]`` at SS. Its
minimum input delay of zero counts from the mean-arrival register's early
clock (529.4 ps with the 0.95 derate), while the port register is clocked
late (605.2 ps with the 1.05 derate). Of the 76 ps, about 57 ps is derate on
a 560 ps insertion delay, against an input path of 12 ps. The tree's skew is
the smaller part. The matched arms add 27 ps of insertion and left setup at
-0.4 ps after repair, so the flow keeps the chain-aligned arms. Fewer hold
buffers need a shorter tree or a minimum input delay from the core, which
the specification's input budgets set at zero.

Timing ECO script
-----------------

``flow/scripts/eco.tcl`` repairs setup and hold on a routed database with
sign-off's parasitics, legalizes only new and resized cells, destroys the
wires of the changed nets, routes them again and fills. It was run on a copy
of slice route 3 with sign-off's SS and FF extraction: 3 cells resized and
261 hold buffers added, 532 nets routed again, 0 router violations after 23
minutes (4 threads), and sign-off's ``slack`` check passed every item (func
setup +14.7 ps at SS, shift hold +12.2 ps at FF). The router rewrote the
wiring of every net, which the DRC, LVS and routing checks did not judge on
that copy, and the run needed the net of one untouched pin re-routed by
hand (``DRT-1231``); the script now does that itself, which no run has
exercised yet. Route 4 of the slice did not need the ECO, and no cluster ECO
has run.
