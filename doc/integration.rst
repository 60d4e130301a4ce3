=============================
Sarlat-VIU integration notes
=============================

Sarlat-VIU comes to the core as a hard block, ``viu_cluster``, in two
revisions built from one netlist. The narrow revision is 7% narrower than the
base revision and leaves the east strip to the load-store unit (*Sarlat-VIU
requirements*, Outline change). Each revision is handed off with GDS, LEF,
Liberty, netlist, SPEF and SDC views, with the slice abstracts and with the
order of the east pins.

The behavior at the ports is specified in *Sarlat-VIU interface
specification*.


Clock and port timing
=====================

The cluster has one clock, ``clk``, entering on the west edge at the
centerline of the spine. You can stop ``clk`` low between edges. The cluster
keeps its state and continues at the next edge. The port budgets count from
the mean clock arrival at the flip-flops of the cluster. That arrival is the
insertion delay in the Liberty view, and you should balance your clock tree to it. The cluster keeps
each port register within 5% of the period of that mean
(*Sarlat-VIU design specification*, Clock arrival at port registers). The
input port registers are clocked before the mean and the output port
registers after it, so that the inputs need less hold delay. The budgets in
the table count from the mean either way.

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 20 30

   * - ports
     - edge
     - budget outside the cluster
     - left inside at 1.111 ns, after 33 ps uncertainty
     - driver or load assumed at the pin
   * - ``issue_*`` inputs, ``issue_ready``
     - west
     - 450 ps
     - 628 ps
     - ``BUFx4_ASAP7_75t_L`` driver, 4 fF load
   * - ``load_*`` inputs, ``load_ready``
     - east
     - 500 ps
     - 578 ps
     - ``BUFx4_ASAP7_75t_L`` driver, 4 fF load
   * - ``store_*``
     - east
     - 500 ps
     - 578 ps
     - 4 fF load
   * - ``scalar_*``
     - north
     - 610 ps
     - 468 ps
     - 8 fF load
   * - ``scan_*``
     - west
     - 20% of the period (2 ns in shift)
     - the rest of the 10 ns shift period
     - ``BUFx4_ASAP7_75t_L`` driver, 4 fF load

The minimum delay outside is 0 ps for all ports, so your outputs may change
right after the clock edge. ``rst_n`` needs no timing relation to ``clk``
(*Sarlat-VIU design specification*, Reset).


Pins and the outline change
===========================

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - ports
     - pins
   * - west
     - ``clk``, ``rst_n``, ``issue_*``, ``scan_*``, within the spine height
     - 244
   * - east
     - ``load_*``, ``store_*``, over the middle of the edge
     - 1,042
   * - north
     - ``scalar_*`` on M7, at x = 180.944 to 208.848 um, around the base
       outline's channel between slices 1 and 2
     - 73
   * - south
     - none
     - 0

Pin coordinates by edge in each revision, read from the floorplans of run
``2026-12-22-band-route`` (pin centres; x = 0 and y = 0 at the south-west
corner of the die):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - edge
     - base, 407.7 x 250.56 um
     - narrow, 379.161 x 250.56 um
     - layers
   * - west (244 pins)
     - x = 0.1, y = 90.636 to 159.888 um; ``clk`` at y = 129.42 um
     - the same
     - M4 and M6 (``clk`` on M4)
   * - east (1,042 pins)
     - x = 407.6, y = 50.22 to 200.336 um
     - x = 379.061, the same y
     - M4 and M6
   * - north (73 pins)
     - y = 250.46, x = 180.944 to 208.848 um
     - the same
     - M7
   * - south
     - none
     - none
     -

The two supply ports have their pins on M9 inside the die; see `Power`_.

West, north and south pins have the same coordinates in both revisions, and
none of them lies in the east 7% of the base outline. When the east edge
moves, the east pins move with it. They keep their order along the edge and
their y coordinates, and only their x coordinate changes, by 28.539 um
(7% of the base width of 407.7 um). The order itself is
delivered with the hand-off. Route your side of the east interface in that
order, so that the narrow revision needs only a shorter connection and no
reordering.

The sizes in *Sarlat-VIU design specification*, Sizes and margins, are first
estimates. The LEF of each revision gives the final outline and pin
positions. Routing of the base revision made the spine 71.28 um tall, and
the routed slice was 6 um too narrow to hold 56% in the narrow outline, so
the slice is 94.608 x 89.10 um and the cluster 407.7 x 250.56 um, about
28 um wider and 28 um taller than the plan's first outline. The narrow
cluster is 379.161 um wide and keeps that height.


Obligations on the core
=======================

Issue
-----

Offer a bundle with ``issue_valid``. It is taken at an edge where
``issue_ready`` is also high, and until then you can change or withdraw it.
``issue_ready`` can fall after any bundle that is taken, because
the cluster finds stalls one cycle after taking a bundle. A configuration
packet travels as a bundle with ``issue_config`` high and takes effect in issue
order (*Sarlat-VIU interface specification*, Issue protocol).

Loads
-----

``load_ready`` is driven by credits for six queued loads, so you can send one
load per cycle while it is high. For a load taken at edge t, do not present an
operation that reads or writes ``load_vd`` at edges t+1 and t+2. The cluster
cannot detect this case, and the outcome is undefined. An operation taken at
t runs before the load, and one taken at t+3 or later runs after it
(*Sarlat-VIU interface specification*, Load protocol).

Stores and scalar results
-------------------------

``store_valid`` and ``scalar_valid`` have no ready. The load-store unit must
accept a store in every cycle in which ``store_valid`` is high, and the
integer cluster must accept a result in every cycle in which ``scalar_valid``
is high. Each port gives at most one result per cycle, in issue order, with
the tag of its operation.

Reset
-----

You can assert ``rst_n`` at any time. ``issue_ready``, ``load_ready``,
``store_valid`` and ``scalar_valid`` are low at every edge that comes one
clock period (1.111 ns) or more after it falls, and stay low while it is
low. An edge sooner than that can still take a bundle or load or give a
result, and the reset discards what it takes. The Liberty view carries no
arc from ``rst_n`` to these outputs, so your timing of the view does not see
this bound; the cluster's own check times it on the layout. After release, ``load_ready`` rises at the second edge and ``issue_ready`` at
the third edge after the first edge that samples ``rst_n`` high. Everything in flight is
discarded. The vector registers are undefined after reset, so software must
load a register before it reads it. The mask registers return to all ones and
the configuration to zeros (*Sarlat-VIU interface specification*, Reset).

Scan
----

The cluster has 45 scan chains. ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` serve slice k, and bits 44:32 serve the thirteen spine
chains. Every chain holds 404 to 415 flip-flops, so a pattern takes 415 shift
cycles. The scan
ports are not registered. Connect them to your scan controller, hold
``scan_enable`` low in functional mode, and hold ``rst_n`` high while
shifting at 10 ns. Switch ``scan_enable`` between shift and capture only
at the shift clock: its paths are timed at the 10 ns period, with 2 ns
outside the cluster, and not at 1.111 ns. Chain lengths are in the run record of the scan insertion.

Power
-----

The IR-drop budget of 3% per rail is counted from bumps on a 50 um pitch per
net, with VDD and VSS offset by 25 um, over the cluster. Each bump feeds the
M9 straps under its 16 um pad. If your bump plan over the cluster differs,
the IR figures in the run records no longer apply (*Sarlat-VIU design
specification*, Power grid).
