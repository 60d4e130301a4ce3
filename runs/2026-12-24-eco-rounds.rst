Two-round cluster ECO, and the narrow cluster
=============================================

This record covers run ``2026-12-24-eco-rounds``, in the build folder of
run ``2026-12-23-scan-reset`` (a clean clone of ``a9164b6`` built in full
on this machine), fast-forwarded to ``1013eef``. Every stage before the
cluster's ECO kept its result, since its inputs were unchanged. The runs,
pinned to all 15 cores unless named::

   make VARIANT=narrow NUM_CORES=14 SLICE_CORES=10 SIGNOFF_CORES=10 cluster-final   (cores 0-10 until 05:55)
   make VARIANT=base NUM_CORES=14 SLICE_CORES=10 SIGNOFF_CORES=10 cluster-eco cluster-handoff
   make VARIANT=base cluster-views
   signoff run signoff/viu_cluster.toml -j 8 --record -D variant=base_eco -D outline=base -D slice_variant=base --out build/signoff/viu_cluster-base_eco
   make VARIANT=base NUM_CORES=4 own-checks
   make VARIANT=narrow NUM_CORES=14 SLICE_CORES=10 SIGNOFF_CORES=10 cluster-eco cluster-handoff

Why: the second ECO of run ``2026-12-23-scan-reset`` balanced the routed
clock tree and passed sign-off's ``clocks`` check, but missed hold at FF
by 6.9 ps on four scan inputs once routed, although it had met hold with
its 10 ps margin before routing: the balanced clock nets and the new
buffers' nets are estimated until they are routed. A 20 ps margin in the
same round added 2,066 hold buffers and its routing did not converge.

Second ECO round
----------------

Commit ``1013eef`` runs ``eco.tcl`` twice. The second round reads the
first round's routed database and the extraction that the first round
made of it (one SPEF for every corner, as sign-off's extraction is), skips
the clock balance, and repairs hold with a 5 ps margin and setup with
none; the slew and port-register steps run again but found nothing to do
here. On the second ECO of run ``2026-12-23-scan-reset`` the ECO's own
extraction had given -7.6 ps at FF and sign-off's -6.9 ps; on the first
ECO they gave +8.0 and +9.5 ps, and setup +18.8 ps and +18.751 ps.

A trial of the second round on that result, stopped before its
incremental routing (``RUN_SCRIPT`` that sources ``eco.tcl`` up to
``global_route -end_incremental``), read hold -6.9 ps at FF, added 6 hold
buffers, sized the OR3x2 over the slew limit to OR3x4, and estimated
+6.0 ps at FF.

Base cluster ECO
----------------

.. list-table::
   :header-rows: 1

   * - round
     - time
     - result (``eco:`` lines, the ECO's timer)
   * - 1, on sign-off's extraction of the routed cluster
     - 06:22 to 06:44 UTC; detailed route 1,118 s, 0 violations after
       6 passes (2,728, 354, 269, 43, 4, 0)
     - before: setup -64.8 ps at SS, hold -28.9 ps at FF; the balance put
       the slice pins at 287.8 to 299.7 ps at SS; 4 drivers sized and 5
       nets split for slew (the OR3x2 to OR3x4 among them), 1 delay buffer
       at a port register, 44 setup endpoints repaired by sizing and Vt
       (80 cells), 32 hold buffers; 122 cells added, 69 resized,
       +11.49 um2. After routing: setup +2.8 ps at SS, hold -7.8 ps at FF
       on 4 endpoints, no pin over 290 ps
   * - 2, on round 1's routed result and extraction
     - 06:44 to 06:59 UTC; detailed route 740 s, 0 violations after
       2 passes (43, 0)
     - before: setup +10.2 ps at SS, hold -7.2 ps at FF on 4 endpoints;
       6 hold buffers, 6 cells added, +0.61 um2, 12 nets routed again.
       After routing: setup +9.9 ps at SS, hold +5.2 ps at FF, 0 hold
       endpoints under 0, no pin over 290 ps

Both rounds are one stage (``cluster-eco-base``), with the finish report
and GDS after them (07:04). The hand-off wrote the three timing views, one
session each (07:08), and its check and known-bad case passed. The LEF
and east pin order equal the committed ones; the three Liberty views
differ from those of the second ECO and are committed from this run.

Base cluster sign-off
---------------------

The whole ``signoff run`` (07:08 to 07:52 UTC, with ``--record``, which
wrote the cluster's rows of ``runs/signoff.csv``) gave::

   SIGNOFF PASS viu_cluster-base_eco: 30 passed; not applicable: lock, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional mode, SS / TT / FF
     - +9.929 / +206.5 / +301.3 ps
   * - hold slack, both modes, SS / TT / FF
     - +17.0 / +16.8 / +5.656 ps
   * - port skew, its bound
     - 39.95 ps, 55.6 ps (5% of the period)
   * - clock arrival, mean of the flip-flops, SS / TT / FF
     - 478.8 / 365.9 / 301.1 ps
   * - clock skew, clock slew
     - 76.8 ps, 41.1 ps
   * - power (each slice counted with its own run's 35.26 mW)
     - 291.49 mW
   * - IR drop
     - 1.335% (9.35 mV)
   * - wire, vias, DRC
     - 840.55 mm, 695,889, 0 violations on 214 of 1,066 windows
   * - cells at this level, added / resized / moved against the frozen
       placement
     - 46,644 placed; 128 / 69 / 8
   * - timed endpoints, exceptions
     - 31,443, 5
   * - mutants, control mutants
     - 93.3%, 90% (the four survivors of earlier runs)

Every check passed, among them ``clocks``, ``electrical`` (no pin over
320 ps), ``slack``, ``crossings`` and ``rebuilt`` (5 of 5 with the views
of this run), which the earlier ECOs of this build had failed.

The project's checks
--------------------

``make own-checks`` on this layout (after the sign-off run, which made
the extraction they read) passed every check, and each known-bad case
failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 4 slice chains and 45 cluster chains shifted through, 894 cycles
   * - flat timing, both netlists and extractions
     - both modes at every corner pass, ``scan_enable`` free in shift:
       setup +9.9 / +203.8 / +299.0 ps and hold +17.0 / +16.8 / +5.7 ps
       at SS / TT / FF, 0 unconstrained endpoints; the slices' flip-flops
       are clocked 4.3 ps (SS) after the spine's on average. The worst hold
       at FF is again a scan input,
       ``u_load_port.g_slice[2].push_data[63]`` to
       ``u_crossbar.g_input[3].result[52]/SI``
   * - floorplan targets
     - slice 55.8% of the narrow core; channels 4.032 um; SLVT 0.7% at the
       cluster; port registers off the flip-flops' mean by at most 38.8
       (issue), 36.7 (east) and 37.0 ps (scalar) at SS
   * - floorplan check (``check-floorplan-cluster``)
     - 20 and 22 checks, 0 failed
   * - scan-enable paths, cluster, 5,293 pins
     - setup +4,186.6 / +4,957.1 / +5,378.8 ps, hold +65.8 / +38.1 /
       +21.6 ps at SS / TT / FF (the slice's figures as recorded)
   * - reset flags
     - worst ``load_ready``, at its pin 509.0 ps after ``rst_n`` at SS,
       slack +102.0 ps (TT +216.8 ps, FF +285.4 ps)

Narrow cluster
--------------

The narrow cluster's route stage (05:02 to 06:22 UTC): global routing
1,082 s, 867.2 mm, setup +1.9 ps after its repair; detailed routing
3,651 s, 0 violations after 9 passes (24,337, 8,503, 7,586, 605, 180, 47,
30, 30, 0), 778.2 mm, peak 24.4 GB. Its finish report read setup -81.0 ps
at SS and hold -1.8 ps.

Its ECO was killed by the kernel's out-of-memory handler at 07:15, in the
first round's detailed routing (24 GB), while the base cluster's whole
sign-off run went on beside it. Commit ``9e503d0`` makes a cluster's
sign-off run in ``make signoff`` wait for any other revision's cluster
routing or ECO. The ECO was started again at 07:56:

.. list-table::
   :header-rows: 1

   * - round
     - time
     - result (``eco:`` lines)
   * - 1, on sign-off's extraction of the routed narrow cluster
     - 07:56 to 08:13 UTC; detailed route 880 s, 0 violations after
       6 passes (1,899, 235, 163, 53, 1, 0)
     - before: setup -81.0 ps at SS (87 endpoints), hold -3.8 ps at SS and
       -3.1 ps at FF; after the balance setup -64.9 ps; 2 nets split and
       1 driver sized for slew, no port-register delay needed; 78 cells
       added, 59 resized, +8.84 um2. After routing: setup +20.2 ps at SS,
       hold +6.9 ps at SS and +8.5 ps at FF, no pin over 290 ps
   * - 2, on round 1's routed result and extraction
     - 08:13 to 08:26 UTC; detailed route 665 s, 0 violations after
       2 passes (15, 0)
     - before: hold +5.0 ps at FF, within the 5 ps margin; 1 hold buffer.
       After routing: setup +20.2 ps at SS, hold +5.1 ps at FF

The hand-off (08:35) wrote the narrow cluster's views, which are
committed under ``views/`` from this run; its check and known-bad case
passed. The whole ``signoff run`` (08:35 to 09:19 UTC, ``--record``,
``-D variant=narrow_eco -D outline=narrow -D slice_variant=narrow``) gave::

   SIGNOFF OPEN viu_cluster-narrow_eco (not signed off): 28 passed; open: levels, goals; not applicable: lock, antenna, faults, record

Both open items are the ``width_um`` goal: ``goals`` has no ``width_um``
figure (sign-off reports ``die_width_um``, 379.161 um, 93.0% of the
base's 407.7 um), and ``levels`` reads the narrow slice's report, which is
OPEN on the same goal. Both are rows of ``signoff/pending``. Every other
check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional mode, SS / TT / FF
     - +20.238 / +214.2 / +300.9 ps
   * - hold slack, both modes, SS / TT / FF
     - +6.9 / +13.8 / +4.66 ps
   * - port skew, clock skew, clock slew
     - 33.8 ps (bound 55.6 ps), 62.8 ps, 55.5 ps
   * - clock arrival, mean of the flip-flops, SS
     - 478.0 ps
   * - power, IR drop
     - 292.28 mW, 1.60% (11.2 mV)
   * - die, utilisation
     - 379.161 x 250.56 um (95,002.6 um2), 73.0%
   * - wire, vias, DRC
     - 778.2 mm, 663,672, 0 violations
   * - mutants, control mutants
     - 93.3%, 90%

``make VARIANT=narrow NUM_CORES=4 own-checks`` passed every check, and
each known-bad case failed as it must: 4 slice and 45 cluster chains
shifted through; flat timing in both modes at every corner (setup
+20.2 ps at SS, hold +6.2 ps at FF, 0 unconstrained, the slices' flip-flops
1.0 to 1.5 ps after the spine's on average); floorplan targets (SLVT 0.7%,
port registers off the flip-flops' mean by at most 34.1 ps at SS) and the
floorplan check (20 and 22 checks); scan-enable paths (narrow slice hold
+16.6 ps at FF; cluster, 5,293 pins, setup +4,925.0 ps at SS and hold
+10.1 ps at FF); reset flags (worst ``load_ready``, 545.9 ps after
``rst_n`` at SS, slack +65.1 ps).

The narrow slice's ``width_um`` goal was tried again with
``signoff run signoff/viu_slice.toml --only placement,goals -D
variant=narrow -D outline=narrow``: signoff 1.6d still measures
``die_width_um`` (87.984 um) and no ``width_um``, so the goal stays open
(``signoff/pending``).
