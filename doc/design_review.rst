========================
Sarlat-VIU design review
========================

The architecture plan was reviewed before design work, against the
requirements and the plan alone, by reviewers who had taken no part in the
plan. Each reviewer hunted one kind of failure (ordinary operation, limits and
mode changes, budgets) and reported only faults shown by a worked case. Every
fix below is part of *Sarlat-VIU design specification*, and a change of the
architecture is reviewed the same way and added to this table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 31 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - A multiply taken at E0 is followed at E1 by an add that reads its
       result. The stall shows up only in I1, so ``issue_ready`` is still
       high at E2, and the bundle taken there overwrites the waiting add.
     - A skid entry sits behind the issue port register, and
       ``issue_ready`` is high only while it is empty.
     - ``+test=stall``, with ``issue_valid`` held high through a RAW
       stall, a split bundle and a write-port clash, checking that each
       taken operation runs once.
   * - R2
     - high
     - The east port learns about three cycles late that a two-entry slice
       load queue is full. With both write ports busy, as in the sustained
       workload, loads taken in those cycles are lost.
     - ``load_ready`` comes from a credit count of free queue entries at the
       east port, and the queues hold six entries, enough for the round trip
       at one load per cycle.
     - ``+test=loads``, with ``load_valid`` held high while both write ports
       stay busy for twenty cycles, checking that each load is written once
       and in order.
   * - R3
     - high
     - The first accumulate of a chain with vd, vs1 and vs2 in bank 0
       (``vdot v2 += v4 * v6``) needs three bank-0 reads at one edge, and
       the bank has two read ports. Issue hangs or reads a wrong
       accumulator.
     - The accumulator is read one cycle after the sources, in a read slot
       that the sequencer reserves.
     - ``+test=accum``, with every bank combination of vd, vs1 and vs2, from
       reset and after a gap, against the model.
   * - R4
     - high
     - Loads are outside the scoreboard. A load of v5 held back by busy write
       ports is overtaken by a younger ``vadd v7 = v5 + v9``, which reads the
       old v5, and an older load can overwrite a younger multiply into v5.
     - Loads take part in the scoreboard. A load taken at t is ordered after
       operations taken up to t and before those taken from t+3, the core
       may not present an operation on ``load_vd`` at t+1 or t+2, and a load
       is written only after the older readers and writers of its register.
     - ``+test=loads``, with a reader and a writer of ``load_vd`` taken with
       the load and from three cycles after it, while both write ports are
       busy, against the model.
   * - R5
     - high
     - Narrowing done inside each slice puts elements in the wrong slice.
       From int32 to int16, result element 4 belongs to slice 1, but its
       source lies in slice 2.
     - Each slice narrows its 64 bits into one dword, and the crossbar
       places the dwords. Narrowing takes the shuffle latency and write
       edge.
     - ``+test=narrow``, at every width, with saturating elements in every
       slice, against the model.
   * - R6
     - high
     - With a clock trunk running straight from the west entry, the issue
       registers arrive about 64 ps before the mean arrival at the port
       registers and the load and store registers about 68 ps after it. The
       allowed window is 5% of the period, 56 ps.
     - The trunk runs unbranched to the middle of the spine, and arms of
       equal delay reach the column taps and the three port-register
       groups.
     - The clock-tree arrival report after CTS (each tap and port group at
       SS), and the sign-off clock and port-skew items in ``func`` at every
       corner.
   * - R7
     - medium
     - The synchronized reset reaches the port flip-flops two edges after
       ``rst_n`` falls. Two bundles and two loads can be taken while
       ``rst_n`` is low, and a store can leave.
     - The flip-flops of ``issue_ready``, ``load_ready``, ``store_valid``
       and ``scalar_valid`` are cleared asynchronously by ``rst_n``.
     - ``+test=reset``, with ``rst_n`` asserted at several points within a
       cycle during issue, load and store traffic, checking for no transfer
       or valid while it is low, and an access in the first cycle after
       release.
   * - R8
     - medium
     - A reduction and an element move reach the single scalar port
       register with different latencies, so they can arrive at one edge
       and one result is lost.
     - The sequencer reserves the scalar port register as it reserves a
       write port.
     - ``+test=scalar``, with a reduction followed by element moves at every
       distance, checking each scalar result.
   * - R9
     - medium
     - If all cluster inputs were registered, ``scan_enable`` would become
       a scan flip-flop that loads chain data during shift, and registered
       scan pins would put spine flip-flops into the slice chains.
     - Scan ports are not registered, and ``scan_enable`` is a buffered
       static net.
     - The scan shift simulation through every chain, at both levels.
   * - R10
     - medium
     - The narrow contents, 4 x 81.8 + 3 x 4 + 16 = 355.4 um, exceed 93% of
       the base width (353.4 um) and reach into the strip given to the
       load-store unit.
     - The narrow cluster is exactly 93% of the base width, and the east
       strip narrows to about 14 um.
     - ``scripts/check_floorplan.tcl`` in CI, which checks the narrow die
       width and that no west, north or south pin lies in the removed
       strip.
   * - R11
     - medium
     - A cluster share of 2.0% of the IR-drop budget is not met with one
       feed point per bump at about 1.3 W/mm2.
     - Each bump feeds all M9 strap points under its 16 um pad, and the
       budget is split into 0.75% in the slice and 2.25% at the cluster.
     - The sign-off ir check at both levels, with these feed points and
       2 mW per SRAM macro.
   * - R12
     - note
     - The throughput limits of 60 int8 multiply-accumulates and 1.9
       operations per cycle hold only with four multiplier arrays. With two,
       which trial synthesis may leave, the workload gives about 32 and 1.5.
     - None. The limits follow the planned four arrays. If trial synthesis
       leaves fewer, these goals stay listed as misses.
     - The figures of the sustained ``+test=workload`` run.

Found in the trial netlist
==========================

These faults of the plan were shown by the testbench and the trial placement,
not by the review. They are kept here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 31 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - T1
     - high
     - ``rst_n`` falls and rises between two clock edges. The sequencer,
       reset by the registered copy of the synchronized reset, raises
       ``issue_ready`` one edge before its own reset arrives, and a bundle
       taken at the next edge is lost.
     - The sequencer is reset by the synchronizer output or its registered
       copy, so ``issue_ready`` stays low until both have released.
     - ``+test=reset``, which presents a bundle in the first cycle that
       ``issue_ready`` is high after such a pulse.
   * - T2
     - medium
     - The scalar pins stand above the 4 um channel between slices 1 and 2,
       which holds no rows, so neither the scalar port registers nor their
       port buffers can sit near the pins (detailed placement failed on the
       73 buffers).
     - Each scalar port has its own port buffer, placed on the top row of
       the spine below its pin, 90 to 93 um from it, and the port registers
       sit in the north port fence, 98 to 121 um from their pins. No buffer
       near the pins is needed, because the port meets its 610 ps output
       delay by at least 175 ps at SS and the pin slew stays within 320 ps
       (252 ps at SS). The narrow revision is estimated to keep at least
       166 ps (*Sarlat-VIU design specification*, Scalar result port).
     - ``make scalar-ports`` on the base cluster of run 2026-12-23-m7-band
       after its ECO, in mode ``func`` at SS, TT and FF over the 73 output
       paths to ``scalar_*`` with the 8 fF load, with sign-off's
       parasitics, and that run's sign-off.
   * - T3
     - low
     - The plan asks for scan chains within 10% of each other, but the
       spine holds 5,250 flip-flops for its four chains (1,313 each)
       against 415 in each slice chain.
     - The spine's flip-flops are split into thirteen chains of 404 and 405
       on ``scan_in[44:32]``, so every chain of the cluster lies within 3%
       of the slice chains (414 and 415). This widened ``scan_in`` and
       ``scan_out`` from 36 to 45 bits after the RTL freeze.
     - ``make check-floorplan-cluster`` (spine chains against the slice
       chains, on the placed cluster) and ``make scan-shift`` (all 45
       chains, on the routed cluster).

Second reading of the plan
==========================

A second reading of the plan, against the requirements and the plan alone,
raised four cases. Each held for the plan's wording. The design already
handled each one, and a directed test now shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 31 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - high
     - An add in the bundle taken at t waits on two chained shuffles from
       the bundle before. A load of one of its sources, taken at t, sets
       that register busy, so the add also waits for the load, and after
       eight cycles the starvation guard stops all issue. Neither can move.
     - None needed. Only operations younger than a queued load wait on its
       register or on the guard, and the load is written only after older
       operations on its register have read or written it. The
       specification now states this under the starvation guard.
     - ``+test=load_behind_stall`` (part of the combined directed run),
       with younger traffic, a reader at t+3 and a 200-edge hang watchdog.
   * - S2
     - high
     - One busy bit per register cannot track two pending writes. In a
       chain of six accumulates into v5, the first write clears the bit and
       a waiting reader reads the fourth sum, and two queued loads of one
       register show the same fault.
     - None needed. Pending writes are entries of a write reservation
       table, and a reader is matched against every entry and bypassed
       from the youngest. Each queued load is an entry of its own. The
       specification's scoreboard section now describes the table.
     - ``+test=pending_writes``: chains of 2 to 6 accumulates with readers
       at distances 0 to 4, and two queued loads of one register followed
       by a reader from t+3.
   * - S3
     - high
     - A slice pipe clock gate that stays closed through reset would keep
       its control registers (load queue pointers) from being cleared, and
       the first load after reset would be lost in one slice.
     - None needed. Gated clocks drive only datapath registers, and every
       register that reset clears is on the free-running clock. The
       specification now states the rule.
     - The four-state Icarus bench (``make reset-xcheck``): loads, an add, a
       dot product and stores from the first allowed cycle after power-up
       reset and after a reset in mid-traffic, every store bit checked for
       value and for x.
   * - S4
     - medium
     - The plan does not say whether elements that an operation does not
       produce (inactive under the mask, outside element 0 of a reduction
       segment, or the upper half of a narrowing) become zero or keep the
       old value. Keeping them would need a third read.
     - None needed. The interface specifies zero for inactive elements and
       for the other elements of a reduction segment, and a narrowing
       writes all 512 bits, so no old value is read.
     - ``+test=inactive_elements``: masked add, multiply, broadcast and all
       accumulates over old data, reductions at every segment size, and
       narrowing with half the mask bits clear.

Review of the clock and scan changes
====================================

The spine scan chains, the clock structure, the clock arrival at the port
registers and the scalar result port were reviewed the same way, against the
requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 31 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - C1
     - medium
     - The column arms have equal stage counts but not equal lengths. The
       taps of columns 0 and 3 lie 148 um from the middle and those of
       columns 1 and 2 lie 49 um from it, so at the planned 0.45 ps/um the
       outer taps arrive about 44 ps later (41 ps in the narrow revision).
       The slice clock pins have no buffer of their own, so the tree build
       leaves the slices of columns 1 and 2 about 22 ps before T and those
       of columns 0 and 3 about 22 ps after it, and every path across the
       slice boundary carries that skew.
     - The tree build already aligns the column taps: a chain in front of
       each earlier column's tap buffer and the size of the tap buffer
       bring every column's slice pins to the latest column's, and T is
       taken from there. The specification now states it.
     - The tree stage of run 2026-12-21-cluster-clock, with the arrival
       of the eight slice clock pins at SS and FF.
   * - C2
     - medium
     - The timing ECO moves each slice pin toward the mean of the slice pins
       by adding or removing delay buffers, but a slice pin has none to
       remove. With the first clean build's arrivals (column 3 about 21 ps
       late, columns 0 and 1 up to 13 ps early), column 3 cannot move and
       the slice pins keep about 20 ps of spread. Moving the other columns
       up to column 3 instead puts T about 20 ps later, while the units,
       which the ECO balances to their own mean, stay level with the old T.
       A unit that is late with an empty chain cannot move either.
     - Fixed, then set aside. The ECO moved every slice pin to the latest
       slice pin by adding buffers, and the units by the same amount on
       average. On the present tree that balance widened the slice pins'
       spread from 12.4 to 23.2 ps and left the ECO's routing at 389
       violations, so the ECO no longer balances the clock (specification,
       Clock structure). The slice pins' routed spread is 12.4 ps.
     - The balance in the failed ECO of run 2026-12-21-cluster-clock (slice
       pins and units at SS before and after it).
   * - C3
     - medium
     - Hold does not ease with the 10 ns shift period, and the spine chains
       run between groups clocked 55 ps apart. A chain stitched by
       placement steps from a load port register (35 ps before T) to the
       store port register beside it (20 ps after T). By the plan's own
       reckoning (0.1 L of OCV, 8 ps uncertainty, 6 to 8 ps hold time) at
       L = 500 ps, that step needs about 50 ps of added delay beyond 60 to
       75 ps of clock-to-output and wire, and a step from the input group
       into a spine register about 30 ps.
     - Fixed in part. At the tree stage each run of port registers that
       follow one another in a spine chain is stitched again, output
       registers first and input registers after them, so only the run's
       ends step toward a later clock (220 such steps before, 62 after).
       Ordering whole chains by clock goal would need a change of the
       stitcher that the slice shares.
     - Trials 4 and 5 at the tree stage of run 2026-12-21-cluster-clock:
       hold endpoints before repair 293 and 123 at SS (store port scan
       inputs 174 and 4), hold buffers 1,546 and 1,328.
   * - C4
     - medium
     - The early clock moves hold need onto the path behind the input
       register. The load port register (35 ps before T) feeds the spine
       distribution register (at T) with no logic between them. By the same
       reckoning at L = 500 ps, that path needs about 25 to 40 ps of added
       delay at SS, against 0 to 5 ps with both registers at T. For the 520
       load bits the offset saves about 22 ps at the pins and adds 25 to
       35 ps behind them, so it is not taken off the need one for one. The
       20 ps output offset adds in the same way to the short path from the
       tree register to the scalar port register.
     - None needed. Before repair at the tree stage the paths from the
       load port register to the next register needed added delay at 17
       endpoints at SS (worst 17 ps) and 23 at FF (worst 13 ps), not at
       the 520 load bits, because the next register is reached through
       the spine's wiring. The derivation counts the port paths only.
     - The hold endpoints by kind before repair at the tree stage of the
       trials recorded with run 2026-12-21-cluster-clock.
   * - C5
     - medium
     - The port budgets count from the register nearest the mean arrival,
       but the plan puts no register at the mean. The inputs sit 22 ps
       before it, the spine registers 12.7 ps after it and the outputs
       33 ps after it. With the 20 ps spread that the plan allows inside a
       group, the latest input register can lie within a few ps of the mean
       and become the reference, so it gains nothing and the group about
       10 ps on average rather than 22 ps. The reference then moves with
       each build and corner, and every input and output budget with it.
     - None needed. The reference is the register that sign-off's own
       helper picks at the mean arrival (at_mean_arrival), as the port
       budgets require, and the port-skew item holds every port register
       within 55.6 ps of that mean at every corner. The run record gives
       the offsets measured against the mean.
     - Sign-off's port-skew item in mode func at SS, TT and FF, and the
       group arrivals of the tree stage in run 2026-12-21-cluster-clock.
   * - C6
     - low
     - The definitions of input and output port registers overlap. Where
       the next value of ``issue_ready`` (or ``load_ready``) depends on
       whether a transfer is taken at the same edge, its data input comes
       from ``issue_valid`` (``load_valid``) through a few cells, and it
       also drives its pin. As an output register, 55 ps after the input
       group, its path from the pin needs about 0.1 L + 48 ps less the path
       at SS, the largest input hold need in the cluster. As an input
       register, ``west_out`` is left empty and its arm and tap drive
       nothing.
     - Fixed. A register that drives a functional output pin counts as an
       output register even when its data input comes from an input pin,
       so the four ready and valid flags are output registers.
     - The group membership report of the tree stage (west_out holds the
       issue_ready flag and the other west output registers).
   * - C7
     - low
     - By the plan's definitions the first flip-flop of each chain is an
       input port register (its scan input comes from ``scan_in`` through
       buffers) and the last is an output port register (it drives
       ``scan_out`` through buffers). In the 13 spine chains these are
       flip-flops that the stitcher chose, anywhere in the spine and
       possibly behind a clock gate, and a query by these rules moves them
       to a port tap 35 ps early or 20 ps late. The ends of the 32 slice
       chains lie inside the slices and cannot move at all.
     - Fixed. Scan pins do not count in either rule, so the flip-flops at
       the ends of the chains keep their class.
     - The group membership report of the tree stage of run
       2026-12-21-cluster-clock.
   * - C8
     - low
     - The scalar port figures come from run 2026-12-20-cluster-eco-3, in
       which the scalar port registers are clocked 1 to 4 ps before the
       reference register at SS. The plan now clocks them 20 ps after T,
       which is 33 ps after the mean arrival. The worst slack at SS is then
       about 145 to 160 ps, depending on the reference (C5), not 180 ps,
       and the narrow estimate about 135 to 150 ps, not 170 ps. The TT and
       FF slacks fall by the offset at those corners.
     - Fixed. The figures were taken again from the rebuilt cluster of
       run 2026-12-23-m7-band, whose scalar port registers are clocked 22
       to 25 ps after the reference register at SS. The worst slack is
       175.5 ps at SS, 260.4 ps at TT and 303.8 ps at FF, and the narrow
       estimate 166 ps at SS.
     - ``make scalar-ports`` on the base cluster of run
       2026-12-23-m7-band, in mode ``func`` at SS, TT and FF over the 73
       scalar output paths.
   * - C9
     - low
     - The pin table still counts 73 ``scan_`` pins, the count for 36-bit
       chain ports. With 45-bit ``scan_in`` and ``scan_out`` and
       ``scan_enable`` there are 91, so the west edge has 244 pins and the
       cluster 1,359, not 226 and 1,341.
     - Fixed. The pin table counts 91 scan pins, 244 on the west edge and
       1,359 in all.
     - The floorplan check of the rebuilt cluster, which counts the pins
       of each edge.


Sign-off coverage of the scan enable and the reset flags
========================================================

Two timing paths that the constraints and documents treated as checked
were found untimed on the layout, by reading the constraints against the
requirements' sign-off section.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 31 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - medium
     - Both sign-off modes held ``scan_enable`` constant by case analysis
       (0 in ``func``, 1 in ``shift``), and a constant port starts no
       path. Its switch between shift and capture was timed on the layout
       neither at the scan-enable pin of any scan flip-flop nor at the test
       enable of any clock gate, while the flow constraints' multicycle
       path on it named the shift mode as its check. The cluster's
       Liberty view asks for about 3 ns of setup on it at SS.
     - Fixed. The shift mode of both levels leaves ``scan_enable`` free,
       so sign-off times setup and hold from the port, with its 20% budget
       at the 10 ns shift period, to every scan-enable pin and clock-gate
       test enable. The functional mode still holds it at 0, and the
       multicycle path's comment says what sign-off checks.
     - Sign-off's shift mode at both levels, and ``make scan-enable``,
       which finds every scan-enable pin, clock-gate test enable and (at
       the cluster) slice ``scan_enable`` pin among the ends of the paths
       from the port at SS, TT and FF, in run 2026-12-23-scan-reset.
   * - S2
     - medium
     - The interface promised the four port flags low "from the moment"
       ``rst_n`` falls. No circuit does that in zero time, and the
       functional bound from ``rst_n`` bounded only its arrival at the
       clear pins: the timer follows no arc from a register's clear pin to
       its output, so the path on to the four output pins was timed by
       nothing. The Liberty view carries no arc from ``rst_n`` to them.
     - Fixed in the documents and the checks. The interface, the
       specification and the integration notes give the bound that the
       check holds: the flags are low at every edge one clock period or
       more after ``rst_n`` falls. The integration notes say that the
       Liberty view has no such arc.
     - ``make reset-flags``, which times the path from ``rst_n`` through
       each flag's clear to its pin with the clear arcs followed, against
       one period less the output's budget, at SS, TT and FF, in run
       2026-12-23-scan-reset; without the clear arcs it finds no path.
