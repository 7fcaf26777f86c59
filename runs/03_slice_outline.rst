Slice outline and lock-table region
===================================

With the synthesis settings of run 02, the slice had 37,289 cells and
10,896 flops. In the first outline of 98 x 210 um its cells took 54%
of the rows. The macro stage was run on nine outlines around the target::

    90.72 x 194.40   69.4%        92.88 x 194.40   66.7%
    91.80 x 195.48   67.4%        92.88 x 195.48   66.1%
    91.80 x 196.56   66.8%        92.88 x 196.56   65.5%

The outline was set to 92.88 x 195.48 um, which keeps the die near 2:1, and
the first placement in it met the clock with 27.4 ps to spare::

    utilization: cells 7115 um2, macros 6031 um2, rows 10779 um2, 66.0%
    worst setup slack 27.4 ps

In that placement the lock table's registers lay at the south end, from 7 to
41 um, beside the ingress merge. The key array belongs at the centre of the
slice, between the context SRAMs' pins and the sweep, so a region from 80 to
115 um now holds the 1,476 registers of ``u_lock``, with other cells free to
enter it. The worst path is still the ``fdesc_ready`` input (run 02), and
the region costs 25 ps on it::

    fdesc_ready -> u_frame_queue.out_valid$_SDFF_PP0_/D   slack 2.6 ps
    u_control.scan_left[12]$_SDFF_PP0_/D                  slack 13.3 ps (worst between registers)

.. list-table::
   :header-rows: 1

   * - outline (um)
     - lock region
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - 98.06 x 210.06
     - none
     - 54.0%
     - -5.2
     - -14.7
     - +14.6
   * - 92.88 x 195.48
     - none
     - 66.0%
     - +27.4
     - 0
     - +19.3
   * - 92.88 x 195.48
     - 80 to 115 um
     - 66.0%
     - +2.6
     - 0
     - +19.0

The sweep of ``LOCK_ENTRIES`` stopped at one trial: at 80 the slice had
44,042 cells and 12,610 flops, so the default of 64 stays and the outline
follows it.
