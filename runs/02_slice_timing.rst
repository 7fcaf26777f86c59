Slice placement timing
======================

The first placement of ``rts_slice`` (37,925 cells, 10,890 flops, synthesis
at medium effort) in the first outline of 98 x 210 um missed the clock by
101.6 ps at SS, with 62.8 ns of negative slack. The three worst groups of
paths were::

    fdesc_ready -> u_frame_queue.g_slot[1].wait_stored[2]   -101.6 ps  15 levels after a 525 ps input delay
    u_ingress.claim_desc[1] -> u_ingress.frag_ready[3]        -71.6 ps  23 levels
    u_lock.candidate_wait[62] -> u_lock.writeback_after[63]   -68.3 ps  30 levels

The wires were short (under 18 fF on every stage), so the cause was logic
depth, not placement. Two things in the flow made it worse. Synthesis mapped
to plain flops, whose setup time is below that of the scan twins swapped in
later (40 to 50 ps at SS), and its estimate left no margin for what
placement loses. Timing repair after placement was run without pin swaps.

Two trials from the same floorplan settled the fix. Repair with pin swaps
alone gave -55.2 ps. Synthesis at high effort with a late derate 5% above the
layout's, together with repair with pin swaps, gave -5.2 ps and 14.7 ps of
negative slack, for 0.6% fewer cells. Both settings were taken for every
level.

.. list-table::
   :header-rows: 1

   * - synthesis
     - repair
     - WNS (ps)
     - TNS (ps)
   * - medium effort
     - no pin swaps
     - -101.6
     - -62,757
   * - medium effort
     - pin swaps
     - -55.2
     - -17,813
   * - high effort, 5% late derate
     - pin swaps
     - -5.2
     - -14.7

The input ``fdesc_ready`` reaches the frame queue through about ten levels
of logic, although the interface manual requires every partition input to
feed registers only. It is still the worst path after the fix (run 03).
