Floorplan and power
===================

The block is laid out as three levels. The slice ``rts_slice`` and the buffer
manager ``rts_bufmgr`` are hardened partitions, and the top ``linth_rts``
places four slices and one buffer manager in a row along its south edge,
with its own logic in the bands and channels around them. The partitions
route signals on M2 to M6 and bring their supply out on M6. The top routes
signals on M2 to M7, crosses the partitions on M7 alone, and runs its supply
mesh on M8 and M9.

The figures below come from run 11, the build of the RTL at freeze
(commit daa5cab's RTL with the layout scripts of that session), unless
another run is named beside them. At the top they rest on the partitions'
views written from their routed databases with extracted wires. Every
figure that rests on the SRAMs' typical-only views is an estimate.

Outline
-------

Each partition starts placement at 66% utilization. Utilization is the area
of the standard cells over the area of the rows, which is the core less the
memories and their 2 um halos. The cell area counts every flop as its scan
twin (``SDFHx1`` is 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``), and
includes the clock gates and the taps that the floorplan places. At every
level the core stands 0.54 um (two rows) inside the die on all four sides.
The outlines below are those of RTL freeze and are fixed from then on.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
     - row area
     - utilization
     - die (um)
     - core (um)
   * - ``rts_slice``
     - 44,880
     - 12,674
     - 8,386 um2
     - 12,726 um2
     - 65.9%
     - 98.28 x 204.66
     - 97.20 x 203.58
   * - ``rts_bufmgr``
     - 4,100
     - 1,021
     - 695 um2
     - 1,049 um2
     - 66.3%
     - 28.62 x 142.29
     - 27.54 x 141.21
   * - ``linth_rts``
     - 14,765
     - 5,153
     - 3,384 um2
     - 19,075 um2
     - 17.7%
     - 466.02 x 235.98
     - 464.94 x 234.90

Cells and flops are those of synthesis, cell area and row area those of the
floorplan check at the start of placement (run 11).

The slice was sized in run 07 for ``LOCK_ENTRIES`` at 80, the top of the
accepted range, where it had 43,130 cells. No accepted value of the
parameter reaches the planned 60,000 cells. The RTL at freeze has 44,880
cells, whose 8,386 um2 started at 67.1% in run 07's outline of 97.20 um. At
66% the rows need 8,386 / 0.66 = 12,706 um2, 200 um2 more. The slice's
height is fixed by its memories, so the rows grow by the core height of
203.58 um for each micron of width: 200 / 203.58 = 0.98 um, rounded up to
two sites of the 0.54 um grid on which the outlines stand, 1.08 um. The
slice is therefore 98.28 um wide, and starts at 65.9%.

The slice's height holds the two stacked context SRAMs (2 x 84 um with a
0.096 um gap) and 35.45 um of rows across the full width above them.

In the buffer manager the two columns of four link SRAMs fix the height at
their stack (4 x 33.6 um) plus a 2 um halo and a few rows above them. The
width is what leaves 66% in the channel between the columns. The SRAMs'
hold buffers at the fast corner, which the specification's section Cell and
area budget estimates at 461 um2, did fit.

The top is not held to 66%, since its rows are the bands and channels that
the partitions leave. Its width is the row of partitions,
4 x 98.28 + 28.62 = 421.74 um, with four channels of 9.72 um between them and
about 2.7 um at each end of the die, where the partitions snap to the
track grid. Its height
is the slice with a 4.32 um band below it for the port buffers and a
25.92 um band above it for the top's logic. This gives 466.02 x 235.98 um, a
ratio of 1.97.

The north band is wide because over the partitions the top has only M7,
which runs north to south. Every wire between the slices and the bank queues
therefore runs east to west in the band. At the earlier 10.8 um, global
routing had 1,241 tracks for the 1,413 nets that run across the buffer
manager, and overflowed up to 323% (run 10). The channels were
widened from 3.24 um to 9.72 um at the same time to keep the die near 2:1.
The partitions snap to the track grid, so the channels measure 9.73 to
9.74 um, within the specification's 10 um.

Constraints
-----------

The constraints hold every level to the budgets of the specification's
section Port budgets, with 5% derates early and late on cells and nets and
10% on the SRAMs, whose views are typical-only. Where the specification is
silent, they take these choices.

- Once the clock tree stands, port budgets count from the register clock pin
  nearest the mean clock arrival, which the constraints find as they are
  read. The layout steps therefore read them after the wires are estimated,
  and again in each stage that times with better wires. Read before the
  wires, the pin stood 60 ps after the mean.
- The chain ends carry no data in the functional mode, but the last flop of
  each chain still drives its ``scan_out``. They take a token 100 ps there,
  which a chain end meets because its port stands by the partition or the
  top logic whose chain it ends. In the shift mode every port takes 4 ns of
  the 10 ns period.
- Chain 78, the top's ``ring_clk`` chain, is timed on ``ring_clk`` in both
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

.. figure:: ../../runs/rts_slice_routed.png
   :width: 40%

   The routed slice, run 10.

The four context SRAMs (``fakeram_256x128``, 16.72 x 84 um) stand in two
columns on the west and east edges, from the south edge up, ports 0 and 1 on
the west and 2 and 3 on the east in the order of their instance names. All
pins of the kit's SRAMs lie on one edge on M4, so the west column is mirrored
(``MY``) and both columns face the channel between them.

The mirrored column stands 24 nm off the core edge, which puts its pins
between two M5 tracks. With a track inside a pin, the router's via there
broke M4 spacing to the SRAM's obstruction. The two SRAMs of a column stand
96 nm apart. Abutted, the wire from the upper SRAM's lowest pin, 48 nm above
its edge, ran 48 nm from the lower SRAM's obstruction, where wide metal
needs 72 nm on M4. Each change cleared the router's violations at the SRAM
pins (run 10).

The wheel SRAMs (``fakeram7_256x32`` and, 4 um below it, ``fakeram7_64x21``)
stand at the north end of the channel, 4 um west of the east column, with
their pins towards the channel. The channel between the columns is
62.66 um wide, 58.66 um halos aside. The ingress merge lies at its south end
above the descriptor pins.

No placement region is set. The lock table's key registers were held in a
region at the centre of the channel until run 10, where global routing
found that region crowding the channel to 190% of its vertical capacity.
Left to the placer, the keys lie in the full-width rows above the context
columns, beside the wheel.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - place (um from the west)
   * - south
     - ``frag_*``
     - 21 to 76
   * - north
     - ``fdesc_*``, ``lnk_*``, ``rcl_*``, ``reg_*``, ``tick_*``, ``scan_*``,
       ``rst_n``, ``slice_id``
     - 21 to 76
   * - north
     - ``clk``
     - 48.6

Pins on the north and south edges are on M5, at least two tracks apart.

Buffer manager
--------------

.. figure:: ../../runs/rts_bufmgr_routed.png
   :width: 15%

   The routed buffer manager, run 10.

The eight link SRAMs (``fakeregfile_128x64``, 8.36 x 33.6 um) stand in two
columns of four, banks 0 to 3 on the west edge (mirrored) and 4 to 7 on the
east edge, stacked from the south edge without gaps. As in the slice, the
mirrored column stands 24 nm off the core edge, and before that change the
router left 1,600 violations at its pins. The channel between the columns is
10.80 um wide, 6.80 um halos aside, and each bank's logic lies in it beside
its own SRAM.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - place (um from the west)
   * - south
     - ``alloc_*``
     - 1 to 27.6
   * - north
     - ``bwr_*``, ``reg_*``, ``scan_*``, ``rst_n``
     - 1 to 27.6
   * - north
     - ``clk``
     - 14.3

The write ports enter at the north edge, below the top's bank queues. The
north edge carries 390 pins in 26.6 um, so pins there may stand one M5 track
apart, where the other levels keep two.

Top
---

.. figure:: ../../runs/linth_rts_routed.png
   :width: 90%

   The routed top, run 10.

The partitions stand in the order S0, S1, B, S2, S3 from the west, on the
port-buffer band, with a halo of 0.54 um. The buffer manager is 62.37 um
shorter than the slices, so the space above it joins the north band, and the
crossbar's bank queues are placed there next to the ``bwr_*`` pins. The
timebase, the register bus and the ring master lie in the north band, the
ring master at its west end.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - place
   * - south
     - ``frag_*``, ``alloc_*``
     - level with the partition pin that each feeds or is fed by
   * - south end of the west edge
     - ``rst_n``
     - 1 to 4.5 um from the south
   * - north
     - ``fdesc_*``
     - level with the slice pin that drives it
   * - north
     - ``efree_*``
     - 207 to 255 um from the west, above the buffer manager
   * - north
     - ``clk``
     - 230.85 um from the west, the middle of the edge
   * - west
     - ``ring_*``, ``pon_tick``
     - 205 to 234 um from the south, level with the north band
   * - north
     - ``scan_in``, ``scan_out`` 0 to 71
     - level with the partition pin that each feeds or is fed by
   * - east
     - ``scan_in``, ``scan_out`` 72 to 78, ``scan_en``, ``scan_mode``
     - 205 to 234 um from the south, level with the north band

Pins on the north and south edges are on M5, and those on the west and east
edges on M4 and M6. The descriptor and frame descriptor pins stand level
with the partition pins so that each crosses its band straight. ``rst_n``
enters at the port band, whose outputs its port reset synchronizers gate
(the specification's top chapter, section Resets). The partitions' chain
ends stand level with the partitions' own ``scan_*`` pins. At the east edge
they had left the west slice's chain ends 640 ps of wire from their ports,
and the top's functional constraints had to lift the setup check from
``scan_in`` (run 13).

Power grid
----------

Each partition has rails on M1 and M2, straps of 0.12 um on M5 (vertical)
and of 0.288 um on M6 (horizontal), both at a 5.4 um pitch, and its supply
pins on M6. The SRAMs' M4 supply pins are joined by the M5 straps that cross
them. The slice's level 1 wheel SRAM (``fakeram7_64x21``, 5.51 um wide) is
narrower than the strap pitch, so only one M5 strap of each net crossed it,
2 um off its centre, and all its 4.65 mA ran through three M5 to M6 vias.
It gets M5 straps of its own (0.12 um at a 1.2 um pitch over the SRAM,
joined to its M4 pins and to the M6 straps), and the core straps are cut
back over it and its halo, where there are no rows.

In the slice the M5 straps start 0.6 um from the core's west edge, 0.3 um
further east than at the other levels. At the default offset a VDD strap
crossed the mirrored column's pin edge, and its via to the SRAM's M4 supply
pin lay 33 nm from the signal wires leaving the neighbouring pins (M4.S.2,
found by the top's whole sign-off run of run 11).

The top has the same rails and M5 and M6 straps over its own rows. Straps of
0.544 um on M7 at a 10.8 um pitch run over the whole die, join the
partitions' M6 pins through vias at a cut pitch of 0.078 um, and meet a mesh
of 1.6 um straps on M8 and M9 at a 21.6 um pitch, whose M9 straps are the
top's supply pins. The M8 to M9 vias take a cut pitch of 0.114 um.

The static drop limits are 1% in each partition and 2% at the top, and the
SRAMs' power is taken from their views, as the specification's section
Power states. The static drop of each level is given in the README's table
from its whole sign-off run. Before the wheel SRAM had its own straps, the
slice's drop was 1.42% on VDD and 1.33% on VSS, worst at that SRAM (whole
sign-off run of commit 93f05c1). With them it is 0.65% and 0.65% in the
97.20 um outline, and 0.44% and 0.42% in the frozen outline of 98.28 um
(sign-off ir check of run 11's layout).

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
   * - ``rts_slice``
     - ``clk``
     - 16 (0 to 15)
     - 792 or 793
   * - ``rts_bufmgr``
     - ``clk``
     - 8 (0 to 7)
     - 127 or 128
   * - ``linth_rts``
     - ``clk``
     - 6 (72 to 77)
     - 840 or 841
   * - ``linth_rts``
     - ``ring_clk``
     - 1 (78)
     - 106

The numbering of the top's chains is that of Linth-RTS interface, section
Top ports. Six of the top's 5,153 flops, the first stages of its
synchronizers, stay off the chains.

Every clock gate takes its test enable from ``scan_en``, and ``scan_en``
gets a buffer tree from the fanout limit of 24 that placement repairs to.

Spare cells
-----------

Every level carries clusters of spare cells, so that a change of the logic
after the base layers are fixed can be made in metal and vias alone. A
cluster holds eleven cells abutted in one row, 4.43 um long, and two nets of
its own, ``spare_CLUSTER_high`` and ``spare_CLUSTER_low``, driven by its tie
cells. Each cell is named ``spare_CLUSTER_KIND``, where ``CLUSTER`` is
``I_J`` for the grid point in column ``I`` from the west and line ``J`` from
the south, or ``extra_N`` for a cluster added beside logic out of reach.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - inputs
     - use in a change
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     -
     - drive the high and low nets, which hold every unused input
   * - ``inverter0``, ``inverter1``
     - ``INVx1``
     - low
     - an inverted signal, or the select of a mux on both polarities
   * - ``nand2``
     - ``NAND2x1``
     - high
     - a two-input AND or NAND
   * - ``nor2``
     - ``NOR2x1``
     - low
     - a two-input OR or NOR
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - high, low
     - an and-or or or-and term, or with an inverter a two-input mux
   * - ``xor2``
     - ``XOR2x1``
     - low
     - a compare of two bits
   * - ``buffer``
     - ``BUFx2``
     - low
     - drive for a long new wire or a larger load
   * - ``flop``
     - ``SDFHx1``
     - ``D`` low
     - a new state bit

Spare outputs are left open, and with the inputs tied as above every output
stands at a fixed level. Every spare cell but the flop, and both tie nets,
are marked dont_touch, so that repair neither resizes nor removes them. The
database refuses any edit of a dont_touch cell's or net's connections, so
the flop stays editable for the scan stitch, and a change lifts dont_touch
from the cells and nets that it rewires.

Placement
~~~~~~~~~

The spare stage (``flow/spares.tcl``, settings under "spare cells") runs
after global placement and before the scan stitch. Global placement shows
where the logic lies, which decides the grid points that serve logic, the
threshold around each and the cells left out of reach. The stitch, detailed
placement, the clock tree, repair and routing then all see the clusters as
they see any other cell. The clusters are placed FIRM on legal sites, so
detailed placement legalizes around them and never moves them.

The clusters stand on a grid of 15 um (``spare_pitch``), centred in the
core. On a square grid the point farthest from every grid point is the
centre of a square, 15 / sqrt(2) = 10.6 um away, so in open rows the grid
alone keeps every logic cell within the pitch. A grid point is skipped
where it falls in a macro or where no logic lies within the square of one
pitch around it, and otherwise its cluster goes to the free span of the
rows nearest the point. Logic farther than
13 um (``spare_reach``) from every cluster at global placement, in channels
and beside macros, then gets a cluster of its own beside the farthest cell,
one at a time until none is left. The reach is 2 um short of the pitch
because detailed placement and repair still move the logic, and the routed
design must keep every logic cell within 15 um.

At the top, placement adds most of the cells after the spare stage: the
port buffers in the south band and repair buffers in the north band and
the channels. There every free row counts as logic (``spare_cover_rows``),
sampled every 3 um along every fifth row level, and the added clusters
cover it to the same reach. Rows too narrow for a cluster, along the die's
east and west edges, stay out of reach (266 sampled points in run 18).

Each cluster takes the threshold that most logic cells have within a square
of one pitch centred on its grid point, counted by cells, so that a change
keeps the speed of the logic that it joins.

Clock and scan
~~~~~~~~~~~~~~

The spare flop's ``CLK`` is put on the net of the ``clk`` port (``spare_clock``),
which no clock gate drives. The clock tree stage takes it off before the
tree is built and hangs the spare flops of each leaf on a buffer of their
own beside the nearest ungated leaf buffer, driven from that buffer's
input. Each spare flop is thus a sink of an ungated branch of the
functional tree, and a change that uses it never touches the tree. As
sinks of the tree builder, the top's spare flops in the bands and channels
made its branches uneven, and hung on the leaves themselves they slowed the
registers there (run 18).

The flop is a scan flop like every other, so full scan holds for it. The
stitch threads it into the chain of its own strip at its place in the
chain's order, but never at either end of a chain, so that the registers at
the scan ports are the design's. ``SE`` is on ``scan_en`` (after placement a
leaf of its buffer tree), and only ``D`` is tied.

Use in a change
~~~~~~~~~~~~~~~

A change that uses a spare cell takes its inputs off the tie nets and puts
them on the nets of the changed logic, and joins its output to the net that
the change drives. Only metal and vias change, so the base layers stay as
released. The spare flop's clock and scan connections are in place already,
so a new state bit needs only its ``D`` and its output rewired. Inputs that
a change leaves unused stay on the tie nets.

Spare cells are counted apart from the design. Synthesis runs before the
spare stage, so its cell counts have none, and the starting utilization is
measured on the input of global placement, before the stage. Every
synthesized cell count and size figure in this chapter excludes them.

Counts
~~~~~~

The figures below are those of run 18, the spin of release 1.2 on release
1.1's RTL. The clusters, cells and the farthest logic cell of the routed
level come from the floorplan check of each level's last database
(``12_eco``), the farthest point at global placement from the spare stage's
own report. The share is that of the level's synthesized cells.

.. list-table::
   :header-rows: 1

   * - level
     - clusters (grid, added)
     - spare cells
     - synthesized cells
     - share
     - farthest at global placement
     - farthest logic cell, routed
   * - ``rts_slice``
     - 60 (52, 8)
     - 660
     - 45,082
     - 1.46%
     - 12.86 um
     - 14.13 um
   * - ``rts_bufmgr``
     - 11 (9, 2)
     - 121
     - 4,100
     - 2.95%
     - 10.97 um
     - 10.99 um
   * - ``linth_rts``
     - 149 (29, 120)
     - 1,639
     - 14,750
     - 11.1%
     - 12.99 um
     - 12.87 um

Every level meets the pitch. The floorplan check of release 1.2's signed
databases (run 20) gives the same clusters and spare cells, and the farthest
logic cell at 14.07 um in the slice, 10.99 um in the buffer manager and
12.84 um at the top. The top laid out again with the reset copies of the
ring crossing (run 21) has 143 clusters (29 on the grid, 114 added) and
1,573 spare cells, 10.8% of its 14,556 synthesized cells, with its farthest
logic cell at 13.11 um. The top's share is high because its rows are
spread thin over a die that the partitions mostly fill, and the free rows
count as logic there. The revised slice keeps the base slice's 660 spare
cells through its change order.

Every cluster of the partitions came out RVT. At the top the clusters
added where no logic stood take RVT, the threshold of most of its logic. A cluster takes 1.20 um2, so the slice's clusters add
72 um2, 0.6% of its row area.

Check
~~~~~

The floorplan check holds every level's last database to these rules. It
counts the clusters and spare cells and fails when a cell named
``spare_*`` is of no kind in the settings, when a cluster lacks a kind or a
cell is neither FIRM nor FIXED, and when no cluster stands at all. It
measures the distance from every logic cell (not a macro, tap, filler or
spare) to the centre of its nearest cluster, and fails beyond
``spare_pitch``. It fails a spare flop that is off the chains, whose ``SE``
or ``CLK`` comes from anything but ``scan_en`` or the clock port through
buffers and pairs of inverters, or whose ``D`` is not on a tie-low cell.
Repair builds the ``scan_en`` tree with pairs of inverters, which is why
they are passed. The check was seen to fail on damaged copies of the
routed partitions (record "Floorplan check on a damaged database", section
Spare cells), and ``make floorplan-fault`` repeats that run.

Clock tree
----------

Every level builds its clock tree from SLVT buffers (``BUFx4``, ``BUFx8``
and ``BUFx12f``, with a ``BUFx16f`` at the root), which take about a third
off the insertion delay and with it the derate on paths from the ports. The
tree builder estimates clock wires on M5, whose resistance is a third of the
platform's default for clocks. Clock nets are routed on M4 to M6, and on M4
to M7 at the top. Sinks are clustered 32 at a time within 50 um, and the
skew is bounded at 25 ps. Without the bound the tree builder spends skew on
data paths, and the registers on port paths must stay near the mean arrival
that the port budgets count from.

The SRAMs' clock pins are taken off the clock nets before the tree is
built, because the tree builder would otherwise give them a tree of their
own, clocked well before the registers. Each SRAM then gets a ``BUFx8`` of
its own beside the nearest leaf buffer of the register tree, driven from
that leaf buffer's input. Its clock then arrives with the leaf's, and the
leaf keeps its load. Hung on the leaf itself, two SRAMs slowed a leaf of the
buffer manager to a clock slew of 163 ps at TT and put its registers 48 ps
after the mean.

At the top the partitions are sinks of the tree, and their timing views
carry their own insertion delay. The tree therefore reaches each
partition's ``clk`` pin early by that delay, so that the partition's
registers are clocked near the top's mean arrival, as the specification's
section Port budgets requires.

Once the tree stands, the constraints are read again with estimated wires,
setup is repaired with a 10 ps margin and then hold with a 10 ps margin.
The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are allowed in hold
repair alone.

The clock report of the routed build of commit 35bfb41 (extracted wires)
gives these arrivals at the registers. The sign-off bound for registers on
port paths is 42.6 ps from the mean on ``clk`` and 500 ps on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - registers
     - mean at SS
     - spread at SS
     - mean at FF
     - spread at FF
     - port registers from the mean (SS, FF)
   * - ``rts_slice``
     - ``clk``
     - 12,674
     - 215.7 ps
     - 20.3 ps
     - 142.3 ps
     - 18.4 ps
     - 9.9 ps, 8.8 ps
   * - ``rts_bufmgr``
     - ``clk``
     - 1,021
     - 160.2 ps
     - 15.4 ps
     - 98.5 ps
     - 10.0 ps
     - 10.5 ps, 6.2 ps
   * - ``linth_rts``
     - ``clk``
     - 5,044
     - 334.5 ps
     - 17.8 ps
     - 208.9 ps
     - 9.9 ps
     - 10.1 ps, 3.2 ps
   * - ``linth_rts``
     - ``ring_clk``
     - 109
     - 116.8 ps
     - 10.6 ps
     - 70.8 ps
     - 5.4 ps
     - 6.5 ps, 3.2 ps

At SS the slice's context SRAMs and its level-0 wheel SRAM are clocked 9.3
to 25.8 ps after its registers' mean, and the level-1 wheel SRAM 38.7 ps
before it. The buffer manager's link SRAMs are clocked from 19.0 ps before
to 20.1 ps after the mean.

The offset of a partition's registers from the top's mean is estimated
below as the arrival at the partition's ``clk`` pin in the top, plus the
mean of the partition's own registers, less the top's mean. The
specification's section Port budgets allows 10 ps. The flat timing check,
which measures the offsets across the hierarchy, has not been run on this
build.

.. list-table::
   :header-rows: 1

   * - partition
     - ``clk`` pin at SS
     - offset at SS
     - ``clk`` pin at FF
     - offset at FF
   * - ``u_slice0``
     - 119.5 ps
     - +0.7 ps
     - 80.1 ps
     - +13.5 ps
   * - ``u_slice1``
     - 119.7 ps
     - +0.9 ps
     - 80.3 ps
     - +13.7 ps
   * - ``u_bufmgr``
     - 187.6 ps
     - +13.3 ps
     - 119.6 ps
     - +9.2 ps
   * - ``u_slice2``
     - 110.0 ps
     - -8.8 ps
     - 70.6 ps
     - +4.0 ps
   * - ``u_slice3``
     - 119.1 ps
     - +0.3 ps
     - 79.4 ps
     - +12.8 ps

By this estimate the buffer manager at SS and three slices at FF stand up to
3.7 ps beyond the allowance.

Routing
-------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - clock layers
     - wire length
     - router violations
   * - ``rts_slice``
     - M2 to M6
     - M4 to M6
     - 528,436 um
     - 0
   * - ``rts_bufmgr``
     - M2 to M6
     - M4 to M6
     - 51,866 um
     - 0
   * - ``linth_rts``
     - M2 to M7
     - M4 to M7
     - 285,577 um
     - 0

Global routing takes a quarter off the capacity of every routing layer. On
the global routes the flow reads the constraints again, repairs the design
rules, then setup with a 5 ps margin and hold with an 8 ps margin, the delay
cells again allowed for hold alone. Hold cells are weak, so a last repair
with a 10% slew margin resizes or buffers any that break the slew limit.
One of the buffer manager's drove 16 fF with a slew of 368 ps at SS against
the limit of 320 ps. The nets that the repairs touched are then routed
again globally.

After repair, global routing exceeds the reduced capacity on 217 gcell
edges by 218 tracks in the slice, on one edge by one track in the buffer
manager and on 554 edges by 584 tracks at the top. Every one of these edges
keeps free tracks within its full capacity.

Detailed routing runs for at most 64 iterations and writes its rule report
beside the database. The report is empty at every level of run 10. Fillers
of all three thresholds then fill every gap in the rows, as the rule deck
requires.

A last stage repairs the routed design on its extracted wires. It takes
the fillers out, reads the constraints again on the extracted wires, and
repairs setup to a 2 ps margin and hold to a 10 ps margin in rounds that
route the touched nets again and are taken back where they lose. The
fillers then go back. At the top this took setup from -0.9 ps to a pass in
run 11, and the views, the GDS and sign-off take this stage's database.

The partitions' port buffers stand in a band 2.16 um deep along the edge of
their pins, one band for each edge that has pins. Left to the placer, they
were drawn towards the registers, and the slice's frame descriptor outputs
carried 13 fF of the slice's own wire into the top, where the top's share of
those paths took 160 ps against its 60. The top's own port buffers need no
band, since its port band lies along the edge already.
