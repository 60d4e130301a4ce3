Narrow revision signed off against the die-width goal
=====================================================

This record covers run ``2026-12-24-narrow-width``: the whole sign-off of
the narrow slice and then of the narrow cluster, on the layouts of run
``2026-12-24-eco-rounds``, at commit ``042b045``. No layout, ECO, RTL,
constraint or flow input changed. The build folder is that of run
``2026-12-24-eco-rounds`` (a clean clone of ``a9164b6`` built in full on
this machine, moved forward to ``042b045``); nothing in it was rebuilt.
The runs, pinned to all 15 cores, one after the other::

   signoff run signoff/viu_slice.toml -j 10 --record -D variant=narrow -D outline=narrow --out build/signoff/viu_slice-narrow
   signoff run signoff/viu_cluster.toml -j 10 --record -D variant=narrow_eco -D outline=narrow -D slice_variant=narrow --out build/signoff/viu_cluster-narrow_eco
   signoff run signoff/viu_slice.toml -j 10 --release -D variant=narrow -D outline=narrow --out build/signoff/release-viu_slice-narrow
   signoff run signoff/viu_cluster.toml -j 10 --release -D variant=narrow_eco -D outline=narrow -D slice_variant=narrow --out build/signoff/release-viu_cluster-narrow_eco

Why: commit ``042b045`` copies the narrow limits of both levels, whose
width goal now bounds ``die_width_um`` (at most 87.985 um for the slice
and 379.161 um for the cluster), the figure that sign-off's placement
check reports. Until then the goal bounded a figure named ``width_um``,
which sign-off does not report for a block, so it could not pass and was
a row of ``signoff/pending`` at each level. The commit drops both rows;
no other row was left, and the file is removed.

Results
-------

Both runs found the locked files and compared them (``lock``: 2 of 2
items passed); the runs of ``2026-12-24-eco-rounds`` in the same folder
had not found them and read the check as not applicable.

Narrow slice (14:39 to 14:50 UTC)::

   SIGNOFF PASS viu_slice-narrow: 30 passed; not applicable: antenna, levels, faults, record

``goals``: 3 of 3 passed, ``die_width_um`` 87.984 um (at most 87.985),
``die_area_um2`` 7,839.4 um2 (at most 7,840 and at most 8,430).

Narrow cluster (14:50 to 15:22 UTC)::

   SIGNOFF PASS viu_cluster-narrow_eco: 31 passed; not applicable: antenna, faults, record

``goals``: 5 of 5 passed, ``die_width_um`` 379.161 um (at most 379.161),
``die_area_um2`` 95,003 um2 (at most 95,003 and at most 102,150), int8
multiply-accumulates 64 a cycle, operations 2 a cycle. ``levels``: 1 of 1
passed, reading the narrow slice's report of this run (PASS).

Every figure that both runs wrote with ``--record`` equals the one that
``runs/signoff.csv`` already held from run ``2026-12-24-eco-rounds``, so
the file did not change. The narrow cluster's figures, from the report
of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional mode, SS / TT / FF
     - +20.238 / +214.2 / +300.9 ps
   * - hold slack, both modes, SS / TT / FF
     - +6.9 / +13.8 / +4.66 ps
   * - setup slack, shift mode, SS
     - +866.3 ps
   * - port skew, clock skew, clock slew
     - 33.8 ps (bound 55.6 ps), 62.8 ps, 55.5 ps
   * - power, IR drop
     - 292.28 mW, 1.60% (11.2 mV)
   * - die, placed cells
     - 379.161 x 250.56 um (95,003 um2), 44,779
   * - wire, DRC
     - 778.2 mm, 0 violations on 198 of the die's 988 windows

The narrow slice's figures: setup +21.3 ps at SS, hold +14.5 ps at FF,
port skew 17.4 ps, clock skew 28.8 ps, IR drop 0.72% (5.06 mV), power
35.4 mW, wire 159.8 mm, DRC on 36 of 81 windows.

Release runs
------------

The same two levels with ``--release`` (15:26 to 16:12 UTC; the CI
trial of ``699f230`` ran beside the cluster's run at lower priority)::

   SIGNOFF PASS viu_slice-narrow: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS viu_cluster-narrow_eco: 32 passed; not applicable: antenna, faults

In these runs ``record`` compares the figures with ``runs/signoff.csv``
instead of writing them: 18 of 18 items passed for the slice and 19 of
19 for the cluster.

The project's own checks were not run again: their inputs (layouts,
extraction, scripts) are those of run ``2026-12-24-eco-rounds``, where
``make VARIANT=narrow NUM_CORES=4 own-checks`` passed every check.
