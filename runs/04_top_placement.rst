Top placement
=============

The top (14,370 cells, 5,153 flops at first, with the partitions' views from runs 01
and 03) was placed in a die of 418.50 x 211.68 um. The first placement missed
the clock by 46.8 ps, and every failing path ended at a chain end::

    scan_out[14] (output)          required 400.00  actual 446.76  -46.76
    u_slice0/scan_in[0] (rts_slice) required 686.96 actual 694.40   -7.43

In the functional mode the chain ends had taken the 425 ps budget of the
allocation ports, which left 74 ps to carry slice 0's chain ends from the
west end of the die to the scan pins on the east edge. The chain ends carry
no data in that mode. They now take a token 100 ps at every level, and the
shift mode keeps its 4 ns. The chain of the ``ring_clk`` registers (76) is
timed on ``ring_clk`` in both modes, which the crossings check had found
timed on ``clk`` (run 05).

The early sign-off of the top then failed ``constrained`` on 48 outputs::

    fail endpoints/func: 48 endpoints are unconstrained: alloc_buf[105], alloc_buf[106], ...

These are the three bank bits of each offered buffer, which the buffer
manager ties (port ``p`` draws from bank ``p mod 8``), so its view has no arc
for them. The top's constraints now state their values by case analysis on
the buffer manager's pins.

With new slice views the worst path became ``rst_n`` to ``alloc_valid``,
the asynchronous gate of the port band, at -13.4 ps: the pin stood at the
west end of the north band, and the reset crossed the die through 17
buffers. The pin now stands at the west end of the port band.

.. list-table::
   :header-rows: 1

   * - change
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - first placement
     - -46.8
     - -98.2
     - +24.6
   * - chain ends at a token budget
     - +24.2
     - 0
     - +24.6
   * - new slice views (lock region)
     - -13.4
     - -251.0
     - +27.2
   * - ``rst_n`` at the port band
     - +31.2
     - 0
     - +26.8
   * - revised top RTL (14,421 cells)
     - +34.2
     - 0
     - +28.0

The top's four ``clk`` chains hold 1,260 flops each, against the limit of
1,000. The interface manual fixes their number.
