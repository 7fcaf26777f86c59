Run 18: the release 1.2 spin, every level with spare cells
==========================================================

Every level was implemented again from ``rtl/`` (release 1.1's RTL) with the
spare stage between global placement and the scan stitch, in one build
folder, and the revised slice again as the change order on the spin's
routed base slice. Each fault below was seen in that build and fixed before
the next; the figures are the flow's own reports and the floorplan and
clock checks of CI, with wires extracted. The sign-off run of the spin is
still to come (run 19).

Spare cells at the top
----------------------

The first build placed clusters where logic stood at global placement. The
partitions met the pitch, but the top did not, because placement adds most
of its cells later: port buffers in the south band, repair buffers in the
north band and the channels. The floorplan check read 1,471 logic cells of
the routed top beyond 15 um, the farthest 100.7 um. The top now covers
every free row as if logic stood there (``spare_cover_rows``). Its first
sampling took every fifth row segment, and with five segments to a row
level it never sampled the channels between the partitions, where five
clock buffers then stood up to 18.6 um from a cluster. Rows are now sampled
by level.

.. code-block:: text

   fail linth_rts.spare_distance 27163 logic cells, farthest 18.55 um from its nearest cluster (clkbuf_10_6__f_clk from cluster 6_13), 5 beyond 15.0 um
   pass linth_rts.spare_distance 27232 logic cells, farthest 12.87 um from its nearest cluster (clkbuf_0__05659_ from cluster 13_9), 0 beyond 15.0 um

Spare flops and the clock tree
------------------------------

As sinks of the tree builder, the top's 149 spare flops in the bands and
channels made its branches uneven, and the registers on port paths stood up
to 52 ps from the clock's mean against the sign-off bound of 42.6 ps. Hung
on the nearest ungated leaves after the tree, the far ones slowed their
leaves' registers, and the top's registers spread over 182 ps. The spare
flops of each leaf now share a buffer of their own beside the leaf's buffer,
driven from its input. Spare flops at the chain ends still counted as
registers on port paths (the scan ports), up to 486 ps against a mean of
363 ps, so the stitch no longer starts or ends a chain on a spare flop.

Sign-off's clock check then read a clock slew of 218 ps against 60 at the
top's far spare flops, which one long wire from the shared buffer fed. A
spare flop more than 20 um from that buffer now gets a buffer of its own
beside it (97 of the top's 149, 7 of the slice's 60), and the shared buffer
is a ``BUFx12f``. The clock check then passed at the top (16 of 16 items).

Partition clock offsets
-----------------------

With the spare flops off the tree, the top's registers were clocked about
65 ps earlier, and once routed the slices' registers stood 7 to 24 ps after
the top's mean, which the last stage can only make later. The tree stage
now moves a partition pin's leaf buffer up the tree a level at a time until
the pin leads the top's mean by 25 ps (``clock_offset_lead``), and the top's
offset buffers come in RVT too. The last stage then brought every offset
within 2.5 ps at SS.

Revised slice
-------------

The change order on the spin's base slice met timing only after the steps
above. On the first base it left the worst setup slack at -451 ps, with a
long path through new cells in the claim loop that the base, held in place
and size, could not take in. The change order's last repair now goes on for
any gain with extra rounds (a hook of its own), which took that base to
-135 ps. On the final base, whose slack the spare flops no longer eat, it
closes.

Top setup margin
----------------

Sign-off's slack check read the top's worst path, from ``u_slice3/rcl_valid``
to a bank queue, at -0.6 ps where the flow's last stage read +3.4 ps. That
stage's repair at the top now keeps 8 ps in hand, and the top ends at
+9.8 ps, which sign-off's slack check reads as +5.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - share of synthesized cells
     - setup (ps)
     - hold (ps)
   * - ``rts_slice``
     - 60
     - 660
     - 1.46%
     - +19.7
     - +11.7
   * - ``rts_slice_eco``
     - 60 (kept)
     - 660
     - 1.46%
     - +2.5
     - +11.7
   * - ``rts_bufmgr``
     - 11
     - 121
     - 2.95%
     - +90.2
     - +14.8
   * - ``linth_rts``
     - 149
     - 1,639
     - 11.1%
     - +9.8
     - +14.4

The revised slice's change order adds 147 cells, removes 13 and moves none,
and keeps all 660 spare cells. The top's share is high because its rows are
spread thin over a die of which the partitions take most.

The RTL with and without the guard's change, synthesized alike, differ in
the next state of four registers (``guard_on``, ``guard_armed`` and the two
bits of ``guard_port``). The metal-only change (``make metal-change``) on
each revision's routed spin slice moved one gate input, ``_057004_/B``, from
the complement output of ``wait_count[2]`` to the output of the inverter
that already stands on it, so that the compare with 7 becomes one with 3.
It needed no spare gate and routed two nets again, on M1 to M3. For the
revised slice, a change order whose clock gates are enabled otherwise than
synthesis enables them, the change is taken between the two syntheses: taken
against the routed netlist it read 77 changed inputs in place of 4. The
patcher proved the four changed inputs equal to the changed netlist and the
rest behind the pin unchanged. Sign-off's design, bench, equiv, structure
and frozen checks then passed on both changed slices, each abstract is the
spin's byte for byte, and both stages report the same slack as the spin.

.. code-block:: text

   metal patch: 4 of 14063 register inputs and ports changed
   metal patch: _057004_/B moves onto _042792_, with no spare gate
   metal change: 0 spare gates used, 2 nets routed again: _010333_, _042792_
   metal change: 660 of 660 spare cells in place, 0 cells differ from the start
