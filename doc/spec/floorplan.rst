Floorplan and power
===================

The block is laid out as three levels. The slice ``rts_slice`` and the buffer
manager ``rts_bufmgr`` are hardened partitions, and the top ``linth_rts``
places four slices and one buffer manager in a row along its south edge,
with its own logic in the bands and channels around them. The partitions
route on M1 to M6 and bring their supply out on M6. The top routes signals up
to M7 and runs its supply mesh on M8 and M9.

Every size and figure below comes from the run named beside it in the
table of runs. The partitions' views at the top come from their placed
databases, so the top's figures are estimates until the partitions are
routed.

Outline
-------

Each partition starts placement at 66% utilization. Utilization is the area
of the standard cells over the area of the rows, which is the core less the
memories and their 2 um halos. The cell area counts every flop as its scan
twin (``SDFHx1`` is 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``), and
includes the clock gates and the taps that the floorplan places. The outline
was recomputed from the first synthesis of each level, because the counts lie
far below the first estimates of 60,000 and 30,000 cells in the
specification's section Cell and area budget.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
     - row area
     - utilization
     - outline (um)
     - run
   * - ``rts_slice``
     - 37,289
     - 10,896
     - 7,115 um2
     - 10,779 um2
     - 66.0%
     - 92.88 x 195.48
     - 03
   * - ``rts_bufmgr``
     - 4,093
     - 1,021
     - 697 um2
     - 1,056 um2
     - 66.0%
     - 28.62 x 142.29
     - 01
   * - ``linth_rts``
     - 14,421
     - 5,153
     - 3,316 um2
     - 9,725 um2
     - 34.1%
     - 418.50 x 211.68
     - 04

The slice was sized from the synthesis with ``LOCK_ENTRIES`` at its default of
64. A later revision of its RTL has 37,677 cells and 10,898 flops, and starts
at 66.1% in the same outline (run 06). At 80, the top of the accepted range, a
trial synthesis gave 44,042 cells and 12,610 flops, so no value of the
parameter reaches the planned 60,000 cells, and the outline must be sized
again if the default changes.

In the buffer manager the two columns of four link SRAMs fix the height at
their stack (4 x 33.6 um) plus a 2 um halo and a few rows above them. The
width is what leaves 66% in the channel between the columns. The memories'
hold buffers at the fast corner, which the specification's section Cell and
area budget estimates at 461 um2 for this partition, no longer fit, because
the rows have only 359 um2 to spare at this cell count. They must come
from fewer, slower delay cells or from skew in the clock tree.

The top is not held to 66%, since its rows are the bands and channels that
the partitions leave. The die is 418.50 x 211.68 um, a ratio of 1.98. Its width is the row of
partitions, 4 x 92.88 + 28.62 um, with channels of 3.24 um between them and
2.16 um at both ends. Its height is the slice with a 4.32 um band below it
for the port buffers and a 10.8 um band above it for the top's logic.

Constraints
-----------

The constraints hold every level to the budgets of the specification's
section Port budgets, counted from the mean clock arrival, with 5% derates
early and late on cells and nets and 10% on the SRAMs, whose views are
typical-only. Where the specification is silent, they take these choices.

- The chain ends carry no data in the functional mode, but the last flop of
  each chain still drives its ``scan_out``. They take a token 100 ps there,
  which leaves the top room to carry any partition's chain end to the east
  edge. In the shift mode every port takes 4 ns of the 10 ns period.
- Chain 76, the top's ``ring_clk`` chain, is timed on ``ring_clk`` in both
  modes.
- The ring master's crossings between ``clk`` and ``ring_clk`` are bounded
  at one core period, 851 ps without clock latency, with hold unchecked. The
  paths from ``rst_n`` and ``ring_rst_n``, which have no clock, take the same
  bound.
- The buffer manager ties the three bank bits of each offered buffer, since
  port ``p`` always draws from bank ``p mod 8``. Its timing view has no arc
  for them, so the top's constraints state their values.
- The layout steps lift the functional mode's case analysis on ``scan_en``,
  so that the shift paths are timed and repaired along with the functional
  ones.

Slice
-----

.. figure:: ../../runs/rts_slice_placed.png
   :width: 40%

   The placed slice, run 03.

The four context SRAMs (``fakeram_256x128``, 16.72 x 84 um) stand in two
columns on the west and east edges, from the south edge up, ports 0 and 1 on
the west and 2 and 3 on the east in the order of their instance names. All
pins of the kit's SRAMs lie on one edge on M4, so the west column is mirrored
(``MY``) and both columns face the channel between them. The wheel SRAMs
(``fakeram7_256x32`` and ``fakeram7_64x21``) stand at the north end of that
channel against the east column, with their pins towards the channel, and
the placer puts the wheel's logic along the north edge beside them.

The channel between the columns is 54.4 um wide, halos aside. The ingress
merge lies at its south end above the descriptor pins, and the output queues
at its north end below the ``fdesc_*``, ``lnk_*`` and ``rcl_*`` pins. The lock
table's registers (``u_lock.*``, the key array with its owner and valid bits)
are held in a region from 80 to 115 um at the centre of the channel, which
other cells may enter as well. Left to itself, the placer drew the lock table
to the south end beside the ingress merge, away from the context SRAMs' pins
and the sweep, and the region costs 25 ps of slack on the ingress paths (run
03).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - stretch (um from the west)
   * - south
     - ``frag_*``
     - 21 to 72
   * - north
     - ``fdesc_*``, ``lnk_*``, ``rcl_*``, ``reg_*``, ``tick_*``, ``scan_*``,
       ``rst_n``, ``slice_id``
     - 21 to 72
   * - north
     - ``clk``
     - 46.4

Buffer manager
--------------

.. figure:: ../../runs/rts_bufmgr_placed.png
   :width: 15%

   The placed buffer manager, run 01.

The eight link SRAMs (``fakeregfile_128x64``, 8.36 x 33.6 um) stand in two
columns of four, banks 0 to 3 on the west edge (mirrored) and 4 to 7 on the
east edge, stacked from the south edge without gaps. Each bank's logic lies
in the channel beside its own SRAM. The ``bwr_*`` write ports, ``reg_*``,
``scan_*`` and ``clk`` enter at the north edge, below the top's bank queues,
and the allocation ports leave at the south edge. The north edge carries 390
pins in 28 um, so its pins take every M5 track.

Top
---

.. figure:: ../../runs/linth_rts_placed.png
   :width: 90%

   The placed top, run 04.

The partitions stand in the order S0, S1, B, S2, S3 from the west, on the
port-buffer band. Because the buffer manager is shorter than the slices, the
space above it joins the north band, and the crossbar's bank queues are
placed there, next to the ``bwr_*`` pins. The timebase, the register bus and
the ring master lie in the north band, the ring master at its west end.

The ``frag_*`` and ``alloc_*`` pins on the south edge, and the ``fdesc_*``
pins on the north edge, are placed level with the partition pins that they
feed or are fed by, so that each crosses the band straight. ``efree_*`` enters
at the north edge above the buffer manager. The register ring, ``pon_tick``
and ``ring_rst_n`` enter at the west end of the north band, the scan ports at
the east end, and ``clk`` at the middle of the north edge. ``rst_n`` enters at
the west end of the port band, because it gates ``frag_ready``,
``alloc_valid`` and ``efree_ready`` there as it falls. From the north band
that path crossed the die in 439 ps against 426 ps, and from the port band
it meets with 34 ps to spare (run 04).

Power grid
----------

Each partition has rails on M1 and M2, straps of 0.12 um on M5 (vertical)
and of 0.288 um on M6 (horizontal), both at a 5.4 um pitch, and its supply
pins on M6. The SRAMs' M4 supply pins are joined by the M5 straps that cross
them.

The top has the same rails and M5 and M6 straps over its own rows. Straps of
0.544 um on M7 at a 10.8 um pitch run over the whole die, join the
partitions' M6 pins through vias at a cut pitch of 0.078 um, and meet a mesh
of 1.6 um straps on M8 and M9 at a 21.6 um pitch, whose M9 straps are the
top's supply pins. The M8 to M9 vias take a cut pitch of 0.114 um.

The static drop has not been analysed yet. Its limits are 1% in each
partition and 2% at the top, and the SRAMs' power is taken from their views,
as the specification's section Power states. The strap widths and pitches
above are the starting grid for that analysis.

Scan
----

Every flop without an asynchronous reset is swapped for the scan twin of its
drive and threshold after the floorplan. A flop with an asynchronous reset
(those of ``reset_sync``) has no scan twin, and takes its chain through an
``AO22`` ahead of its data pin instead. The first stage of every synchronizer
stays off the chains. After a first global placement each clock's flops are
cut, west to east, into as many strips of equal count as the clock has
chains. A chain runs down the western half of its strip and back up the
eastern half, so that it starts and ends at the north edge. The chains
invert, since ``SDFH`` cells have only ``QN``.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains (ports)
     - flops a chain
     - run
   * - ``rts_slice``
     - ``clk``
     - 16 (0 to 15)
     - 681
     - 03
   * - ``rts_bufmgr``
     - ``clk``
     - 8 (0 to 7)
     - 128
     - 01
   * - ``linth_rts``
     - ``clk``
     - 4 (72 to 75)
     - 1,260
     - 04
   * - ``linth_rts``
     - ``ring_clk``
     - 1 (76)
     - 106
     - 04

The top's ``clk`` chains hold 1,260 flops each, above the limit of 1,000,
because the interface manual fixes four of them. The top's 5,041 ``clk`` flops
need at least six chains.

Every clock gate takes its test enable from ``scan_en``, and ``scan_en``
gets a buffer tree from the fanout limit of 24 that placement repairs to.
