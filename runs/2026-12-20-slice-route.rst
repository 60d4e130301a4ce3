Slice clock tree and routing
============================

The placed slice of the trial (24,602 cells, +20.5 ps at SS with an ideal
clock) was taken through port buffering, the clock tree, global and detailed
routing, fill and GDS. All runs used 4 threads.

Clock tree (2026-12-20-slice-cts)
---------------------------------

The tree builder splits the clock's sinks into a register tree and a macro
tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 5 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 354 sinks.

The five pipe clock gates are the macro sinks, and each gated clock gets a
subtree below its gate. In the trial of the previous day the register-file
macros also hung on a macro tree, clocked ahead of the flip-flops, and hold
repair needed 1,359 buffers. Three arrangements of the macro clock pins were
tried on the same placement:

.. list-table::
   :header-rows: 1

   * - macro clock pins
     - macro arrival before repair (SS)
     - hold buffers
     - setup / hold after repair
   * - on the tree builder's macro tree (trial)
     - ahead of the flip-flops
     - 1,359
     - +0.3 / +10.0 ps
   * - on the nearest leaf net of the register tree
     - 347 ps (flip-flops 170 to 236 ps)
     - 1,782
     - +1.0 / +8.6 ps
   * - one BUFx4 per macro on the net above the nearest leaf
     - 282 ps, 161 ps slew
     - 913
     - +1.0 / +9.6 ps
   * - one BUFx12 per clock pin on the net above the nearest leaf
     - 264 ps
     - 685
     - +1.0 / +10.0 ps

The nearest leaf lies 21 to 34 um from the macro pins, because the macros
stand at the slice's outer edge and few flip-flops sit beside them, and each
clock pin loads 25 fF. One strong buffer per pin, placed beside it, fixed
both. The last arrangement is in ``flow/scripts/slice_post_cts.tcl``. The
port buffers went in after the chains were stitched (76 output buffers). The
command inserted no input buffers, because each of the 236 inputs already
drives exactly one BUFx2 in the routed database.

Routing (2026-12-20-slice-route)
--------------------------------

Global routing found no overflow, at 30.35% use of the routing resources.
Repair at global route added 9 buffers for slew and 43 hold buffers, and left
setup at +0.68 ps. Detailed routing took 72 minutes and 8 iterations, from
8,692 violations after the first pass to none::

    [INFO DRT-0199]   Number of violations = 8692.
    [INFO DRT-0199]   Number of violations = 1840.
    [INFO DRT-0199]   Number of violations = 1542.
    [INFO DRT-0199]   Number of violations = 78.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The final report, with the SPEF read once for both corners, gave setup
+10.7 ps and hold +1.1 ps, and 81 pins over the Liberty slew limit::

    u_load_queue.entries[129]$_DFFE_PP_/SE  320.00  415.60  -95.60 (VIOLATED)
    max slew violation count 81

The slew misses are the scan-enable branch of the load queue, whose routed
wires are longer than the global router's estimate. With the SPEF read once
for each corner, hold read +1.7 ps, at a register-file read-address input.

Repair on the routed database (2026-12-20-slice-eco, failed)
------------------------------------------------------------

A repair script on the routed database found 6 nets over the slew limit
with a 20% margin and 15 hold endpoints under 8 ps, inserted 21 buffers and
destroyed the wires of the 42 nets that changed. The detailed router then
took every net's guide again and reported 386,602 violations at 30% of its
first pass, because it routed the whole design over the wires already
there. The run was stopped, and the script was dropped. The margins went
into the global-route repair instead (``flow/scripts/slice_route.tcl``: 20%
on slew and capacitance, 20 ps of hold), and the slice was routed again from
its clock tree.

Routing with repair margins (2026-12-20-slice-route-2)
------------------------------------------------------

The same clock-tree database was routed again with the margins. Global-route
repair found 11 slew violations and inserted 997 hold buffers (43 without
the hold margin), with no overflow. Detailed routing took 91 minutes and 7
iterations, from 8,879 violations to none. The final report read:

.. list-table::
   :header-rows: 1

   * - figure
     - first routing
     - with margins
   * - setup, SS (flow report)
     - +10.7 ps
     - +8.4 ps
   * - hold violations (flow report)
     - 0
     - 0
   * - pins over the slew limit
     - 81 (worst 416 ps)
     - 24 (worst 338 ps)
   * - design area (cells and macros)
     - 4,177 um2, 54% of the core
     - 4,249 um2, 55% of the core

The scan-enable branch of the load queue still misses the 320 ps limit by
up to 18 ps, because the 20% slew margin at global route does not cover the
routed wire of that branch. Its load-queue flip-flops span the slice, and
the net needs a fanout limit in the flow's constraints or a larger margin,
which is left for the next routing. The routed picture is
``runs/images/viu_slice_route.png``.

Utilization against the narrow outline
--------------------------------------

The outline was sized from the placed trial (4,040 um2 of cells, taps and
macros) so that the narrow core holds 56%. The clock tree, hold buffers and
repair add 5% of area, so the routed base slice would fill 59.4% of the
narrow core (4,249 um2 over 7,153 um2). The narrow slice must be about
2.7 um wider (84.7 um of core) to hold 56% after routing, and the base
outline follows from it at 93%. That change moves every slice pin and the
cluster outline, and it is left for the narrow revision's floorplan.

Sign-off of the routed slice (viu_slice-base)
---------------------------------------------

``signoff run signoff/viu_slice.toml`` ran every check in both modes on the
second routing (4 jobs, 55 minutes). The first routing was signed off from a
copy of its results as ``viu_slice-r1`` before it was replaced.

.. list-table::
   :header-rows: 1

   * - item
     - ``r1`` (first routing)
     - ``base`` (with margins)
   * - setup, func, SS
     - +10.7 ps
     - +8.4 ps
   * - hold, func, FF
     - +1.7 ps
     - +8.1 ps
   * - hold, shift, FF
     - -10.7 ps, 141 endpoints
     - -0.5 ps, 1 endpoint
   * - pins over the slew limit, SS / FF
     - 81 / 99
     - 24 / 38
   * - port-register skew
     - 24.6 ps
     - 24.8 ps
   * - clock latency, skew, clock-pin slew at TT
     - 220 ps, 48 ps, 22 ps
     - 221 ps, 47 ps, 22 ps
   * - static IR drop (limit 0.75%)
     - 0.72%
     - 0.72%
   * - power, TT, workload
     - 35.3 mW
     - 35.4 mW
   * - DRC
     - 0 judged markers
     - 0 judged markers
   * - utilization (sign-off's)
     - 54.2%
     - 55.2%

The shift-mode hold misses of ``r1`` were input paths: shift mode allows no
minimum input delay above zero, while the flow repaired with the functional
20 ps. The hold margin at global route covered all but one endpoint. The
remaining misses, each listed in ``signoff/pending``::

    fail hold/shift/FF: -0.000514 ns (at least 0), xin_data[5] to return_data[5]$_DFF_P_/D
    fail slew/func/SS: 24 pins over; worst u_load_queue.entries[356]$_DFFE_PP_/SE 0.3379 ns (at most 0.32)
    fail registers: 10 of 1661 registers' next states differ from the RTL: u_add_pipe.compare_kind[0], ...
    note: 1 registers of the final netlist have no partner: u_add_pipe.compare_kind[2]

The last one is Yosys's FSM pass, which re-encoded the add pipe's two-bit
``compare_kind`` register into three flip-flops. A synthesis with ``-nofsm``
keeps two flip-flops; the flow now sets it, and the slice must be rebuilt
with it. The DRC deck ran on 36 of the die's 81 windows, and 20,630 markers
in 15 rules that stock blocks also break were not judged, as sign-off does
for ASAP7. LVS traced metal and vias to the cells' pins, because ASAP7 has no
LVS deck. The run read the ``signoff/pending`` of that time, so its verdict
also names rows that no longer fail.

Not done: the narrow outline, and a run with ``--record``.
