Linth-RTS integration notes
===========================

Linth-RTS is placed once on the line-card chip, on the upstream path between
the sixteen GPON/XGS-PON port framers and the queue manager. It is delivered
as a hard block with its power grid, and the chip connects to it through
the ports of ``linth_rts``, which Linth-RTS interface, section Top ports,
lists. The staging pool's payload memory is not part of the block.

Place on the chip
-----------------

The block is a rectangle of about 2:1, whose outline and pin positions are
fixed at RTL freeze and given in the floorplan chapter of the specification.
Its neighbours must sit on the sides that its pins face:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - neighbour
   * - south
     - ``frag_*``, ``alloc_*``
     - the sixteen framers, adjoining the block
   * - north
     - ``fdesc_*``, ``efree_*``, ``clk``
     - the queue manager, at a distance
   * - west
     - ``ring_*``, ``pon_tick``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - the register ring and the PON timing logic
   * - east
     - ``scan_*``
     - the chip's scan controller

The block routes its signals on M1 to M7 and runs its supply mesh on M8 and
M9, so it leaves no layer free and chip wires must go around it. The block's
supply pins are the M9 straps of that mesh (specification, floorplan chapter,
section Power grid). The static drop budget of the block counts from these
pins, so the drop of the chip's grid up to them comes on top of it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - in function
     - in shift
     - note
   * - ``clk``
     - 1.175 GHz
     - 100 MHz
     - the packet clock, also used by the framers and the queue manager
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - the register ring's clock, asynchronous to ``clk``

The chip's clock tree must balance the block's ``clk`` pin against the
registers of the framers and of the queue manager. The insertion delay from
that pin to the block's registers is part of the block's Liberty view, and
every port delay of the block counts from the mean clock arrival at its port
registers. No path between ``clk`` and ``ring_clk`` needs balancing.

Both resets are active low and may be asserted and released at any time,
with no relation to either clock. The block synchronizes each release
itself. The pulse width that each reset needs is given in the specification,
section Clocks, resets and modes, and what a reset of one domain alone does
is given in Linth-RTS interface, section Reset and initialization.

The framers and the queue manager must share ``rst_n`` with the block. A
core reset returns all 4,096 buffers to the free lists, so a framer or the
queue manager that kept a buffer, a frame descriptor or a chain across it
would later hand the block a buffer that is also free. For the same reason a
framer or the queue manager must never be reset without the block, because
the buffers that it held would be lost to the pool until the next core
reset. From the edge at which ``rst_n`` falls until initialization has
ended, ``frag_ready``, ``alloc_valid`` and ``efree_ready`` stay low.

Port budgets and edges
----------------------

The input and output delays, drivers and loads that the chip must meet at
each port are given in the specification, section Port budgets. The short
descriptor budgets assume that each framer's launching and capturing
registers stand next to the block's south edge. The frame descriptor budget
leaves most of the period to the chip's wire to the queue manager.

``pon_tick`` is sampled on ``clk``, so the chip must bring the PON frame
tick into the ``clk`` domain before the block. The block counts one tick at
each rising edge of ``pon_tick``, which must come every 125 us. Two rising
edges must not come closer than the specification gives in its slice
chapter, section Minimum tick interval.

Ring node strap
---------------

``ring_node`` is a static input. It is tied to the block's node number on
the chip's register ring (0 to 63), which no other node of that ring may use,
and it must not change while ``ring_rst_n`` is high. Frames for other nodes
pass through the block with the delay that Linth-RTS interface, section
Register ring, gives.

Scan
----

In mode ``shift`` both clocks run at 10 ns from the chip's scan controller,
with the input and output delays of the specification, section Port budgets.
In function, the chip must hold ``scan_en`` and ``scan_mode`` low.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock domain
   * - 0 to 63
     - slice ``s`` holds chains ``16s`` to ``16s+15``
     - ``clk``
   * - 64 to 71
     - buffer manager
     - ``clk``
   * - 72 to 77
     - top
     - ``clk``
   * - 78
     - top
     - ``ring_clk``

A chain may hold at most 1,000 flops, so a full load takes at most 1,000
shift cycles. The chains
contain inverting scan cells, and the chip's pattern generation must take
each chain's inversion from the delivered netlist. ``scan_mode`` also
bypasses the block's reset synchronizers, so in scan the resets act straight
from ``rst_n`` and ``ring_rst_n``.

Hand-off views
--------------

The block is delivered in two revisions, the base drop policy and the
revised one of the change order. Both have the same outline, pins, SRAM
placement and clock tree, so one LEF serves both.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the whole block, with the partitions and SRAMs merged in
   * - LEF
     - outline, pins and routing obstructions on all layers up to M9
   * - Liberty
     - timing model of the routed block at the slow, typical and fast
       corners, in mode ``func``
   * - netlist
     - the routed Verilog netlist with its scan chains
   * - SPEF
     - the parasitics of the top and of each partition
   * - SDC
     - the block's constraints in modes ``func`` and ``shift``

The kit's SRAM views are typical-only, so each arc of the Liberty view that
passes through an SRAM is an estimate.

What the chip must hold
-----------------------

- The framers and the queue manager share ``rst_n`` with the block, and
  neither is reset without it.
- Each port meets the delays, drivers and loads of the specification, section
  Port budgets, counted from the mean clock arrival at the block's port
  registers.
- Each reset meets the pulse width of the specification, section Clocks,
  resets and modes.
- ``pon_tick`` arrives on ``clk`` with one rising edge every 125 us, and its
  rising edges lie at least the slice's minimum tick interval apart.
- ``ring_node`` is tied to a node number that no other node of the ring uses,
  and is static.
- ``scan_en`` and ``scan_mode`` are low in function.
- A framer sends each buffer that it took on its allocation port in exactly
  one fragment descriptor, on that port.
- The queue manager returns each chain on ``efree_*`` once, only after taking
  its frame descriptor, with the head, tail and count that the descriptor
  gave.
- No chip wire crosses the block, and the chip grid feeds the block's supply
  pins on M9.
