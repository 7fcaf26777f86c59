Linth-RTS integration notes
===========================

Linth-RTS is placed once on the line-card chip, on the upstream path between
the sixteen GPON/XGS-PON port framers and the queue manager. It is delivered
as one hard block, ``linth_rts``, which holds four hardened slices
(``rts_slice``), one hardened buffer manager (``rts_bufmgr``) and the top's
logic, with its power grid. The chip connects to it through the ports
that Linth-RTS interface, section Top ports, lists. The staging pool's
payload memory is not part of the block.

Revisions
---------

The block ships in two revisions, which differ only in the slice's drop
policy. The base revision is the frozen design. The revised revision is the
change order, built as an ECO on the routed slice, with separate sign-off
configurations for the slice and the top. The change order
freezes outline, pins, SRAM placement and clock tree. Both revisions
therefore have the same ports, the same LEF abstract and the same place on
the chip, and the chip can take either. Run 14 built and signed off both
(run record One make signoff of both revisions).

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - revised revision
   * - an arrival and the sweep claim one context in one cycle
     - the sweep wins. The fragment is discarded in a one-buffer splice and
       counted in ``COLLIDED``. If the sweep then refiles the open frame, the
       frame becomes errored and its last fragment returns the whole chain.
     - the arrival wins. The sweep does not visit the context in this tick,
       refiles it one level-0 slot later and sets ``STATUS.sweep_yield``.
   * - ``STATUS[1]`` (``sweep_yield``) of each slice
     - reads 0
     - sticky, set by such a collision and cleared by writing 1
   * - ``COLLIDED`` of each slice
     - counts the discarded fragments
     - stays 0, since no fragment is discarded on a collision
   * - levels of the layout
     - ``rts_slice``, ``linth_rts``
     - ``rts_slice_eco``, ``linth_rts_eco``, with the cells still named
       ``rts_slice`` and ``linth_rts``

All other ports, registers and outcomes are the same in both revisions. The
full rules stand in Linth-RTS interface, sections Registers and Collisions,
and in the slice chapter of the specification, section Collision policies.
The buffer manager is the same layout in both revisions.

Place on the chip
-----------------

The die is 466.02 x 235.98 um, fixed at RTL freeze (specification,
floorplan chapter, section Outline). The partitions stand in one row along
the south edge, in the order S0, S1, B, S2, S3 from the west, and the top's
logic fills the band above them. The block routes its signals on M1 to M7
and runs its supply mesh on M8 and M9. It leaves no layer free, and chip
wires must go around it.

Each interface has a stretch of edge next to the logic behind it.
Pins on the north and south edges are on M5, those on the west and east
edges on M4 and M6. Positions are measured from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
     - neighbour
   * - south
     - ``frag_*``, ``alloc_*``
     - level with the partition pin that each feeds or is fed by
     - the sixteen framers, which adjoin the block
   * - north
     - ``fdesc_*``
     - level with the slice pin that drives each
     - the queue manager, at a distance
   * - north
     - ``efree_*``
     - 209 to 257 um from the west, above the buffer manager
     - the queue manager
   * - north
     - ``clk``
     - 233.01 um from the west, the middle of the edge
     - the chip's clock tree
   * - north
     - ``scan_in[71:0]``, ``scan_out[71:0]``
     - level with the partition pin of each chain
     - the chip's scan controller
   * - west
     - ``ring_*`` (``ring_clk`` and ``ring_rst_n`` among them), ``pon_tick``
     - 205 to 234 um from the south, level with the top's logic band
     - the register ring and the PON timing logic
   * - west
     - ``rst_n``
     - 1 to 4.5 um from the south, at the port buffers that it gates
     - the chip's reset logic
   * - east
     - ``scan_in[78:72]``, ``scan_out[78:72]``, ``scan_en``, ``scan_mode``
     - 205 to 234 um from the south
     - the chip's scan controller

The descriptor budgets assume that each framer's launching and capturing
registers stand next to the south edge. The frame descriptor budget leaves
most of the period to the chip's wire to the queue manager.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - mode ``func``
     - mode ``shift``
     - note
   * - ``clk``
     - 0.851 ns (1.175 GHz)
     - 10 ns
     - the packet clock, also used by the framers and the queue manager
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the register ring's clock, asynchronous to ``clk``

The port delays of the block count from the mean clock arrival at its
registers (specification, section Port budgets). The block's tree reaches
each partition's ``clk`` pin early by that partition's own insertion delay,
so that all registers of the block are clocked near one mean. The delay from
the ``clk`` pin to that mean is part of the block's timing views, and the
chip's tree must balance the ``clk`` pin so that this mean meets the
registers of the framers and of the queue manager. No path between ``clk``
and ``ring_clk`` needs balancing. The ring master's crossings go through
synchronizers with held data and are bounded at one core period.

Both resets are active low and may be asserted and released at any time,
with no relation to either clock. The block synchronizes each release
itself. Each reset must stay asserted for the pulse width that the
specification gives in section Clocks, resets and modes, with both clocks
running. What a reset of one domain alone does is given in Linth-RTS
interface, section Reset and initialization.

The framers and the queue manager must share ``rst_n`` with the block. A
core reset returns all 4,096 buffers to the free lists, so a framer or the
queue manager that kept a buffer, a frame descriptor or a chain across it
would later hand the block a buffer that is also free. For the same reason a
framer or the queue manager must never be reset without the block, because
the buffers that it held would be lost to the pool until the next core
reset. From the edge at which ``rst_n`` falls until initialization has
ended, ``frag_ready``, ``alloc_valid`` and ``efree_ready`` stay low.

``pon_tick`` is sampled on ``clk``, so the chip must bring the PON frame
tick into the ``clk`` domain before the block. The block counts one tick at
each rising edge, which must come every 125 us, and two rising edges must not
come closer than Linth-RTS interface, section Top ports, gives.
``ring_node`` is a static strap, tied to the block's node number on the
register ring (0 to 63), which no other node of that ring may use.

Constraints by mode
-------------------

The block is timed in two modes, with an SDC for each mode at each level.
Budgets, drivers and loads at the top's ports are those of the
specification, section Port budgets, and the partitions' budgets follow
from its section Split between the top and the partitions.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``, ``scan_en``
     - clocks
     - port budgets
   * - ``func``
     - 0, 0
     - ``clk`` 0.851 ns, ``ring_clk`` 10 ns
     - the functional budgets, and a token 100 ps on each chain end
   * - ``shift``
     - 1, 1
     - both 10 ns
     - 4 ns on every port, on the clock of its domain

Both modes take 26 ps of setup and 8 ps of hold uncertainty, 5% derates
early and late on cells and nets, and 10% on the SRAMs, whose views are
typical-only. Chain 78 is timed on ``ring_clk`` and the other chain ends on
``clk``. Both modes have these exceptions, whose reasons stand in the SDC:

- Paths between ``clk`` and ``ring_clk`` are bounded at one core period in
  ``func`` and at the shift period in ``shift``, without clock latency and
  with hold unchecked.
- Paths from ``rst_n`` and ``ring_rst_n``, which have no clock, take the
  same bound and no hold check.

Bits 9 to 11 of each port's 12-bit field of ``alloc_buf`` are constant,
because port ``p`` always draws from bank ``p mod 8``, and the top's SDC
states their values.

The source SDCs find the register clock pin nearest the mean arrival while
they are read, through procedures of the sign-off installation. The hand-off
SDCs do not need them. They are written on the routed layout with its
extracted parasitics, and each port delay names its reference pin. Each is
read back alone and must give the same slack as its source, with no
unconstrained endpoint and no warning (see Hand-off views).

Power
-----

The block's supply pins are the M9 straps of its mesh, 1.6 um wide at a
21.6 um pitch (specification, floorplan chapter, section Power grid). The
chip grid must feed all of them, because the block's drop figures take all
of them as sources.

The specification's static drop of 3% per rail is split between the levels
of the block, since their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - static drop limit
     - measured from
   * - top
     - 2%
     - the M9 straps
   * - slice, buffer manager
     - 1%
     - the partition's M6 supply pins

The two shares use the whole 3% and leave none of it to the chip. The drop
of the chip's grid up to the M9 straps comes on top of the block's and must
be budgeted in the chip's plan. In run 16 the worst drop was 1.58% at the
top, with the partitions' power drawn through their supply pins, 0.38% in
the slice of either revision and 0.65% in the buffer manager. The top's
worst point lies over the buffer manager, whose density needs the denser M7
straps that the top places over it.

Sign-off takes power at TT from each level's sustained workload run. In
run 16 the whole sign-off runs gave 34.2 mW for each slice (34.3 mW in the
revised revision) and 55.0 mW for the buffer manager, and the top, which
counts each partition with its own run's power, gave 198.7 mW for the base
block (198.8 mW revised). The
SRAMs draw 132.4 mW of it. Their views are
typical-only, and these figures and the drops that rest on them are
estimates.

Scan
----

Scan is full. Each flop but the first stage of a synchronizer is on a
chain, each chain holds one clock domain, and no chain holds more than
1,000 flops. A full load therefore takes at most 1,000 shift cycles.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops a chain in run 11
   * - 0 to 63
     - slice ``s`` holds chains ``16s`` to ``16s+15``
     - ``clk``
     - 792 or 793
   * - 64 to 71
     - buffer manager
     - ``clk``
     - 127 or 128
   * - 72 to 77
     - top
     - ``clk``
     - 840 or 841
   * - 78
     - top
     - ``ring_clk``
     - 106

In the revised revision, chains 7 and 10 of each slice hold one flop more,
the change order's two flops. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. The chains pass
through inverting scan cells, and the chip's pattern generation must take
each chain's inversion from the delivered netlist. In mode ``shift`` both
clocks run at 10 ns from the chip's scan controller and ``scan_en`` opens the
clock gates. ``scan_mode`` bypasses the reset synchronizers, and the resets
then act straight from ``rst_n`` and ``ring_rst_n``. In function the chip
must hold ``scan_en`` and ``scan_mode`` low.

Hand-off views
--------------

``make handoff`` writes the views of ``linth_rts`` and, the same way, of
each partition into ``build/handoff/LEVEL``. They come from the layout and
the GDS that the level's sign-off configuration judges, and the make
variable ``HANDOFF_LEVELS`` adds the revised revision's levels. A
``README.txt`` in each folder lists its files.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``CELL.gds``
     - the whole layout, with the standard cells and, at the top, the
       partitions merged. The kit's SRAMs have no layout and stay empty
       cells of their name.
   * - ``CELL.lef``
     - outline, pins, and each layer in use blocked over the die
   * - ``CELL_SS.lib``, ``CELL_TT.lib``, ``CELL_FF.lib``
     - timing model of the routed level at each corner
   * - ``CELL.v``
     - the routed netlist with its scan chains, without taps and fill
   * - ``CELL.pg.v``
     - the routed netlist of all cells, with their supply connections
   * - ``CELL_SS.spef``, ``CELL_TT.spef``, ``CELL_FF.spef``
     - the parasitics of the level's nets, without those inside its
       partitions
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``
     - the constraints of each mode as plain SDC

Each timing model and abstract is written the same way as the partitions'
views that the top is built and signed off with. The session has only its
corner loaded and reads the functional constraints without their port
drivers and with ``scan_en`` left free, and the model holds the shift paths
too. In a session with
several corners the fast model takes the slow corner's clock-to-output,
which hides hold misses at the next level, and a driving cell on the clock
port is counted into every arc. The SPEF files are sign-off's extraction
where the sign-off run judged the same DEF, and the router's extraction
otherwise. Each README says which.

Because every partition port is driven by a register or feeds registers
only (Linth-RTS interface, sections Slice ports and Buffer-manager ports),
no arc of the timing models passes through an SRAM. The SRAMs'
typical-only views bear on the slack inside the partitions, on the power
and on the static drop, and those figures are estimates.

What the chip must hold
-----------------------

- The framers and the queue manager share ``rst_n`` with the block, and
  neither is reset without it.
- Each port meets the delays, drivers and loads of the specification,
  section Port budgets, counted from the mean clock arrival at the block's
  registers.
- Each reset meets the pulse width of the specification, section Clocks,
  resets and modes.
- ``pon_tick`` arrives on ``clk`` with one rising edge every 125 us, and its
  rising edges lie at least the interval apart that Linth-RTS interface,
  section Top ports, gives.
- ``ring_node`` is tied to a node number that no other node of the ring
  uses, and is static.
- ``scan_en`` and ``scan_mode`` are low in function.
- A framer sends each buffer that it took on its allocation port in one
  fragment descriptor, on that port.
- The queue manager returns each chain on ``efree_*`` once, only after
  taking its frame descriptor, with the head, tail and count that the
  descriptor gave.
- No chip wire crosses the block, the chip grid feeds every M9 strap of the
  block, and the chip's own drop up to them is budgeted outside the
  block's 3%.
- The chip's GDS merge supplies the SRAMs' layouts, which the block's GDS
  leaves empty.
