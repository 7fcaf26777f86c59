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
