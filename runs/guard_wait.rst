The starvation guard after 4 cycles of waiting
==============================================

Cause
-----

The slice chapter's bound on a tick's work with the guard of 8 cycles is
1,024 x 21 + 1,024 x 18 + 100 = 40,036 cycles, above the 32,768 that
release 1.1 aims at (review row R37). Release 1.2 sets the guard after 4
cycles of waiting as a metal-only change, and the chapter derives
31,844 cycles for it. A shorter guard also fires for waits of 4 to 7
cycles, and each stop costs the arrivals merge cycles where entries do not
bind (review row R38). These runs try the change on copies of the RTL and
the reference model before any layout work.

Change
------

``eco/guard_wait.patch`` changes the compare that sets the guard from a
wait count of 7 to 3 in ``sweep_control`` and in the reference model. The
counter still stops at 7. ``make guard-rtl`` applies it to a copy of the RTL
(``build/flow/guard``) and to a copy of the revised RTL
(``build/flow/guard_eco``), each with a copy of the model beside it, with
no fuzz or offset. The reference model now counts guard firings and the
merge cycles lost to a guard's stop and hold-out, and the load cases check
every stop against the chapter's limit.

Runs
----

All runs are from commit 4d72396, with at most five simulations at once on
two threads each:
``make -k -j5 GATE_THREADS=2 guard-held-key guard-throughput guard-entries
guard-cost guard-sweep-load guard-cascade-load guard-top guard-bench
guard-bench-before sweep-load cascade-load``. The spin's ``distinct_load``
and ``latency`` cases at 24 and 80 entries were made by their logs under
``build/flow/guard_trials/before`` from commit 14c3553, whose bench differs
only by the count of guards fired at a release. The pipeline model's
``guard4`` runs came from one ``make`` of their 12 logs.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - guard of 8 (spin)
     - guard of 4
   * - fragments a cycle, sustained workload, 24 / 80 entries
     - ``guard-throughput``, ``guard-cost``
     - 0.9930 / 0.9930
     - 0.9922 / 0.9930
   * - link-write latency (cycles)
     - ``guard-throughput``
     - 6
     - 6
   * - eco-entries set, both policies, 24 and 80 entries
     - ``guard-entries``
     - not run here
     - 28 of 28 pass
   * - tick 4's work (cycles), 20 points
     - ``guard-sweep-load``
     - 7,494 to 8,685
     - 5,188 to 5,987
   * - fragments lost a tick-4 visit
     - ``guard-sweep-load``
     - 0.930 to 0.952
     - 0.942 to 0.965
   * - tick 512's work (cycles), 4 points
     - ``guard-cascade-load``
     - 9,541 to 11,926
     - 8,297 to 9,500
   * - top bench, fragments a cycle, base / revised
     - ``guard-top``
     - 4.0000 / 4.0000
     - 4.0000 / 4.0000
   * - longest guard stop in ``distinct_load``, 24 and 80 entries (cycles)
     - ``guard-entries``
     - 7, limit 10
     - 7, limit 13
   * - merge cycles lost to guards, takeover tick, 24 / 80 entries
     - ``guard-cost``
     - 20 / 13 (base), 21 / 13 (revised)
     - 35 / 27 (base), 35 / 31 (revised)

Every sweep-load and cascade-load point passes its targets with no tick late
or lost, and the framers never ran short. The check's summaries:

.. code-block:: text

   20 of 20 runs pass, 0 miss, 0 without figures
   4 of 4 runs pass, 0 miss, 0 without figures

The pipeline model bounds the candidate's wait at 9 cycles in the ports
runs and 10 in the contexts and load runs under both policies, and each run
one cycle lower fails:

.. code-block:: text

   model slice_base_guard4_ports: pass, 1927487 states, 11486201 rules fired in 109s.
   model slice_base_guard4_ports_short: fails as expected, 179889 states, 752000 rules fired in 6s.
   model slice_revised_guard4_load: pass, 1410362 states, 3847284 rules fired in 52s.

The counterexample of the short runs is the case ``guard_held_key``. It
passes on the spin's RTL and on the copies, both policies, 24 and 80
entries:

.. code-block:: text

   round 0: guard fired after 4 cycles, stop of 6 cycles
   round 1: guard fired after 4 cycles, stop of 6 cycles

The check of the stop's length failed, as it must, on an edited copy of the
bench that added stops of 14 cycles after a guard of 4 and 11 after a guard
of 8, and passed the one of 13 after a guard of 4. ``guard_held_key``
failed, as it must, on an edited copy whose stream left 5 cycles between
fragments, so that no fragment met the firing cycle.

Both benches' whole lists, as the design descriptions give them, pass on
the spin's RTL under both policies (47 runs, ``guard-bench-before``), which
shows that the figures added to the bench change no verdict.

Directed cases on the copies
----------------------------

With the bench as the runs above had it, 44 of the 47 runs of the benches'
lists passed on the copies with the guard of 4 (``guard-bench``). The three
that failed had stimulus timed for the guard of 8:
``test=starve,guard_takeover`` under both policies and
``test=timeout_one,yield_held_slot`` under the revised one.

``guard_takeover`` times its walk so that the armed guard's entry is
released in a firing cycle of the next port-0 candidate. In the walk's pairs
of contexts the next port-0 candidate is loaded 8 cycles after the armed
claim and the entry is released 15 cycles after it, the candidate's eighth
waiting cycle. A guard of 4 fires in the fourth, 4 cycles before the
release. An edited copy tried all 255 patterns of refiles over pairs of
contexts, and none gave the event with the guard of 4. Groups of three
contexts with six refiles (ports 0 and 1 twice, then ports 1 and 3) load the
next port-0 candidate 13 cycles after the claim and release the entry 16
cycles after it, in the fourth waiting cycle. The walk now has 32 contexts
in such groups ahead of 16 in the old pairs, so the same case and plusargs
meet either guard. The case still runs 22,658 cycles, which the tick period
sets.

.. code-block:: text

   guard takeovers at a release: 8, 8 with a descriptor held out
   BENCH PASS

``yield_held_slot`` still failed in these runs. The yielded candidate waits
5 cycles for the arrival's entry (the collision's cycle, the arrival's two
pipeline cycles, the write-back's pick and the release). A guard of 8 never
fires there, but a guard of 4 fires at every yield. The guard stops the merge
until the candidate's claim and then holds port 0 out until the candidate's
entry is released, and that release waits for the push into the held slot.
The first fragment must be on port 0 to be filed in the same list. A trace of
an edited copy, with edges counted from the collision's, showed the guard set
at +3, the sweep's claim at +4, the held push at +9 and the guard cleared at
+11. The first fragment was claimed at +13 for every offset from -2 to +4,
and offsets of -3 and -4 put its filing 3 and 5 cycles ahead of the push. No
offset can reach the push's cycle while the guard holds the port. The
pipeline model's ``guard4`` runs still reach this cover at their size.

.. code-block:: text

   held push 9 cycles after the collision
   BENCH FAIL cycle 20452: no round put the held push and a filing in one cycle

Runs from commit 661e3d9: ``make -k -j6 GATE_THREADS=2 guard-bench-before
guard-bench``, and the slice lists of the sign-off descriptions of the
changed slices, run one line at a time on the copies at the design's 80
entries, at most six at once on two threads each. The two directed cases
ran alone at 24 and 80 entries.

.. list-table::
   :header-rows: 1

   * - run
     - guard of 8 (spin)
     - guard of 4, before
     - guard of 4, after
   * - ``test=starve,guard_takeover``, base, takeovers at a release
     - 14, now 7, pass
     - 0, fail
     - 8, pass
   * - ``test=starve,guard_takeover``, revised, takeovers at a release
     - 14, now 7, pass
     - 0, fail
     - 8, pass
   * - ``test=timeout_one,yield_held_slot``, revised
     - pass
     - fail
     - fail
   * - ``guard-bench-before``, 47 runs
     - 47 pass
     -
     -
   * - ``guard-bench``, 47 runs
     -
     - 44 pass
     - 46 pass
   * - slice list, base / revised, simulator time of 12 runs (s)
     - 28.5 / 31.0
     -
     - 30.2 / 33.4

The times are wall time of compile and run under a shared load, within the
40 s that sign-off allows a list. Each list ran in the simulator only, and
sign-off's own bench check was not run on the copies.

The held push and a filing under the guard of 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A guard of another port that takes over between the sweep's claim and the
push frees port 0, but a takeover alone comes too late. The next candidate is
loaded after the claim at +4, so its guard is set at +9 at the earliest, and
its stop lasts through its claim. The push must therefore come later as well.
Only the sweep fills the push queue, so the round now walks refiles ahead of
the yielded context. Seven contexts in slot T are reopened with deadline
T + 2 in tick T - 1, under a timeout of 3, and the walk of tick T refiles them
through the wheel word, 3 cycles each. The port 1 context walked next is held
by two arrivals, at +3 and +6, so that its candidate waits 4 cycles and its
guard takes over. A marker on port 3 in slot T - 1 ends the walk of tick T - 1
on port 3, so the walk of slot T starts at port 0 in every round. Without it
the first trial started at another list after the previous round's scans, and
the collision missed. The lowered timeout starts a scan at the end of the
next ticks, so the rounds run on ticks 1,200 cycles apart. Round 0 now
measures the yielded context's claim, and round 1 the push.

Trials on edited copies of the bench at 80 entries, with the guard of 4, gave
these cycles from the collision:

.. list-table::
   :header-rows: 1

   * - stimulus
     - held push
     - earliest filing on port 0
     - takeover
   * - no refiles (runs above)
     - +9
     - +15
     - none
   * - six refiles, one arrival on the port 1 context
     - +14
     - +20
     - none, the candidate waited 3 cycles
   * - six refiles, two arrivals
     - +14
     - +16
     - guard of port 1 set at +9
   * - seven refiles, two arrivals
     - +17
     - +17, met in round 2
     - guard of port 1 set at +9

In the committed case the guard of port 1 is set at +9, its candidate claims
at +11 and the guard is cleared at +16. The first fragment on port 0 files at
+17 in the push's cycle. The same plusargs meet the event under both guards,
in round 2 at 24 and 80 entries. The case now runs 38,190 cycles against
23,790 before.

.. code-block:: text

   context 80 claimed 17 cycles after the tick
   held push 17 cycles after the collision
   held push and filing in one cycle, round 2
   BENCH PASS

Runs from commit f36dc69, at most four simulations at once on two threads
each, under a load average of 11 to 15 from other work. The case ran alone as
``+test=timeout_one,yield_held_slot``, with the files and options of
``guard_run``, on the copies under ``build/flow/guard_trials``. The lists are
the ``guard-bench`` and ``guard-bench-before`` logs of the revised slice,
whose plusargs equal those of the changed revised slice's sign-off
description (12 runs each): ``make -j4 GATE_THREADS=2`` on those 24 logs.

.. list-table::
   :header-rows: 1

   * - run
     - guard of 8, rtl/ revised
     - guard of 4, patched revised copy
   * - ``test=timeout_one,yield_held_slot``, 80 entries
     - pass, 3.4 s
     - pass, 3.6 s
   * - ``test=timeout_one,yield_held_slot``, 24 entries
     - pass, 2.8 s
     - pass, 3.0 s
   * - revised slice list, 12 runs, simulator time
     - 12 pass, 22.0 s
     - 12 pass, 24.7 s

An earlier run of the same bench code, under a heavier load, took 25.0 and
32.4 s for the two lists. A lint of the patched revised bench at 80 entries
passed in Verilator (``--lint-only --timing``), but no Verilator build ran.
The base slice list, the top bench's lists and sign-off were not run after
this change. The slice bench's file is shared by the base list, whose cases
did not change.

Not run
-------

The changed RTL was not synthesized, and no netlist of it was compared with
the spin's, simulated or proved equivalent. Sign-off was not run on the
copies, mutants were not run on them, and the patched benches were not
built in Verilator. The pipeline model's runs with the guard of 8 were not
run again, because the model's file did not change.
