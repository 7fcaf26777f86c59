Run 13: the top's open misses at their cause
============================================

Run 11 left four misses at the top: the flow check's setup on the
reset-gated outputs, flat setup to ``scan_out[14]`` at SS with a setup
exception on ``scan_in``, and the buffer manager's clock offset. This run
found the causes and rebuilt the top (laypnr, 6 threads) on commits 3a6c2f1,
cb7b736 and 6a3e8bf. Sign-off figures are from ``signoff run --only
timing,crossings`` and ``--only parasitics`` on that build, flat figures
from ``make flat-timing`` on those parasitics.

Two timers on one path
----------------------

The path from the core reset synchronizer to ``frag_ready[13]`` was compared
term by term, in the flow check's session and in a session of the open
timer on sign-off's own database, SPEF and constraints.

.. list-table::
   :header-rows: 1

   * - term
     - flow check
     - sign-off
   * - launch clock at ``u_core_reset.stage2``
     - 382.1 ps
     - 379.9 ps
   * - data path, ``stage2`` to the port
     - 482.8 ps
     - 380.7 ps
   * - reference pin of the port budget, its latency
     - ``entries[0][12]``, 327.7 ps
     - ``entries[4][20]``, 381.0 ps
   * - reconvergence pessimism
     - 24.0 ps
     - 0.0 ps
   * - slack
     - -28.1 ps
     - +105.4 ps

The data path was 102 ps longer in the flow check because its wires were
never extracted for the timer. The router tool's ``extract_parasitics``
keeps the timer on the placement estimates unless it is given
``-for_timing`` (message LPN-0014), so the flow check priced the net after
``rebuffer4625`` at 15.1 fF, where sign-off's SPEF has 7.7 fF. The views of
the partitions, the clock report and the report of stage 12 had the same
fault. The reference pin differed because the flow check loads both corners
at once and the constraints pick the pin nearest the mean at both.

Fixes
-----

- All four scripts now extract with ``-for_timing``. The flow check and the
  report of stage 12 now agree (+2.9 ps on the same database, where they had
  read -3.6 and +10.6).
- The port gate of each port group takes its own reset synchronizer, by its
  pins (specification, top chapter, section Resets). No port changes in any
  cycle, and the top bench passes.
- The partitions' chain ends follow the partitions' own scan pins on the
  north edge. The functional-mode ``set_false_path -setup -from scan_in`` and
  its crossing entry are removed.
- The views give each partition's insertion delay, early and late, at its
  ``clk`` pin. After routing, stage 12 sizes the driver of each partition's
  pin, or buffers it, for the smallest offset at SS and FF. In this build it
  sized the five dedicated leaf buffers and added none.

.. code-block:: text

   clock offset: u_bufmgr buffer {} driver {clkbuf_leaf_4_clk BUFx4_ASAP7_75t_SL}, -2.5 ps at SS, 2.8 ps at FF
   clock offset: u_slice1 buffer {} driver {clkbuf_leaf_1_clk BUFx2_ASAP7_75t_SL}, -3.7 ps at SS, 4.4 ps at FF

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 13
   * - flow check, top setup (reset-gated outputs)
     - -29.3 ps
     - +3.9 ps (+15.9 ps)
   * - sign-off, top setup and hold
     - +22.2 ps, +15.3 ps
     - +10.7 ps, +13.6 ps
   * - sign-off, reset-gated outputs
     - passed
     - +58.6 ps
   * - flat setup at SS (chip)
     - -1.8 ps to ``scan_out[14]``
     - +5.8 ps
   * - flat hold at FF (chip)
     - +9.5 ps
     - +9.5 ps
   * - clock offset at SS, buffer manager and slices
     - -21.9 ps; within 9 ps
     - -3.6 ps; -3.2 to +3.4 ps
   * - clock offset at FF
     - within 10 ps
     - +1.4 to +7.7 ps
   * - setup exceptions on ``scan_in``
     - one
     - none

Sign-off's top setup went from +22.2 to +10.7 ps. The partitions are now
clocked with the top's registers, up to 20 ps later than before, which
takes that much from the paths out of the buffer manager into the bank
queues. Before the clock balance, the same build read +23.3 ps.

Not run on this build: the whole sign-off runs, which ``make signoff``
gives (run 14).
