Run 16: the sweep under a load on distinct contexts at three table sizes
========================================================================

Method
------

Run 15 measured the slice bench's ``test=distinct_load`` case at 24 and 80
lock-table entries with tick 5 at the minimum interval of 65,536 cycles.
This run adds 64 entries and the PON frame of 146,875 cycles, on the
released RTL of both policies, and breaks the sweep's work down from the
reference model. The bench gained two plusargs for it (commit 8d4f396).
``+load_tick_cycles=N`` puts tick 5 ``N`` cycles after tick 4 (65,536
without it), and ``+visit_report`` prints the breakdown. A run without them
is unchanged, and the default case still gives 51,736 cycles in Verilator
and 60,466 in make's simulator, as in run 15.

``make sweep-load`` runs the twelve cases in make's simulator on copies of
the RTL, the model and the bench with the parameter's default changed, the
revised ones from ``make eco-rtl``, and prints the tables below. Tick 4 has
996 walk visits and 1,024 scan visits to make. Its work is counted from its
``tick_valid`` to the first idle cycle of the sweep controller.

A visit's cycles run from the cycle after the sweep's previous claim in the
same phase to its own claim. A visit waits when its candidate was loaded and
made no claim in at least one of those cycles, and each such cycle is put
down to the first of these holds:

.. list-table::
   :header-rows: 1

   * - hold
     - the candidate makes no claim because
   * - cursor
     - the candidate is empty, as when a walk cursor waits for its link
   * - no entry
     - the sweep has no free entry and the starvation guard is off
   * - guard
     - the sweep has no free entry and the guard is on
   * - write-back
     - the candidate's key is in an entry that must first be written back
   * - queue
     - the splice or push queue is at its limit
   * - port
     - the arrival claims another context of the same port, or a collision

Results
-------

The minimum interval of 65,536 cycles held at 64 and 80 entries under both
policies, with at most 61,187 cycles of work in make's simulator. At 24
entries it did not, as in run 15, and tick 5 was lost. At 24 entries even
the PON interval was missed in make's simulator: the work of tick 4 took
151,343 (base) and 156,412 (revised) cycles, so tick 5 arrived before it had
ended, although no tick was lost.

.. list-table::
   :header-rows: 1

   * - policy
     - entries
     - tick interval (cycles)
     - tick 4's work (cycles)
     - walk visits
     - scan visits
     - cycles per scan visit
     - ticks late
     - ticks lost
     - fragments a cycle in tick 4
     - verdict
   * - base
     - 24
     - 65,536
     - not ended after 131,379
     - 996
     - 841
     - 95.3
     - 2
     - 1
     -
     - miss
   * - base
     - 24
     - 146,875
     - 151,343
     - 996
     - 1,024
     - 97.8
     - 1
     - 0
     - 0.987
     - miss
   * - base
     - 64
     - 65,536
     - 56,929
     - 996
     - 1,024
     - 33.8
     - 0
     - 0
     - 0.965
     - pass
   * - base
     - 64
     - 146,875
     - 56,929
     - 996
     - 1,024
     - 33.8
     - 0
     - 0
     - 0.965
     - pass
   * - base
     - 80
     - 65,536
     - 60,466
     - 996
     - 1,024
     - 38.1
     - 0
     - 0
     - 0.968
     - pass
   * - base
     - 80
     - 146,875
     - 60,466
     - 996
     - 1,024
     - 38.1
     - 0
     - 0
     - 0.968
     - pass
   * - revised
     - 24
     - 65,536
     - not ended after 131,379
     - 996
     - 786
     - 102.0
     - 2
     - 1
     -
     - miss
   * - revised
     - 24
     - 146,875
     - 156,412
     - 996
     - 1,024
     - 102.7
     - 1
     - 0
     - 0.987
     - miss
   * - revised
     - 64
     - 65,536
     - 61,187
     - 996
     - 1,024
     - 40.3
     - 0
     - 0
     - 0.968
     - pass
   * - revised
     - 64
     - 146,875
     - 61,187
     - 996
     - 1,024
     - 40.3
     - 0
     - 0
     - 0.968
     - pass
   * - revised
     - 80
     - 65,536
     - 56,137
     - 996
     - 1,024
     - 29.7
     - 0
     - 0
     - 0.965
     - pass
   * - revised
     - 80
     - 146,875
     - 56,137
     - 996
     - 1,024
     - 29.7
     - 0
     - 0
     - 0.965
     - pass

Ticks late counts the ticks that arrived before the work of the tick before
had ended, and ticks lost those that replaced a pending tick. Cycles per scan
visit are the scan's cycles over its visits, which at 24 entries and 65,536
cycles stop when the load stopped. Where tick 4's work ends before tick 5,
the interval changes nothing, and both runs give the same figures.

The same cases were also built in Verilator as sign-off builds the bench,
each run alone. They give other figures, because the queue manager returns
chains after random delays and the two simulators draw different numbers:

.. list-table::
   :header-rows: 1

   * - policy
     - entries
     - tick 4's work, tick 5 at 65,536 (cycles)
     - tick 4's work, tick 5 at 146,875 (cycles)
     - cycles per scan visit, tick 5 at 146,875
   * - base
     - 24
     - not ended, 1 tick lost
     - 139,544, pass
     - 85.9
   * - base
     - 64
     - 59,739
     - 59,739
     - 34.1
   * - base
     - 80
     - 63,642
     - 63,642
     - 40.2
   * - revised
     - 24
     - not ended, 1 tick lost
     - 139,544, pass
     - 85.9
   * - revised
     - 64
     - 58,162
     - 58,162
     - 32.5
   * - revised
     - 80
     - 58,463
     - 58,463
     - 33.7

The two policies ran alike at 24 entries in Verilator, because that run met
no collision. The largest work seen at 64 and 80 entries is thus 63,642
cycles (base, 80 entries, Verilator), 97% of the minimum interval. At 24
entries the work of the scan tick lies between 139,544 and 156,412 cycles,
from 5% below the PON frame to 6.5% above it, so that size holds neither
interval with any margin.

Visits by kind
--------------

The walk and the scan both spend almost all of their time in visits that
wait. A visit that does not wait takes one cycle, because the four lists or
scan cursors are interleaved. The table gives visits and the mean cycles of
each, from the runs with tick 5 at 65,536 cycles, and at 24 entries from the
runs at 146,875 cycles, in which the scan ends.

.. list-table::
   :header-rows: 1

   * - policy
     - entries
     - walk, no wait
     - walk with a push, no wait
     - walk, waits
     - scan, no wait
     - scan, waits
   * - base
     - 24
     - 8, 1.0
     - 34, 1.0
     - 954, 53.7
     - 34, 1.0
     - 990, 101.1
   * - base
     - 64
     - 74, 1.0
     - 141, 1.0
     - 781, 28.2
     - 271, 1.0
     - 753, 45.6
   * - base
     - 80
     - 112, 1.0
     - 165, 1.0
     - 719, 29.4
     - 358, 1.0
     - 666, 58.1
   * - revised
     - 24
     - 8, 1.0
     - 34, 1.0
     - 954, 53.7
     - 29, 1.0
     - 995, 105.7
   * - revised
     - 64
     - 71, 1.0
     - 143, 1.0
     - 782, 25.2
     - 256, 1.0
     - 768, 53.3
   * - revised
     - 80
     - 89, 1.0
     - 169, 1.0
     - 738, 34.4
     - 412, 1.0
     - 612, 49.1

The holds of the visits that wait, as shares of their cycles, from the same
runs. The cursor and queue holds took at most one cycle in any case.

.. list-table::
   :header-rows: 1

   * - policy
     - entries
     - phase
     - no entry
     - guard
     - write-back
     - port
     - claim cycle
   * - base
     - 24
     - walk
     - 2.5%
     - 94.6%
     - 0.6%
     - 0.4%
     - 1.9%
   * - base
     - 24
     - scan
     - 1.3%
     - 97.1%
     - 0.4%
     - 0.2%
     - 1.0%
   * - base
     - 64
     - walk
     - 2.3%
     - 86.7%
     - 6.6%
     - 0.9%
     - 3.5%
   * - base
     - 64
     - scan
     - 1.0%
     - 90.8%
     - 5.4%
     - 0.6%
     - 2.2%
   * - base
     - 80
     - walk
     - 1.7%
     - 86.4%
     - 7.6%
     - 0.8%
     - 3.4%
   * - base
     - 80
     - scan
     - 0.6%
     - 88.8%
     - 8.4%
     - 0.5%
     - 1.7%
   * - revised
     - 24
     - walk
     - 2.5%
     - 94.6%
     - 0.6%
     - 0.4%
     - 1.9%
   * - revised
     - 24
     - scan
     - 1.2%
     - 97.3%
     - 0.3%
     - 0.2%
     - 0.9%
   * - revised
     - 64
     - walk
     - 2.5%
     - 85.6%
     - 6.9%
     - 1.0%
     - 4.0%
   * - revised
     - 64
     - scan
     - 1.2%
     - 91.6%
     - 4.9%
     - 0.5%
     - 1.9%
   * - revised
     - 80
     - walk
     - 1.5%
     - 88.4%
     - 6.4%
     - 0.7%
     - 2.9%
   * - revised
     - 80
     - scan
     - 0.9%
     - 87.3%
     - 9.2%
     - 0.5%
     - 2.0%

The four cycles of a single list and the three of a push, on which the
slice chapter's bound of 32 cycles a visit rests, never held a visit back.
The waiting visits are held back by the lack of a free entry while the guard
is on. The share of the write-back, in which the candidate's key sits in an
arrival's entry, grows with the table, from under 1% at 24 entries to 5% to
9% at 64 and 80.

What holds the sweep back
-------------------------

The write-back engine released an entry in every cycle of the walk and the
scan, and the arrivals never lacked a free entry (at most one cycle in a
case). One write-back a cycle bounds the claims of both lanes together at
one a cycle, and the arrival takes the entry that a write-back frees
whenever the merge took a port in the cycle before. The sweep therefore
claims in the cycles in which the merge takes none, and these cycles came
about once for each visit: 769 to 1,004 in each walk and scan of 786 to
1,024 visits. The guard does not change this. It holds the candidate's port out,
but the other three ports, at 0.74 fragments a cycle, keep claiming every
freed entry until their input buffers run empty at the same time. In 440 to
970 of those cycles no port but the guarded one and the one just taken had a
descriptor,
and in 22 to 507 a port waited for an entry that the sweep held.

A waiting visit thus lasts until such a cycle comes, which is about
``1 / (1 - r)`` cycles when the framers offer ``r`` fragments a cycle. The
runs show this. At 24 entries the framers offered 0.986 to 0.989 fragments a
cycle during the tick and a scan visit took 95 to 103 cycles. At 64 and 80
entries they offered 0.966 to 0.976 and a scan visit took 30 to 40 cycles.

Why the larger tables leave more cycles without a claim
-------------------------------------------------------

The merge took no port in 2.3% to 3.1% of the scan's cycles at 64 and 80
entries and in about 1.0% at 24. Two effects in the runs go with the larger
table, and the runs do not separate them.

- Each claim holds its entry until the write-back engine, which takes one
  entry a cycle in order of entry number, reaches it. With about one claim
  a cycle an entry is held for as many cycles as there are valid entries, on
  average 22, 61.7 and 77.4 at 24, 64 and 80 entries. A port that meets a
  context that the sweep holds waits up to that long out of the merge. This
  left the merge without a port in 276 to 507 cycles of the scan at 64 and
  80 entries and in 34 to 44 at 24.
- The framers ran short of buffers. Each port's framer holds its backlog
  and its open frames, about half of its 248 contexts, in its bank of 512
  buffers. At 64 and 80 entries the backlog reached 301 to 477 fragments in
  the walk, and a bank was empty in 2,848 to 3,066 port-cycles of the scan,
  against 264 at 24 entries. A framer without a buffer sends nothing, so the
  load fell to 0.966 to 0.976 fragments a cycle during the tick, against
  0.986 to 0.989 at 24.

The second effect comes from the bench's buffer supply rather than from the
slice, so the figures at 64 and 80 entries rest partly on the framers
slowing down. A source that kept up 0.99 fragments a cycle would leave the
sweep fewer cycles. That case was not run.

Checks of the target
--------------------

``make sweep-load`` fails when a run cannot run or its figures are missing,
and lists each late or lost tick as a miss, which also fails it. It ended
with::

   miss: base at 24 entries, ticks 65536 cycles apart, work not ended, 1 lost, 2 late
   miss: base at 24 entries, ticks 146875 cycles apart, 1 late
   miss: revised at 24 entries, ticks 65536 cycles apart, work not ended, 1 lost, 2 late
   miss: revised at 24 entries, ticks 146875 cycles apart, 1 late
   8 of 12 runs pass, 4 miss, 0 without figures
   make: *** [eco/eco.mk:95: sweep-load] Error 1

Its parsing was tried once on bad input. A copy of the base log at 80
entries without its ``FIGURE scan_tick_work_cycles`` line, given to
``checks/sweep_load.py`` beside a good log, gave exit 1 and::

   no figures: build/bad/base/80/65536.log: no FIGURE scan_tick_work_cycles
   1 of 2 runs pass, 0 miss, 1 without figures

The same log under the name of the 146,875-cycle run was refused because its
``LOAD`` line gives 65,536 cycles, and a log without its ``BENCH`` line was
refused as well. A run that could not start, with the clock-gate model
named as a missing file, stopped the target with ``the run did not end``.

Commands
--------

From the repository's root::

   make eco-rtl
   make sweep-load

The twelve runs took 72 seconds one after another. The Verilator runs used
the source copies of ``build/flow/sweep_load/POLICY/ENTRIES/src``, built as
run 15 gives, with ``-DREVISED_POLICY`` for the revised policy, and::

   Vrts_slice_tb +test=distinct_load +period_ns=0.851 +load_tick_cycles=N +visit_report

Not run
-------

No size between 24 and 64 entries was run, so the smallest size at which
either interval holds is not known. The case ran on RTL only, not on a
netlist, and sign-off was not run. The framers were not changed to keep up
their load when their banks run dry. The bench's ``+seed`` did not change
the figures of make's simulator (seeds 2 to 5 at 64 and 80 entries gave the
figures above), so the spread between random draws comes only from the two
simulators.
