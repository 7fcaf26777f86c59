Buffer manager outline
======================

The first synthesis of ``rts_bufmgr`` gave 4,198 cells with 1,021 flops and
2,797 um2 of area, of which 2,247 um2 are the eight link SRAMs. The first
estimate, in the specification's section Cell and area budget, had counted
30,000 cells. Placed in the first outline of 48 x 210 um, the cells
with their scan twins and taps took 726 um2 of 6,744 um2 of rows, a starting
utilization of 10.8% against the specification's 66%.

The two columns of four SRAMs need 134.4 um of height, and the channel
between them holds all the logic. A sweep of the outline at the macro stage
gave 66.8% at 28.62 x 142.02 um and 65.0% at 28.62 x 143.10 um, and the
outline was set to 28.62 x 142.29 um with the SRAMs stacked without gaps.
With synthesis at high effort (run 02) the count fell to 4,093 cells, and the
start stayed at 66.0%::

    utilization: cells 697 um2, macros 2247 um2, rows 1056 um2, 66.0%
    worst setup slack 76.6 ps
    worst hold slack 17.1 ps

.. list-table::
   :header-rows: 1

   * - outline (um)
     - utilization
     - placed WNS (ps)
     - placed TNS (ps)
   * - 48.06 x 210.06
     - 10.8%
     - +63.9
     - 0
   * - 28.62 x 142.29
     - 66.0%
     - +76.6
     - 0

The rows keep 359 um2 free, less than the 461 um2 of hold buffers that the
specification expects on the SRAM inputs at the fast corner. Hold has not
been repaired yet, since the flow stops at placement.
