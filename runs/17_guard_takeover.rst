Run 17: a guard that fires as the armed guard's entry is released
===================================================================

Review row R39 names a case that no directed run covered at 80 entries. A
candidate's eighth waiting cycle fires a new guard in the cycle in which
the armed guard's entry is released, and the firing must win. In the
mutant the two branches of the guard register in ``sweep_control.sv`` are
swapped, so the release wins, the guard is cleared for one cycle and fires
again in the next. In that cycle the merge sees no guard, so it may pick the
guard's port and load a pick into the claim register.

The case
--------

The slice bench's new case ``guard_takeover`` opens a frame on contexts 0 to
31 of all four ports in one tick and opens them again in the next, except
the even contexts of ports 1 and 2. Two ticks on, the walk expires those 32
and refiles the other 96 through the wheel SRAM. It visits them in groups
of eight, port 0 first, with six pushes a group. The wheel unit takes three
cycles a push, so the walk runs at one group every 18 cycles. Each port-0
candidate waits for room in the push queue and fires a guard. The claim that
issues under the stop is a refile, so its entry waits for its wheel link and
is written back 15 cycles after the claim. The next port-0 candidate loads
after the 7 claims that follow, which the two expiries let through, and its
eighth waiting cycle is that same cycle. Through the walk, port 0 sends
descriptors of another bank, which the merge removes without a claim, so
they leave the lock table and the sweep as they are. A guard cleared for a
cycle then shows as an early pick of port 0 at ``frag_ready``.

The bench may not look inside the slice, so the case counts the event from
the reference model. It is counted when the armed entry is written back
while the loaded candidate is in its eighth waiting cycle, and the next
cycle shows the new guard's stop with that entry free. The case fails
unless at least one such event has a descriptor waiting on the new guard's
port in the next cycle. Every figure below is from
``+test=guard_takeover`` alone unless a run list is named.

.. list-table::
   :header-rows: 1

   * - figure
     - base policy
     - revised policy
   * - takeovers at a release, of 15 guards in the walk
     - 14
     - 14
   * - of these, with a descriptor held out on port 0
     - 14
     - 14
   * - first takeover, cycle of the release
     - 2,313
     - 2,313
   * - case length
     - 4,329 cycles
     - 4,329 cycles

The walk depends only on the wheel unit and the push queue, so the size of
the lock table does not enter it. A scratch copy of the bench without the
other bank's descriptors still counted 14 takeovers, but the mutant passed
the comparison there, because no port had a descriptor to pick in the
cycle without a guard.

The mutant
----------

The mutant was made in copies of the plain RTL and of the revised policy's
RTL from ``make eco-rtl``, in the build folder only. Every run of both run
lists was run on it with the project's simulator. The new case fails two
cycles after the first takeover, and again after every later one:

.. code-block:: text

   BENCH FAIL cycle 2315: frag_ready 1111, model 1110
   BENCH FAIL cycle 2333: frag_ready 1111, model 1110
   BENCH FAIL cycle 2351: frag_ready 1111, model 1110

.. list-table::
   :header-rows: 1

   * - run on the mutant
     - base, before
     - base, after
     - revised, before
     - revised, after
   * - ``starve``, then ``starve,guard_takeover``
     - pass
     - fail, cycle 20,644
     - pass
     - fail, cycle 20,644
   * - ``sweep_rate,distinct_load`` (base),
       ``sweep_rate,yield_lowered_timeout,distinct_load`` (revised)
     - fail, cycle 21,027
     - fail, cycle 21,027
     - fail, cycle 35,756
     - fail, cycle 35,756
   * - the other ten runs of each list
     - pass
     - pass
     - pass
     - pass

So the mutant did not survive the run lists of the current RTL before this
case either. The distinct load's scan tick meets the takeover at a release
four times at 80 entries, which a scratch probe counted. That catch rests on
where the write-back's round robin happens to stand as each guard is armed,
and any change to the load can move it. In the new case the coincidence
follows from the wheel unit's pace in every group of the walk. A Verilator
build of the base bench gave the same result: ``+test=starve,guard_takeover``
fails on the mutant at cycle 20,644 and passes on the plain RTL, with
``+verilator+rand+reset+0``, ``+1`` and ``+2``.

Run lists and times
-------------------

Both run lists join the case to their ``starve`` run as
``+test=starve,guard_takeover``, so each still has twelve runs. The slice
bench already ran comma lists, each case closed with the checks of a whole
run and a core reset before the next. The joined run is 22,658 cycles long
against 18,329 for ``starve`` alone.

In a Verilator build of the base bench on the shared machine (load average
19 to 23 on 15 cores), ``starve`` took 1.92, 2.09 and 2.13 s and
``starve,guard_takeover`` 2.47, 2.50 and 2.82 s, about half a second more.
The case alone took 0.58 s.

``signoff run signoff/rts_slice.toml --only lock,design,bench`` and the same
for ``rts_slice_eco`` passed ``design`` and ``bench``, with ``lock`` not
applicable. The runs' own times in the Verilator logs:

.. list-table::
   :header-rows: 1

   * - bench
     - ``starve,guard_takeover``
     - twelve runs together
   * - base
     - 1.39 s
     - 15.6 s
   * - revised
     - 1.90 s
     - 20.0 s

The bench check took 79 s and 76 s with its build. Run 17's record gave
17.6 s for the base list's twelve runs before this case.

Not run
-------

Mutants, coverage and gate-level simulation were not run in sign-off, so
the mutant of this record is not one of sign-off's own draws. The revised
bench on the mutant ran in the project's simulator only. The case was run at
80 entries alone, and ``make eco-entries`` and ``make sweep-load`` were not
run. The design review's row R39 still reads as open.
