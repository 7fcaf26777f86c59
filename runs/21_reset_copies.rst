Run 21: the ring crossing's reset copies, make signoff from a clean clone
========================================================================

The ring side chose each slot's outcome (pass, answer, capture or response)
from ``core_on_ring_rst_n``, the output of a ``reset_sync`` on ``ring_clk``
that falls as soon as the core reset is asserted. That choice selects
``ring_out_valid`` and the 54 bits of ``ring_out_data``, and the capture
term is the load enable of the 45 held request registers, none of which the
copy resets. A core reset inside the window of a ``ring_clk`` edge could
therefore send a frame with some of its bits cleared. On the core side the
copy of the ring reset, also a ``reset_sync`` output, was ANDed into
``send_valid``, the D input of ``reg_req_valid`` and the load enable of the
41 request bits of the register bus. Zero-delay simulation cannot show
either case, and sign-off's crossing check passed both under a reset entry
that took every path from the two reset synchronizers.

Fix
---

Commit a7867eb keeps the asynchronous copy on the ring side as the
synchronous reset of the handshake's registers alone, and takes the slot's
outcome from a second copy of the core reset through a ``sync_2ff`` on
``ring_clk`` (``u_core_on_ring_sync``). The core side's copy of the ring
reset is now a ``sync_2ff`` on ``clk`` for the handshake's reset and for
``send_valid`` both. An asynchronously asserted reset on the core side's
state register could let its two bits resolve apart at one edge, so that
WAIT going to ANSWER gave DECODE and the held request went to its partition
a second time. Each copy is still released at the second edge after the
other side's synchronizer, so the reset tables' release edges stand. Both
tops' sign-off configurations now list the reset pins into their
``reset_sync``, the core reset synchronizer's output into the ``reset_sync``
on ``ring_clk`` alone, and the two ``sync_2ff`` copies as synchronisers.

Checks before the run
---------------------

The top bench, all eleven runs of ``design.json``'s plusargs on a7867eb's
RTL and model, gave ``BENCH PASS`` each, ``ring_reset`` and ``core_reset``
among them. A first version of the change, with the ring side's handshake
also reset by a ``sync_2ff`` copy, failed ``core_reset`` (``ring cycle 193:
unexpected frame 258204000001ee``, the response to the request in flight
leaving after the reset) and was not kept.

Sign-off's crossing check with the narrowed configuration, ``signoff run
signoff/linth_rts.toml --only crossings``, on the top laid out from each
RTL:

.. code-block:: text

   4af1a84 (before):  FAIL  crossings  7 of 8 items passed
     fail unlisted/func: 2 crossings with no [[crossing]] entry:
     u_resets.u_ring_reset.stage2 (ring_clk) to u_resets.u_ring_on_core_reset.stage2 (clk)
   a7867eb (after):   PASS  crossings  8 of 8 items passed

The crossing check follows a path to the first register that it reaches, so
it sees the core side's copy change from a ``reset_sync`` to a
``sync_2ff``, but not what the ring side's ``reset_sync`` output feeds inside
``ring_clk``. CI's reset-copy check (``checks/reset_fanout.py``, commit
c4ae9b9) follows that net through logic in the synthesized top:

.. code-block:: text

   4af1a84:  fail linth_rts.reset_fanout u_resets.u_core_on_ring_reset.bypassed reaches 105 registers, 100 outside the allowed set
             (ring_out_valid, 54 of ring_out_data, 45 of held_write, held_addr, held_wdata)
   a7867eb:  pass linth_rts.reset_fanout u_resets.u_core_on_ring_reset.bypassed reaches 5 registers, 0 outside the allowed set

The run
-------

Commit c4ae9b9 was cloned into an empty folder on this machine, with no
``build/`` and with the locked limits beside it. ``make -j3 signoff
SIGNOFF_JOBS=8`` ran there from 13:23 to 15:45 and rebuilt every level of
both revisions from RTL to GDS. The partitions come out as in run 20, byte
for byte in their pictures and equal in every figure below, since their
RTL, settings and thread count are unchanged. The top and the revised top
were laid out again by the same flow. ``make signoff-release
SIGNOFF_JOBS=8`` ran on the same build from 14:55, beside the last two
configurations and the checks of ``make signoff``.

.. code-block:: text

   SIGNOFF PASS rts_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rts_bufmgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rts_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linth_rts_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   237 passed, 0 failed; logs in build/signoff
   rc=0

Every configuration's lock check passed, and both tops' crossing checks
passed 8 of 8 items, with these reset rows in ``crossings.tsv``:

.. code-block:: text

   u_resets.u_core_reset.stage2  clk       u_resets.u_core_on_ring_reset.stage1  ring_clk  reset/u_resets.u_core_reset.stage2
   u_resets.u_core_reset.stage2  clk       u_resets.u_core_on_ring_reset.stage2  ring_clk  reset/u_resets.u_core_reset.stage2
   u_resets.u_core_reset.stage2  clk       u_resets.u_core_on_ring_sync.stage1   ring_clk  synchroniser/u_resets.u_core_reset.stage2
   u_resets.u_ring_reset.stage2  ring_clk  u_resets.u_ring_on_core_reset.stage1  clk       synchroniser/u_resets.u_core_reset.stage2

``runs/signoff.csv`` and the top's pictures were written by this run.

``make signoff-release SIGNOFF_JOBS=8`` ran from 14:55 to 17:12, and
every configuration passed the release bars, each record check against the
figures that ``make signoff`` had recorded (``PASS  record  45 of 45 items
passed`` in ``rts_slice``), and both tops' ``levels`` 2 of 2:

.. code-block:: text

   SIGNOFF PASS rts_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rts_bufmgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS linth_rts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rts_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linth_rts_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` ran on the same build after it and exited 0, with the
views of all five levels and 40 SDC checks passed, none failed.

The guard's load runs (``make -k -j3 GATE_THREADS=2 guard-sweep-load
guard-cascade-load guard-cost``) ran in a second clone of c4ae9b9 and gave
run 20's figures: 20 of 20 sweep-load points pass (5,188 to 5,987 cycles),
4 of 4 cascade runs (8,297 to 9,500 cycles), and the merge cycles lost to
guards of review row R38 (35 / 27 base, 35 / 31 revised, 20 / 13 and 21 / 13
with the guard of 8).

No ECO script or patch fell out of use: the top is laid out by the flow's
own stages, and the partitions' change order and metal-only change are the
ones of release 1.2.

A clean-clone ``.ci/run`` of commit 905daeb, with an empty HOME, ran beside
the release bars from 15:52 to 16:20: 112 passed, 0 failed, exit 0, with
``linth_rts.reset_fanout`` among them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - setup, top / revised top
     - +5.5 / +3.9 ps
     - +5.1 / +3.6 ps
   * - hold, top / revised top
     - +14.1 / +14.1 ps
     - +13.1 / +13.1 ps
   * - setup and hold, slice / revised slice / buffer manager
     - +25.5 / +8.7 / +99.8 ps, +11.4 / +11.3 / +14.2 ps
     - the same
   * - flat setup at SS / hold at FF, base chip
     - +5.1 / +11.4 ps
     - +6.3 / +11.4 ps
   * - flat setup at SS / hold at FF, revised chip
     - +4.2 / +11.3 ps
     - +7.5 / +11.3 ps
   * - lock claim loop, setup at SS / FF, base and revised
     - +57.0 / +396.5, +50.8 / +396.6 ps
     - the same
   * - mean clock offsets of the partitions, SS / FF, base chip
     - -5.9 to -1.0 / -1.2 to +8.0 ps
     - -4.3 to +4.6 / -0.9 to +5.5 ps
   * - mean clock offsets, SS / FF, revised chip
     - -5.8 to -0.9 / -1.2 to +8.1 ps
     - -4.3 to +4.6 / -0.9 to +5.6 ps
   * - static IR drop, top
     - 1.58%
     - 1.58%
   * - power at TT, top / revised top, with the partitions
     - 202.6 / 202.7 mW
     - 203.1 / 203.3 mW
   * - synthesized cells of the top, spare cells apart
     - 14,745
     - 14,556
   * - spare clusters and cells at the top, farthest logic cell
     - 149, 1,639, 12.84 um
     - 143, 1,573, 13.11 um
   * - SLVT share of the chip, base / revised
     - 11.31% / 11.38%
     - 11.49% / 11.56%
   * - longest scan chain of the top
     - 866
     - 865
   * - coverage, top, lines / branches
     - 99.8% / 99.8%
     - 99.8% / 99.8%
   * - mutants caught, top / revised top, all and control
     - 93.3% and 95% / 93.3% and 90%
     - the same
   * - bench runs' simulator time, slice / revised slice / buffer manager / top / revised top
     - 13.5 / 19.4 / 0.3 / 27.7 / 29.2 s
     - 19.5 / 24.6 / 0.3 / 37.6 / 38.4 s

The top's setup moved by the width of a new placement, and the revised top
keeps +3.6 ps. The bench times rose at every level in this run, the
unchanged partitions' too: the top's are within sign-off's 40 s but above
the 32 s aimed at, and the revised top's ran beside the release bars.

Not checked
-----------

- No simulation shows the hazard or its mend: the bench is zero-delay, and
  the crossing check and the reset-copy check judge structure.
- The top bench's reference still expects status 1 for a request for this
  node from the first ``ring_clk`` edge after a core reset, and no response
  after it. The design drops such a request at the first two edges and may
  send a ready response at the first (top chapter, section Resets). The
  bench's reset tests put neither a request nor a ready response at those
  edges, so they pass, and no test checks the design there.
- The ring side's two copies of the core reset can be released one edge
  apart where the release falls inside an edge's window. A request at that
  edge is then answered with status 1 or dropped with no answer; this rests
  on the written argument of the top chapter.
