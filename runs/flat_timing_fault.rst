Checks across the levels on the placed design
=============================================

The flat timing, SLVT and SRAM power checks (``checks/targets.mk``) were run
for the first time on the placed design. No level was routed, so no
sign-off run had written final netlists, parasitics or power tables. The
timing and SLVT checks therefore read the netlists of each level's
``8_place`` database (``FLAT_STAGE=8_place``), and the timing check ran
without parasitics and with ideal clocks. Every timing figure below is an
estimate. The top was placed against older views of the partitions than
the partition databases read here. The Makefile did not include the file
yet, so make was given it on its command line.

Each check was then fed one bad input and had to fail. The bad inputs were
made in ``build/flat/cases`` and are not kept.

Flat timing
-----------

On the placed netlists every path group had paths, and every path left to
the clocks' own groups crossed a boundary. The SS setup and hold and the
lock tables' claim loops were met. At FF, hold missed by up to 11 ps on
paths into SRAM pins, which the clock tree stage repairs. The clock offsets
were not measured because the clocks were ideal, and the check failed on
them, as it must.

.. code-block:: text

   group               setup WNS  setup TNS   hold WNS   hold TNS     (SS)
   chip                     74.9        0.0       24.6        0.0
   u_slice0 u_lock         154.8        0.0       30.9        0.0
   fail flat.SS.offset.u_slice0 not measured, because the clocks are ideal
   fail flat.FF.hold.u_slice0 worst -10.8 ps, total -177.3 ps, from
     u_slice0/u_wheel.unit_word[31]$_DFF_P_/QN to u_slice0/u_wheel.u_wheel0.u_ram/wd_in[31]

A run that asked for parasitics before any sign-off run had written them
stopped at its inputs with exit 1:

.. code-block:: text

   fail flat.SS.inputs missing build/signoff/linth_rts/parasitics/SS.spef,
     build/signoff/rts_slice/parasitics/SS.spef, build/signoff/rts_bufmgr/parasitics/SS.spef

A copy of the top's functional constraints with a false path from ``clk``
to ``clk`` emptied every group but the top's, and each empty group failed
(``fail flat.SS.setup.u_slice0 no setup path``, likewise for hold, the
crossing group and the four claim loops).

Reading parasitics by instance was tried with placement estimates written
by the router tool for each level's database. The check read the top's
file and one file for each of the five instances. It failed on the clock
nets, which the estimates leave out (4,152 drivers of loaded nets without
parasitics), as it should. With these estimates the chip's SS setup slack
was -7.8 ps, on a path from ``u_slice3/u_link_queue.head_data[9]`` to
``u_crossbar.g_bank[5].u_queue.room`` across the slice boundary. Inside the
slices it was +35.5 ps and in the claim loops +35.5 ps. A first try with
estimates of older databases left 10,916 drivers without parasitics and
showed a slack of -300 ps, so a file from another layout fails the check.

SLVT share
----------

.. list-table::
   :header-rows: 1

   * - netlists
     - slice
     - buffer manager
     - top
     - chip
     - result
   * - placed
     - 7.41%
     - 4.69%
     - 3.15%
     - 6.97% of 231,005 cells
     - pass
   * - buffer manager with every RVT cell renamed SLVT
     - 7.41%
     - 90.45%
     - 3.15%
     - 8.91%
     - ``rts_bufmgr.slvt`` fails

The chip counts each partition once for each instance that the top's
netlist holds (four slices, one buffer manager). The netlists hold no taps
or fill, so the shares are a little higher than those of the placed cells.

SRAM power
----------

The sign-off power check could not give its instance table on the placed
design. ``signoff run signoff/rts_bufmgr.toml --only power`` stopped with
``extraction found no routed net``. The SRAM power check was therefore run
on tables made in the power check's own column layout (``instance``,
``cell``, ``internal_w``, ``switching_w``, ``leakage_w``, ``total_w``),
with every SRAM at the figure of its views in the specification, section
Power (3.16 mW a clock pin).

.. list-table::
   :header-rows: 1

   * - table
     - slice
     - buffer manager
     - chip
     - result
   * - every SRAM at its views' figure
     - 18.96 mW against 15.0 mW
     - 50.56 mW against 12.0 mW
     - 126.40 mW against 72.0 mW
     - pass
   * - one ``fakeram7_64x21`` of the slice at 1.0 mW
     - 16.80 mW, one SRAM below 1.5 mW
     - 50.56 mW
     - 117.76 mW, one SRAM below
     - ``rts_slice.sram_power`` and ``chip.sram_power`` fail
   * - a table whose last column is named ``power_w``
     -
     -
     -
     - ``chip.sram_power`` fails, no column ``total_w``

Not checked
-----------

No check has run on routed layouts, extracted parasitics, propagated clocks
through a built tree at the top, or a real power table. The clock offsets
and the crossing paths, which the review row on partition budgets and
clock offsets asks for, are therefore still unmeasured.
