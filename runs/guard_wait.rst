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

Misses
------

On the copies with the guard of 4, 44 of the 47 runs of the benches' lists
pass (``guard-bench``). Three fail, and they stay in the lists:

- ``test=starve,guard_takeover``, base and revised. The takeover case times
  its walk so that the armed entry is released in the next port-0
  candidate's eighth waiting cycle. With the guard of 4 no guard fires in
  that cycle, so review row R39's path, a guard fired in the cycle of the
  armed entry's release, has no directed test on the changed slice. The
  load cases now count that event over their whole run
  (``guard_takeovers_at_release``). With the guard of 4 it came 1 to 5
  times at every sweep-load point and 1 to 2 times at every cascade-load
  point, against 0 to 22 with the guard of 8. Twelve other patterns of
  expiring contexts in an edited copy of the takeover case gave no such
  event under either guard.

  .. code-block:: text

     guard takeovers at a release: 0, 0 with a descriptor held out
     BENCH FAIL cycle 21597: no guard fired in the cycle of the armed entry's release with a descriptor held out

- ``test=timeout_one,yield_held_slot``, revised. No round put the yielded
  visit's push through the held registers and an arrival's filing in one
  cycle. An edited copy that tried offsets up to 12 cycles either side found
  none either, and offsets beyond 4 set the fragment up too late. The
  pipeline model's ``guard4`` runs still reach that cover at their size.

  .. code-block:: text

     held push 9 cycles after the collision
     BENCH FAIL cycle 20452: no round put the held push and a filing in one cycle

Not run
-------

The changed RTL was not synthesized, and no netlist of it was compared with
the spin's, simulated or proved equivalent. Sign-off was not run on the
copies, mutants were not run on them, and the patched benches were not
built in Verilator. The pipeline model's runs with the guard of 8 were not
run again, because the model's file did not change.
