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
