=======================
Linth-RTS specification
=======================

Linth-RTS is the upstream reassembly timeout and buffer-reclaim block of a
16-port XGS-PON OLT line-card chip. The framers of the sixteen ports write
each fragment's payload into a buffer of a staging pool of 4,096 buffers and
report it with a fragment descriptor. The block keeps the buffer chain of
each open frame, hands each completed frame to the queue manager as a frame
descriptor, and returns the buffers of frames that time out, are aborted or
are errored, and of frames that have left the chip. The payload memory of the
pool lies outside the block, which handles buffer numbers only.

The block is placed once on the chip. It is built in ASAP7 and runs on the
core clock ``clk`` at 1.175 GHz (0.851 ns). Ports, formats and registers are
given in the Linth-RTS interface manual, and this specification gives the
structure, budgets and cycle-level behaviour behind them.

Function
========

Each of the sixteen ports has 256 frame contexts. A frame opens on a context
with its first fragment, grows by one buffer with each further fragment and
closes with its last fragment. While the frame is open, its context holds the
head and tail of the chain, the byte and buffer counts, the frame's state and
its place on the timing wheel. Each fragment that extends a frame causes one
link write (``next[old tail] = buffer``) in the buffer manager. A closed
frame leaves as a frame descriptor with the head, tail, length and buffer
count of its chain. The queue manager transmits the frame and returns the
chain on the egress-free port, and the chain goes back onto its bank's free
list in one splice.

A frame that has not closed within the programmed timeout is expired by the
sweep (under the revised policy, one tick later for each collision that the
visit of the walk or cascade at its deadline loses), and its chain is
returned. The timeout counts ticks of the 125 us PON frame and is programmed
for each slice. A frame that carried an errored fragment is returned whole when it
closes, and a first fragment on an open context aborts the old frame. The
outcome of each combination of context state and fragment flags is given in
Linth-RTS interface, section Frame handling.

Data flow
=========

A framer takes a free buffer on its allocation port, writes the fragment's
payload into it and sends the fragment descriptor. Port ``p`` draws all its
buffers from bank ``p mod 8``, and a descriptor whose buffer lies in another
bank is discarded and counted. Each chain therefore lies in one bank and
returns to that bank's free list in a single splice, whatever its length.

Slice ``s`` owns ports ``4s`` to ``4s+3``. It merges its four descriptor ports
into one descriptor a cycle, claims the context in its lock table, reads the
context from that port's context SRAM, updates it and writes it back. As
the fragment requires, the update issues up to one link-write request on
``lnk_*``, one chain-reclaim request on ``rcl_*`` and one frame descriptor on
``fdesc_*``. In
parallel the sweep walks the due slots of the slice's timing wheel, claims
each filed context through the same lock table and issues a chain-reclaim
request for each expired frame.

The top carries link writes and chain-reclaim requests from the four slices,
and returned chains from the egress-free port, through a crossbar and one
queue for each bank to the buffer manager's eight bank write ports. Each bank
takes one write a cycle and pops one buffer a cycle from the head of its free
list for its two allocation ports. The top also holds the register-ring
master, which turns ring frames into one-cycle register requests on the
partitions, and the timebase, which counts ``pon_tick`` and sends each tick
to the slices.

Levels
======

The block is built as three levels. The slice and the buffer manager are
hardened partitions, and the top holds the five partition instances with
the crossbar, the ring master and the timebase.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - SRAMs in each copy
   * - slice
     - ``rts_slice``
     - 4
     - 60,000
     - 4 ``fakeram_256x128`` (contexts), 1 ``fakeram7_256x32`` (wheel
       level 0), 1 ``fakeram7_64x21`` (wheel level 1)
   * - buffer manager
     - ``rts_bufmgr``
     - 1
     - 30,000
     - 8 ``fakeregfile_128x64`` (bank links)
   * - top
     - ``linth_rts``
     - 1
     - 22,000
     - none

The block thus holds 4 x 60,000 + 30,000 + 22,000 = 292,000 cells and
4 x 6 + 8 = 32 SRAMs. The four slices are identical but for the strap
``slice_id``, which the top ties. SRAMs, clock gates and synchronizers are
instantiated through a wrapper (``ctx_ram``, ``wheel0_ram``, ``wheel1_ram``,
``link_ram``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``).

The slice parameter ``LOCK_ENTRIES`` is the sizing parameter. It was
planned at 64, and any value from 24 to 80 is accepted because the
arrivals' throughput and the sweep's share of the table hold over that whole
range (section Lock-table size). It is set from the
first synthesis so that a slice comes as near its estimate of 60,000 cells
as the range allows. No accepted value reaches that figure, so it stands at
80, the top of the range. The RTL's default is 80.

From RTL freeze on, the planned size of each level is its measured cell
count, and the outlines are drawn for it (floorplan chapter, section
Outline). Nothing is added to reach the first estimates, and no function is
left out to stay under them.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate, cells (flops)
     - planned at RTL freeze, cells (flops)
     - what the estimate assumed that the design does not need
   * - slice
     - 60,000 (12,000)
     - 44,880 (12,674)
     - 48,000 other cells, four for each flop. The slice's flops are
       mostly the lock table's entries and images, which need little logic
       each, so it has 2.5 other cells for each flop.
   * - buffer manager
     - 30,000 (6,000)
     - 4,100 (1,021)
     - free lists and chains held in flops. Every link is in the eight link
       SRAMs, and a bank holds only its head, tail, count and the offers of
       its allocation ports.
   * - top
     - 22,000 (4,400)
     - 14,750 (5,165)
     - 17,600 other cells. The bank queues, the crossbar's pick and the
       ring master are mostly registers with little logic between them.

The counts are those of the flow's synthesis, before scan and layout: the
slice and the buffer manager at RTL freeze (commit 05ec328), the top at
commit 3a6c2f1, which added the six port reset synchronizers (top chapter,
section Resets).

Cell and area budget
--------------------

The budget below is the first estimate, made before any synthesis. The
floorplan chapter, section Outline, redoes it from the cell counts of the
first synthesis, and the outline is fixed from those at RTL freeze. It assumes
that a fifth of the cells are scan flops of 0.36 um2 and the rest are cells
of 0.08 um2, that each SRAM has a halo of 2 um on each side, and that
placement starts at 66% utilization. Utilization is the standard-cell area,
with scan flops, clock gates and taps, over the core area less the macros and
their halos.

.. list-table::
   :header-rows: 1

   * - SRAM
     - size (um)
     - with halos (um)
     - area with halos (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 20.72 x 88.0
     - 1,823.4
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 12.36 x 46.0
     - 568.6
   * - ``fakeram7_64x21``
     - 5.51 x 11.2
     - 9.51 x 15.2
     - 144.6
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 12.36 x 37.6
     - 464.7

A slice's SRAMs take 4 x 1,823.4 + 568.6 + 144.6 = 8,007 um2 with their
halos, and the buffer manager's take 8 x 464.7 = 3,718 um2.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - other cells
     - cell area (um2)
     - SRAMs with halos (um2)
     - core at 66% (um2)
   * - slice
     - 12,000
     - 48,000
     - 4,320 + 3,840 = 8,160
     - 8,007
     - 8,160 / 0.66 + 8,007 = 20,371
   * - buffer manager
     - 6,000
     - 24,000
     - 2,160 + 1,920 = 4,080
     - 3,718
     - 4,080 / 0.66 + 3,718 = 9,900
   * - top
     - 4,400
     - 17,600
     - 1,584 + 1,408 = 2,992
     -
     - 2,992 / 0.66 = 4,533

The SRAMs need hold buffers at the fast corner, about five on each input
pin. A slice has 4 x 138 + 42 + 29 = 623 SRAM inputs and the buffer manager
has 8 x 144 = 1,152, so at 0.08 um2 a buffer the clock-tree stage adds about
249 um2 to a slice and 461 um2 to the buffer manager. In the cores above this
raises utilization to (8,160 + 249) / 12,364 = 68% in a slice and
(4,080 + 461) / 6,182 = 73% in the buffer manager. These buffers come after
the starting figure, which the 66% target governs. At the counts of the first
synthesis the buffer manager's spare row area is smaller than these 461 um2
(floorplan chapter, section Outline), so its SRAM hold must be met with fewer
buffers than this estimate assumes.

The SRAM sizes and pin counts come from the kit's abstract views, so each
area in this section is an estimate.

Targets
=======

The targets below are the specification's. Timing is signed off at the slow
corner (SS, 0.63 V, 100 C) for setup and at the slow and fast corners for
hold.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 0.851 ns (1.175 GHz)
   * - setup and hold uncertainty
     - 26 ps and 8 ps
   * - starting utilization in each partition
     - 66%
   * - channels between partitions
     - at most 10 um
   * - outline
     - a rectangle of about 2:1
   * - SLVT cells
     - at most 28% of cells
   * - static drop on each supply net
     - 3% of the supply over all levels (section Power)
   * - lock claim
     - one cycle
   * - accepted descriptor to its link-write request, without contention
     - at most 7 cycles
   * - accepted fragments a cycle, all ports loaded
     - at least 0.99 in a slice and 3.96 at the top
   * - bank allocations and bank writes a cycle, all banks loaded
     - at least 7.92 each
   * - routing layers
     - M1 to M6 in the partitions, up to M7 at the top, M8 and M9 for the
       supply

The port delays are given in section Port budgets.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - function period
     - shift period
     - used in
   * - ``clk``
     - 0.851 ns
     - 10 ns
     - all partitions and the top
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring side of the ring master in the top

The two clocks are asynchronous. The ring master carries each register
request from ``ring_clk`` to ``clk`` with a four-phase level handshake, in
which the request and its data are held while a ``sync_2ff`` takes the
request level across. The response returns the same way. A response counts
only while its request is high. Paths that cross between the clocks are
bounded at one core period, with no hold check.

There are two resets, ``rst_n`` for the core and ``ring_rst_n`` for the ring
side. Each is asserted asynchronously at its ``reset_sync`` and released on
the second edge of its clock. All other registers have a synchronous reset,
because the kit's scan flops have no asynchronous reset. The partitions
receive a registered copy of the core reset on their ``rst_n`` pins.

Each reset must stay asserted for at least 30 ns (three ``ring_clk``
cycles) with both clocks running. This lets the synchronous registers behind
``rst_n`` see several edges, and lets the synchronized copy in the other
domain catch the reset, since a ``sync_2ff`` on ``ring_clk`` can miss a
pulse shorter than its period.

After the core reset, the slices clear their context and wheel SRAMs while
the buffer manager builds its free lists. The number of cycles is given in
the slice and buffer-manager chapters, and ``init_done`` rises in each unit's
``STATUS`` register when it has finished. No port accepts a transfer while
the logic behind it is in reset or initializing. The top gates
``frag_ready``, ``alloc_valid`` and ``efree_ready`` with ``rst_n`` as it is
asserted, because the registered copies in the partitions fall one or two
cycles later.

Each half of the ring crossing is also held in reset by a copy of the other
side's reset. A copy that selects data or a load enable is a ``sync_2ff``,
which changes only at an edge of the clock that reads it. The one copy that is
asserted asynchronously resets the ring side's half of the handshake and feeds
the ``sync_2ff`` of the ring side's other copy, so that this copy is released
after the handshake (top chapter, section Resets). A reset of one domain alone
therefore creates no request and no response. A ring reset alone drops the
ring request in flight and leaves the core running. A core reset alone empties
the block, as Linth-RTS interface, section Reset and initialization, states.
The ring side answers requests for the block with the error status while the
core is in reset as the ring side sees it (top chapter, section Resets) and,
after that, while the addressed unit is initializing, and it answers ``TICK``
at once. The framers and the queue manager must be reset with the block,
because initialization returns all 4,096 buffers to the free lists.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.851 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Scan is full. Every flop but the first stage of a synchronizer is on a chain,
each chain holds one clock domain, and no chain holds more than 1,000 flops.
A slice has 16 chains and the buffer manager 8, which leaves room for
their synthesized register counts (floorplan chapter, section Scan). The top
has about 5,040 ``clk`` registers, so it has six ``clk`` chains (Linth-RTS
interface, section Top ports) of at most 840 each. Each register group with an enable has a clock
gate, inferred or instantiated, whose test enable is ``scan_en``. In mode
``shift`` the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` drive the resets straight from their pins.

Interfaces
==========

The ports of all levels, the descriptor and request formats, the register
map, the order rules and the outcome of each collision are given in the
Linth-RTS interface manual. The table below places each top interface on the
die and names the level that terminates it.

.. list-table::
   :header-rows: 1

   * - interface
     - top ports
     - edge
     - clock
     - terminated in
   * - fragment descriptors, 16 ports
     - ``frag_*``
     - south
     - ``clk``
     - slices
   * - allocation, 16 ports
     - ``alloc_*``
     - south
     - ``clk``
     - buffer manager
   * - frame descriptors, 4 slices
     - ``fdesc_*``
     - north
     - ``clk``
     - slices
   * - egress free
     - ``efree_*``
     - north
     - ``clk``
     - top bank queues
   * - register ring and node strap
     - ``ring_*``
     - west
     - ``ring_clk``
     - top ring master
   * - PON frame tick
     - ``pon_tick``
     - west
     - ``clk``
     - top timebase
   * - core clock
     - ``clk``
     - north, centre
     -
     -
   * - ring clock and resets
     - ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - west
     -
     -
   * - scan
     - ``scan_*``
     - north by each partition's chains, east for the top's
     - both, 10 ns
     - all levels

Inside the top, the slice connects through ``frag_*``, ``fdesc_*``,
``lnk_*``, ``rcl_*``, ``reg_*``, ``tick_*`` and ``scan_*``, and the buffer
manager through ``alloc_*``, ``bwr_*``, ``reg_*`` and ``scan_*``.

Port budgets
============

Port delays count from the mean clock arrival at the registers of the level
being timed. Signal ports are driven by ``BUFx2_ASAP7_75t_R`` and the
clock ports by ``BUFx4_ASAP7_75t_R``. The minimum input and output delay is
zero on all ports.

.. list-table::
   :header-rows: 1

   * - top ports
     - mode
     - input delay
     - output delay
     - load
   * - ``frag_*``
     - ``func``
     - 340 ps
     - 340 ps
     - 4 fF
   * - ``alloc_*``, ``efree_*``
     - ``func``
     - 425 ps
     - 425 ps
     - 4 fF
   * - ``fdesc_*``
     - ``func``
     - 465 ps
     - 465 ps
     - 10 fF
   * - ``pon_tick``
     - ``func``
     - 425 ps
     -
     -
   * - ``ring_*``
     - ``func``
     - 4 ns
     - 4 ns
     - 4 fF
   * - all ports
     - ``shift``
     - 4 ns
     - 4 ns
     - 4 fF

The descriptor inputs are short because the framers adjoin the block, and the
frame descriptor outputs are long because the queue manager is far.

Split between the top and the partitions
----------------------------------------

Each partition port is driven by a register or feeds registers only, so its
budget is a plain share of the period. The fragment, frame descriptor and
allocation ports pass through the top with no register, on a port buffer and
a wire. The top spends at most 60 ps on such a port, and the partition's
delay is the top's delay plus 60 ps.

.. list-table::
   :header-rows: 1

   * - partition ports
     - top delay
     - top share
     - partition delay
     - left to the partition
   * - slice ``frag_*``
     - 340 ps
     - 60 ps
     - 400 ps
     - 851 - 26 - 400 = 425 ps
   * - slice ``fdesc_*``
     - 465 ps
     - 60 ps
     - 525 ps
     - 851 - 26 - 525 = 300 ps
   * - buffer manager ``alloc_*``
     - 425 ps
     - 60 ps
     - 485 ps
     - 851 - 26 - 485 = 340 ps

The last column is what remains in the partition for its register's
clock-to-output or setup time and the wire to the pin, after the setup
uncertainty.

The top's clock tree reaches each partition's ``clk`` pin early by that
partition's insertion delay, so that the partition's registers are
clocked within 10 ps of the top's mean arrival. The 60 ps share covers this
offset, which leaves 50 ps for the port buffer and the wire. Hold padding for
the zero minimum delay lies inside the partitions, ahead of their input
registers.

The ports between a partition and a register of the top carry the same
delays as the slice's descriptor ports, 400 ps on inputs and 525 ps on
outputs. These are ``lnk_*``, ``rcl_*``, ``bwr_*``, ``reg_*``,
``tick_*``, ``rst_n``, ``slice_id`` and the scan chain ends. On such a path
into a partition the top's register has 400 ps to reach the partition's pin.
On a path out of a partition the top has 525 ps from the pin to its
register, setup included.

The flat timing script reads each level's routed netlist and parasitics and
checks these splits and the clock offsets at the slow and fast corners.

Power
=====

The static drop adds up along the supply path, from the top's pins through
its M8 and M9 mesh to a partition's pins, and on through the partition's grid
to its cells. The limit of 3% is therefore split between
the levels.

.. list-table::
   :header-rows: 1

   * - level
     - static drop limit
     - at 0.7 V
   * - top
     - 2%
     - 14 mV
   * - slice
     - 1%
     - 7 mV
   * - buffer manager
     - 1%
     - 7 mV
   * - top and one partition
     - 3%
     - 21 mV

Sign-off takes power at the typical corner, whose supply is 0.7 V, from the
sustained workload's activity.

The specification assumes 3 mW for each 256x128 SRAM and 1.5 mW for each
smaller one. The kit's SRAM views charge 1.345 pJ on each rising and each
falling clock edge, which is 2 x 1.345 pJ x 1.175 GHz = 3.16 mW for each
clock pin that toggles every cycle. The bank SRAM has separate read and
write clocks, so it draws 6.32 mW.

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock pins
     - assumed
     - from the views
   * - ``fakeram_256x128``
     - 1
     - 3 mW
     - 3.16 mW
   * - ``fakeram7_256x32``
     - 1
     - 1.5 mW
     - 3.16 mW
   * - ``fakeram7_64x21``
     - 1
     - 1.5 mW
     - 3.16 mW
   * - ``fakeregfile_128x64``
     - 2
     - 1.5 mW
     - 6.32 mW

A slice's SRAMs draw 6 x 3.16 = 19.0 mW against an assumed
4 x 3 + 2 x 1.5 = 15 mW, and the buffer manager's draw
8 x 6.32 = 50.6 mW against 8 x 1.5 = 12 mW. The views' figures are at or
above the assumption for each SRAM, and they are what sign-off uses, so each
grid is sized on them and no SRAM power is added on top. The views are
abstract and typical-only, so these figures and any drop that rests on
them are estimates.

Latency
=======

Cycle 0 is the cycle in which a fragment descriptor's transfer completes at
the slice. The top holds no register on the descriptor path, so the top's
acceptance is the same cycle. The fragment is merged in cycle 1, claims its
context in cycle 2, reads it in cycle 3 and is updated in cycle 4. The
link-write request is presented on ``lnk_*`` in cycle 5, which is 5 cycles
after acceptance against the limit of 7 and leaves a margin of 2 cycles. The
figure holds for back-to-back fragments of one frame because a claim that
hits an entry held by an earlier fragment takes that entry over (see the
slice chapter). The slice bench measures it as ``link_latency_cycles``.

Throughput
==========

Each port's context SRAM is single-ported and each fragment needs one read
and one write of it, so a port is accepted at most every other cycle. A slice
merges its four ports into one fragment a cycle, which two loaded ports
already fill (2 x 0.5 = 1). With all four ports loaded, each port is served
every fourth cycle on average, and the block accepts 4 x 1 = 4 fragments a
cycle. The goals are 0.99 a slice and 3.96 at the top.

The banks keep up with this rate. A frame of ``n`` buffers takes ``n - 1``
link writes and one splice, so each accepted fragment costs one bank write on
the way back to a free list. Bank ``k`` serves ports
``k`` and ``k + 8`` only, so it sees at most 2 x 0.5 = 1 write and
1 allocation a cycle even with both ports at their full rate. At the block's
4 fragments a cycle, spread evenly, each bank sees 4 / 8 = 0.5 of each.

The egress-free port returns one chain a cycle, so transmitted frames give
back at most as many buffers a cycle as a frame averages. Four fragments a
cycle are therefore sustained only while frames average at least four
buffers. With one-buffer frames the pool drains at 3.96 - 1 = 2.96 buffers a
cycle and is empty after 4,096 / 2.96 = 1,384 cycles, and from then on the
block accepts one fragment a cycle. The sustained workload states its frame
mix, and a run of one-buffer frames measures the rate that the egress-free
port then allows.

The write-back engine releases at most one lock-table entry a cycle, so the
arrivals and the sweep together claim at most one new entry a cycle. A
fragment on a context that no entry holds needs a new entry, and while the
sweep walks, each of its visits takes the place of about one such fragment.
A tick brings at most 2,048 visits (slice chapter, section Minimum tick
interval), so fragments on distinct contexts lose up to about 2,048
accepted fragments in a tick. That is 1.4% of the PON frame of
125 us x 1.175 GHz = 146,875 cycles, and 3.1% of the minimum tick interval of
65,536 cycles. Without a lowered timeout there is no scan, and a tick's walks
cost at most half of that.

Where entries do not bind, as with fragments that take entries over, the
loss comes from the starvation guard instead. Its stop keeps every port out
of the claim register, whether or not the port's fragment needs a new entry,
so a guarded visit can cost the arrivals one merge cycle for each cycle of
the stop (slice chapter, section Minimum tick interval). The arrivals
therefore lose at most one fragment a visit where entries bind, and
otherwise at most the stop's length in merge cycles for each guarded visit.

Release 1.2 sets the guard after 4 cycles of waiting in place of 8, as a
metal-only change (slice chapter, section Starvation guard). Waits of 4 to 7
cycles then fire a guard too, and the stop lasts at most 10 cycles, or 13
when the push queue puts the sweep's first attempt off. The pipeline model
bounds the candidate's wait under the guard of 4 cycles at 9 cycles, and at
10 when the visit before took the sweep's free entry, under both policies
(chapter Protocol models).

The reference model counts the merge cycles that guards cost the arrivals.
A cycle counts when a guard is on, no descriptor is loaded into the claim
register, and without the guard some port other than the one in the claim
register would be eligible with a descriptor of the slice's port bank.
Cycles of the stop (``guard_stop_cycles``) and of the hold-out of the
candidate's port after the claim (``guard_hold_cycles``) are counted apart.
``make guard-cost`` runs ``test=workload`` over its 4,000 measured cycles
and ``test=takeover_load`` over the work of its tick 4, under both policies
at 24 and 80 entries, on the RTL of the spin and on the copies with the
guard of 4 cycles. The takeover load offers 0.99 fragments a cycle in frames
of 8 fragments in a row on one context, so that each fragment takes over
the entry of the one before and entries do not bind, and its tick 4 makes
152 walk and 1,024 scan visits. Figures are given as guard of 8 / guard
of 4 (run record The starvation guard after 4 cycles of waiting).

.. list-table::
   :header-rows: 1

   * - policy
     - ``LOCK_ENTRIES``
     - workload: fragments a cycle
     - workload: guards, stop and hold-out cycles
     - takeover load: work (cycles)
     - takeover load: fragments a cycle in the work
     - takeover load: guards
     - takeover load: stop cycles
     - takeover load: hold-out cycles
   * - base
     - 24
     - 0.9930 / 0.9922
     - 0, 0, 0 / 3, 3, 0
     - 1,462 / 1,431
     - 0.982 / 0.971
     - 5 / 9
     - 20 / 25
     - 0 / 10
   * - base
     - 80
     - 0.9930 / 0.9930
     - 0, 0, 0 / 0, 0, 0
     - 1,334 / 1,309
     - 0.945 / 0.950
     - 2 / 10
     - 10 / 17
     - 3 / 10
   * - revised
     - 24
     - 0.9930 / 0.9922
     - 0, 0, 0 / 3, 3, 0
     - 1,455 / 1,431
     - 0.982 / 0.971
     - 5 / 9
     - 21 / 25
     - 0 / 10
   * - revised
     - 80
     - 0.9930 / 0.9930
     - 0, 0, 0 / 0, 0, 0
     - 1,334 / 1,313
     - 0.945 / 0.947
     - 2 / 10
     - 10 / 22
     - 3 / 9

Where entries do not bind, the guard of 4 cycles costs the arrivals 14 to
18 more merge cycles in a tick with a full scan, and the sustained workload
keeps 0.992 fragments a cycle or more. The accepted rate from tick 4 to
tick 5 stays at 0.990 in every takeover run. With the guard of 4 cycles the
slice bench's sustained workload also passes at 24 and 80 entries
(``make guard-throughput``), and the top bench's gives 4.00 fragments a
cycle for both revisions (``make guard-top``).

What is not accepted waits in the framers. A tick with a full walk and scan
can leave them a backlog of about 2,048 fragments a slice, which drains at
``1 - r`` fragments a cycle once the sweep is idle, at an offered rate ``r``.
At 0.99 a cycle that takes 204,800 cycles, longer than either interval, so
fragments on distinct contexts at 0.99 a cycle cannot be accepted through
ticks that each bring a full walk and scan. Over a tick interval of ``I``
cycles the arrivals then claim new entries at no more than about
``1 - 2,048 / I`` a cycle, which is 0.969 at 65,536 cycles and 0.986 at
146,875. Each waiting fragment also holds its buffer, and 2,048 fragments
are 512 for each port, a whole bank for the two ports that share it, so
framers that draw on the pool run short of buffers before such a backlog
builds.

The slice bench's scan tick makes 2,020 visits. Under fragments on distinct
contexts from framers that never run short of buffers, it cost the arrivals
0.930 to 0.952 fragments a visit at 24 to 80 entries under both policies.
``make sweep-load`` holds it to 1.005, which is one fragment a visit and 10
for the pipeline's edges. The backlog at the end of the tick's work was
1,880 to 1,925 fragments (run record The sweep under an unlimited load at
five table sizes). With the guard of 4 cycles the loss was 0.942 to 0.965
fragments a visit and the backlog 1,903 to 1,950 fragments
(``make guard-sweep-load``). The slice chapter gives the accepted rates of
those runs in section Minimum tick interval.

Lock-table size
===============

An entry is claimed in cycle 2 and written back in cycle 6 at the earliest.
Free entries are chosen a cycle ahead, so the entry can be claimed again from
cycle 8, and each claim holds an entry for 6 cycles. Arrivals at one claim a
cycle therefore need 6 entries. The sweep's lane has the same timing and
needs as many again while it walks, so 2 x 6 = 12 entries carry both lanes
at their full rate. Fragments that follow each other on one context take one
entry over and need fewer. The entries beyond these hold claims whose
write-back waits, for a slot of its context SRAM or for a wheel link from
the wheel unit. The smallest accepted size of 24 leaves 12 such entries and
the chosen 80 leaves 68, so the arrivals' throughput holds over the whole
accepted range of 24 to 80, and the size is free to follow the cell budget.

The sweep's share of the table does not depend on its size. With fragments
on distinct contexts the arrivals take nearly every entry that a write-back
frees. The starvation guard then keeps new arrivals out of the claim
register until the sweep has claimed, and while the sweep's key is held each
write-back points the next pick at the entry that holds it. The slice
chapter, section Minimum tick interval, derives from this the longest
wait of a visit and the work of a tick. The size enters only through the
ready entries that the write-back engine needs while the sweep waits, which
any size of 14 or more leaves, so the bound holds at every size from 24 to
80. ``make sweep-load`` measures the work at 24, 32, 48, 64 and 80 entries
under both policies (run record The sweep under an unlimited load at five
table sizes).

.. include:: spec/slice.rst

.. include:: spec/bufmgr.rst

.. include:: spec/top.rst

.. include:: spec/floorplan.rst

.. include:: spec/models.rst
