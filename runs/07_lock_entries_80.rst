Lock-table size and the slice outline
=====================================

The sizing parameter ``LOCK_ENTRIES`` is set so that one slice comes
nearest the planned 60,000 cells. At 64 entries synthesis gave 37,677 cells
and at 80 entries 43,130 (12,580 registers). No accepted value reaches
60,000, so the parameter is 80, the top of the accepted range, and the slice
stays 28% under its estimate. Nothing was added to make up the difference.
The slice testbench passes all twelve runs at 80 entries, with 0.993
fragments a cycle and a link latency of 6 cycles.

The outline of run 03 held the larger netlist at 72.1% at the start of
placement::

    utilization: cells 8258 um2, macros 6031 um2, rows 11447 um2, 72.1%

The rows needed at 66% are 8,258 / 0.66 = 12,512 um2, about 1,060 um2 more,
so the core grew by 2.9% in each direction, on whole sites and rows. The
lock-table region and the pin stretches moved with the channel, and the top
grew by four slice widths::

    slice 97.20 x 204.66 um: cells 8262 um2, macros 6031 um2, rows 12501 um2, 66.1%
    top   435.78 x 220.86 um, 1.97:1

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - start
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cell area (um2)
   * - ``rts_slice``, 80 entries, run 03 outline
     - 94.50 x 199.26
     - 72.1%
     - +33.3
     - 0
     - +18.6
     - 8,733
   * - ``rts_slice``, 80 entries
     - 97.20 x 204.66
     - 66.1%
     - +29.6
     - 0
     - +18.4
     - 8,763
   * - ``rts_bufmgr``
     - 28.62 x 142.29
     - 66.0%
     - +71.8
     - 0
     - +17.1
     - 771
   * - ``linth_rts``
     - 435.78 x 220.86
     - not a partition
     - +47.5
     - 0
     - +29.6
     - 3,870

The first row's outline was an intermediate step of this run at 94.50 x
199.26 um, which still started above 66%. Every figure is at SS with ideal
clocks and wires estimated from placement, and rests on the SRAMs'
typical-only views, so it is an estimate.
