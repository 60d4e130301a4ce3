==================================
Sarlat-VIU interface specification
==================================

A Sarlat-VIU cluster (``viu_cluster``) executes bundles of up to two vector
operations taken on its issue port, writes 512-bit loads into its vector
registers, and returns store data and scalar results. Its behavior at the
ports is given here completely enough to build a testbench or a reference
model without reading the RTL. How the cluster is built is described in
*Sarlat-VIU design specification*.

The cluster has one clock, ``clk`` (1.111 ns), and each transfer happens at a
rising edge of it. A transfer on a valid/ready pair happens at an edge where
both are high. You can stop ``clk`` low between edges. The cluster keeps its
state and continues at the next edge. "Taken at edge t" means that the transfer happened at edge t.
An output register that "captures at edge X" shows its new value from X on,
so the receiver samples it at X+1.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 8 51

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asserted asynchronously
   * - ``issue_valid``
     - in
     - 1
     - west
     - a bundle is offered
   * - ``issue_ready``
     - out
     - 1
     - west
     - the cluster can take a bundle (from a flip-flop)
   * - ``issue_config``
     - in
     - 1
     - west
     - the bundle is a configuration packet
   * - ``issue_scalar``
     - in
     - 64
     - west
     - scalar operand of both slots, or the configuration
   * - ``issue_op0_valid``, ``issue_op1_valid``
     - in
     - 1
     - west
     - the slot holds an operation
   * - ``issue_opN_opcode``
     - in
     - 6
     - west
     - opcode
   * - ``issue_opN_ew``
     - in
     - 2
     - west
     - element width (0 = 8, 1 = 16, 2 = 32, 3 = 64 bits)
   * - ``issue_opN_vd``, ``issue_opN_vs1``, ``issue_opN_vs2``
     - in
     - 7 each
     - west
     - destination and source vector registers
   * - ``issue_opN_vm``
     - in
     - 3
     - west
     - mask register
   * - ``issue_opN_masked``
     - in
     - 1
     - west
     - the operation is masked
   * - ``issue_opN_tag``
     - in
     - 8
     - west
     - tag returned with a store or scalar result
   * - ``load_valid``
     - in
     - 1
     - east
     - a load is offered
   * - ``load_ready``
     - out
     - 1
     - east
     - the cluster can take a load (from a flip-flop)
   * - ``load_vd``
     - in
     - 7
     - east
     - destination vector register
   * - ``load_data``
     - in
     - 512
     - east
     - load data, bit j goes to bit j of the register
   * - ``store_valid``
     - out
     - 1
     - east
     - store data valid, one cycle per store (no ready)
   * - ``store_tag``
     - out
     - 8
     - east
     - tag of the VSTORE
   * - ``store_data``
     - out
     - 512
     - east
     - store data
   * - ``scalar_valid``
     - out
     - 1
     - north
     - scalar result valid, one cycle per result (no ready)
   * - ``scalar_tag``
     - out
     - 8
     - north
     - tag of the operation
   * - ``scalar_data``
     - out
     - 64
     - north
     - scalar result
   * - ``scan_enable``
     - in
     - 1
     - west
     - scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 45
     - west
     - chain inputs, slice k at [4k+3:4k], spine at [44:32]
   * - ``scan_out``
     - out
     - 45
     - west
     - chain outputs in the same order (low in RTL, stitched in the netlist)

N is 0 or 1. ``issue_ready``, ``load_ready``, ``store_valid`` and
``scalar_valid`` come from flip-flops that ``rst_n`` clears asynchronously.
``store_tag``, ``store_data``, ``scalar_tag`` and ``scalar_data`` are
meaningful only while their valid is high.


Registers
=========

.. list-table:: Vector registers
   :header-rows: 1
   :widths: 20 80

   * - item
     - value
   * - names
     - v0 to v127, numbered by a 7-bit field
   * - width
     - 512 bits
   * - written by
     - vector operations (vd) and loads (``load_vd``)
   * - read by
     - vector operations (vs1, vs2, and vd as accumulator)
   * - reset
     - undefined, so load a register before you read it

.. list-table:: Mask registers
   :header-rows: 1
   :widths: 20 80

   * - item
     - value
   * - names
     - m0 to m7, numbered by a 3-bit field
   * - width
     - 64 bits, bit j belongs to byte j of a vector
   * - written by
     - compares (the register named by vd bits 2:0), all 64 bits at once
   * - read by
     - masked operations and VMERGE (the register named by vm)
   * - reset
     - all ones

.. list-table:: Configuration
   :header-rows: 1
   :widths: 24 16 12 48

   * - field
     - packet bits
     - reset
     - meaning
   * - saturation default, ew 8
     - ``issue_scalar[0]``
     - 0
     - 1 saturating, 0 wrapping, for opcodes that use the default
   * - saturation default, ew 16
     - ``issue_scalar[1]``
     - 0
     - as above
   * - saturation default, ew 32
     - ``issue_scalar[2]``
     - 0
     - as above
   * - saturation default, ew 64
     - ``issue_scalar[3]``
     - 0
     - as above
   * - clock-gate override
     - ``issue_scalar[8]``
     - 0
     - 1 forces all slice clock gates open, with no functional effect

A configuration packet writes all five fields. The other bits of
``issue_scalar`` are ignored. The configuration cannot be read back, and the
mask registers can be observed only through the operations that use them.


Instruction set
===============

Notation
--------

The element width is w = 8 << ew bits, and a vector holds n = 512/w elements.
Element i of a register, e[i], is bits w*i+w-1 to w*i. A dword is 32 bits, so
dword j is bits 32j+31 to 32j, and w32[i] is the 32-bit lane i (the same
bits). sext and zext extend a value to a wider signed or unsigned integer.
issue_scalar is the 64-bit scalar of the bundle.

Element i is active when ``masked`` is 0, or when ``masked`` is 1 and bit
i*w/8 of mask register vm (the bit of its lowest byte) is 1. Unless the table
says otherwise, an inactive element of the result is written as zero. For the
accumulates the result lanes are 32 bits wide, and lane i is active when bit
4i of vm is 1 (always when ``masked`` is 0).

Saturating arithmetic clamps the exact result to the range of the result
type, which is -2^(w-1) to 2^(w-1)-1 for a signed result and 0 to 2^w-1 for an
unsigned one. Wrapping arithmetic keeps the low w bits.

Multiply class
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - opcode
     - name
     - ew
     - result
   * - 0x01
     - VMUL
     - 8, 16, 32
     - vd.e[i] = low w bits of vs1.e[i] * vs2.e[i]. At ew 32 the multiply
       pipe is busy for two cycles.
   * - 0x02
     - VDOT
     - 8, 16
     - vd.w32[i] = vd.w32[i] + sum over the 4 bytes (ew 8) or 2 halfwords
       (ew 16) of lane i of sext(vs1.e) * sext(vs2.e), modulo 2^32
   * - 0x03
     - VDOTU
     - 8, 16
     - as VDOT with zext
   * - 0x04
     - VWSUM
     - 8, 16
     - vd.w32[i] = vd.w32[i] + sum of sext(vs1.e) over the elements of lane
       i, modulo 2^32 (vs2 is not read)
   * - 0x05
     - VWSUMU
     - 8, 16
     - as VWSUM with zext
   * - 0x06
     - VSAD
     - 8
     - vd.w32[i] = vd.w32[i] + sum over the 4 bytes of lane i of
       abs(sext(vs1.b) - sext(vs2.b)), modulo 2^32
   * - 0x07
     - VSADU
     - 8
     - as VSAD with abs(zext(vs1.b) - zext(vs2.b))

VDOT, VDOTU, VWSUM, VWSUMU, VSAD and VSADU are the accumulates. They read vd
as the accumulator and write an inactive lane as zero.

Add class, element operations
-----------------------------

The operations in this table accept all element widths and work on each
element i separately. Inactive elements are written as zero, except for
VMERGE.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - opcode
     - name
     - vd.e[i] for an active element
   * - 0x10
     - VADD
     - signed vs1 + vs2, saturating if the configuration default for ew is 1,
       else wrapping
   * - 0x11
     - VADDU
     - unsigned vs1 + vs2, default mode
   * - 0x12
     - VSUB
     - signed vs1 - vs2, default mode
   * - 0x13
     - VSUBU
     - unsigned vs1 - vs2, default mode (saturation clamps at 0)
   * - 0x14
     - VSADD
     - signed vs1 + vs2, always saturating
   * - 0x15
     - VSADDU
     - unsigned vs1 + vs2, always saturating
   * - 0x16
     - VSSUB
     - signed vs1 - vs2, always saturating
   * - 0x17
     - VSSUBU
     - unsigned vs1 - vs2, always saturating (clamps at 0)
   * - 0x18
     - VWADD
     - vs1 + vs2, always wrapping
   * - 0x19
     - VWSUB
     - vs1 - vs2, always wrapping
   * - 0x1A
     - VMIN
     - signed minimum of vs1 and vs2
   * - 0x1B
     - VMINU
     - unsigned minimum
   * - 0x1C
     - VMAX
     - signed maximum
   * - 0x1D
     - VMAXU
     - unsigned maximum
   * - 0x20
     - VAND
     - vs1 & vs2
   * - 0x21
     - VOR
     - vs1 | vs2
   * - 0x22
     - VXOR
     - vs1 ^ vs2
   * - 0x23
     - VANDN
     - vs1 & ~vs2
   * - 0x24
     - VSLL
     - vs1 shifted left by (vs2 mod w), low w bits kept
   * - 0x25
     - VSRL
     - vs1 shifted right logically by (vs2 mod w)
   * - 0x26
     - VSRA
     - vs1 shifted right arithmetically by (vs2 mod w)
   * - 0x27
     - VMERGE
     - vs1.e[i] when bit i*w/8 of vm is 1, else vs2.e[i], for all elements.
       ``masked`` is ignored.

Compares
--------

A compare writes mask register m[vd[2:0]] and no vector register. Bits 6:3 of
vd are ignored. For element i, each of its w/8 byte bits (bits i*w/8 to
i*w/8+w/8-1) is set to the result of the comparison when the element is
active, and to 0 when it is inactive. All element widths are accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - opcode
     - name
     - comparison of vs1.e[i] with vs2.e[i]
   * - 0x28
     - VCMPEQ
     - equal
   * - 0x29
     - VCMPNE
     - not equal
   * - 0x2A
     - VCMPLT
     - signed less than
   * - 0x2B
     - VCMPLTU
     - unsigned less than
   * - 0x2C
     - VCMPLE
     - signed less than or equal
   * - 0x2D
     - VCMPLEU
     - unsigned less than or equal

Shuffle group
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 64

   * - opcode
     - name
     - ew
     - result
   * - 0x30
     - VNARROW
     - 16, 32, 64
     - signed saturating narrowing from w to w/2 bits. Dword k of vd
       (k = 0 to 7) holds the narrowed elements of bits 64k+63 to 64k of
       vs1, and dword 8+k those of the same bits of vs2, in element order.
       ``masked`` is ignored.
   * - 0x31
     - VNARROWU
     - 16, 32, 64
     - as VNARROW, unsigned source and unsigned result
   * - 0x32
     - VSHUFI
     - ignored
     - vd.dword[j] = vs1.dword[issue_scalar[4j+3:4j]] for j = 0 to 15.
       ``masked`` is ignored.
   * - 0x33
     - VSHUFV
     - ignored
     - vd.dword[j] = vs1.dword[vs2.dword[j] bits 3:0] for j = 0 to 15.
       ``masked`` is ignored.
   * - 0x34
     - VBCAST
     - 8, 16, 32, 64
     - vd.e[i] = issue_scalar[w-1:0], zero for inactive elements

In a narrowing, element m of the 64-bit chunk (bits w*m+w-1 to w*m of the
chunk, m = 0 to 64/w-1) goes to bits (w/2)*m+w/2-1 to (w/2)*m of the result
dword.

Reductions, element move and store
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 64

   * - opcode
     - name
     - ew
     - result
   * - 0x38
     - VREDSUM
     - 8, 16, 32, 64
     - segmented sum of vs1, wrapping at w bits
   * - 0x39
     - VREDMIN
     - 8, 16, 32, 64
     - segmented signed minimum of vs1
   * - 0x3A
     - VREDMINU
     - 8, 16, 32, 64
     - segmented unsigned minimum of vs1
   * - 0x3B
     - VREDMAX
     - 8, 16, 32, 64
     - segmented signed maximum of vs1
   * - 0x3C
     - VREDMAXU
     - 8, 16, 32, 64
     - segmented unsigned maximum of vs1
   * - 0x3D
     - VMVXS
     - 8, 16, 32, 64
     - scalar_data = zext(vs1.e[idx]) with idx = issue_scalar[5:0] mod n,
       and scalar_tag = tag, on the scalar port. No vector register is
       written and ``masked`` is ignored.
   * - 0x3E
     - VSTORE
     - ignored
     - store_data = vs1 and store_tag = tag on the store port. Nothing is
       written and ``masked`` is ignored.

The segment size of a reduction is given by issue_scalar[1:0], with 0 for 128,
1 for 256 and 2 for 512 bits. A segment of S bits starting at bit S*s holds
the elements S*s/w to S*(s+1)/w-1. Inactive elements take the identity, which
is 0 for a sum, the largest value of the type for a minimum and the smallest
value for a maximum. The first element of each segment of vd receives the
reduction of that segment, and the other elements of vd are zero.

A reduction over 512 bits also sends its result to the scalar port with the
tag of the operation. The result is sign-extended to 64 bits for VREDMIN and
VREDMAX and zero-extended for VREDSUM, VREDMINU and VREDMAXU.

Reserved encodings
------------------

A slot whose operation is reserved is dropped. It writes nothing, sends
nothing to a port and does not change the configuration. The other slot of
the bundle is not affected. The reserved encodings are:

* the opcodes not listed above,
* VMUL at ew 64,
* VDOT, VDOTU, VWSUM and VWSUMU at ew 32 and 64,
* VSAD and VSADU at ew 16, 32 and 64,
* VNARROW and VNARROWU at ew 8,
* any reduction with issue_scalar[1:0] = 3.

Operands
--------

The table lists what each operation reads and writes. The ordering rules
below apply to these registers only. A field that the table does not list is
ignored, so the vd field of a compare names only a mask register, and the vd
fields of VMVXS and VSTORE name nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - operations
     - reads
     - writes
   * - VMUL, VDOT, VDOTU, VSAD, VSADU
     - vs1, vs2, vd for the accumulates, vm if masked
     - vd
   * - VWSUM, VWSUMU
     - vs1, vd, vm if masked
     - vd
   * - add-class element operations
     - vs1, vs2, vm if masked
     - vd
   * - VMERGE
     - vs1, vs2, vm
     - vd
   * - compares
     - vs1, vs2, vm if masked
     - m[vd[2:0]]
   * - VNARROW, VNARROWU, VSHUFV
     - vs1, vs2
     - vd
   * - VSHUFI
     - vs1
     - vd
   * - VBCAST
     - vm if masked
     - vd
   * - reductions
     - vs1, vm if masked
     - vd, and the scalar port for 512 bits
   * - VMVXS
     - vs1
     - scalar port
   * - VSTORE
     - vs1
     - store port


Issue protocol
==============

A bundle is taken at an edge where ``issue_valid`` and ``issue_ready`` are
both high. The cluster samples the bundle fields only at that edge, so you can
change or withdraw a bundle that has not been taken.

A bundle with ``issue_config`` low holds up to two operations, one per slot,
each present when its ``issue_opN_valid`` is high. Slot 0 is older than
slot 1. Both slots use the same ``issue_scalar``. A bundle with no valid slot
is taken and does nothing.

The results are always those of the operations run one at a time in issue
order, with the one exception of the load rule below. The cluster can run one
multiply-class and one add-class operation per cycle. Every operation outside
the multiply class (VMUL and the accumulates), including compares, the
shuffle group, reductions, VMVXS and VSTORE, is of the add class. It delays slot 1 by a
cycle when both slots are of one class or when they depend on each other, and
it stalls for other hazards, but you see this only as timing and as
``issue_ready`` going low.

``issue_ready`` comes from a flip-flop. It is high only while the skid entry
behind the issue port register is empty. When a taken bundle has to wait, the
next bundle taken goes into the skid entry and ``issue_ready`` falls. At most
two bundles are held.

A bundle with ``issue_config`` high is a configuration packet. Its slot
fields are ignored, and ``issue_scalar`` holds the new configuration. The
packet takes effect in issue order, for the operations taken after it.
Operations taken before it keep the saturation mode that they took at issue,
even if they are still in flight.


Load protocol
=============

A load is taken at an edge where ``load_valid`` and ``load_ready`` are both
high. The cluster samples ``load_vd`` and ``load_data`` only at that edge, so
you can change or withdraw a load that has not been taken. It writes ``load_data`` into register ``load_vd``. Loads are written in
the order taken.

``load_ready`` comes from a flip-flop driven by a count of credits. The count
is six after reset, falls by one for each load taken and rises by one for each
load written into the register file. ``load_ready`` is high while the count is
above zero, so at most six loads are taken and not yet written. A cycle in
which ``load_ready`` is high and no load is taken holds one credit back until
the next cycle, so while one credit is left and no load is offered,
``load_ready`` is high every second cycle.

A load taken at edge t is ordered after the operations taken at or before t
and before those taken at t+3 or later. You must not present, at edges t+1 and
t+2, an operation that reads or writes ``load_vd`` as vs1, vs2 or vd (see
`Operands`_). If you do, the outcome is undefined.


Store and scalar protocols
==========================

Each VSTORE gives one cycle of ``store_valid`` with ``store_data`` and
``store_tag``. Each VMVXS and each reduction over 512 bits gives one cycle of
``scalar_valid`` with ``scalar_data`` and ``scalar_tag``. Neither port has a
ready. The load-store unit and the integer cluster must accept a result in
every cycle in which its valid is high.

Stores leave in issue order, at most one per cycle. Scalar results leave in
issue order, at most one per cycle, whether they come from element moves or
from reductions.

Without stalls, the port registers capture their result at these edges,
counted from the edge E0 at which the operation was taken.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - operation
     - port
     - capture edge
   * - VSTORE
     - store
     - E0+7
   * - VMVXS
     - scalar
     - E0+7
   * - reduction over 512 bits
     - scalar
     - E0+8
   * - VSTORE of the vd of a VDOT taken at E0, in the next bundle
     - store
     - E0+10

Hazards and stalls delay results but never reorder them. The last row gives
the dot-product latency figure, capture edge minus taken edge minus 4, which
is 6 against a bound of 7.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - slot 1 reads a vector or mask register that slot 0 writes
     - slot 1 sees the result of slot 0
   * - slot 1 writes a register that slot 0 writes
     - the register holds the result of slot 1
   * - slot 0 reads a register that slot 1 writes
     - slot 0 sees the value from before the bundle
   * - both slots read one register
     - both see the same value, and the order is free
   * - both slots send to the store port or both to the scalar port
     - slot 0 leaves first
   * - one operation reads a register in the same cycle in which an older
       operation writes it
     - the reader sees the value written by the older operation. The order
       within the cycle is not visible.
   * - an operation reads a register written by a younger operation
     - it sees the value from before the younger operation
   * - load taken at t and an operation on ``load_vd`` taken at t or
       earlier
     - the operation runs first. A read sees the old value, and the load
       overwrites a write.
   * - load taken at t and an operation on ``load_vd`` taken at t+1 or t+2
     - forbidden, outcome undefined
   * - load taken at t and an operation on ``load_vd`` taken at t+3 or
       later
     - the load runs first. A read sees the load data, and a write
       overwrites it.
   * - two loads of one register
     - the one taken later wins
   * - element moves and reductions at the scalar port
     - results leave in issue order, at most one per cycle
   * - store port and scalar port in the same cycle
     - both results leave, and the order between the two ports is free
   * - configuration packet while operations are in flight
     - operations taken before the packet keep their mode, and operations
       taken after it use the new one
   * - two configuration packets
     - the later one holds
   * - clock-gate override switched on or off, at any time
     - no functional effect. Results and their timing at the ports are the
       same.
   * - compare and a younger operation that uses its mask register
     - the younger operation uses the new mask bits


Reset
=====

``rst_n`` can be asserted at any time, for any length that clears the
flip-flops. While it is low:

* ``issue_ready``, ``load_ready``, ``store_valid`` and ``scalar_valid`` are
  low at every edge that comes one clock period (1.111 ns) or more after it
  falls, so no bundle or load is taken and no store or scalar result is given
  at those edges. An edge sooner than that can still take a bundle or load
  or give a result, and the reset discards what it takes,
* ``store_data``, ``store_tag``, ``scalar_data`` and ``scalar_tag`` are
  undefined.

Let R be the first rising edge at which the cluster samples ``rst_n`` high.
``load_ready`` rises at R+2, so the first load can be taken at R+3.
``issue_ready`` rises at R+3, so the first bundle can be taken at R+4. R is
uncertain by one edge when ``rst_n`` rises close to a clock edge.

After reset the mask registers are all ones, the configuration is all zeros,
and the cluster holds no bundle, no operation and no load. The vector
registers are undefined.

Reset in the middle of traffic discards everything in flight. A store or
scalar result is delivered only if its valid was high at an edge before
``rst_n`` fell or less than one clock period after it fell. Operations and
loads taken before ``rst_n`` fell, or in that period, give no results
afterwards. The first load and the first bundle taken after release
behave as after power-up.


Scan
====

Hold ``scan_enable`` low in functional mode and ``rst_n`` high during shift.
In shift mode (10 ns period) each ``scan_in`` bit feeds one chain and each
``scan_out`` bit ends it. The chains are unregistered at the ports.
