First routed pass
=================

Run 10 took every level through the clock tree, global and detailed routing,
views from the routed partitions and GDS. It covers commits 9f66c16 to
35bfb41 and the two changes made for it just before (8ad5801 and 29063f8).
Figures are from the flow check of a rebuild of commit 35bfb41, at SS for
setup and at SS and FF for hold with extracted wires, unless a sign-off run
is named. The partitions' RTL, constraints and layout scripts are the same
in commits ac0bfc8, 93f05c1 and 35bfb41, so the sign-off runs below judge
the same partitions as the rebuild. Every figure rests on the SRAMs'
typical-only views and is an estimate.

Clock tree
----------

Each level's tree is built from a plan in the settings: SLVT buffers, clock
wires estimated on M5, clusters of 32 sinks within 50 um and a skew bound of
25 ps. The SRAMs' clock pins are held off the tree, and each SRAM then gets
a buffer of its own beside the nearest leaf buffer. Hung on the leaf itself,
two SRAMs slowed a leaf of the buffer manager to a slew of 163 ps and put
its registers 48 ps after the mean. The routed clock report passes at every
level::

    pass rts_slice.clock_report.SS clk mean 215.7 ps, spread 20.3, port registers within 9.9 of the mean (bound 42.6)
    pass rts_bufmgr.clock_report.SS clk mean 160.2 ps, spread 15.4, port registers within 10.5 of the mean (bound 42.6)
    pass linth_rts.clock_report.SS clk mean 334.5 ps, spread 17.8, port registers within 10.1 of the mean (bound 42.6); ...

Port budgets after the tree
---------------------------

Once the tree stands, the constraints count port budgets from the register
clock pin nearest the mean arrival, and they find that pin as they are read.
Read before the wires were estimated, the pin stood 60 ps after the mean
once they were. The constraints are now read after the
wires are estimated, and again in each stage that times with better wires.

.. list-table::
   :header-rows: 1

   * - constraints read
     - slice WNS at global route
   * - before the wires are estimated
     - -46.7 ps
   * - after, and again with better wires
     - -3.1 ps

These two figures were recorded with commit 9f66c16. In the rebuild of
commit 35bfb41 the slice's global-route WNS is +3.1 ps.

Router violations at the SRAM pins
----------------------------------

The first detailed routes left violations at the SRAM pins, 1,600 in the
buffer manager and 2 in the slice. In a mirrored column on the core edge an
M5 track ran inside each pin, and the router's via there broke M4 spacing to
the SRAM's obstruction. The mirrored columns now stand 24 nm off the core
edge, which puts the pins between two tracks. In the slice the stacked
context SRAMs were abutted, and the wire from the upper one's lowest pin,
48 nm above its edge, ran 48 nm from the lower one's obstruction, where wide
metal needs 72 nm on M4. They now stand 96 nm apart.

.. list-table::
   :header-rows: 1

   * - level
     - router violations before
     - after
   * - ``rts_bufmgr``
     - 1,600
     - 0
   * - ``rts_slice``
     - 2
     - 0

The slice's placement region for the lock table's keys was dropped in the
same pass, because it crowded the channel to 190% of its vertical routing
capacity.

The top's north band
--------------------

Over the partitions the top routes only on M7, which runs north to south,
so every wire between the slices and the bank queues runs east to west in
the north band. In the 10.8 um band, global routing had 1,241 tracks for the
1,413 nets that run across the buffer manager, and overflowed by up to 323%
there. The band is now 25.92 um, and the channels were widened from 3.24 um
to 9.72 um to keep the die near 2:1.

.. list-table::
   :header-rows: 1

   * - top floorplan
     - die (um)
     - ratio
     - global routing
   * - 10.8 um band, 3.24 um channels
     - 435.78 x 220.86
     - 1.97
     - up to 323% over capacity across the buffer manager
   * - 25.92 um band, 9.72 um channels
     - 461.70 x 235.98
     - 1.96
     - 584 tracks over the reduced capacity after repair, none over the full capacity

Slice output queues
-------------------

The ``fdesc_ready`` input, whose budget leaves about a third of the period,
fanned out to all 544 bits of the frame queue. After the tree it failed
setup on ``u_frame_queue`` entries by up to 34 ps at global route. The
output queues are now a head register with a ring behind it, so a transfer
moves the head register and the read index alone. The slice bench passes
with its figures unchanged (0.993 fragments a cycle, link latency 6).

Buffer-manager gate-level bench
-------------------------------

The buffer manager's bench started comparing at the first falling clock
edge in reset. In the gate-level runs the clock starts from a random value
and may fall at time 0, so the netlist's outputs were compared before any
register had seen the reset, and every gate-level run failed at cycle 1
(``alloc_valid`` 3809 against the model's 2f86). The comparison now starts
after the fourth edge in reset, and the top's ring side after the second.
The buffer manager's bench passes on the synthesized and routed netlists.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - flow check setup (TNS)
     - flow check hold
     - whole sign-off run
     - sign-off setup
     - sign-off hold
     - power (TT)
   * - ``rts_slice``
     - +9.1 ps (0)
     - +9.6 ps
     - FAIL on ``ir`` alone, commit 93f05c1
     - +18.3 ps
     - +2.1 ps
     - 34.19 mW
   * - ``rts_bufmgr``
     - +54.8 ps (0)
     - +1.2 ps
     - PASS (28 checks), commit ac0bfc8
     - +62.0 ps
     - +0.9 ps
     - 54.96 mW
   * - ``linth_rts``
     - -207.1 ps (-5,524.2 ps)
     - +7.5 ps
     - not run
     -
     -
     -

Every level routed with 0 router violations. The slice's static drop was
1.42% on VDD and 1.33% on VSS against its 1%, at the level-1 wheel SRAM, and
its straps are being revised.

The top's flow check fails on setup::

    fail linth_rts.func.setup worst setup slack -207.1 ps, total -5524.2 ps, wires extracted

                                         Required  Actual
    Endpoint                               Delay   Delay   Slack
    ------------------------------------------------------------
    u_slice0/scan_in[9] (rts_slice)       915.66 1122.79 -207.13 (VIOLATED)
    u_crossbar.g_bank[5].u_queue.room$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R) 1108.34 1250.54 -142.19 (VIOLATED)

The worst endpoint is the entry of a slice 0 chain from ``scan_in[9]`` at
the east edge, timed in the functional mode. The paths from the slices to
the crossbar's bank queues above the buffer manager miss by up to 142.2 ps,
because the wider band and channels lengthened them. The pending list
describes the whole miss as bank-queue paths. The functional setup check
from ``scan_in`` has since been lifted at the top, with a written reason in
the constraints, and the same database then gives -142.2 ps (total
-5,064.2 ps).

Not run or not checked in this pass: the top's whole sign-off run and its
static drop, and the flat timing, SLVT share and SRAM power checks on
sign-off outputs. The partitions' clock offsets at the top are only
estimated from the clock reports (up to +13.7 ps against the 10 ps of the
specification's section Port budgets), since the flat timing check that
measures them has not run.
