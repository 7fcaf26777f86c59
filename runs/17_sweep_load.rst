Run 17: the sweep under an unlimited load at five table sizes
==============================================================

Source
------

In run 16 the framers of the slice bench's ``test=distinct_load`` case took a
buffer for every fragment as it was offered, so the backlog lay in the
port's bank. Once the backlog and the open frames held all 512 buffers of
a bank, its framer slowed, and the figures of the tick rested partly on
that.
The framers now keep the backlog in their own line and take a buffer only
when a fragment is staged for the port, at most two ahead of it (commit
e8eccdc). A bank then holds only the open frames and the fragments in the
slice, and no framer went short in any run. The source offers 0.99
fragments a cycle on distinct contexts from tick 1 until tick 5, through
the whole of tick 4's work. Before, the load stopped when that work ended.

The run prints these figures besides those of run 16:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``scan_tick_offered_frags``, ``scan_tick_accepted_frags``
     - fragments offered and accepted from tick 4 to the end of its work
   * - ``scan_tick_offered_per_cycle``, ``scan_tick_frags_per_cycle``
     - the same over the work's cycles
   * - ``interval_offered_per_cycle``, ``interval_frags_per_cycle``
     - offered and accepted a cycle from tick 4 to tick 5
   * - ``scan_tick_backlog_end``, ``interval_backlog_end``
     - fragments offered and not yet accepted, at the end of the work and
       at tick 5
   * - ``framer_short_cycles``
     - port-cycles in which a framer had a fragment to stage and no buffer

Targets
-------

``make sweep-load`` now runs both policies at 24, 32, 48, 64 and 80 entries
with tick 5 at 65,536 and 146,875 cycles (commit 132911b). A point passes
when the bench passes, tick 4's work ends within 32,768 cycles, no tick is
late or lost, no framer is short, the framers offered at least
``0.99 x work - 4`` fragments in the work, and the fragments lost in the
work (offered less accepted) are at most the tick's visits plus 10.

The 10 fragments are the pipeline's edges. The write-back frees at most one
entry a cycle, so over the work the arrivals claim the releases less the
visits, plus the entries free at its start and less those free at its end.
Up to 8 fragments accepted before the work, in the four two-entry input
buffers, are claimed in it without counting as accepted there. The last
guard stops the merge for three cycles and claims one entry, so two freed
entries may be left unclaimed when the work ends. The bound is thus
``1 + 10 / visits``, 1.005 a visit at 2,020 visits. It assumes a release
in at least 99% of the work's cycles. In the runs the walk had a release in
all but 5 of its cycles and the scan in every one.

Results
-------

All 20 points pass, from commit df19ffc. Tick 4 made 996 walk and 1,024
scan visits at every point, and its figures do not depend on the interval,
because its work ends long before tick 5.

.. list-table::
   :header-rows: 1

   * - policy
     - entries
     - tick 4's work (cycles)
     - fragments lost a visit
     - offered / accepted a cycle in the work
     - accepted a cycle to tick 5, at 65,536 / 146,875
     - backlog at the work's end
     - backlog at tick 5, at 65,536 / 146,875
     - ticks late or lost
   * - base
     - 24
     - 8,640
     - 0.951
     - 0.990 / 0.767
     - 0.969 / 0.986
     - 1,923
     - 1,356 / 541
     - 0
   * - base
     - 32
     - 8,598
     - 0.948
     - 0.990 / 0.767
     - 0.970 / 0.986
     - 1,916
     - 1,347 / 532
     - 0
   * - base
     - 48
     - 8,242
     - 0.942
     - 0.990 / 0.759
     - 0.970 / 0.987
     - 1,903
     - 1,330 / 515
     - 0
   * - base
     - 64
     - 7,452
     - 0.938
     - 0.990 / 0.736
     - 0.970 / 0.987
     - 1,895
     - 1,316 / 501
     - 0
   * - base
     - 80
     - 6,828
     - 0.933
     - 0.990 / 0.714
     - 0.970 / 0.987
     - 1,885
     - 1,298 / 483
     - 0
   * - revised
     - 24
     - 8,640
     - 0.951
     - 0.990 / 0.767
     - 0.969 / 0.986
     - 1,923
     - 1,356 / 541
     - 0
   * - revised
     - 32
     - 8,598
     - 0.948
     - 0.990 / 0.767
     - 0.970 / 0.986
     - 1,916
     - 1,347 / 532
     - 0
   * - revised
     - 48
     - 7,923
     - 0.944
     - 0.990 / 0.750
     - 0.970 / 0.987
     - 1,907
     - 1,331 / 516
     - 0
   * - revised
     - 64
     - 7,452
     - 0.938
     - 0.990 / 0.736
     - 0.970 / 0.987
     - 1,895
     - 1,316 / 501
     - 0
   * - revised
     - 80
     - 6,828
     - 0.933
     - 0.990 / 0.714
     - 0.970 / 0.987
     - 1,885
     - 1,298 / 483
     - 0

The work takes 21% to 26% of the 32,768 cycles. The two policies differ
only at 48 entries, where the load met two collisions. The arrivals lose
0.93 to 0.95 fragments a visit, below one because the source leaves 1% of
the work's releases to spare and because the work starts on a nearly empty
table. A scratch copy of the bench that counted the free entries (not kept)
gave 20 of 24 and 76 of 80 free at tick 4, and 4 and 2 at the end of the
work. Over the interval the arrivals take 0.969 to 0.970 a cycle at 65,536
cycles and 0.986 to 0.987 at the PON frame, so a scan tick at the minimum
interval leaves a backlog of about 1,300 to 1,360 fragments a slice at the
next tick, and about 480 to 540 at the PON frame.

Against run 16's source, measured with ``make sweep-load`` on commit
ad209c4 before the change, the work of tick 4 is the same, because the
backlog kept every port loaded even while the banks were empty. What
changed is the load that the framers kept up.

.. list-table::
   :header-rows: 1

   * - entries
     - tick 4's work, before / after
     - offered a cycle in the scan, before / after
     - port-cycles with an empty bank in the scan, before / after
     - backlog at the scan's end, before / after
   * - 24
     - 8,640 / 8,640
     - 0.864 / 0.990
     - 2,290 / 0
     - 1,367 / 1,924
   * - 64
     - 7,452 / 7,452
     - 0.808 / 0.990
     - 3,025 / 0
     - 1,166 / 1,896
   * - 80
     - 6,828 / 6,828
     - 0.873 / 0.990
     - 1,684 / 0
     - 1,476 / 1,886

``make sweep-load`` ended with::

   20 of 20 runs pass, 0 miss, 0 without figures

``make eco-entries`` (revised policy, 24 and 80 entries) passed all 14 runs,
``distinct_load`` at 24 entries included, which failed in run 15. Its
``distinct_load`` runs give the same figures as the 65,536-cycle points
above.

Checks of the target
--------------------

``make sweep-load-fault`` (commit df19ffc, also a CI step under the key
``rts_slice.sweep_load_fault``) gives ``checks/sweep_load.py`` edited copies
of the revised 80-entry log at 65,536 cycles. It passes only when each bad
copy is caught and the unedited copy and one whose loss sits exactly at
the bound pass. It ended with::

   clean: passes as it must, 1 of 1 runs pass, 0 miss, 0 without figures
   loss_at_bound: passes as it must, 1 of 1 runs pass, 0 miss, 0 without figures
   loss_over_bound: caught, miss: revised at 80 entries, ticks 65536 cycles apart, loss 1.0054 a visit against 1.0050
   work_over_limit: caught, miss: revised at 80 entries, ticks 65536 cycles apart, work 32769 cycles, offered 6760 in 32769 cycles
   work_not_ended: caught, miss: revised at 80 entries, ticks 65536 cycles apart, work not ended
   offer_short: caught, miss: revised at 80 entries, ticks 65536 cycles apart, offered 6754 in 6828 cycles
   framers_short: caught, miss: revised at 80 entries, ticks 65536 cycles apart, framers short of buffers in 1 port-cycles
   tick_late: caught, miss: revised at 80 entries, ticks 65536 cycles apart, 1 late
   tick_lost: caught, miss: revised at 80 entries, ticks 65536 cycles apart, 1 lost
   figure_missing: caught, no figures: build/flow/sweep_load/fault/figure_missing/revised/80/65536.log: no FIGURE interval_backlog_end
   bench_failed: caught, miss: revised at 80 entries, ticks 65536 cycles apart, bench failed

Run times
---------

The 20 runs took 41 s with ``make -j8 GATE_THREADS=2 sweep-load`` on a
shared machine, and ``make -j2 GATE_THREADS=2 eco-entries`` took 14 s. The
load now lasts to tick 5, so the sign-off bench's ``sweep_rate,distinct_load``
run in Verilator grew from 1.7 s to 7.1 s, and the slice bench's twelve
runs from 12.2 s to 17.6 s together, within the 40 s that sign-off allows.
``signoff run`` with ``--only design,bench`` passed on ``rts_slice`` and
``rts_slice_eco``, and Verilator gave the same figures as make's simulator
at 80 entries and 65,536 cycles.

Results on the RTL as built
---------------------------

The table above comes from a first version of the change, in which the
guard's stop masked the merge's eligibility and the held key changed the
write-back pick's mask in the same cycle. The RTL as built keeps the
eligibility and stops picks at the claim register, and loads the round-robin
mask with the held key's wait mask at the next write-back (commit f2f7667,
chosen to keep the layout change small). ``make sweep-load`` on commit
3f6b5bc gave 20 of 20 points passed:

.. list-table::
   :header-rows: 1

   * - entries
     - tick 4's work, base / revised (cycles)
     - lost a visit, base / revised
     - accepted a cycle in the work
     - accepted a cycle to tick 5, at 65,536 / 146,875
     - backlog at tick 5, at 65,536 / 146,875
   * - 24
     - 8,673 / 8,685
     - 0.951 / 0.952
     - 0.769
     - 0.969 / 0.986
     - 1,353 / 538
   * - 32
     - 8,548 / 8,536
     - 0.947 / 0.949
     - 0.766
     - 0.970 / 0.986
     - 1,342 / 527
   * - 48
     - 8,253 / 8,392
     - 0.941 / 0.941
     - 0.760 / 0.763
     - 0.970 / 0.987
     - 1,328 / 513
   * - 64
     - 7,857 / 7,939
     - 0.937 / 0.936
     - 0.749 / 0.752
     - 0.970 / 0.987
     - 1,315 / 500
   * - 80
     - 7,494 / 7,494
     - 0.930 / 0.930
     - 0.739
     - 0.970 / 0.987
     - 1,299 / 484

No tick was late or lost, no framer was short, and the framers offered
0.990 a cycle at every point. Backlogs are the base policy's, and the
revised ones differ by at most 5 fragments.

Not run
-------

The case ran on RTL only. Mutants, coverage and the rest of sign-off were
not run. The 20 points were not run in Verilator, and no other seed was
tried. Tick 5's own scan is not judged, because the load stops two cycles
after tick 5. The bench's tick 4 starts on a nearly empty table, so a scan
tick that meets a full table and a standing backlog, the case that the
allowance of 10 fragments is derived for, was not produced. The
tables above judge tick 4 only, a four-list walk and a scan; a tick with
a level-1 cascade is measured by ``make cascade-load``.

Commands
--------

From the repository's root::

   make -j8 sweep-load
   make sweep-load-fault
   make eco-entries
