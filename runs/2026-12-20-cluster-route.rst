Cluster spine height, clock tree and routing
============================================

The cluster of the trial placed at +2.0 ps with its port registers fenced,
but global routing overflowed in the spine. This record covers the cause,
the taller spine, the clock tree and the routing of the base outline.

Cause of the spine overflow (2026-12-20-cluster-route)
------------------------------------------------------

Three-iteration global-route probes were run on the placed cluster and on
global-placement databases of variants. The trial's summary line was::

    Total  3916308  1341019  34.24%  15 / 12 / 9842

The overflow lies on M2, M4 and M6 between slice columns 2 and 3
(x = 260 to 280 um), not at the east end where the plan put the widest cut.
About 2,250 nets cross there, against the plan's 1,550. The 512 crossbar
input registers have about 28 loads each (crossbar multiplexers, reduction
tree, element move and store port), so their buffered trees cross the cut
about 830 times, and their inverted copies about 300 more, because the scan
flip-flop has only an inverting output. Load data, the reduction tree,
crossbar control and dispatch add about 600. The overflow seen over the
slices was spill-over from the spine: it disappears once the spine has room.

.. list-table::
   :header-rows: 1

   * - probe
     - spine (um)
     - fences
     - layer derating
     - overflow
     - WNS at placement (ps)
   * - trial, placed
     - 55.08
     - port registers
     - platform, 0.25
     - 9,842
     - +4.4
   * - trial
     - 55.08
     - port registers
     - M2 0.40, M4 0.15, M6 0.10
     - 6,362
     -
   * - R1
     - 55.08
     - also crossbar and load registers at the slice edges
     - platform
     - 12,857
     -
   * - R2
     - 55.08
     - R1 and the crossbar multiplexers at the spine's middle
     - platform
     - 20,163
     -
   * - R3
     - 70.20
     - port registers
     - M2 0.40, M4 0.15, M6 0.10
     - 1
     -
   * - final, placed
     - 71.28
     - port registers
     - M2 0.40, M4 0.15, M6 0.10
     - 0
     - +10.9

Fencing the crossbar made it worse (R1 added 27% of wire length, and R2 made
a hot spot at x = 180 to 240 um), so only the port registers stay fenced.
The spine height is derived in the specification (floorplan, spine height):
2,430 tracks over 40.35 usable tracks per um with 15% kept in reserve gives
71.28 um, and the cluster becomes 383.5 x 250.56 um. The layer derating is
set in ``flow/scripts/cluster_route.tcl`` before global routing, so the
placer keeps the platform's stricter estimate.

Not tried: keeping each crossbar input register's fanout on one polarity,
which could save about 500 tracks.

Clock tree (2026-12-20-cluster-cts)
-----------------------------------

``flow/scripts/cluster_clock.tcl`` builds the structure of the specification
before the tree builder runs: a trunk of three buffers along the spine's
centerline from the ``clk`` pin (x = 1.4 um) to the middle (x = 196.4 um),
then arms of two stages to seven taps (four columns, west, east and north
port groups). The tree builder then builds only the 7 leaf nets and the 27
gated nets below the taps. ``flow/scripts/cluster_clock_post.tcl`` reads the
slice insertion delay from the slice's slow view (210 ps) and pads the spine
leaves with delay buffers (191) so that the spine registers arrive at the
slice pins' arrival plus that delay. Arrivals at SS after balancing, before
repair::

    cluster_clock_post: tap column_0   261.2 ps
    cluster_clock_post: tap column_3   251.7 ps
    cluster_clock_post: tap east       257.9 ps
    cluster_clock_post: tap west       257.6 ps
    cluster_clock_post: tap north      253.5 ps
    cluster_clock_post: clock pin of u_slice_0  351.4 ps
    cluster_clock_post: clock pin of u_slice_7  341.5 ps
    cluster_clock_post: leaf_west         298 registers  560.6 to  570.3 ps, mean  563.9
    cluster_clock_post: gate_east_0       519 registers  562.9 to  580.6 ps, mean  568.1

The taps lie within 10 ps of each other, and every port-register group
within 20 ps of the 563.8 ps target, inside the 55.6 ps window that the
architecture asks for (finding R6). Before repair, setup read -63.1 ps and
hold -81.0 ps. The hold misses were at the 1,680 load-data port registers,
fed straight from the ``load_data`` inputs, and repair added 5,624 hold
buffers, several per input. After repair setup read +0.1 ps and hold
+8.0 ps. The buffers are a large share of the spine's repair area.

A hold path read afterwards at the fast corner on the clock-tree database
(placement-estimated wires, ``load_data[69]`` to
``u_load_port.port_data[69]``) shows the cause. The input delay counts from
the mean-arrival register, a column-1 leaf register clocked at 312.5 ps,
while the east port register is clocked at 372.0 ps, 60 ps later. At SS both
arrive within a few ps of 564 ps. The column leaves were padded with chains
of BUFx2 (about 18 ps each at SS, 9.5 ps at FF), while the east arm's delay
is mostly long BUFx12 stages and wire, which shrink less at FF. Balancing
with delay-cell chains at SS alone therefore leaves the port groups apart at
FF, and hold repair fills the difference on every load-data input. The fix
is to balance at both corners, or to pad with the same cells and wire as the
arms. Sign-off judges port skew at every corner, so the fast corner must be
read there as well once the cluster is routed.

The project's target check read the clock-tree database at SS with
placement-estimated wires and the routed slice's slow view
(``scripts/floorplan_targets.sh`` with ``TARGETS_CLUSTER_DB`` set to
``4_cts.odb``)::

    all port registers: 1518 clock pins, arrival min 597.8 mean 637.9 max 658.7 ps
    PASS ports: issue registers up to 8.9 ps from the port mean 637.9 ps (limit 55.6 ps, 5% of the period)
    PASS ports: east registers up to 20.8 ps from the port mean 637.9 ps (limit 55.6 ps, 5% of the period)
    PASS ports: scalar registers up to 40.1 ps from the port mean 637.9 ps (limit 55.6 ps, 5% of the period)
    PASS columns: column 0: clk at u_slice_0 420.5 ps and u_slice_4 420.2 ps, spine leaf latency 211.1 ps against the slice insertion 221.1 ps (limit 55.6 ps)
    PASS columns: column 3: clk at u_slice_3 403.2 ps and u_slice_7 402.8 ps, spine leaf latency 223.9 ps against the slice insertion 221.1 ps (limit 55.6 ps)
    PASS channels: 6 channels from 4.032 to 4.032 um (six equal channels of at most 10 um)
    PASS slvt: 160 of 46378 standard cells are SLVT, 0.3% (limit 28%)

With the flow's wire estimate every port-register group lies within 41 ps of
the mean arrival of all port registers, against the 56 ps that finding R6
allows, and each column's spine leaves are within 11 ps of the slice
insertion delay. The scalar group arrives earliest. These figures are not
sign-off's: the cluster has no extracted parasitics yet.

Routing (2026-12-20-cluster-route-2)
------------------------------------

Global routing of the clock-tree database, with the layer derating and the
repair margins, found no overflow at 29.38% use::

    Total          4877567       1433153           29.38%             0 /  0 /  0

Global-route repair left setup at +1.66 ps. Hold repair reached +11.9 ps
and stopped short of its 15 ps margin on one scan input
(``RSZ-0064 Unable to repair all hold checks within margin``) after 931
seconds, most of them spent adding buffers to that endpoint without gain.
Detailed routing ran with 8 threads.
