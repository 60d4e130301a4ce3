North pins and global routing over slice 2
=========================================

The 73 scalar result pins keep their coordinates in both outlines, so in the
narrow outline most of them stand over slice 2, where the cluster can route
only on M7. With the pins on 73 adjacent M7 tracks (commit ``d9486d8``) the
narrow cluster's global route ended with 94 overflow on M6. This record
covers the probes that led to the pin layout of the following commit, with
the pins taken two at most to each cell of the global router.

Method
------

Each probe read a placed cluster (``3_place.odb``, built with the scripts of
``d9486d8`` in a scratch clone, base and narrow outline), placed the north
pins again with the pin script under test, moved each scalar output buffer
to the x of its new pin on its row, legalized, and ran ``global_route
-allow_congestion`` with the flow's layer settings (``cluster_route.tcl``,
M8 lent without capacity). The port registers stayed where placement had
put them, inside the north port fence. These are global routes of a
placement made for the old pins, not flow runs: no placement, clock tree
or detailed routing was run with the new pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - pins
     - outline
     - overflow
     - wire (mm)
     - router time
   * - adjacent tracks (``d9486d8``), buffers from placement
     - narrow
     - 94 (M6)
     - 866.2
     - 47 min
   * - adjacent tracks (``d9486d8``), buffers from placement
     - base
     - 0
     - 867.0
     - 2 min
   * - every third track, clear of both outlines' straps, buffers not moved
     - narrow
     - 12 (M6)
     - 883.6
     - 58 min
   * - every third track, buffers moved under the pins
     - narrow
     - 27 (M6)
     - 880.5
     - 56 min
   * - every third track, buffers moved under the pins
     - base
     - 0
     - 879.4
     - 3 min
   * - three tracks apart and two at most in a 0.57 um routing cell
     - narrow
     - 0
     - 833.1
     - 3 min
   * - three tracks apart and two at most in a 0.57 um routing cell
     - base
     - 0
     - 879.7
     - 3 min

Cause
-----

The router's own capacity table, read from the probe database, shows nine
M7 tracks in each 0.57 um cell over a slice, of which it keeps about five
for M7's wide vias above the slice's M6 blockage, so about four remain.
Spread to every third track, the pins put three nets in most cells. The
overflow then sat in one place, x = 184.7 to 189.2 um over slice 2: seven
nets of the west end of the span left their own M7 column, ran down the
channel between slices 1 and 2 on M5 or M3, and crossed back to their
column on M6 through the slice's blockage, although their columns still had
free M7 tracks. With two pins at most in a cell, no net left its column and
the router ended without overflow in 3 minutes, against about an hour of
overflow iterations before. In the narrow outline 9 of the 73 nets then run
down that channel because their pins stand over it.

The floorplan check now requires the north pins on M7 tracks, three tracks
apart at the least and two at most in a routing cell. On the probe
databases it passes the new layout and fails both older ones::

   PASS pins: scalar pins 180.944 to 208.848 um about 195.696, 0 off the M7 tracks, closest 0.192 um apart (M7 pitch 0.064), at most 2 in a 0.57 um routing cell
   FAIL pins: scalar pins 184.528 to 206.800 um about 195.696, 0 off the M7 tracks, closest 0.192 um apart (M7 pitch 0.064), at most 3 in a 0.57 um routing cell
   FAIL pins: scalar pins 193.360 to 197.968 um about 195.696, 0 off the M7 tracks, closest 0.064 um apart (M7 pitch 0.064), at most 9 in a 0.57 um routing cell

Not run
-------

The new pins have not been through floorplan, placement, clock tree or
detailed routing in either outline. The base cluster's sign-off figures in
the README come from builds with earlier north pins, and the base cluster
must be built again from its floorplan.
