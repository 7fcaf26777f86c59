Runs 22 and 23: the release order of the ring side's core reset copies, make signoff from clean clones
=====================================================================================================

After run 21 the ring side took two copies of the core reset synchronizer's
output on ``ring_clk``: ``u_core_on_ring_reset``, a ``reset_sync`` whose
output holds the handshake's registers (``pending``, ``ring_request``,
``response_ready`` and the acknowledge synchronizer) in reset, and
``u_core_on_ring_sync``, a ``sync_2ff`` whose output decides each slot's
outcome, the capture term among them. The first takes the release through
its asynchronous clear, the second through its D input, and each first stage
resolves on its own. A release inside the window of a ``ring_clk`` edge
could therefore free the answers' copy one edge before the handshake's. A
request for this node sampled at that edge was captured, taken off the ring
and loaded into the held registers while ``pending`` was still held at 0,
and it was never answered. Zero-delay simulation releases both copies at
the same edge, and sign-off's crossing check does not judge reconvergence.

Fix
---

Commit 89f312a takes the ``sync_2ff``'s input from the ``reset_sync``'s
output in place of the core reset synchronizer's. The handshake's copy is
released at the second ``ring_clk`` edge after the core reset synchronizer
(``e2``), and the answers' copy two edges after it, at the fourth, however
the first stage resolves. A request that the ring side captures always finds
the handshake running. The first request sent to the core side moves from
the third ``ring_clk`` edge after ``e2`` to the fifth, and requests before it
are answered with status 1. Assertion is unchanged: both copies still fall
with the core reset, the handshake's at once and the answers' at the second
edge. The reference model follows, and the top bench's own reference sees
the core out of reset at the fourth ring edge after the core gate opens in
place of the second.

Both tops' sign-off configurations keep the reset entry of the core reset
synchronizer into the ``reset_sync`` on ``ring_clk``, whose reason now names
the ``sync_2ff`` that it feeds, and the synchroniser entry names only the
ring reset's copy on ``clk``. CI's reset-copy check allows the asynchronous
copy the first stage of that ``sync_2ff`` as a sixth register.

Checks before the run
---------------------

The new bench ``tb/reset_release_tb.sv`` (``make reset-release``, CI key
``linth_rts.reset_release``) runs on the top's RTL. In each of three cases
(no copy held back, the handshake's, the answers') a core reset is given ten
times, and a read of ``TICK`` is sampled at edge 0 to 9, counted from the
first ``ring_clk`` edge after ``rst_n`` rises. A held-back copy's output
register is forced low at the edge that sets it and high after the next.
Each request must get exactly one response, with status 1, or status 0 and
the tick number. The bench forces registers by their RTL names, which the
sign-off bench may not do (it may not reach inside the design), so it is a
bench of its own and not a run of the top bench.

.. code-block:: text

   66a8502 (before):  RESET RELEASE FAIL: 1 of 30 requests
     handshake copy held back, request at edge 2: 0 responses, 0 other frames
   89f312a (after):   RESET RELEASE PASS: 30 requests answered
     none held back:        status 1 at edges 0 to 3, status 0 from edge 4
     handshake held back:   status 1 at edges 0 to 4, status 0 from edge 5
     answers held back:     status 1 at edges 0 to 4, status 0 from edge 5

The top bench, all eleven runs of ``design.json``'s plusargs on 89f312a's
RTL and model, gave ``BENCH PASS`` each. Sign-off's crossing check, ``signoff
run signoff/linth_rts.toml --only crossings``, passed 8 of 8 items on the top
laid out from 89f312a, before and after the synchroniser entry was narrowed.
The reset-copy check on that top's synthesized netlist:

.. code-block:: text

   pass reset_fanout u_resets.u_core_on_ring_reset.bypassed reaches 6 registers, 0 outside the allowed set
   (with run 21's set: fail, u_resets.u_core_on_ring_sync.stage1$_DFF_P_ (D) outside it)

Run 22
------

Commit ac2589b was cloned into an empty folder on this machine, with no
``build/`` and with the locked limits beside it. ``make -j3 signoff
SIGNOFF_JOBS=8`` ran there from 19:12 to 21:24 and rebuilt every level of
both revisions from RTL to GDS, and ``make signoff-release SIGNOFF_JOBS=8``
ran on the same build from 19:24 to 21:20. Every configuration gave SIGNOFF
PASS, and again under the release bars:

.. code-block:: text

   SIGNOFF PASS rts_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rts_bufmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rts_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   release bars: SIGNOFF PASS at all five (31 passed at linth_rts_eco)

``make handoff`` ran on the same build after them, from 21:59 to 22:02, and
exited 0, with the views of all five levels and 40 SDC checks passed, none
failed.

Both tops' crossing checks passed 8 of 8, with these reset rows in
``crossings.tsv``:

.. code-block:: text

   u_resets.u_core_reset.stage2  clk       u_resets.u_core_on_ring_reset.stage1  ring_clk  reset/u_resets.u_core_reset.stage2
   u_resets.u_core_reset.stage2  clk       u_resets.u_core_on_ring_reset.stage2  ring_clk  reset/u_resets.u_core_reset.stage2
   u_resets.u_ring_reset.stage2  ring_clk  u_resets.u_ring_on_core_reset.stage1  clk       synchroniser/u_resets.u_ring_reset.stage2

The project's own checks gave 235 rows passed and 2 failed. Flat timing
read u_slice0's mean clock offset at FF against the top's registers as
+11.3 ps in the base chip and +11.4 ps in the revised one, against the
bound of 10 ps:

.. code-block:: text

   fail flat.FF.offset.u_slice0 mean offset 11.3 ps (-51.2 to 27.1) against 10 ps
   pass flat.FF.offset.u_slice1 mean offset 8.7 ps (-53.8 to 24.5) against 10 ps
   pass flat.SS.offset.u_slice0 mean offset 4.0 ps (-96.2 to 22.2) against 10 ps

The tree stage had left the pin 26.3 ps ahead of the top's mean at SS on
the placement's wires, against the lead of 25 ps that it keeps. Routing
made it 30 ps later, and at FF it stood 7.5 ps later again than at SS. The
last stage's search can only delay a pin, and it ended at +3.5 ps at SS and
+11.0 ps at FF with no buffer and every size of the pin's driver. Run 21's
placement had left the same pin at +4.2 ps at FF.

A clean-clone ``.ci/run`` of commit fb069e4, with an empty HOME, ran from
21:23 to 21:46 beside the last configuration's runs: 113 passed, 0 failed,
exit 0, with ``linth_rts.reset_release`` and ``linth_rts.reset_fanout``
among them.

Clock offset
------------

Three attempts at the offset were tried on the top in the checkout, at
commit fb069e4 with the clock tree's or the last stage's script or settings
changed. The first judged the tree stage's lead at both corners on the
placement's wires. There the FF offset read about 20 ps later than the SS one,
so every slice's driver went up a level or to the root, and the partitions
stood so early during the tree's and global routing's hold repair that 1,401
hold buffers went in, three of them on u_slice0's ``fdesc_data[61]`` output.
The routed top then missed setup by 100 ps at that output.

The second left the tree stage as it was. The last stage first took the
leaf driver of each partition pin that stood more than 8 ps late at either
corner up one level of the tree, beside the driver there, and routed and
extracted the touched nets again before its search. Its own figures looked
met, but sign-off's parasitics and flat timing did not confirm them:

.. code-block:: text

   last stage, before: u_slice0 no buffer, BUFx6f_ASAP7_75t_SL, 3.5 ps at SS, 11.0 ps at FF
   last stage, after:  u_slice0 no buffer, BUFx6f_ASAP7_75t_SL, -5.4 ps at SS, 8.5 ps at FF
   flat timing, after: fail flat.FF.offset.u_slice0 mean offset 13.1 ps (-49.4 to 28.8) against 10 ps
                       pass flat.SS.offset.u_slice0 mean offset 1.4 ps

Flat timing there took sign-off's parasitics and netlist of the checkout's
top (``signoff run signoff/linth_rts.toml --only slack,parasitics``, slack
passed) with run 22's partitions. The raised driver stood at the tree's
first level, 111 um of wire from the pin and 85 um from the root buffer. A
likely cause, not checked, is that wire delay falls less from SS to FF than
the delay of the gates that clock the top's registers. Neither change
was kept. A clean-clone ``make signoff`` of the second attempt was started
and stopped after its build, once flat timing in the checkout had failed.

The third attempt, commit eb6f0af, raises the tree stage's lead at SS from
25 ps to 35 ps (``clock_offset_lead``). Every partition's leaf driver then
goes up one level at the tree stage, as in the first attempt, but the lead
is still judged at SS on the placement's wires: at the tree stage u_slice0
stands at -40.9 ps against run 22's -26.3 ps, one level up, where the first
attempt had taken it to the root. The last stage delays the pins back. On the top laid out from eb6f0af in
the checkout, with sign-off's parasitics (``--only slack,parasitics``:
setup +13.2 ps, hold +15.0 ps) and run 22's partitions, flat timing passed
every offset:

.. code-block:: text

   last stage: clock offset: u_slice0 buffer {} driver {clkbuf_leaf_0_clk BUFx4f_ASAP7_75t_SL}, -5.8 ps at SS, 6.7 ps at FF
   flat:       pass flat.FF.offset.u_slice0 mean offset 6.6 ps (-55.9 to 22.4) against 10 ps
               FF -3.9 to +6.6 ps, SS -6.9 to -2.1 ps over the five partitions

This change was kept, and run 23 signs it off.

Run 23
------

Commit eb6f0af was cloned into an empty folder, with the locked limits
beside it. ``make -j3 signoff SIGNOFF_JOBS=8`` ran there from 22:11 to 00:09
and rebuilt every level of both revisions, ``make signoff-release
SIGNOFF_JOBS=8`` ran on the same build from 22:21 to 00:07, and ``make
handoff`` after them from 00:08 to 00:11 (exit 0, 40 SDC checks passed,
none failed). The partitions come out as in runs 20 to 22, byte for byte in
their pictures, and the top's last stage as in the checkout:

.. code-block:: text

   SIGNOFF PASS rts_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rts_bufmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rts_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   237 passed, 0 failed; logs in build/signoff
   release bars: SIGNOFF PASS at all five (31 passed at linth_rts_eco)

   pass flat.FF.offset.u_slice0 mean offset 6.6 ps (-55.9 to 22.4) against 10 ps
   pass flat.FF.offset.u_slice0 mean offset 6.7 ps (-55.9 to 22.4) against 10 ps   (revised chip)

Both tops' crossing checks passed 8 of 8 with the same reset rows as run
22. ``runs/signoff.csv`` and the top's routed picture were written by this
run; its placed picture came out as run 22's.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 22
     - run 23
   * - setup, top / revised top
     - +5.1 / +3.6 ps
     - +9.8 / +9.8 ps
     - +13.2 / +13.2 ps
   * - hold, top / revised top
     - +13.1 / +13.1 ps
     - +15.2 / +15.2 ps
     - +15.0 / +15.0 ps
   * - setup and hold, slice / revised slice / buffer manager
     - +25.5 / +8.7 / +99.8 ps, +11.4 / +11.3 / +14.2 ps
     - the same
     - the same
   * - flat setup at SS / hold at FF, base chip
     - +6.3 / +11.4 ps
     - +9.9 / +11.4 ps
     - +16.9 / +11.4 ps
   * - flat setup at SS / hold at FF, revised chip
     - +7.5 / +11.3 ps
     - +6.2 / +11.3 ps
     - +7.5 / +11.3 ps
   * - lock claim loop, setup at SS / FF, base and revised
     - +57.0 / +396.5, +50.8 / +396.6 ps
     - the same
     - the same
   * - mean clock offsets of the partitions, SS / FF, base chip
     - -4.3 to +4.6 / -0.9 to +5.5 ps
     - -5.6 to +4.0 / +0.2 to +11.3 ps (u_slice0 over 10 ps)
     - -6.9 to -2.1 / -3.9 to +6.6 ps
   * - mean clock offsets, SS / FF, revised chip
     - -4.3 to +4.6 / -0.9 to +5.6 ps
     - -5.5 to +4.1 / +0.2 to +11.4 ps (u_slice0 over 10 ps)
     - -6.9 to -2.1 / -3.9 to +6.7 ps
   * - static IR drop, top
     - 1.58%
     - 1.58%
     - 1.58%
   * - power at TT, top / revised top, with the partitions
     - 203.1 / 203.3 mW
     - 202.7 / 202.9 mW
     - 202.8 / 202.9 mW
   * - synthesized cells of the top, spare cells apart
     - 14,556
     - 14,556
     - 14,556
   * - spare clusters and cells at the top, farthest logic cell
     - 143, 1,573, 13.11 um
     - 147, 1,617, 13.79 um
     - 147, 1,617, 13.84 um
   * - SLVT share of the chip, base / revised
     - 11.49% / 11.56%
     - 11.36% / 11.43%
     - 11.40% / 11.47%
   * - longest scan chain of the top
     - 865
     - 866
     - 866
   * - coverage, top, lines / branches
     - 99.8% / 99.8%
     - 99.8% / 99.8%
     - 99.8% / 99.8%
   * - mutants caught, top / revised top, all and control
     - 93.3% and 95% / 93.3% and 90%
     - the same, with the same survivors
     - the same, with the same survivors
   * - bench runs' simulator time, slice / revised slice / buffer manager / top / revised top
     - 19.5 / 24.6 / 0.3 / 37.6 / 38.4 s
     - 17.1 / 24.2 / 0.3 / 35.5 / 33.6 s
     - 13.0 / 24.4 / 0.2 / 27.0 / 35.2 s
   * - project checks of make signoff
     - 237 passed, 0 failed
     - 235 passed, 2 failed
     - 237 passed, 0 failed

The partitions come out as in run 21 in both runs, byte for byte in their
pictures and equal in every figure, since their RTL, settings and thread
count are unchanged. The bench times of run 22 ran beside the release bars,
as did those of run 23.

Not checked
-----------

- The reset-release bench runs on the RTL alone, since a netlist's register
  names differ. It holds back each copy by forcing its output register and
  does not model a first stage that resolves late.
- The top bench's reference still expects status 1 for a request for this
  node from the first ``ring_clk`` edge after a core reset, and no response
  after it. The design drops such a request at the first two edges, answers
  status 2 where one is pending at the first, and may send a ready response
  at the first (top chapter, section Resets). The bench's reset tests put
  none of these at those edges, so they pass, and no test checks the design
  there.
