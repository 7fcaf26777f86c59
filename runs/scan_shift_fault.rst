Scan shift on broken slice netlists
===================================

The scan shift simulation (``make scan-shift-fault``) was run on three broken
copies of the slice netlist, to show that it fails where it should. The
source was the netlist written from ``build/flow/rts_slice/8_place.odb``, and
the harness and the expected chain table were made from that netlist as the
flow left it, on which all 16 chains pass. ``tb/gate/break_chain.py`` wrote
each copy by changing the ``SI`` connection of flops picked by their place on
the traced chain, counted from ``scan_in``.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - outcome
   * - ``cut:5:400``
     - the ``SI`` pin of flop 400 of chain 5 left open
     - chain 5 fails: no known bit in 893 edges, 102 of 102 bits unknown
   * - ``swap:2:300:9:300``
     - the ``SI`` nets of flop 300 of chains 2 and 9 exchanged
     - chains 2 and 9 fail: lengths right (792 each), 42 of 102 bits wrong
       in each
   * - ``swap:3:200:11:600``
     - the ``SI`` nets of flop 200 of chain 3 and flop 600 of chain 11
       exchanged
     - chains 3 and 11 fail: chain 11 is 392 flops long instead of 792, and
       chain 3 (1,192 flops) brings no known bit in 893 edges
   * - netlist as the flow left it
     - none
     - all 16 chains pass

Each copy failed on exactly its broken chains, and the other 14 or 15
chains passed. The equal-place swap keeps both lengths, so only the
per-chain sequences find it. The lines below are from the three logs under
``build/gate/fault/``.

.. code-block:: text

   ERROR: tb/gate/scan_shift_tb.sv:87: chain 5: FAIL, 792 flops expected, no known bit in 893 edges, 0 of 102 bits wrong, 102 unknown, first fault after edge 792
   ERROR: tb/gate/scan_shift_tb.sv:87: chain 2: FAIL, 792 flops expected, first known bit after 792 edges, 42 of 102 bits wrong, 0 unknown, first fault after edge 793
   ERROR: tb/gate/scan_shift_tb.sv:87: chain 9: FAIL, 792 flops expected, first known bit after 792 edges, 42 of 102 bits wrong, 0 unknown, first fault after edge 793
   ERROR: tb/gate/scan_shift_tb.sv:87: chain 3: FAIL, 792 flops expected, no known bit in 893 edges, 0 of 102 bits wrong, 102 unknown, first fault after edge 792
   ERROR: tb/gate/scan_shift_tb.sv:87: chain 11: FAIL, 792 flops expected, first known bit after 392 edges, 57 of 102 bits wrong, 0 unknown, first fault after edge 794
   SCAN SHIFT FAIL 1 of 16 chains
   SCAN SHIFT FAIL 2 of 16 chains
   SCAN SHIFT FAIL 2 of 16 chains

The netlist trace of ``harness.py chains``, run on the cut copy and on the
unequal swap, found the same faults without simulation: an open input at
flop 400 of chain 5 with 393 flops traced, and chains 3 and 11 starting at
``scan_in[11]`` and ``scan_in[3]`` with 1,192 and 392 flops.

Each simulation took under 1 s and about 0.35 GB on four threads, and the
whole target about 10 s. Not covered by this run: a fault in the top's or the buffer
manager's netlist, a flop dropped from every chain (which the floorplan and
scan check finds), and a change of order inside one chain.
