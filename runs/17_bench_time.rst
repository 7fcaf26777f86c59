Run 17: the top bench's time
============================

Sign-off's bench check sums the simulator time of a level's runs and
allows 40 s. In release 1.0.1 the top lists took 37.0 s (base) and 37.7 s
(revised) on a loaded machine (run 16, release 1.0.1). The aim was at most
32 s at every level. The partitions' lists were well inside it, and their
benches were not changed. The top bench was cut in four commits on top of
ad209c4, the 1.1 slice RTL, and a fifth gave it a better test for a
control mutant that had survived. This record compares the last of them,
28ad5c5, with ad209c4.

Where the time goes
-------------------

A build of the top bench with Verilator's ``--prof-cfuncs``, sampled over
the workload run, spent 33% of its time in the clock gates' cell models,
18% in the lock tables' ``lowest_one`` networks, about 29% in the
scheduling of the gated clocks, about 10% in the reference models and
0.7% in the bench itself. A scratch case of 20,000 idle cycles took 80% of
the time of 20,000 loaded ones. The cost of a cycle is therefore the
design's, and only the number of cycles can come down. Writing the slice
model's lock-table arrays back whole instead of entry by entry gained
nothing measurable and was not kept.

The revised list of ad209c4 ran 85,194 cycles. Every case ends with
register reads over the ring, 33 of them (2,330 cycles), or 50 where the
case reads every register (3,530 cycles). Each read takes six ring cycles,
which the four-phase handshake and its two synchronizers set. These reads
come to about 34,000 cycles, and reset with initialization to 311 cycles a
run. Most of what could go were fixed waits in which the reference model
had nothing left to do: the 200 cycles before the end reads, 100 to 400
cycles after a tick whose walk had ended, and 1,300 cycles after a scan
that takes about 1,050.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cycles saved, base list
     - why nothing is lost
   * - eb9feea
     - A wait after a tick, after the end of traffic and before the end
       reads ends once every slice of the reference model is idle (no
       walk, tick, push, output or lock entry left) and its bank queues
       are empty, and never later than the fixed wait it replaced.
     - 5,300
     - The next step starts from the state that the fixed wait reached.
       Where the sweep is still busy, as in the cascade at tick 256, the
       wait runs its full length as before. The ports are compared with the
       model in every cycle, so a late output still fails.
   * - 807de55
     - ``one_buffer`` measures 400 cycles from cycle 1,500 of the case
       instead of 800 from 1,700.
     - 600
     - The pool drains at three buffers a cycle, and the egress bound holds
       from about 1,400 cycles into the case (Design review, row R8). A
       probe counted 100 fragments in every 100 cycles from there on, and
       the figure is 1.0000 as before.
   * - 89dcad5
     - ``core_reset`` runs 150 cycles plus 97 a round before each reset
       and 150 after the last (500 and 300 before), ``ring_reset`` 200
       before and 100 after each round (600 and 300).
     - 2,010
     - Each reset still waits for a frame's last fragment and meets
       traffic in flight, and the checks around it are unchanged.
   * - ae372b2
     - The sweep case's five empty-slot ticks come 14 cycles apart
       instead of 40.
     - 140
     - A probe on the model's ``tick_valid`` found no tick arriving while
       the one before was pending or walked, in the old case and the new.
   * - 28ad5c5
     - ``refile_load`` gives slice 3 on ports 12 to 14 the load that slice
       0 gets on ports 0 to 2.
     - 350 more
     - It adds stimulus and takes none away. It catches mutant 99 (section
       Mutant 99), and mutant 100 is still caught.

Probes on the reference model (not committed) counted, per slice and run,
the collisions, the ticks that arrived while the one before was pending or
walked, and the cycles spent in scans and cascades. Both lists gave the
same counts at ad209c4 and at ae372b2, before slice 3's load was added,
except in ``test=ticks``, where one slice saw 282 such ticks instead of
280 and the cascades took a few percent more or fewer cycles, from the
random frames of ``tick_round``.
The starvation guard arms where the cases set it up, in slices 0 and 1
of ``test=sweep`` and in slice 0 of ``refile_load``, in both. Under the
random load of ``test=sweep`` it also armed once by chance, in slice 3 at
ad209c4 and in slice 0 at ae372b2.

Results
-------

Both lists ran at ad209c4, in a copy of that commit with its own ``make
eco-rtl``, and at ae372b2 and 28ad5c5, with ``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 4``. All 53 mutants of each top are
the same in all three. At ae372b2 every verdict is that of ad209c4, and at
28ad5c5 mutant 99 is caught as well:

.. code-block:: text

   ad209c4, base, all:         93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   ad209c4, base, control:     95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   ae372b2, base, control:     95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   28ad5c5, base, control:     100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   ad209c4, revised, control:  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   ae372b2, revised, control:  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   28ad5c5, revised, control:  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The ``all`` line is the same at both tops and all three commits.
The survivors at 28ad5c5 are 13 and 14, and 110 at the revised top, which
runs 12 and 15 argued equivalent. The coverage reports of all three
commits list the same uncovered line and branch (``sweep_pipe.sv:126`` at
the base top, ``frag_update.sv:50`` at the revised one). The run that
catches a mutant first changed for some, since sign-off tries the shorter
runs first and ``ring_reset`` became one of them.

Bench times depend on the load, and the load average does not tell it
well. In each pair below, ad209c4 and 28ad5c5 ran side by side with
``--only lock,design,bench``, while two or three single-threaded jobs of
other work held their cores at full load and the load average read 2 to
7.

.. list-table::
   :header-rows: 1

   * - level
     - cycles, ad209c4
     - cycles, 28ad5c5
     - bench, first pair (ad209c4, 28ad5c5)
     - bench, second pair (ad209c4, 28ad5c5)
     - coverage (lines, branches)
     - mutants (all, control)
   * - ``linth_rts``
     - 78,699
     - 71,001
     - 42.7 s, 36.9 s
     - 46.5 s, 39.6 s
     - 99.81%, 99.77% before and after
     - 93.3%, 95% before, 93.3%, 100% after
   * - ``linth_rts_eco``
     - 85,194
     - 76,333
     - 49.1 s, 42.1 s
     - 47.1 s, 41.6 s
     - 99.81%, 99.77% before and after
     - 93.3%, 90% before, 93.3%, 95% after

Two earlier pairs with ae372b2, whose lists are 353 cycles shorter, ran at
a load average of 14 to 22: 40.3 s against 37.1 s (base) and 38.5 s
against 35.0 s (revised) in one, 30.8 s against 27.4 s and 33.3 s against
29.8 s in the other.

The partitions' benches are unchanged. In one sitting at a load average
of 16 to 18 they took 10.8 s (``rts_slice``), 12.3 s (``rts_slice_eco``)
and 0.3 s (``rts_bufmgr``). The first readings of all five levels at
ad209c4, taken one level or two at a time while the machine was nearly
idle (load average about 1), gave 32.2 s and 34.7 s for the tops and
12.5 s, 14.0 s and 0.2 s for the partitions.

Per run, in cycles:

.. list-table::
   :header-rows: 1

   * - run
     - ad209c4
     - 28ad5c5
   * - ``test=workload``
     - 4,580
     - 4,392
   * - ``test=one_buffer``
     - 5,332
     - 4,556
   * - ``test=ordering``
     - 3,652
     - 3,464
   * - ``test=ring``
     - 8,704
     - 8,446
   * - ``test=ring_reset``
     - 4,462
     - 3,475
   * - ``test=core_reset``
     - 6,719
     - 5,332
   * - ``test=ticks``
     - 14,615
     - 11,959
   * - ``test=sweep,refile_load``
     - 14,815
     - 13,922
   * - ``test=sweep_yield_ring`` (revised list)
     - 6,495
     - 5,332
   * - ``test=random +seed=1``
     - 6,801
     - 6,613
   * - ``test=random +seed=2``
     - 5,720
     - 5,543
   * - ``test=limits``
     - 3,299
     - 3,299

The lists are 9.8% (base) and 10.4% (revised) shorter in cycles, and took
8% to 15% less time in all eight paired readings. The 32 s were met only in the pair
in which ad209c4 itself took 30.8 s and 33.3 s. Applied to run 16's 37.0 s
and 37.7 s, the same cut gives about 33.4 s and 33.8 s. What limits it is
the fixed part of each run. The end reads are 33,900 of the revised list's
76,333 cycles, and reset with initialization another 4,000, while the
cases themselves run about 37,000. At run 16's pace, 32 s would need 4,000
cycles more off the revised list, 11% of the cases' own cycles, and at the
pace of the slowest pair above 18,000, half of them. Fewer reads would
drop checks, and a faster ring clock would test the ring away from its
100 MHz. A further cut that starts the new frames of each round of
``test=sweep`` once the model is idle saved 560 cycles, but it left the
random load of that case with no chance arming of the starvation guard,
and was dropped.

Mutant 99
---------

Mutant 99 of both tops, ``lowest_one.sv:20`` in slice 3's ``u_pick_any``
with bit 335 of ``prefix`` stuck at 0, survived ad209c4's bench and
ae372b2's. Run 16 caught every control mutant of the base top, and the
1.1 slice RTL has changed both the write-back pick and the draw since. The
bit is the OR of entries 8 to 15 in the third level of the prefix network,
so the mutated pick finds nothing while those are the only entries ready
for write-back, and the write-back stops for that cycle. A probe on the
lock tables found that pattern only in ``test=sweep,refile_load`` and only
in slices 0 to 2 (six cycles in all), four of them in slice 0 during
``refile_load``. With slice 3 given the same load (28ad5c5), both tops
catch the mutant there:

.. code-block:: text

   99,control,caught,"test=sweep,refile_load","rtl/slice/lowest_one.sv:20: u_slice3.u_lock.u_pick_any.prefix[335] ..."

Outside sign-off, the mutated builds gave the same verdicts with
``+verilator+rand+reset+0``, ``1`` and ``2``: mutant 99 fails at cycle
10257 (``frag_ready bffa, model affa``), mutant 100 at cycle 10329, and
the unmutated design passes.

Not run
-------

The gate-level runs and the layout checks were not run, nor ``make ci``.
Coverage and mutants of the partitions were not run, since their benches
are unchanged. The lock check read N/A, as there was no lock beside the
checkout.

The project's simulator ran only some runs. With ae372b2's bench,
``test=one_buffer``, ``test=ring_reset`` and ``test=core_reset`` of the
base top and ``test=ticks`` of the revised top passed, and with 28ad5c5's,
``test=sweep,refile_load`` of both tops. ``test=sweep_yield_ring`` of the
revised top failed there, with the bench of ad209c4 as well:

.. code-block:: text

   round 7: STATUS decoded at edge 4173, collision at 4174
   BENCH FAIL no round met the collision with a STATUS read and a clear

In that simulator the collision comes one or two edges after the decoded
STATUS request in all eight rounds, so the case's timing from its
calibrating read does not hold there. Sign-off runs it in Verilator, where
it passes.
