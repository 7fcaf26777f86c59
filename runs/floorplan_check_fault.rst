Floorplan check on a damaged database
=====================================

The floorplan and scan check (``checks/floorplan.tcl``) was run once on a
database with a planted fault, to show that it fails where it should. The
input was a copy of the buffer manager's placed database
(``build/flow/rts_bufmgr/8_place.odb``) in which the link SRAM of bank 0,
the lowest of the west column, was turned from MY to R0 at the same
location. Its pins then face the west edge of the partition instead of the
bank logic beside it.

The check failed on that item alone and passed the same items on the
database as the flow left it. The lines below are from
``floorplan_check_fault.log``.

.. code-block:: text

   fail rts_bufmgr.orientation 8 SRAMs, 1 facing outwards (g_bank\[0\].u_bank.u_link_ram.u_ram is R0, not MY)
   pass rts_bufmgr.orientation 8 SRAMs, 0 facing outwards

.. list-table::
   :header-rows: 1

   * - database
     - orientation
     - other placed items
   * - copy with bank 0 turned R0
     - fail, 1 of 8 SRAMs
     - 7 pass
   * - ``8_place.odb`` of the flow
     - pass
     - 7 pass

The damaged copy was made in a scratch session that set the instance from
FIRM to PLACED, called ``setOrient R0`` and ``setLocation`` with its old
origin, set it FIRM again and wrote the copy with ``write_db``. The copy and
its session stay in the build folder and are not part of the project.

Not covered by this run: the starting utilization, which is read from the
database before global placement, and the top's channels and aspect ratio,
since the buffer manager has neither. The buffer manager was at the size of
its RTL of that time (about 4,200 cells), not the planned 30,000.

Chain trace at the routed top
-----------------------------

At the routed top the chain trace stopped on chain 72 after 361 flops,
while the scan shift simulation of the same netlist passed every chain. The
trace stopped at the scan mux of ``u_resets.u_core_reset.stage2``, a flop
with an asynchronous reset and no scan twin, whose chain enters through an
``AO22``. Repair at placement had rebuilt that gate with its pairs and pins
swapped, so the chain entered on A2 and the data on B2. The trace accepted
the chain on B1 alone. It now accepts the chain on any pin whose partner in
the pair is high in shift, where the other pair holds a net that is low in
shift, with each net's level on the ``scan_en`` tree followed through its
inverters.

.. list-table::
   :header-rows: 1

   * - database
     - chains
     - flops on chains
   * - routed top, before the change
     - fail, chain 72 stops after 361
     - 4,668 of 5,153
   * - routed top, after
     - pass, 79
     - 5,147 of 5,153 (the six off are synchronizer first stages)
   * - copy with one flop's scan input disconnected
     - fail, chain 72 stops after 378
     - 462 off
   * - copy with the rebuilt mux's enables crossed
     - fail, chain 72 stops after 361
     -
   * - placed copy with a scan mux's enables crossed
     - fail, chain 78 stops after 62 (the old trace passed it)
     -

The damaged copies were written in scratch sessions outside the project.
The rule covers the ``AO22`` that the scan swap builds. A mux that repair
rebuilds into another cell type would stop the trace and fail the check.

Chain entries
-------------

The item ``chain_entries`` holds the ground on which the top's functional
constraints lift the setup check from ``scan_in``: each chain end reaches,
through its buffers, only the scan input of its chain's first stop, and
every flop on a chain takes ``SE`` from ``scan_en``. It passes on the routed
databases of all three levels and failed on two damaged copies of the
routed slice, written in scratch sessions outside the project.

.. code-block:: text

   fail rts_slice.chain_entries 16 chain ends read only by a deselected scan input, 1 faults (scan_in[3] reaches 2 pins (_045530_/A, u_wheel.g_row\[41\].row_stored\[1\]$_SDFF_PP0_/SI))
   fail rts_slice.chain_entries 16 chain ends read only by a deselected scan input, 1 faults (u_wheel.g_row\[41\].row_stored\[1\]$_SDFF_PP0_ on chain 3 has SE off the enable)
   pass rts_slice.chain_entries 16 chain ends read only by a deselected scan input, 0 faults

Spare cells
-----------

The spare items ``spares``, ``spare_distance`` and ``spare_flops`` were
run with ``make floorplan-fault`` on the routed databases (``12_eco.odb``)
of the first build of every level with the spare stage, on release 1.1's
RTL. ``checks/floorplan_fault.tcl`` wrote six damaged copies of each
database, every fault in one cluster. On both partitions the three items
passed on the database and the expected item failed on every copy. The
lines below are from ``floorplan_check_fault.log``.

.. code-block:: text

   cluster 1_0, whose loss leaves hold14446 22.63 um from the next
   pass rts_slice.spare_distance 56695 logic cells, farthest 14.13 um from its nearest cluster (g_ctx\[3\].u_access.u_ram.u_ram_11343 from cluster 4_8), 0 beyond 15.0 um
   fail rts_slice.spare_distance 56695 logic cells, farthest 22.63 um from its nearest cluster (hold14446 from cluster 2_0), 341 beyond 15.0 um
   fail rts_slice.spares 60 clusters (52 on the grid, 8 added), 659 spare cells, 2 faults (spare_1_0_nand2 is PLACED, cluster 1_0 lacks xor2)
   fail rts_slice.spare_flops 60 spare flops, 59 of them on chains, 2 faults (spare_1_0_flop has SI undriven, spare_1_0_flop/QN: nothing on the chain reads spare_1_0_flop_qn)
   fail rts_slice.spare_flops 60 spare flops, 60 of them on chains, 1 faults (spare_1_0_flop/CLK from ICGx1_ASAP7_75t_SL clockgate$_1)

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - ``rts_bufmgr``
     - ``rts_slice``
     - other items that failed
   * - database
     - none
     - pass
     - pass
     -
   * - cluster
     - the cluster removed, its chain closed over its flop
     - ``spare_distance``, 25.58 um
     - ``spare_distance``, 22.63 um
     -
   * - cell
     - the XOR2 removed, the NAND2 left PLACED
     - ``spares``
     - ``spares``
     -
   * - flop
     - the flop taken off its chain, the chain closed over it
     - ``spare_flops``
     - ``spare_flops``
     - ``chain_flops``
   * - enable
     - ``SE`` on the cluster's tie-low net
     - ``spare_flops``
     - ``spare_flops``
     - ``chain_entries``
   * - clock
     - ``CLK`` on a clock gate's output
     - ``spare_flops``
     - ``spare_flops``
     -
   * - data
     - ``D`` on the cluster's tie-high net
     - ``spare_flops``
     - ``spare_flops``
     -

The first version of the rule on ``SE`` accepted buffers alone between
``scan_en`` and the flop, and it failed nine of the eleven spare flops of
the routed buffer manager. Repair had rebuilt the ``scan_en`` tree with
pairs of inverters, for example ``BUFx3 BUFx3 INVx6 INVx2 INVx2 INVx2
BUFx2`` from the port. The rule now passes buffers and inverters on ``SE``
and ``CLK`` when the count of inverters is even, as ``chain_entries``
already does for every flop on a chain.

The first damaged copy took out the grid cluster nearest the core's
centre. In the slice that left the farthest logic cell 14.32 um from a
cluster, within the pitch, because on a 15 um grid the neighbours of a
missing cluster stand about 15 um from its place. The distance rule
therefore catches the loss of a cluster only where that loss leaves logic
beyond the pitch, and the generator now takes out the cluster whose loss
leaves a logic cell farthest from the rest (each cell's second-nearest
cluster against its nearest).

At the top the first build's database itself failed ``spare_distance``:
the farthest logic cell of the routed top stood 100.71 um from a cluster,
and 1,471 cells lay beyond 15 um, nearly all of them buffers that placement
adds after the spare stage (run 18). With the free rows of the top covered
as logic, the routed top of run 18 passes at 12.78 um, and
``make floorplan-fault FLOORPLAN_FAULT_LEVEL=linth_rts`` then caught all
six damaged copies, the missing cluster at 24.00 um with 121 cells beyond
the pitch:

.. code-block:: text

   pass linth_rts.spare_distance 27746 logic cells, farthest 12.78 um from its nearest cluster (u_crossbar.g_bank\[0\].u_queue.entries\[4\]\[9\]$_DFFE_PP_ from cluster extra_53), 0 beyond 15.0 um
   fail linth_rts.spare_distance 27746 logic cells, farthest 24.00 um from its nearest cluster (input342 from cluster extra_57), 121 beyond 15.0 um
   cluster: caught, linth_rts.spare_distance fails

Not covered by these runs: the threshold of each cluster against the
logic around it, and the ties of the spare logic inputs other than the
flop's ``D``, which the check does not judge.
