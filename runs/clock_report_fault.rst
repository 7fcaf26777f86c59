Clock report on a bad input
===========================

``checks/clock_report.tcl`` gives each level's clock arrivals at its
registers, the registers on port paths and the memories, and fails where the
registers on port paths stand further from the registers' mean than the
sign-off bound (5% of the period or 30 ps, the larger: 42.6 ps at 0.851 ns).

It was run on the buffer manager's ``9_cts`` database of this session's
flow (wires estimated from the placement), and on a copy in which the leaf
buffer ``clkbuf_leaf_9_clk`` had been swapped for the delay cell
``HB4xp67_ASAP7_75t_R``. The copy was made in ``build/dev`` and is not kept.

.. code-block:: text

   database       registers' mean   spread     port registers from the mean   verdict
   9_cts          173.6 ps          19.6 ps    11.3 ps                         pass
   bad copy       177.0 ps          210.5 ps   195.4 ps                        fail

The first run of the copy used the routed database instead, where the new
cell's pins do not meet the routed wires: extraction stopped with
RCX-0577 and the script exited 1 without a verdict, which CI counts as a
failure.
