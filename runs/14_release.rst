Run 14: one make signoff of both revisions, release 1.0
========================================================

``make signoff THREADS=8`` ran on commit 9e417b9 on this machine, from
05:13 to 07:03, in a build folder that ``make`` of the same flow scripts
had filled shortly before, so its build step found every stage up to date.
It was not run from a clean clone. It ran the whole sign-off run of the five configurations one
after another with ``--record``, then scan shift, the four-state runs, the
clock reports and the floorplan check of every level, and flat timing,
clock offsets, SLVT share and SRAM power of each revision. It gave 190 rows
passed and 10 failed.

Failures and their fixes
------------------------

The base revision passed every row. The revised revision failed in three
ways.

- The revised slice's sign-off failed gatesim and mutants. In the
  gate-level runs from all-ones registers, ``test=yielded_frame_expiry``
  failed its own check that the claims met. The claim did land on the
  right cycle, but the bench's collision counter was never cleared and
  started at -1 from ones. Mutants reached 80% against 85%, because the
  revised bench had given up seven base runs for lack of slots. The bench
  now clears every log it keeps from the model before each case, and a
  ``+test=`` list runs several cases with a core reset between them, so the
  revised bench's twelve runs carry all eight revised directed cases and
  the base runs that kill the survivors (commit 76a57bf).
- The revised top's sign-off stopped in frozen: ``frozen.start is the final
  layout itself``. The revised top now has its own copy of the base top's
  database (commit 1b4212d), but the second run stopped the same way: the
  command will not compare a layout with a byte-identical copy of itself.
  The item stays open in ``signoff/pending`` as a fault of the command
  (``tool:``), and ``make frozen-linth_rts_eco`` stands in. It compares the
  copy with the base database byte for byte, passes, and fails on a copy
  with one line added.
- The project's checks of the two revised levels had no make rules; they
  now have (commit 1b4212d).

The two revised configurations were then run again, whole and with
``--record``, on commit 1b4212d, side by side (07:05 to 07:32 and 07:05 to
07:45). The layout
files they judge are those that the first run built, unchanged. The scan
shift, four-state, clock and floorplan checks of the revised levels ran on
the same commit.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup
     - hold
     - IR drop
     - mutants (all, control)
     - coverage (lines, branches)
   * - ``rts_slice``
     - SIGNOFF PASS, 28 passed
     - +18.5 ps
     - +9.5 ps
     - 0.38%
     - 93.3%, 100%
     - 100%, 100%
   * - ``rts_bufmgr``
     - SIGNOFF PASS, 28 passed
     - +61.5 ps
     - +16.2 ps
     - 0.65%
     - 96.7%, 100%
     - 100%, 100%
   * - ``linth_rts``
     - SIGNOFF PASS, 28 passed
     - +10.7 ps
     - +13.6 ps
     - 0.48%
     - 93.3%, 95%
     - 99.8%, 99.8%
   * - ``rts_slice_eco``
     - SIGNOFF PASS, 29 passed (frozen too)
     - +16.7 ps
     - +9.5 ps
     - 0.38%
     - 93.3%, 100%
     - 99.7%, 99.7%
   * - ``linth_rts_eco``
     - SIGNOFF FAIL on frozen alone (pending, ``tool:``), 28 passed
     - +10.7 ps
     - +13.6 ps
     - 0.48%
     - 93.3%, 90%
     - 99.8%, 99.8%

The project's own checks: every row of ``build/signoff/summary.txt`` for
the base levels passed (scan shift, four-state runs, clock reports,
floorplan check) and every flat-timing, SLVT and SRAM-power row of both
revisions passed. The revised levels' scan shift (16 chains of the revised
slice, two of them one flop longer, and 79 at the revised top), four-state
runs, clock reports and floorplan checks ran on commit 1b4212d by their new
rules and passed.

Lines from the reports:

.. code-block:: text

   SIGNOFF PASS rts_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 1287 s
   SIGNOFF FAIL linth_rts_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record
   190 passed, 10 failed; logs in build/signoff

Flat timing across the hierarchy, on sign-off's parasitics (``make
targets`` of each revision):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revised
   * - setup at SS, chip
     - +5.8 ps
     - +6.8 ps
   * - hold at FF, chip
     - +9.5 ps
     - +9.4 ps
   * - lock claim loop of ``u_slice0``, setup at SS
     - +50.0 ps
     - +49.2 ps
   * - lock claim loop of ``u_slice0``, setup at FF
     - +386.6 ps
     - +386.1 ps
   * - lock claim loop of ``u_slice0``, hold at FF
     - +9.8 ps
     - +9.8 ps
   * - clock offsets at SS, buffer manager and slices
     - -3.6 ps; -3.2 to +3.4 ps
     - -3.6 ps; -2.8 to +3.8 ps
   * - clock offsets at FF
     - +1.4 ps; +3.7 to +7.7 ps
     - +1.4 ps; +4.0 to +8.0 ps
   * - SLVT share of the chip's cells
     - 11.00%
     - 11.07%
   * - SRAM power (TT, typical-only views)
     - 132.4 mW against 72 mW assumed
     - 132.4 mW

The four slices' lock loops read within 1.5 ps of each other.

The change order's layout
-------------------------

On the base slice built in this run, the change-order stage added 163
cells (two of them flops) and removed 13, resized and moved none, and
rerouted 336 nets. Its own proof found 13,462 of 13,462 register inputs and
ports equal. The two new flops hang on existing leaves of the clock tree
and join existing chains:

.. code-block:: text

   change order: u_lock.candidate_yield$_SDFF_PP0_ on clknet_leaf_99_clk, ahead of u_lock.g_entry\[63\].key_stored\[7\]$_DFF_P_ in its chain
   change order: u_regs.sweep_yield$_SDFF_PP0_ on clknet_leaf_123_clk, ahead of u_frag.s3_entry\[22\]$_DFF_P_ in its chain
   change order: 163 cells added, 13 removed, 0 resized, 0 moved

Release bars
------------

``signoff run signoff/rts_bufmgr.toml --release`` ran on commit dd52030
(-j 2, 07:44 to 07:55) and gave ``SIGNOFF PASS rts_bufmgr: 29 passed``; its
record check found the figures within 2% of ``runs/signoff.csv``. A release
run refuses ``--only``, so each is a whole run, and the other four
configurations were not run with ``--release`` in this session. With the
frozen row of the revised top pending, that configuration can give no more
than SIGNOFF OPEN.

Not run
-------

The hand-off views were built by ``make handoff`` after the runs above; it
is not part of ``make signoff``. Mutant survivors without a killing test or a shown equivalence: mutant 100
of the base top, mutants 21 and 23 of the revised slice (shown equivalent
for the base RTL only, run 12), and the survivors of the revised top's
draw, which were not analysed.

A clean-clone ``.ci/run`` of commit 1b4212d on this machine, with an empty
HOME, ended with 101 passed, 0 failed and exit 0 in 1,285 s (the run
of commit 282535b took about 20 minutes), within CI's aim of 30 minutes.
