Run 15: make signoff from a clean clone, both revisions
=======================================================

Commit 0312c87 was cloned into an empty folder on this machine, with no
``build/``, and ``make -j3 signoff SIGNOFF_JOBS=8`` ran there from 09:13 to
10:54 (100 minutes). Its build step made every level of both revisions from
RTL to GDS in about five minutes. It then ran the whole sign-off run of the
five configurations one after another with ``--record``, the scan shift,
four-state, clock and floorplan checks of every level, and flat timing,
clock offsets, SLVT share and SRAM power of each revision. Beside it, in the
same clone, ``make signoff-release SIGNOFF_JOBS=6`` ran each configuration
again under the release bars (09:29 to 11:25). Every figure of the README
comes from these two runs. The commits after 0312c87 change documents, run
records and ``runs/signoff.csv`` only.

The routed databases of this build are byte-identical to those of run 14 at
every level (``12_eco.def`` and the revised slice's
``13_change_order.def`` compared with ``cmp``), so the layout pictures
committed with run 14 stand.

Verdicts
--------

``make signoff`` gave 218 rows passed and 1 failed. The failed row is the
revised top's sign-off run, which ends ``SIGNOFF OPEN`` with its frozen
check pending (below).

.. code-block:: text

   SIGNOFF PASS rts_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rts_bufmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rts_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN linth_rts_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   218 passed, 1 failed; logs in build/signoff

Under the release bars the record check runs as well, and an open item
fails:

.. code-block:: text

   release   rts_slice       pass    SIGNOFF PASS rts_slice: 29 passed
   release   rts_bufmgr      pass    SIGNOFF PASS rts_bufmgr: 29 passed
   release   linth_rts       pass    SIGNOFF PASS linth_rts: 29 passed
   release   rts_slice_eco   pass    SIGNOFF PASS rts_slice_eco: 30 passed
   release   linth_rts_eco   fail    SIGNOFF FAIL linth_rts_eco (not signed off): 29 passed; failed: frozen

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - IR drop, worse rail
     - mutants (all, control)
     - coverage (lines, branches)
     - bench runs, simulator time
   * - ``rts_slice``
     - +18.5 ps
     - +9.5 ps
     - 0.38%
     - 93.3%, 100%
     - 100%, 100%
     - 12 runs, 11.4 s
   * - ``rts_bufmgr``
     - +61.5 ps
     - +16.2 ps
     - 0.65%
     - 96.7%, 100%
     - 100%, 100%
     - 9 runs
   * - ``linth_rts``
     - +10.7 ps
     - +13.6 ps
     - 0.48%
     - 93.3%, 95%
     - 99.8%, 99.8%
     - 11 runs, 31.7 s
   * - ``rts_slice_eco``
     - +16.7 ps
     - +9.5 ps
     - 0.38%
     - 93.3%, 100%
     - 99.7%, 99.7%
     - 12 runs, 19.2 s
   * - ``linth_rts_eco``
     - +10.7 ps
     - +13.6 ps
     - 0.48%
     - 93.3%, 90%
     - 99.8%, 99.8%
     - 12 runs, 31.0 s

The simulator times are the sums of the ``walltime`` lines in each bench
folder. The new ``distinct_load`` case runs in both slice lists (run 15,
section Sustained load on distinct contexts) and passed there, in the
gate-level runs and in the mutant runs. Its figures in the base slice run:

.. code-block:: text

   bench_load_frags_per_cycle=0.99 bench_scan_tick_frags_per_cycle=0.9623 bench_scan_tick_visits=2020
   bench_scan_tick_work_cycles=51736 bench_walk_visits_max=996 bench_ticks_overrun=0 bench_ticks_lost=0

The revised slice's change order, from its frozen check:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 2 changes
           note: placement: frozen.except allows 13 changes

Flat timing across the hierarchy, from the sign-off runs' netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revised
   * - chip setup at SS, hold at FF
     - +5.8 ps, +9.5 ps
     - +6.8 ps, +9.4 ps
   * - lock claim loop of ``u_slice0``, setup at SS and FF
     - +50.0 ps, +386.6 ps
     - +49.2 ps, +386.1 ps
   * - lock claim loop of ``u_slice0``, hold at SS and FF
     - +26.2 ps, +9.8 ps
     - +26.2 ps, +9.8 ps
   * - mean clock offset of the partitions at SS
     - -3.6 to +3.4 ps
     - -3.6 to +3.8 ps
   * - mean clock offset of the partitions at FF
     - +1.4 to +7.7 ps
     - +1.4 to +8.0 ps
   * - SLVT share of the chip's cells
     - 11.00% of 255,113
     - 11.07% of 255,713
   * - SRAM power (typical-only views)
     - 132.40 mW against 72.0 mW assumed
     - 132.40 mW

Scan shift through every chain and the four-state run from reset passed at
all five levels, as did the clock reports and the floorplan check.

The revised top's frozen check
------------------------------

The revised top's layout is the base top's routed database, since the
change order alters the slice alone. Sign-off 1.6d was tried three ways in
this session, and ``signoff/pending`` gives them:

.. code-block:: text

   (1) frozen.start = the base top's DEF:  error run: frozen.start is the final layout itself
   (2) frozen.start = the base top's .odb: incompatible database schema revision 0.139 > 0.129
   (3) the top's last stage run again against the revised slices' views:
       FAIL frozen 4 of 6 items passed
       fail netlist: 510 changes ... fail placement: 286 changes
       figures: cells_added=7 cells_removed=3 cells_resized=2 cells_moved=283 nets_rerouted=309

The third top re-runs the hold repair in another order, renaming and moving
hold buffers, which the frozen top of the change order does not allow, so it
was not adopted. ``make frozen-linth_rts_eco`` stands in and found the
revised top's database byte-identical to the base top's.

Hand-off views
--------------

``make handoff`` ran in the same clone after the runs above, from 12:15 to
12:17, and exited 0. It wrote the GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF (sign-off's extraction of each level, whose DEF it found
identical to the one signed off) and plain SDC by mode for all five levels
into ``build/handoff/``. Its 40 checks of the written SDC, each read back
alone, passed.

Not run
-------

Mutant 100 of both tops still has no killing run (run 15, mutant
survivors). The ``distinct_load`` case at 24 entries runs only in ``make
eco-entries`` (revised policy), which fails there; the base policy at 24
entries was run on a scratch copy only (run 15, section Sustained load on
distinct contexts).

CI
--

A clean clone of commit 79dc029, with the lock beside it and an empty HOME,
ran ``.ci/run`` from 12:14:54 to 12:34:17 (1,163 s), beside ``make
handoff``, and ended ``101 passed, 0 failed`` with exit 0. The later commits
change documents and run records only.
