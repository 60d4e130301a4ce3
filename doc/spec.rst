===============================
Sarlat-VIU design specification
===============================

Sarlat-VIU is the 512-bit vector integer execution cluster of one core of the
client CPU. It takes decoded vector operations from the core on a valid/ready
issue channel, takes 512-bit load data from the load-store unit, and returns
512-bit store data to the load-store unit and 64-bit scalar results to the
integer cluster. Each of the eight cores has one cluster.

The cluster is closed in ASAP7 at 900 MHz (1.111 ns) at the SS corner (0.63 V,
100 C). It ships in two revisions from one frozen netlist. The base revision
uses the outline derived below. The narrow revision is 7% narrower, because the
load-store unit to the east needs that strip, and only placement, clock tree
and routing are redone for it.

The ports, the visible registers and the exact result of each operation are
given in *Sarlat-VIU interface specification*.


Organization
============

Eight identical 64-bit slices (``viu_slice``, instances ``u_slice_0`` to
``u_slice_7``) sit in two rows of four on either side of a horizontal spine.
The slice is hardened once and placed eight times. The spine is flat logic in
the top level ``viu_cluster``.

Slice k holds bits 64k+63 to 64k of every vector register, which are dwords 2k
and 2k+1 and bytes 8k to 8k+7. Slices 0 to 3 form the north row and slices 4
to 7 the south row, both numbered west to east.

Each slice contains:

* its 64-bit share of the 128 vector registers, in four ``fakeregfile_64x64``
  macros that form two banks (each bank duplicated for a second read port),
* the bypass network,
* the multiply pipe, with ``MUL_ARRAYS`` 16x16 multiplier arrays whose
  per-32-bit carry-save trees serve multiply, dot-product accumulate, widening
  sums and sums of absolute differences,
* the add pipe, which also forms the first level of the reductions,
* a six-entry load queue and the return register for results that come back
  from the spine.

The spine contains the issue port and the sequencer at its west end, the mask
file and the configuration register beside the sequencer, the 16 by 16 dword
shuffle crossbar and the root of the reduction tree at its middle, the scalar
port registers beside the reduction root, and the load and store port
registers at its east end.

At most one multiply-class operation and one add-class operation issue per
cycle. Without bank conflicts that is 64 int8 multiply-accumulates and two
operations per cycle. ``MUL_ARRAYS`` is 4. The requirements accept 2 to 4
after trial synthesis, and at 2 the dot products run at half rate, which
leaves the throughput targets below as misses.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - core clock (mode ``func``)
     - 1.111 ns at SS, 0.63 V, 100 C, also timed at TT and FF with 5% OCV
   * - scan shift (mode ``shift``)
     - 10 ns
   * - clock uncertainty
     - setup 33 ps, hold 8 ps
   * - input budget outside the cluster
     - issue channel 450 ps, load data 500 ps
   * - output budget outside the cluster
     - store data 500 ps, scalar results 610 ps
   * - scan ports
     - 20% of the shift period
   * - slice utilization
     - 56% in the narrow outline, fixed at RTL freeze
   * - channels between slices
     - at most 10 um
   * - SLVT cells
     - at most 28% of the cells of each level
   * - static IR drop
     - 3% of the supply per rail in total, 0.75% in the slice and 2.25% at
       the cluster, with 2 mW for each SRAM macro
   * - dot-product latency
     - result ready at most 7 cycles after issue without bank conflicts
   * - dependent accumulates
     - back to back, one per cycle
   * - sustained rate
     - at least 60 int8 multiply-accumulates and 1.9 operations per cycle
   * - cells
     - planned 26,000 per slice and 17,000 for the spine and strips, with
       sign-off limits of 52,000 and 34,000

LVT is the primary threshold flavor for flip-flops and clock buffers. The
SRAM views are typical only and carry a 10% derate, so a timing figure
that passes through a macro is an estimate. Cell counts, utilization and slack
come from the runs and are recorded in ``runs/``.


Floorplan
=========

The sketch shows the base outline. It is not to scale, and the coordinates
are the first estimates derived under `Sizes and margins`_.

::

                                     scalar pins
                                          |
            0           88  92          180 184         272 276         364      380 um
            +-----------+---+-----------+---+-----------+---+-----------+--------+  y = 223
            |   SRAMs   |   |   SRAMs   |   |   SRAMs   |   |   SRAMs   |        |
            |  slice 0  |   |  slice 1  |   |  slice 2  |   |  slice 3  |  east  |
            |     R0    |   |     R0    |   |     R0    |   |     R0    |  port  |
            +-----------+---+-----------+---+-----------+---+-----------+ strip  |  y = 139
 clk, rst_n | issue port             crossbar                            load    |
     issue_ | sequencer              reduction root                      and     | load_, store_
      scan_ | mask file              scalar port registers               store   |
            +-----------+---+-----------+---+-----------+---+-----------+        |  y = 84
            |     MX    |   |     MX    |   |     MX    |   |     MX    |        |
            |  slice 4  |   |  slice 5  |   |  slice 6  |   |  slice 7  |        |
            |   SRAMs   |   |   SRAMs   |   |   SRAMs   |   |   SRAMs   |        |
            +-----------+---+-----------+---+-----------+---+-----------+--------+  y = 0

North-row slices are placed R0 with their port edge facing south onto the
spine. South-row slices are the same macro placed MX, so their port edge faces
north. All slice signal pins lie on the port edge, on M3 and M5, with the
``clk`` pin at the middle of the edge.

Inside a slice the four SRAM macros stand along the outer edge, flush with the
core boundary, as two mirrored pairs whose pin edges face a common channel of
read and write logic. The multiplier arrays lie between the SRAMs and the port
edge, and the add pipe, the bypass network and the slice port registers lie
along the port edge.

The 4 um channels between slices hold no cells. They carry vertical routing
and power only. The east port strip runs the full height of the cluster along
the east edge, and the spine runs the full width, so the load and store port
registers sit where the two cross.

Pins are placed by edge:

* the west edge takes ``clk``, ``rst_n`` and the ``issue_`` and ``scan_``
  ports, within the height of the spine, on M4 and M6,
* the east edge takes the ``load_`` and ``store_`` ports over its middle, on
  M4 and M6, and the strip carries them vertically to the east end of the
  spine on M3, M5 and M7,
* the north edge takes the ``scalar_`` ports on M7, centred above the base
  outline's channel between slices 1 and 2 (see `Pins`_),
* the south edge has no pins.

No west, north or south pin lies in the east 7% of the base outline, because
that strip is removed in the narrow revision. West, north and south pins keep
their coordinates in the narrow revision. East pins move with the edge and
keep their order and their y coordinates.

The functional inputs and outputs on the west and east edges are registered
next to their pins. The channel under the north pins holds no cells,
so the scalar port registers sit in the spine beside the reduction root and
drive the north pins over about 84 um of M7. In the narrow revision the
channel moves 13.248 um west while the north pins stay, and the same M7 wires
then run over slice 2, which leaves M7 free because it routes only up to M6.
The 0.54 um between the slice's north edge and the die edge is too short for
a pin to change layers, so every north pin is on M7 and must have a free M7
track of its own down to the spine. The global router closes the top routing
layer over a block that obstructs the layer below it, so the cluster's global
routing is also given M8, with no capacity, to keep M7 open over the slices.
The router also counts only about half of the M7 tracks over a slice,
because it keeps room for M7's wide vias above a block that obstructs M6, so
the north pins are spread out (see `Pins`_).

Slices route on M1 to M6. The cluster routes on M1 to M7 and uses M7 alone
over the slices. M8 and M9 carry power. The spine routes east to west on M2,
M4 and M6.

The slice's abstract obstructs M1 to M6 over all of its outline but three
bands inside the edges: 0.54 um on the west, 0.594 um on the east and
0.445 um on the far edge (0.54, 0.558 and 0.517 um in the narrow outline).
Across a band a layer can hold only a stub or a via landing beside the
obstruction's edge, and the base cluster's route stage of run
``2026-12-22-clean-signoff`` ended with 3 M6 shorts of that kind at the
east edge of slices 3 and 7. The cluster's route stage therefore obstructs
each band, before global routing, on the layers that run across it (M2, M4
and M6 in the west and east bands, M1, M3 and M5 in the far band), along
the obstruction's own length. The layers that run along a band keep it,
since the vertical routes through the 4.032 um channels between slices use
those tracks, and the corners beyond the obstruction's stay open: the
spine's top rows are the most crowded part of the cluster, and the global
router takes some of their east-west nets up a channel, along the far
edges of the top row and down the next channel. Bands closed through the
corners left the global router with 5 edges in overflow in run
``2026-12-22-band-route``, and the stage failed.

A band whose edge faces standard-cell rows, which is the east band of
slices 3 and 7 beside the east port strip, is closed on every layer M1 to
M6. The strip's nets turn all along that edge, and a net that runs along
the band on M3 or M5 can turn there only onto an obstructed layer. With
only the crossing layers closed, the detailed router of run
``2026-12-22-band-route`` left 59 of its 62 violations after the fifth
pass in those two bands, within 19 um of the slices' spine-side corners,
56 of them against the M2, M4 and M6 obstructions. The strip keeps the
2.016 um of row halo beside the edge for such nets. The bands that face
the channels have no rows beside them, since the row halo covers the
channel. Over a band that faces rows, M7 is obstructed as well, from the
band's inner edge to half an M7 pitch (0.032 um) beyond the slice's edge,
which closes the M7 tracks over the band and the first one outside the
edge. M7 is the only layer over the slices, and nets from the
crowded corner between the spine and the strip climbed to it at the edge.
With M7 open there, the route stage of run ``2026-12-23-east-band``
ended with one fault (counted twice): the M6 landing of a VIA67 on the
first M7 track outside slice 7 lay 5 nm from the band's M6 obstruction,
against 40 nm of end-of-line spacing. Its ECO routing ended with the
same net's M6 inside the band (x = 390.901 to 390.960 um), a short
against the obstruction. With those tracks closed, the nearest open M7
track lies 96 nm beyond the slice's edge.


Pipeline
========

The main pipeline has eight stages. The bundle is taken at edge E0, and the
slice capture edge E2 is also called c, because the slice-level timing below
counts from it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 18 50

   * - edge
     - relative to c
     - stage
     - where
     - work
   * - E0
     - c-2
     - I0
     - spine, west
     - bundle captured in the issue port register
   * - E1
     - c-1
     - I1
     - spine, west
     - decode, scoreboard, bank and port reservations, dispatch register
   * - E2
     - c
     - D
     - slice edge
     - dispatch word captured at the slice
   * - E3
     - c+1
     - R
     - slice
     - register-file read address sampled by the SRAMs
   * - E4
     - c+2
     - OP
     - slice
     - SRAM data (about 218 ps after the edge), bypass select, operand
       registers
   * - E5
     - c+3
     - M1 / A1
     - slice
     - partial products and array compression, add-class result in A1
   * - E6
     - c+4
     - M2 / A2
     - slice
     - per-32-bit tree, last compressor row with the accumulator, final
       32-bit add, A1 delayed into A2
   * - E7
     - c+5
     - W
     - slice
     - write to both copies of the bank

Classes that leave the slice go through the spine and come back later. The
table gives the edge at which each result is written, counted from the slice
capture edge c of the operation. Add 2 to the offset to count from the edge
at which the bundle was taken (c+5 is E7).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - class
     - result in the bypass network
     - write edge
   * - multiply class (VMUL at 8 and 16 bits, accumulates)
     - M2 at c+4
     - register file at c+5
   * - VMUL at 32 bits
     - M2 at c+5
     - register file at c+6
   * - add class (arithmetic, logic, shifts, VMERGE)
     - A1 at c+3, A2 at c+4
     - register file at c+5
   * - compares
     - none
     - mask file at c+5
   * - shuffle group (VSHUFI, VSHUFV, VNARROW, VNARROWU, VBCAST)
     - write data at c+7
     - register file at c+7
   * - reductions
     - write data at c+8
     - register file at c+8, scalar port register at c+6 for a 512-bit
       segment
   * - VMVXS
     - none
     - scalar port register at c+5
   * - VSTORE
     - none
     - store port registers at c+5

A 32-bit VMUL takes the multiply pipe for two cycles (phase 0 at c, phase 1 at
c+1) and behaves as a multiply captured at c+1 for its result and for the
bypass network.

The shuffle group leaves the slice from the A1 register, is captured by the
spine input registers at c+4, passes the crossbar into the return register at
c+5, and is captured by the slices at c+6. Reductions take one more stage for
the tree (tree register at c+5, return register and scalar port register at
c+6, slices at c+7).

A dot product taken at E0 has its result in the M2 register at E6, which is 6
cycles and meets the 7-cycle bound. The bound counts the registered issue port
and the SRAM read, as the pipeline above does. The bench measures it with a
VSTORE of the result in the next bundle. The store port register captures that
store 4 edges after the M2 register, so the figure is the capture edge minus
the taken edge minus 4.


Register file
=============

The 128 vector registers v0 to v127 are 512 bits wide. A register number has 7
bits. Bit 0 selects the bank and bits 6:1 select the row, so each slice holds
two banks of 64 rows of 64 bits.

Each bank is two ``fakeregfile_64x64`` macros (1R1W, 64 words of 64 bits)
behind the wrapper ``viu_regfile_sram``. Both copies of a bank are always
written together, so each bank has two read ports and one write port. The
read ports are numbered 0 (bank 0, copy 0), 1 (bank 0, copy 1), 2 (bank 1,
copy 0) and 3 (bank 1, copy 1). There are four macros per slice and 32 in the
cluster.

A macro samples its read address at c+1 and delivers data about 218 ps later
(from the typical-only SRAM model, so an estimate), in time for the operand
registers at c+2. A write command captured at the slice at edge c is
registered at c+1, its data is selected from the write source during the
following cycle, and the macros write at c+2.

A read of a row at the edge at which the same row is written returns a
corrupted word. The sequencer never uses such a read. The bypass network
supplies the value instead.

The register file is not reset. Its contents are undefined after reset.


Bypass network and hazards
==========================

Results are always as if the operations ran one at a time in issue order. The
only exception is an operation on the destination of a load at the two edges
after the load, which the core must not present (see `Loads and the t+3
rule`_). The sequencer enforces this order with a scoreboard, a bypass network
in each slice and reservations of the spine resources, and stalls issue
whenever none of them gives the right value.

Operand sources
---------------

Each operand register (the two sources of each pipe and the accumulator of
the multiply pipe) has a source select, applied at its capture edge X. The
codes name the value present just before edge X.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - code
     - source
   * - 0
     - zero
   * - 1 to 4
     - SRAM read data of read port 0 to 3 (read sampled at X-1)
   * - 5
     - A1 register (add-class result)
   * - 6, 7
     - WD0, WD1, the value being written into bank 0 or bank 1 at edge X
       (the output of the write-data select)
   * - 8, 9
     - WL0, WL1, the value written into bank 0 or bank 1 at edge X-1 (one
       last-write register per bank)
   * - 10
     - hold the operand register (phase 1 of a 32-bit VMUL)

For a register with a pending or recent write at edge W, the sequencer picks
the source by the distance between X and W:

* X >= W+2 reads the SRAM,
* X = W+1 takes WL of the bank,
* X = W takes WD of the bank,
* X = W-1 takes A1 when the producer is of the add class,
* any other case stalls the consumer.

Sources are captured at c+2, so an add-class result can be used by an
operation issued two cycles after its producer, and a multiply result by one
issued three cycles after (four for a 32-bit VMUL). A shuffle-group result
needs five cycles and a reduction six.

Scoreboard
----------

The sequencer tracks pending vector-register writes in a write reservation
table for each bank. Each entry holds one write by its register, its write edge
and its source (add, multiply, shuffle return or load queue), and the table
shifts by one entry at every edge. A register is busy while any entry names it,
so two or more pending writes of one register are tracked separately, and a
reader is matched against all of them. A read after write is served by the
bypass network from the youngest matching write where the rule above allows
it, and stalls otherwise. A write after write stalls when the younger write
would reach the register file at or before the edge of any older one, which can
happen between classes with different write edges. Writes of one class land in
issue order, so a chain of accumulates into one vd does not stall. A write
after read needs no check, because an operation reads at c+1 or c+2 and writes
at c+5 or later, and issue is in order. Mask registers are written by compares
only, and a younger operation that uses a mask register waits for the
compare's write.

Accumulator loop and read slot
------------------------------

An accumulate (VDOT, VDOTU, VWSUM, VWSUMU, VSAD, VSADU) reads vd as its
accumulator. The accumulator is needed only in M2, so it is captured at c+3,
one cycle after the sources, and read from the SRAM at c+2 in a read slot that
the sequencer reserves. An accumulate whose three registers share a bank
therefore needs no more than two reads of that bank at any edge. The slot is
reserved only when the accumulator is read from the SRAM, not when WD, WL, A1
or the loop supplies it.

A dependent accumulate issued one cycle after its multiply-class producer
takes the accumulator from the multiply pipe's M2 register in the M2 stage of
the consumer (``d_m_acc_loop``). That loop (final 32-bit add, accumulator
select, last compressor row) is the one single-cycle loop of the multiplier
and sets its depth. It uses no read slot, so a chain of dependent accumulates
runs at one per cycle. At larger distances the accumulator follows the operand
rule with X = c+3.

Bank conflicts and write ports
------------------------------

Each bank has two read ports and one write port at each edge. The sequencer
keeps a reservation table for the four read ports (source reads at c+1 and
accumulator reads at c+2) and for the two write ports, and stalls an operation
whose reads or write find their port taken. Each register that either slot
reads as vs1 or vs2 (*Sarlat-VIU interface specification*, Operands) takes one
read port of its bank at c+1, also when the bypass network supplies it, and a
register named more than once in the bundle takes one port. An accumulator read at c+2 can
therefore delay the next bundle when that bundle reads the same bank. This
happens at the start of an accumulate chain, not inside it.

Bundle splitting
----------------

A bundle holds up to two operations, and slot 0 is the older. The sequencer
issues slot 1 one cycle after slot 0 (a split) when:

* both slots are of one class (multiply or add),
* slot 1 reads or writes a vector or mask register that slot 0 writes,
* the pair needs more than two reads of one bank in one cycle,
* both write one bank at the same edge.

Every operation outside the multiply class (VMUL and the accumulates),
including compares, the shuffle group, reductions, VMVXS and VSTORE, is of the
add class. When only slot 1 must wait, slot 0 issues alone and slot 1 follows
when its hazard clears.

A split or a stall is known only in I1, one cycle after the bundle was taken.
The issue port therefore has a skid entry behind the port register, and
``issue_ready`` is high only while the skid entry is empty. The bundle taken
during the stall waits there.

Spine resources
---------------

The spine return register takes one operation per edge, and so does the
scalar port register. The sequencer reserves both like write ports. Without
the reservation a reduction (scalar port register at c+6) and an element move
issued one cycle later (at its c+5) would meet at the scalar port register
and one result would be lost. With it, scalar results leave in issue order, at
most one per cycle. Stores leave in issue order because all VSTOREs have the
same latency.

Loads and the t+3 rule
----------------------

A load taken at the east port at edge t goes to the spine distribution
register at t+1 and into the load queues of the slices at t+2. Its register
number reaches the sequencer at t+2, which sets the busy bit of ``load_vd`` in
time for the I1 stage of an operation taken at t+3.

A load taken at edge t is ordered after every operation taken at or before t
and before every operation taken at t+3 or later. The core must not present
an operation that reads or writes ``load_vd`` at edges t+1 and t+2, because
the sequencer cannot yet see the load.

The sequencer writes loads in the order taken. It pops the queue head with a
write command whose source is the load queue, captured by the slices at t+3 or
later. In an otherwise idle cluster the slices capture the load's write
command at t+5 and the macros write at t+7, so an operation taken at t+3 that
reads ``load_vd`` waits one cycle, and one taken at t+4 or later does not wait
for the load. A load is written only after each older operation that reads or writes
its register has passed its read or its write, and only in a free slot of its
bank's write port. Each pop sends one pulse (``ld_pop``) to the load port,
which returns one credit. The load port starts with six credits, one per queue
entry, and drives ``load_ready`` high while it holds at least one. A cycle in
which ``load_ready`` is high and no load is taken holds one credit back until
the next cycle, so while one credit is left and no load is offered,
``load_ready`` is high every second cycle. Six entries cover the credit round
trip at one load per cycle.

Starvation guard
----------------

In a sustained workload both write ports can stay busy for many cycles, and a
queued load would wait for a free slot indefinitely. When the oldest queued
load has waited eight cycles, the sequencer stops taking new operations from
the issue port register until that load is written. The operations in flight
drain, the write port of the load's bank frees, and the load is written.

The guard and the load's register hold only operations younger than the
load. Each bundle held in the issue port register or the skid entry carries
a mark for every load that reached the sequencer while it was held, since those
loads are younger than it. An operation older than the oldest queued load is
neither stopped by the guard nor stalled on the load's register. An
older operation that stalls on another hazard therefore issues and reads the
old value, and the load is written after it, so the two never wait for each
other.

Masks and configuration
-----------------------

The sequencer reads the mask register of an operation in I1 and sends each
slice its eight active-byte bits in the dispatch word. A compare returns eight
bits per slice through the spine, and the mask file is written at c+5 of the
compare. An operation that reads a mask register waits in I1 until the
compare that writes it has written the mask file. The compare's result
register captures at c+5 and is forwarded to I1 in the next cycle, so a user
taken 7 or more edges after a compare that did not stall does not wait, and
one taken sooner issues as if taken at the seventh edge.

A configuration packet is decoded in I1 in issue order. Each operation takes
its saturation mode when it is decoded, so a packet never changes an operation
already in flight. The clock-gate override reaches the slices in the dispatch
word.


Slice and spine interface
=========================

The functional slice inputs are registered at the slice edge and the
functional slice outputs come from flip-flops. The budget across the
boundary is therefore one wire and a few buffers, and the flat timing check of
the cluster checks it with both netlists and their parasitics. The slice has
one parameter, ``MUL_ARRAYS``, which is left at its default of 4 in each
instance.

Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, synchronized and registered in the
       spine
   * - ``scan_enable``
     - in
     - 1
     - scan shift enable, to the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chain ends, stitched by the flow (``scan_out`` is tied low in RTL)
   * - ``d_cg_force``
     - in
     - 1
     - clock-gate override (level)
   * - ``d_rd_en``
     - in
     - 4
     - read enable per read port
   * - ``d_rd_row``
     - in
     - 24
     - row per read port, port p at [6p+5:6p]
   * - ``d_wr_en``
     - in
     - 2
     - write enable per bank
   * - ``d_wr_row``
     - in
     - 12
     - row per bank, bank b at [6b+5:6b]
   * - ``d_wr_src``
     - in
     - 4
     - write source per bank, bank b at [2b+1:2b]
   * - ``d_m_valid``
     - in
     - 1
     - multiply-pipe operation
   * - ``d_m_kind``
     - in
     - 3
     - multiply kind
   * - ``d_m_signed``
     - in
     - 1
     - signed form
   * - ``d_m_phase``
     - in
     - 1
     - phase of a 32-bit multiply (0 first, 1 second)
   * - ``d_m_src1``, ``d_m_src2``
     - in
     - 4, 4
     - operand source selects, applied at c+2
   * - ``d_m_acc_sel``
     - in
     - 4
     - accumulator source select, applied at c+3
   * - ``d_m_acc_loop``
     - in
     - 1
     - accumulator from the M2 register in the M2 stage
   * - ``d_m_mask``
     - in
     - 8
     - active-byte bits of this slice (all ones when unmasked)
   * - ``d_a_valid``
     - in
     - 1
     - add-pipe operation
   * - ``d_a_func``
     - in
     - 5
     - add function
   * - ``d_a_ew``
     - in
     - 2
     - element width
   * - ``d_a_signed``, ``d_a_sat``
     - in
     - 1, 1
     - signed form, saturate (add and subtract)
   * - ``d_a_src1``, ``d_a_src2``
     - in
     - 4, 4
     - operand source selects, applied at c+2
   * - ``d_a_mask``
     - in
     - 8
     - active-byte bits of this slice, or the vm bits for VMERGE
   * - ``ld_push``, ``ld_data``
     - in
     - 1, 64
     - load data for this slice
   * - ``xin_valid``, ``xin_data``
     - in
     - 1, 64
     - return data from the spine (shuffle, narrowing, broadcast, reduction)
   * - ``xout_data``
     - out
     - 64
     - the A1 register
   * - ``xout_index``
     - out
     - 8
     - {vs2 dword 1 [3:0], vs2 dword 0 [3:0]}, registered beside A1

The slice has 313 signal pins.

Dispatch word
-------------

The sequencer captures the dispatch word at c-1 and the slices capture it at
c. All slices receive the same word, except the mask fields. The sequencer
drives 64 bits of ``d_m_mask`` and of ``d_a_mask``, and slice k takes bits
[8k+7:8k]. One dispatch word carries the fields of at most one new operation
for each pipe, the read commands for the SRAM edge c+1 and the write commands
for edge c+2. The read commands serve the sources of the new operations and
the accumulator of an operation captured one cycle earlier. The write commands
belong to older operations and to loads, as the reservation table scheduled
them.

A write command captured at c writes at c+2. A multiply-class or add-class
result written at c+5 therefore has its write command in the dispatch word
captured at c+3.

.. list-table:: Write sources (``d_wr_src``)
   :header-rows: 1
   :widths: 12 88

   * - code
     - source
   * - 0
     - multiply result (M2 register)
   * - 1
     - add result (A2 register)
   * - 2
     - return register (``xin``), the value captured at c+1
   * - 3
     - head of the load queue, which the write pops

.. list-table:: Multiply kinds (``d_m_kind``)
   :header-rows: 1
   :widths: 12 88

   * - code
     - kind
   * - 0, 1, 2
     - MUL8, MUL16, MUL32
   * - 3, 4
     - DOT8, DOT16
   * - 5, 6
     - WSUM8, WSUM16
   * - 7
     - SAD8

.. list-table:: Add functions (``d_a_func``)
   :header-rows: 1
   :widths: 12 88

   * - code
     - function
   * - 0 to 3
     - ADD, SUB, MIN, MAX
   * - 4 to 7
     - AND, OR, XOR, ANDN
   * - 8 to 10
     - SLL, SRL, SRA
   * - 11
     - MERGE
   * - 12 to 15
     - CMPEQ, CMPNE, CMPLT, CMPLE (unsigned forms with ``d_a_signed`` low)
   * - 16
     - NARROW
   * - 17
     - PASS (store, shuffle, element move)
   * - 18 to 20
     - REDSUM, REDMIN, REDMAX

A1 holds the 64-bit result with zeroing applied for the element operations.
For compares, bits 7:0 of A1 hold the result bit of each byte (0 for inactive
bytes) and the rest is zero. NARROW gives {narrow(source 2), narrow(source 1)},
32 bits each, with ``d_a_ew`` as the source width. PASS gives source 1
unchanged. A reduction gives the reduction of the active elements of the
slice at width ew in bits w-1:0 (the identity when none is active) and zero
above.

The multiply pipe applies zeroing of inactive elements or lanes in its result
in M2.

Load queue and return register
------------------------------

Load data captured at the slice at edge X (``ld_push``) becomes the queue
tail. A write command with source 3 captured at X+1 or later may pop it. The
sequencer never pops an empty queue.

The return register captures ``xin_data`` at each edge where ``xin_valid`` is
high. A write command with source 2 captured at c uses the value captured at
c+1.

Spine control
-------------

The sequencer's dispatch register also drives the spine datapath.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - signal
     - width
     - meaning
   * - ``sx_valid``
     - 1
     - spine operation
   * - ``sx_kind``
     - 3
     - 0 STORE, 1 SHUFI, 2 SHUFV, 3 NARROW, 4 BCAST, 5 RED, 6 MOVE, 7 CMP
   * - ``sx_ew``
     - 2
     - element width
   * - ``sx_scalar``
     - 64
     - pattern (SHUFI), value (BCAST), index (MOVE), segment size in [1:0]
       (RED)
   * - ``sx_redop``
     - 3
     - 0 SUM, 1 MIN, 2 MINU, 3 MAX, 4 MAXU
   * - ``sx_tag``
     - 8
     - tag for the store or scalar port
   * - ``sx_scalar_out``
     - 1
     - reduction over 512 bits, also sent to the scalar port
   * - ``sx_mask``
     - 64
     - active-byte bits (zeroing of VBCAST)
   * - ``sx_cmp_vd``
     - 3
     - destination mask register of a compare

The spine input registers capture ``xout_data`` and ``xout_index`` of all
slices at c+4, with the spine control delayed to match. From there:

* a store goes to the store port registers at c+5,
* a compare goes to the compare result registers of the sequencer at c+5,
  and the mask file is written from them,
* a shuffle, narrowing or broadcast goes to the return register at c+5 and to
  the slices (``xin``) at c+6, with its write command captured by the slices
  at c+5 and the register-file write at c+7,
* a reduction goes to the tree register at c+5, to the return register and
  the scalar port register at c+6 and to the slices at c+7, with its write
  command captured at c+6 and the register-file write at c+8,
* an element move goes to the scalar port registers at c+5.

The reduction tree adds the eight slice results in three levels, with segment
boundaries at 128 bits (slice pairs 0-1, 2-3, 4-5, 6-7), 256 bits (each row)
and 512 bits (the root). Segment results return to element 0 of each segment
through the return register.

Narrowing is not local to a slice, because a result element can come from
another slice. Each slice narrows its 64 bits into one dword (A1), and the
crossbar places the sixteen dwords, so narrowing runs with shuffle latency.


Reset
=====

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer at the west edge (``viu_reset_sync``). The synchronized reset
goes out through one register stage to each slice (``rst`` of the slice) and
one to the spine. Control registers take it as a synchronous reset, active
high. Datapath registers are not reset.

The four flip-flops that drive ``issue_ready``, ``load_ready``,
``store_valid`` and ``scalar_valid`` are cleared asynchronously by ``rst_n``
itself. They are low at every edge that comes one clock period (1.111 ns) or
more after ``rst_n`` falls, including the first such edges and at power-up,
when the synchronized reset has not yet reached the control registers. An
edge sooner than that can still see a flag high, and the reset discards what
it takes. The sign-off timer follows no arc from a register's clear pin, so
the project's own check (``make reset-flags``) times the path from ``rst_n``
through each flag's clear to its output pin, against one period less the
output's budget, with the clear arcs followed.

Take R as the first rising edge at which the synchronizer samples ``rst_n``
high. The synchronized reset is released after R+1 and the registered copies
after R+2. ``load_ready`` is driven from the synchronizer output and rises at
R+2, so the first load can be taken at R+3, when the load port logic has left
reset. ``issue_ready`` is driven under the registered spine reset and rises at
R+3, so the first bundle can be taken at R+4. The store and scalar valids are
also held low by the synchronizer output until the first result of an
operation taken after reset. Because ``rst_n`` is asynchronous, R is uncertain
by one edge when ``rst_n`` rises close to a clock edge.

The release of ``rst_n`` needs no timing relation to ``clk``. It reaches the
synchronizer, whose first flip-flop may resolve either way, and the four
asynchronously cleared port flip-flops, whose inputs are still held low by the
synchronizer output at that point. A release close to an edge therefore cannot
produce a spurious ready or valid.

Reset clears the issue port, the skid entry, the scoreboard, the
reservations, the pipeline valid bits, the load queues and the credits (back
to six). The mask registers return to all ones and the configuration to all
zeros. The register file is undefined after reset. The cluster has one clock
and one reset, so no part of it can be reset alone.


Clock gates and scan
====================

Each slice has one clock gate per pipe (multiply, add, load queue, return,
reduction), each a ``viu_clock_gate`` wrapper around an ICGx1 cell. A gate is
enabled by the activity of its pipe, forced open by the configuration override
(``d_cg_force``), and opened in shift by its test enable, which is
``scan_enable``. The override has no functional effect.

A gated clock drives only datapath registers, which have no reset. Every
register that reset clears (pointers, valid bits, counts) is clocked by the
free-running clock, so it is cleared at the first edges of reset even when no
gate has opened since power-up. A closed gate during reset therefore leaves
only data that no valid bit marks.

The design has full scan. All flip-flops are scan flip-flops, except the two
synchronizer flip-flops and the four asynchronously cleared port flip-flops,
which are listed as non-scan. There are 45 chains. Each slice has four, on its
``scan_in``/``scan_out`` pins, and the spine has thirteen. Cluster pins
``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` belong to slice k and bits
[44:32] to the spine. No chain crosses a level boundary, so each slice
abstract carries its chains complete.

Every chain of the cluster stays within 10% of the others, because the
longest chain sets the shift time of every pattern. A slice has 1,657 scan
flip-flops in chains of 414 and 415. The spine has 5,258. A spine chain must
hold at most 455 (1.1 times 414) and at least 378 (415 divided by 1.1), so
the spine needs at least twelve chains and at most thirteen. Thirteen chains
of 404 and 405 are used, which leaves a margin on both sides for a small
change in the spine's register count. Four spine chains, as first planned, held 1,315 each and
tripled the shift time of every pattern.

Scan ports are not registered. ``scan_enable`` is a buffered static net, held
low in functional mode. Sign-off's shift mode leaves it free and times its
switch from the port, with 2 ns of the 10 ns shift period outside, to the
scan-enable pin of every scan flip-flop and the test enable of every clock
gate. ``scan_in`` and ``scan_out`` are the ends of the
chains. Registering them would make ``scan_enable`` a scan flip-flop that
loads chain data during shift, and would put spine flip-flops into slice
chains. During shift, ``rst_n`` is held high.

RTL ties ``scan_out`` low. The flow inserts and stitches the chains, and the
chain lengths are in the run record of the scan insertion.

The chains are stitched by location after global placement. In the east
strip a spine chain then steps between load and store port registers in
turn, which are clocked 55 ps apart at SS (`Clock structure`_), and each
step from an early to a late register is a hold check across that offset in
shift mode. Before the clock tree is built, each run of port registers that
follow one another in a chain is therefore stitched again, output registers
first and input registers after them, each kind in its old order. Chain
lengths and ends do not change.

The narrow revision keeps the base revision's chains, with the same
flip-flops in the same order between the same ``scan_in`` and ``scan_out``
pins, because the frozen netlist includes the scan connections. The order is
read from the base layout (the slice after placement, the cluster after the
clock tree stage and its reordering) into ``scan_order.txt`` in the narrow
results folder, and the narrow flow stitches the chains in that order before
global placement, so that the placer sees the chain nets. The reordering at
the clock tree stage is then skipped.


Clock structure
===============

The clock enters on the west edge at the spine centerline and runs unbranched
along the centerline to the middle of the slice array, level with the channel
between slices 1 and 2 (x = 195.7 um in the base outline, 182.4 um in the
narrow one). The trunk drives nothing on its way.

From the middle, arms with the same number of stages reach nine taps:

* one tap for each column of slices, on the spine centerline at the middle of
  the column,
* the input and the output port registers at the west end (``west_in``,
  ``west_out``),
* the input and the output port registers at the east end (``east_in``,
  ``east_out``),
* the scalar port registers beside the reduction root (``north_out``).

An output port register is one that drives a functional output pin through
buffers, and an input port register one whose data input comes from an
input pin through at most four cells. Where both hold, as for the ready and
valid flags, the register counts as an output register. The scan pins do
not count, so the flip-flops at the ends of the chains keep their class.
The issue port's skid entry takes its bundle from the pins too, so it joins
``west_in`` although it stands outside the port fence. The trunk, the arms and the taps are BUFx16f cells no more than
140 um apart. On placement estimates BUFx16f at that spacing takes about
0.45 ps per um of clock wire at SS, where the first trunk's BUFx12 every
69 um took 0.65.

Each column tap drives the ``clk`` pins of the two slices of its column,
which sit at the middle of their port edges at equal distance north and
south of the tap, with no buffer of their own. The slice pins are the latest
sinks by nature, because the slice's own tree follows them. Arms of equal
stage count still differ in wire: the outer columns' arms run about 150 um
and the inner ones about 50 um. A chain of delay buffers in front of each
earlier column's tap buffer, and the size of the tap buffer, bring every
column's slice pins to the latest column's, and T is taken from there. Each tap also
drives a leaf root for its plain registers and a driver for each clock gate
that it serves. The tree builder builds the leaf trees below those, and each
leaf root and gate driver gets a chain of delay buffers that brings its
registers to their goal:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - goal at SS
   * - spine registers
     - T, the mean arrival at the slice clock pins plus the slice's own
       insertion delay
   * - input port registers (``west_in``, ``east_in``)
     - T less 35 ps
   * - output port registers (``west_out``, ``east_out``, ``north_out``)
     - T plus 20 ps

T puts the spine's registers level with the slices' registers, so flat
timing across the slice boundary carries no systematic skew. The slice
insertion delay comes from the clock tree of the slice run and is read from
its timing abstract. The input and output offsets are derived in `Clock
arrival at port registers`_. If a leaf tree is later than its goal without
any chain, T moves later by the difference and the slice pins get a chain of
their own.

Each clock gate of the spine is fed from its tap through a driver of its own
that stands at the tap, with the gate's delay chain in front of that driver,
so the tap net is a short net of buffer inputs. In the first routed
cluster (run 2026-12-20-cluster-route-3) the gates hung on one net
of the tap: up to 15 gates spread over a column made it a 95 fF net with a
routed slew of 118 ps, each gate's first delay buffer took 80 ps instead of
20, and the routed arrivals of the gated units spread by about 100 ps against
the tree's estimate.

The delay chains are set when the tree is built, on placement estimates with
every clock wire taken on M5. The routed tree misses them, because the router
puts parts of the trunk's star net on lower layers with many vias. In the
first clean build (run 2026-12-20-clean-build) the column 3 and east arms
came out about 21 ps late and the column 0 and 1 taps up to 13 ps early, so
the slice clock pins spread by 31 ps and the gated units by 42 ps at SS. The
timing ECO of that build therefore balanced the tree again on sign-off's
extraction before it repaired timing, moving every slice pin to the latest
slice pin and each gated unit toward its goal by whole delay buffers (about
18 ps each).

The present tree, with BUFx16f trunk and arm buffers, came out of routing
with the slice pins 12.4 ps apart (243.0 to 255.4 ps at SS) and the gated
units 43.6 ps apart once each unit's offset is taken off (run
2026-12-21-cluster-clock). A balance of that tree brought the units to
16.1 ps but spread the slice pins to 23.2 ps, because a slice pin that needs
less than one buffer gets a whole one. It added 16 buffers and changed the
tap nets and gated clock nets, which are routed at double spacing, and the
ECO's routing then held 389 violations. The ECO now routes the clock nets
that it changes without their wide-spacing rule. The routed tree of run
2026-12-23-scan-reset put the east output registers 61.7 ps after the
flip-flops' mean at SS, past the port-skew bound, so the cluster's ECO
balances the routed tree in its first round (``ECO_CLOCK_BALANCE=1`` in the
cluster's ECO stage). The balanced nets are estimated until they are
routed, so a second round repairs hold on the first round's routed result
and its extraction. The nets that a round sizes, splits or buffers are
routed only in that round and can come out slower than their estimate, so a
third and a fourth round follow, each on the round before's routed result,
while that result has a pin over the ECO's slew limit of 290 ps (sign-off's
320 ps less a margin) on its own extraction.

The arrangement follows from the window at the port registers, which is
derived in `Clock arrival at port registers`_.

Inside the slice the tree is built by the flow's tree builder from the ``clk``
pin, with LVT buffers only. The five pipe clock gates are sinks of the main
tree, and each gated clock gets a subtree of its own. The register-file
macros are taken off the clock before the tree is built, because the builder
would put their clock pins on a separate macro tree. Each of their clock pins
then gets a BUFx12 beside it, driven from the net that feeds the nearest leaf
buffer, so the macros are clocked at about the flip-flops' latency. A clock
pin of the macro loads 25 fF, which a smaller buffer drives with too slow a
slew.


Power grid
==========

The slice grid has M1 and M2 rails along the rows, M5 and M6 straps, and its
supply pins on the M6 straps. The SRAM macros get separate grids, connected
from their M4 supply pins. The cluster grid has the same layers over the spine
and the strips, M8 and M9 straps over the whole cluster, and via stacks
through M7 to the M6 pins of the slices.

The cluster is fed from a bump array with a 50 um pitch for each net, with
VDD and VSS offset by 25 um. Each bump feeds all points of the M9 straps
under its 16 um pad, not only one point. The sign-off IR check uses these
feed points. VDD bumps stand at x, y = 25 + 50i, 25 + 50j um from the die's
lower left corner and VSS bumps at 50 + 50i, 50 + 50j um, so the two nets are
offset by 25 um in both directions. ``scripts/bump_sources.tcl`` reads the M9
straps of each net from the floorplan and writes a feed point every 2 um
along each strap under a pad into ``signoff/viu_cluster-base.bumps.toml``
(``make bumps``), which the cluster's sign-off configuration includes.

The cluster's straps are placed for the bumps and the slices:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - layer
     - width, spacing
     - pitch
     - placement
   * - M7
     - 0.544, 0.192 um
     - 9.864 um
     - ten pitches to a slice column (98.64 um), so that every slice sees the
       same straps, with a VDD and a VSS strap 0.37 um either side of each
       slice's middle
   * - M8, M9
     - 1.6, 0.8 um
     - 6.25 um
     - the layers allow 2 um at most, so the straps are doubled rather than
       widened; the M9 offset puts three straps of each net under every
       16 um pad, 1.2, 5.0 and 7.5 um from its middle

The core grid stops 0.5 um short of a slice at its sides and 0.3 um above and
below it, so that the M5 straps reach the spine's outermost rails, which lie
0.54 um from the slices.

The first routed cluster (run 2026-12-20-cluster-route-3) had M7 at 10.8 um,
M8 and M9 at 12.5 um with one VSS strap under each VSS pad, and a 0.5 um
margin on every side of a slice. Its sign-off drop was 4.53% on VSS and 2.96%
on VDD. The slices' current reached M7 only after running up to 5.4 um along
their 0.288 um M6 pins (1.3 ohm/um), and the spine's two outermost VSS rails
had M2 to M5 vias only in the channels and the strip (10 against 151 on the
other rails), where the worst VSS drop (31.7 mV) lay.

The static IR-drop budget is 3% of the supply per rail. Drops at the two
levels add, because the cluster grid delivers the current to the slice pins
and the slice grid carries it from there to the cells. The budget is split
into 0.75% in the slice (from its pins) and 2.25% at the cluster (to the slice
pins), with 2 mW added for each SRAM macro. The split is derived in `IR-drop
split`_.


Sizes and margins
=================

The figures in this section are first estimates from the planned cell counts.
The first synthesis gives the real slice area, and the formulas below then
give the outline. Measured areas and utilization are in the run records in
``runs/``.

Outline from area
-----------------

Utilization is counted as sign-off counts it, as the area of standard cells,
taps and macros over the core area. The slice height h is fixed at 84 um,
three times the 28 um height of the SRAM macros. The macros take the outer
third, and the multiplier arrays and the port logic take the two thirds
between them and the port edge. The narrow slice meets
56%, so its width is::

    w_narrow = (A_cells + A_macros) / (0.56 * h)
    w_base   = w_narrow / 0.93

A_cells is the standard-cell and tap area of one slice after synthesis and
repair, and A_macros is 4 x 8.36 x 28 = 936.3 um2. The first estimate takes
w_base = 88 um, which gives w_narrow = 81.84 um and implies A_cells of about
2,910 um2 (0.56 x 81.84 x 84 - 936.3). The base slice then sits at
0.93 x 56% = 52.1% utilization, because the cells do not change between the
revisions.

The cluster is four columns of slices, three channels of 4 um and the east
strip in width, and two slices and the spine in height::

    W_base   = 4 * w_base + 3 * 4 + s_base  = 4 * 88 + 12 + 16 = 380 um
    H        = 2 * h + h_spine              = 2 * 84 + 55     = 223 um
    W_narrow = 0.93 * W_base                                  = 353.4 um
    s_narrow = W_narrow - (4 * w_narrow + 12) = 0.93 * s_base - 0.84 = 14.04 um

The channels keep their width in the narrow outline, so the east strip gives
up 0.84 um more than 7%. Keeping the strip at 16 um would make the narrow
contents 355.4 um wide, 2 um beyond 93% of the base width, and the cluster
would reach into the strip given to the load-store unit. The narrow cluster
is therefore exactly 93% of the base width, and the strip narrows to about
14 um. At that width the strip still has 390 M3, 292 M5 and 219 M7 vertical
tracks for the east pins.

The trial netlist replaced the estimate. After placement with scan and
repair, one slice holds 24,602 cells of 3,083 um2, and cells, taps and macros
take about 4,040 um2. The flow sets the slice height to 89.10 um (a core of
88.02 um, 163 rows of 0.54 um) and widths on the 0.144 um grid where the M3
and M5 tracks of the cluster meet, and the formula then gives::

    w_narrow = 4,040 / (0.56 * 88.02) = 82.0 um   (82.37 um die, 81.28 um core)
    w_base   = w_narrow / 0.93        = 88.56 um die

The placed slice read 52.5% in the base core and 56.5% in the narrow one.
With 4.03 um channels, a 55.08 um spine and a 16 um east strip the cluster
was 383.5 x 234.36 um, and the narrow cluster 356.655 um wide, exactly 93%
(run records ``2026-12-19-slice-trial`` and ``2026-12-20-cluster-trial``).

That outline was sized from the placed area, and the clock tree, hold
buffers and repair after placement added about 5% to it. The routed slice
holds 4,249 um2 of cells, taps and macros (run record
``2026-12-20-slice-route``), which is 59.4% of the 81.28 um narrow core.
The outline is therefore sized again from the routed area::

    w_narrow = 4,249 / (0.56 * 88.02) = 86.2 um   (87.984 um die, 86.886 um core)
    w_base   = w_narrow / 0.93        = 94.608 um die (93.474 um core)

The routed area then fills 55.6% of the narrow core and 51.6% of the base
core. The narrow die is 93.0% of the base die, and both cores end on a whole
site. The placed slice must read at most 56% of the narrow core, which
leaves the clock tree and repair their room.

With 4.032 um channels, a 16.25 um east strip and the spine of 71.28 um (see
`Spine height`_), the cluster is 407.7 x 250.56 um. The narrow cluster is
379.161 um wide, exactly 93%, and its east strip is 14.18 um wide.

With the first estimate the spine and strips hold 17,000 cells. At the
average cell area implied above (about 0.11 um2), that is about 1,900 um2 in
the 20,900 um2 of the spine, under 10%, so the spine is sized by its wiring,
not by its cells.

Spine height
------------

The widest cut of the spine lies near its east end, west of the east column
of slices. The wires that cross it are:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - group
     - wires
   * - load data
     - 512
   * - load register number, valid and pop
     - 9
   * - store data
     - 512
   * - store tag and valid
     - 9
   * - dispatch word and slice controls (86 common bits, 16 mask bits per
       slice, reset copies, scan enable, counted with margin)
     - about 250
   * - crossbar traffic of the east column (2 x 64 out, 2 x 8 index, 2 x 64
       back)
     - 272
   * - total
     - about 1,550

The spine routes east to west on M2, M4 and M6. At ASAP7 pitches these give:

.. list-table::
   :header-rows: 1
   :widths: 12 28 18 20 22

   * - layer
     - track pitch
     - tracks per um
     - share for through wires
     - wires per um
   * - M2
     - 7 tracks per 0.270 um row
     - 25.9
     - 25%
     - 6.5
   * - M4
     - 0.048 um
     - 20.8
     - 60%
     - 12.5
   * - M6
     - 0.064 um
     - 15.6
     - 60%
     - 9.4
   * - total
     -
     - 62.4
     -
     - 28.4

Only a quarter of M2 is counted, because the M2 rails and the pin access of
the spine cells take the rest. On M4 and M6, 40% is kept for the spine's
logic, the M6 power straps and the buffers that timing repair adds, since the
spine leaves little room for repair otherwise. The height is then::

    h_spine = 1550 / 28.4 = 54.6 um, rounded to 55 um

At 55 um the spine has 1,426 M2, 1,146 M4 and 859 M6 tracks, and the cut uses
45% of them. If you change the wire count or the shares, recompute h_spine the
same way.

The placed trial netlist showed that this count is too low, and the spine is
now 71.28 um. Global routing of the trial overflowed by 9,842 on M2, M4 and
M6 between slice columns 2 and 3 (x = 260 to 280 um), not at the east end.
About 2,250 nets cross that cut. The crossbar input registers have about 28
loads each (crossbar multiplexers, reduction tree, element move and store
port), so their buffered trees cross the cut about 830 times for 512 bits,
and their inverted copies about 300 more, because the scan flip-flop has only
an inverting output. Load data adds about 320 crossings, the reduction tree
150, crossbar control 70 and dispatch 60. Measured in the global router's
congestion report, the worst column needs about 2,430 horizontal tracks.

With the router's layer derating set for the spine (40% of M2, 15% of M4 and
10% of M6 held back), M2, M4 and M6 give about 40.35 horizontal tracks per um.
Keeping 15% for repair buffers, the clock tree and the detailed router, the
height is::

    h_spine = 2430 / (0.85 * 40.35) = 70.9 um, rounded up to 132 rows = 71.28 um

The cluster was then 383.5 x 250.56 um, and it is 407.7 x 250.56 um with
the wider slice of `Outline from area`_. The placed cluster routed globally without overflow
(run record ``2026-12-20-cluster-route``). The count is set by the netlist:
keeping each crossbar input register's fanout on one polarity could save
about 500 tracks, which has not been tried.

Pins
----

The cluster pin counts come from the port list.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - ports
     - pins
   * - west
     - ``clk``, ``rst_n`` (2), ``issue_`` (151), ``scan_`` (91)
     - 244
   * - east
     - ``load_`` (521), ``store_`` (521)
     - 1,042
   * - north
     - ``scalar_`` (73)
     - 73
   * - south
     - none
     - 0
   * - total
     -
     - 1,359

The issue count is ``issue_valid``, ``issue_ready``, ``issue_config``, 64 bits
of ``issue_scalar`` and 42 bits per slot.

West pins fit easily in the 71.28 um of spine height, which holds 1,485 M4
and 1,113 M6 tracks.

East pins use M4 and M6. At every second track they need 57 um of edge, and at
every fourth track 114 um. Spread at the wider pitch and centered on the
spine, they stay within the middle half of the 223 um edge. About 540 of them
then lie above or below the spine, roughly 270 on each side, and the strip
carries those vertically. That is under a third of its 901 vertical tracks in
the narrow outline.

North pins stand on M7 tracks at least three tracks (0.192 um) apart, with
two at most in each 0.57 um cell of the global router. Over a slice the
router keeps about half of a cell's nine M7 tracks for M7's wide vias, which
leaves about four. With three pins in a cell it sent some scalar nets round
through the channel and across the slice's M6 blockage, and with pins on
adjacent tracks about 40 of them. The pins are taken outward from the M7
track nearest the centre of the base outline's channel between slices 1 and
2 (x = 195.696 um), and every track within 0.2 um of an M7 strap pair of
either outline is skipped. They stand at x = 180.944 to 208.848 um in both
outlines. In the base outline 10 of them stand over that channel and 63 over
slices 1 and 2. In the narrow outline 9 stand over its channel between
slices 1 and 2 and 64 over slice 2. Global-route probes of placed databases
gave no overflow in either outline with these pins (run
2026-12-21-north-pins).

Each slice has 313 signal pins on its port edge, on M3 and M5. The narrow
edge of 81.84 um holds 852 M5 pin positions at every second track alone, so
the slice pins are not a constraint.

Scalar result port
------------------

The 73 scalar result pins (``scalar_valid``, ``scalar_tag[7:0]`` and
``scalar_data[63:0]``) stand on the north edge on M7, at x = 180.944 to
208.848 um, over the channel between slices 1 and 2 and beside it (see
`Pins`_). The
channel has no rows, so the port registers and the port buffers are placed
in the spine. The figures in this section come from the base cluster of
run 2026-12-23-m7-band after its ECO, timed in mode ``func`` with
sign-off's libraries, parasitics and constraints by ``make scalar-ports``.

The port registers lie in the north port fence at the top of the spine, at
x = 182.0 to 209.9 um and y = 149.2 to 154.3 um, 98 to 121 um from their
pins. Each register drives its pin through an inverter, in 42 of the 73
paths a placement buffer, and two port buffers in series. The port buffers
are BUFx2 cells, except four pin drivers that the ECO sized up to BUFx6f
for slew. The buffer that drives the pin is placed on the top row of the
spine below its pin, at y = 159.4 to 160.3 um and at most 2.5 um to the
side, 90 to 93 um from the pin. Its net is routed 90 to 112 um long (94 um
on average). Almost all of it is one vertical run through the channel, on
M7 for 45 nets, on M3 for 16 and on M5 for 12, with short M2, M4 and M6
jogs at the ends.

The table gives the output paths to the 73 pins, as ranges over the pins.
The required time is the period plus the clock arrival at the reference
register, less the 33 ps setup uncertainty and the 610 ps output delay. The
delay per um is the wire delay of all 73 buffer-to-pin nets over their
length. The worst pin is ``scalar_data[2]`` at SS and TT and
``scalar_data[9]`` at FF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - output paths (ps)
     - SS
     - TT
     - FF
   * - clock arrival at the port registers
     - 485 to 488
     - 360 to 362
     - 287 to 290
   * - clock arrival at the reference register
     - 463
     - 352
     - 289
   * - clock to output (CLK to QN)
     - 69 to 106
     - 48 to 72
     - 36 to 53
   * - inverter, placement buffer and first port buffer
     - 38 to 90
     - 26 to 60
     - 19 to 43
   * - port buffer that drives the pin
     - 21 to 71
     - 14 to 41
     - 11 to 26
   * - wire, register to pin
     - 18 to 80
     - 17 to 77
     - 17 to 74
   * - wire, port buffer to pin
     - 16 to 75
     - 16 to 71
     - 15 to 69
   * - wire delay per um, port buffer to pin
     - 0.28
     - 0.27
     - 0.27
   * - slew at the pin
     - 68 to 252
     - 58 to 217
     - 55 to 207
   * - data arrival at the pin
     - 679 to 756
     - 494 to 560
     - 388 to 453
   * - required time
     - 931
     - 820
     - 757
   * - slack, worst and best
     - 175.5 and 251.9
     - 260.4 and 326.6
     - 303.8 and 369.1
   * - slack spread over the 73 pins
     - 76
     - 66
     - 65
   * - output delay the worst pin would meet
     - 786
     - 870
     - 914

The integer cluster is given 610 ps, 54.9% of the 1.111 ns cycle, at every
corner. At SS the worst pin is driven 292 ps (26% of the cycle) after the
reference register's clock, so the port would meet an output delay of up to
786 ps (71%). At TT and FF that is 870 ps (78%) and 914 ps (82%). The port
registers are clocked 22 to 25 ps after the reference register at SS, as
the port groups are placed against the mean arrival (see `Clock arrival at
port registers`_), and that offset is already in these slacks.

No further port buffer is owed. Every scalar port has its own buffer, which
keeps the pin load and the long wire off the register, and the port meets
its budget by at least 175 ps at SS. The slew at the pins stays within the
library's 320 ps limit (252 ps at worst, at SS). A buffer near the pins
would need rows in the channel, which is kept free of cells.

In the narrow revision the channel centre moves 13.25 um west, to
x = 182.45 um, while the pins keep their coordinates, so they stand 8.9 to
13.5 um inside slice 2. The port buffers again stand on the top row of the
spine below their pins, so each net keeps its vertical run of about 90 um,
but the run must take M7 over slice 2. That changes the layer of the 28
runs on M3 and M5, about 2,550 um in all. The north port fence stays
under the pins, centred on the base outline's channel, so the registers'
routes to their port buffers need not grow. The estimate below still allows
for 13.25 um more of each route.

The estimate below takes no credit for the change of layer, although the
45 nets mostly on M7 in the base measure 0.21 ps/um at SS against
0.36 ps/um for those on M5 and 0.41 ps/um for those on M3. The added
13.25 um is charged at the highest delay per um measured on any of the 73
buffer-to-pin nets.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - narrow revision, estimate
     - SS
     - TT
     - FF
   * - highest wire delay per um, port buffer to pin (ps/um)
     - 0.72
     - 0.69
     - 0.67
   * - added wire delay for 13.25 um (ps)
     - 9.6
     - 9.2
     - 8.8
   * - worst slack (ps)
     - 166
     - 251
     - 295

These figures are estimated from the base layout, and the narrow cluster is
signed off on its own.

Clock arrival at port registers
-------------------------------

Sign-off requires the registers on port paths to lie within 5% of the period
of the mean clock arrival at every corner, which is 55.6 ps either side at
1.111 ns, a window of 111 ps. That mean is the one that the port budgets
count from: the mean over every flip-flop of the level, not over the port
registers alone (in run 2026-12-23-scan-reset, 443.4 ps over the cluster's
5,264 flip-flops at SS, against 456.0 ps over its 1,518 port registers).

A trunk that ran linearly from the west entry and tapped each group as it
passed would give the port groups arrivals that grow with their distance from
the west edge. The issue registers are at the west end, the scalar registers
near x = 196 um and the load and store registers at the east end, about 370 um
from the issue registers. The first estimate for such a trunk puts the issue
registers about 64 ps before the mean arrival and the load and store registers
about 68 ps after it. Both ends lie about 65 ps from the mean and miss the
window by 8 and 12 ps. The spread
between the two ends, about 132 ps (0.36 ps per um of trunk), is larger than
the whole window, so no choice of the mean could bring both ends inside.

With the unbranched trunk and arms of equal stage count, each port group
and column tap has about the same latency from the trunk, whatever its
position, and each group's own chain sets where it sits. The window then
holds the intended offsets of the groups and the mismatch of the leaf trees
and chains after the tree is built.

Hold at the input ports costs delay on every input, however well the tree is
matched. The input budgets count from the register nearest the mean arrival,
and with 5% OCV that register's early arrival and a port register's late
arrival differ by a tenth of the insertion delay. With a minimum input delay
of zero, an input register that sits at the mean arrival L needs about

   0.1 L + 8 ps (hold uncertainty) + 6 to 8 ps (hold time) - 12 ps (input
   path through the port buffer)

of added delay on its input. At the first tree's 560 ps (SS) that was about
60 ps, and hold repair put about 5,650 buffers on these inputs. Two changes
cut it at the cause. The tree is shorter, which lowers 0.1 L, and the input
registers are clocked early, which takes their offset from the mean off the
need almost one for one.

How early is bounded by the port-skew window. The 880 input registers (the
issue port register, its skid entry and the load port register) are clocked
35 ps before the spine target T at SS, and the 596 output registers (the
store and scalar port registers and the ready and valid flags) 20 ps after
it. The flip-flops' mean lies near T, since most flip-flops are spine
registers, so the inputs sit about 35 ps before the mean and the outputs
about 20 ps after it. That leaves about 20 ps of the 55.6 ps half window for
the spread inside the input group and about 35 ps inside the output group.
In run 2026-12-23-scan-reset the routed tree missed these offsets: before
the ECO the issue registers came out up to 79 ps before and the store
registers up to 64 ps after the flip-flops' mean at SS (the run record has
the figures).
The offsets come from delay chains, which shrink at FF more than the trunk
does, so the input registers gain less there. The figures of each build are
in the run records.

IR-drop split
-------------

The cluster draws about 110 mW (an estimate), about 157 mA at the typical
supply of 0.70 V, over 380 x 223 um, which is about 1.3 W/mm2. The bump array
has about 34 bumps of each net over the cluster, so each bump carries about
4.6 mA.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - share
     - drop at 0.70 V
   * - slice, from its M6 pins to the cells
     - 0.75%
     - 5.25 mV
   * - cluster, from the bumps to the slice pins
     - 2.25%
     - 15.75 mV
   * - total per rail
     - 3%
     - 21 mV

The slice carries only its own current, and each cell lies within half a strap
pitch of an M6 strap that is also a supply pin, so its drop is set by the
short M1 and M2 rails between M5 straps and stays small. The cluster carries
the whole current through M9 and M8 over up to 35 um from the nearest bump and
down the via stacks through M7, so it takes the larger share. A cluster share
of 2.0% does not close with one feed point per bump at this power density
(*Sarlat-VIU design review*, R11). Feeding all M9 strap points under the 16 um
pad spreads the bump current over several straps at once and removes the
crowding under a single via stack. With that feed and the cluster share at
2.25%, the plan expects both levels to meet their shares. Sign-off runs the IR
check at both levels with these feed points and 2 mW per SRAM macro, and its
figures are in the run records.


Verification
============

The self-checking testbench drives the cluster ports from this specification
and checks the results against a reference model. Its runs cover ordinary
operation, the hazards of `Bypass network and hazards`_, loads, reset and a
sustained workload. The sustained workload keeps a chain of dependent int8
VDOT operations (same vd, vs1 and vs2 in bank 0) in slot 0 and an add-class
operation on bank-1 registers in slot 1, takes one bundle per cycle once the
chain runs, and reports the multiply-accumulates and operations per cycle over
its steady window, against the limits of 60 and 1.9. It also gives the
activity for the power and IR checks.

Sign-off runs at the slice and cluster levels for both revisions, with the
project's scan shift simulation, the four-state reset simulation, the
flat timing check across the hierarchy and the floorplan check in CI. The
narrow revision must also be proved equivalent to the base netlist. Which of these have
run, and their figures, are in ``runs/``.
