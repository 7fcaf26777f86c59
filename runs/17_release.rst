Run 17: release 1.1, make signoff from a clean clone
====================================================

Commit 6cad5a1 was cloned into an empty folder on this machine, with no
``build/`` and with the locked limits beside it, so that the lock check runs
in every configuration. ``make -j3 signoff SIGNOFF_JOBS=8`` started at
01:47. Once its run of ``rts_bufmgr`` had ended, ``make signoff-release
SIGNOFF_JOBS=6`` started in the same clone at 02:24, and ``make handoff``
followed ``make signoff``. Every figure of the README comes from these runs.
The commits after 6cad5a1 change documents, the protocol model, CI's own
checks (the flow check's report name, the proof's hints and one pending
row) and ``runs/signoff.csv`` only; none reaches the layout or a sign-off
configuration.

What changed since run 16
-------------------------

Release 1.1 changes the slice's starvation guard and write-back pick in
both revisions (commit f2f7667, review rows R22 and R31 to R40): a fired
guard keeps every pick out of the claim register until its claim issues, a
candidate that has waited eight cycles takes over an armed guard, and a
write-back made while a candidate is held loads the round-robin mask with
its wait mask. The released layouts are rebuilt from the released RTL
(``eco/released.patch`` and ``eco/released_revised_policy.patch`` on copies
of ``rtl/``), and the change is a change order on each revision's released
routed slice. The slice bench has a source that never runs short of
buffers and the cases ``guard_takeover`` and ``cascade_load``, and the top
bench runs about 10% fewer cycles (run record The top bench's time).

The change orders
-----------------

Synthesis maps whole cones anew for a changed gate, and taking the new
netlist whole cost 357 to 589 cells in trial runs, against the 300 allowed.
``flow/eco_patch.py`` therefore patches only the logic that differs onto
the routed netlist. It simulates both netlists on biased random values of
the registers and ports, turns an input that differs only under a select of
one or two register nets into a multiplexer in front of its old net, copies
the new netlist's cells behind the other changed inputs back to nets that
the base already has, and proves each changed input equal to the new
netlist's in ABC, rebuilding any whose proof fails from proved nets only.
The change-order stage then proves every register input again.

.. code-block:: text

   rts_slice, 13_sweep_share:
   eco patch: attempt 1, 105 cells added, 1 of 85 changed inputs not proved
   eco patch: attempt 2, 105 cells added, 0 of 85 changed inputs not proved
   change order: 13460 of 13460 register inputs and ports equal
   change order: 104 cells added, 3 removed, 0 resized, 0 moved
   rts_slice_eco, 14_sweep_share:
   change order: 13462 of 13462 register inputs and ports equal
   change order: 120 cells added, 4 removed, 0 resized, 0 moved

Sign-off's frozen check of each slice, against its released start, keeps
clock tree, placement, pins, pin order and outline, with the removed cells
listed, and its goal counts the cells:

.. code-block:: text

   rts_slice      frozen pass, change_order_cells 104 (at most 300)
   rts_slice_eco  frozen pass, change_order_cells 120 (at most 300)

``make abstract-rts_slice abstract-rts_slice_eco``, a row of ``make
signoff``, finds each slice's LEF byte-equal to release 1.0.1's. It failed
once on a copy with the ``clk`` pin moved by 54 nm:

.. code-block:: text

   build/flow/rts_slice/views/rts_slice.lef build/flow/rts_slice/sweep_share/views/rts_slice.lef differ: byte 322, line 18

The released layouts rebuilt from the released RTL copies were byte-equal
to a build of v1.0.1 (DEFs of both slices and the top, synthesized
netlists, the slice's views), so both tops keep their released layouts.

Verdicts
--------

``make signoff`` ran from 01:47 to 04:05 and gave 222 rows passed and none
failed:

.. code-block:: text

   SIGNOFF PASS rts_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rts_bufmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rts_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   abstract                                 rts_slice        pass
   abstract                                 rts_slice_eco    pass
   frozen_layout                            linth_rts_eco    pass
   222 passed, 0 failed; logs in build/signoff

The lock check passes in every configuration (``PASS  lock  2 of 2``),
since the clone had the locked limits beside it. Both tops' ``levels``
checks pass 2 of 2 over the new slices' runs. Under the release bars:

.. code-block:: text

   SIGNOFF PASS rts_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rts_bufmgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS linth_rts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rts_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linth_rts_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff-release`` ran from 02:24 to 04:57, and its record check
passed in each configuration against the figures that ``make signoff`` had
recorded. ``make handoff`` followed and exited 0, with the SDC checks of
every level and mode passing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - revised slice
     - buffer manager
     - top
     - revised top
   * - setup / hold, ps
     - +11.0 / +9.5
     - +17.4 / +9.5
     - +61.5 / +16.2
     - +8.4 / +15.2
     - +8.4 / +15.2
   * - static IR drop
     - 0.38%
     - 0.38%
     - 0.65%
     - 1.58%
     - 1.58%
   * - power at TT, mW
     - 34.2
     - 34.3
     - 55.0
     - 198.8
     - 198.9
   * - mutants caught, all / control
     - 93.3% / 100%
     - 96.7% / 100%
     - 96.7% / 100%
     - 93.3% / 100%
     - 93.3% / 95%
   * - bench runs' simulator time
     - 14.8 s
     - 23.3 s
     - 0.3 s
     - 35.7 s
     - 34.9 s
   * - scan tick's work in sign-off's bench, cycles
     - 7,494
     - 7,494
     -
     -
     -

Against run 16, the slice's setup fell from +18.5 to +11.0 ps. Its worst
path runs from ``u_ingress.count`` to ``u_ingress.claim_valid``, where the
stop adds one cell in front of the claim register. The lock claim loop's
flat setup at SS fell from +50.0 to +17.6 ps (+21.2 ps in the revised top),
since the loop's group now holds the mask load from ``candidate_held`` to
``writeback_after``; at FF it is +370.9 ps. Flat timing of the chip gives
+11.0 ps setup at SS and +9.5 ps hold at FF (revised: +5.4 and +9.4 ps).
The partitions' mean clock offsets stay within 10 ps (SS -4.5 to +1.3 ps,
FF 0.0 to +4.8 ps), SLVT is 11.07% of the chip's cells (11.26% revised)
and the SRAMs draw 132.4 mW against the 72 mW assumed.

The top bench took 35.7 s and 34.9 s of sign-off's 40 s on a machine that
also ran the release bars, against 37.0 and 37.7 s in run 16.

Not run, and open
-----------------

- The lists of open items stand in the README. The derived worst case of
  a tick's work (40,036 cycles) is above the 32,768 aimed at, although
  every measured tick ended within 11,926. The top bench misses the 32 s
  aimed at. CI's own eqcheck proof of the release 1.1 slice ends
  inconclusive at its budget and is a pending row; sign-off's equiv and
  rtl checks of both slices pass.
- The release 1.1 RTL is in ``rtl/`` and the released RTL is the patch,
  the reverse of the requirements' rule for an ECO (review row R34).
- A clean-clone ``.ci/run`` of 6cad5a1 gave 100 passed and 2 failed (the
  proof and the change-order stage's report name). After commit 2f85e94, a
  clean-clone ``.ci/run`` of c1b2838 with an empty HOME gave 101 passed and
  the pending proof, exit 0, in 1,378 s.
