Setup margin of the placement repair
====================================

A revised slice RTL (37,677 cells, 10,898 flops) started at 66.1% in the
outline of run 03 and missed the clock by 2.2 ps after placement, on the
``fdesc_ready`` input of run 02::

    u_frame_queue.g_slot[1].wait_stored[1]$_SDFF_PP0_/D   required 782.81  actual 785.03  -2.22
    u_frame_queue.g_slot[4].wait_stored[2]$_SDFF_PP0_/D   required 783.86  actual 785.02  -1.17

The timing repair after placement aimed at zero slack, so every path that it
mended ended just at the clock, and a small change of the netlist tipped the
worst of them over. The repair now keeps 15 ps in hand at every level. The
cost in area is under 0.1%.

.. list-table::
   :header-rows: 1

   * - level
     - WNS at 0 ps margin
     - WNS at 15 ps margin
     - hold
     - cell area (um2)
   * - ``rts_slice``
     - -2.2
     - +14.4
     - +15.9
     - 7,553
   * - ``rts_bufmgr``
     - +76.6
     - +71.8
     - +17.1
     - 771
   * - ``linth_rts``
     - +20.9
     - +47.7
     - +28.1
     - 3,930

The three levels then passed the early sign-off runs again (SIGNOFF PARTIAL,
nothing failed).
