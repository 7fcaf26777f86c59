Run 15: the sweep under a load on distinct contexts
===================================================

Sustained load on distinct contexts
-----------------------------------

Design review row R22 held that at 0.99 fragments a cycle on distinct
contexts the sweep gets only the lock-table entries that the arrivals leave,
so that a scan tick overruns. The slice bench's ``test=distinct_load`` makes
this case. Each of the four framers takes 99 fragments in 400 cycles from its
line and queues what the slice has not yet accepted. Each port steps through
its contexts 0 to 247 with a stride of its own, and a context's fragments
alternate between opening and closing a frame, so no claim takes an entry
over. Frames opened under a timeout of 3 fill slot 4, and the timeout is
lowered to 2 before tick 4, so tick 4 has a full walk and a scan. Tick 5 is
due 65,536 cycles after tick 4, the shortest interval that the slice chapter
allows (section Minimum tick interval). Context 255 of each port holds a frame
due in tick 4 that is never continued. The run checks that no tick arrives
before the work of the one before has ended, that no pending tick is
replaced, that every expiry falls in the tick of its deadline, and that the
four frames due in tick 4 expire in it. With ticks 10,000 cycles apart, in a
scratch copy of the bench, each of the four checks failed.

At 80 entries, the built size, the run passes under both policies, with 8%
to 31% of the interval to spare. At 24 entries it fails under both. The scan
of tick 4 has not finished when tick 6 arrives, and tick 5 is lost.

The sweep's claims came almost one for one from the cycles in which the
merge took no port. During the scan the candidate found no free entry in 90%
of the cycles at 80 entries and in 99% at 24, with the starvation guard on
nearly throughout. The guard holds the candidate's port out, but the other
three ports, with fragments queued, claim the entry that each write-back
frees, and the arrival gets the last free entry (slice chapter, section Lock
table). At 80 entries the merge took no port in 962 of the scan's 39,058
cycles, and the scan made its 1,024 visits. At 24 entries it took none in 820
of 80,136 cycles, and the scan made 841 visits. A scan visit
thus cost 38 cycles on average at 80 entries, more than the 32 that section
Minimum tick interval allows, and the faster visits of the walk kept the tick
within its bound. These counts were taken from the reference model in a
scratch copy of the bench. The run does not show why the larger table leaves
more cycles without a claim. With each port's contexts in plain ascending
order the arrivals followed the scan's cursors and waited on the sweep's
entries, and the same tick took 28,115 cycles, so that order is not used.

The policies differ little here. The run met 2 to 5 collisions, so the
revised policy's extra entry and revisit for each are lost in the figures.

.. list-table::
   :header-rows: 1

   * - policy
     - entries
     - simulator, run
     - tick 4's work (cycles)
     - fragments a cycle in it
     - ticks late
     - ticks lost
     - verdict
   * - base
     - 80
     - Verilator, ``test=sweep_rate,distinct_load``
     - 51,736
     - 0.962
     - 0
     - 0
     - pass
   * - revised
     - 80
     - Verilator, ``test=sweep_rate,yield_lowered_timeout,distinct_load``
     - 45,163
     - 0.957
     - 0
     - 0
     - pass
   * - base
     - 80
     - make's simulator, the same list
     - 54,829
     - 0.965
     - 0
     - 0
     - pass
   * - revised
     - 80
     - make's simulator, the same list
     - 46,878
     - 0.958
     - 0
     - 0
     - pass
   * - base
     - 80
     - make's simulator, ``test=distinct_load``
     - 60,466
     - 0.968
     - 0
     - 0
     - pass
   * - revised
     - 80
     - make's simulator, ``make eco-entries``
     - 56,137
     - 0.965
     - 0
     - 0
     - pass
   * - base
     - 24
     - make's simulator, ``test=distinct_load``
     - not ended after 131,379
     -
     - 2
     - 1
     - fail
   * - revised
     - 24
     - make's simulator, ``make eco-entries``
     - not ended after 131,379
     -
     - 2
     - 1
     - fail

The figures differ between the simulators and between a case run alone and
one run after another, because the queue manager returns chains after random
delays and a framer whose bank is empty waits for them. Each run repeats
exactly. Before this run the row had no bench run.

The revised policy's RTL was made with ``make eco-rtl``. The Verilator runs
were built as sign-off builds the bench, from the repository's root::

    files=$(python3 -c 'import json; d = json.load(open("designs/rts_slice.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
    models="tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v tb/macros/fakeram7_64x21.v \
      $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    verilator --binary --timing -Wno-fatal --top-module rts_slice_tb --timescale 1ns/1ps -Mdir build/bench_base $files $models
    build/bench_base/Vrts_slice_tb +test=sweep_rate,distinct_load +period_ns=0.851

and, for the revised policy, with the files of ``designs/rts_slice_eco.json``,
``-DREVISED_POLICY`` and ``+test=sweep_rate,yield_lowered_timeout,distinct_load``.
The simulator's runs used ``bench_sim`` of the make include with the same
files and plusargs. The revised policy at 24 and 80 entries came from::

    make eco-entries

and the base policy at 24 entries from the same copies with the parameter's
default changed, made from the base RTL and run without ``REVISED_POLICY``.

Lines of the base run at 80 entries (Verilator)::

    tick 4: walk 996 visits, scan 1024 visits, work ended 51736 cycles after the tick
    FIGURE load_frags_per_cycle 0.9900
    FIGURE scan_tick_frags_per_cycle 0.9623
    FIGURE scan_tick_visits 2020
    FIGURE scan_tick_work_cycles 51736
    FIGURE walk_visits_max 996
    FIGURE ticks_overrun 0
    FIGURE ticks_lost 0
    FIGURE expiry_lateness_ticks 0
    BENCH PASS

Lines of the revised run at 80 entries (Verilator)::

    tick 4: walk 996 visits, scan 1024 visits, work ended 45163 cycles after the tick
    FIGURE load_frags_per_cycle 0.9900
    FIGURE scan_tick_frags_per_cycle 0.9568
    FIGURE scan_tick_visits 2020
    FIGURE scan_tick_work_cycles 45163
    FIGURE walk_visits_max 996
    FIGURE ticks_overrun 0
    FIGURE ticks_lost 0
    FIGURE expiry_lateness_ticks 0
    BENCH PASS

Lines of the revised run at 24 entries (``make eco-entries``)::

    tick 4: walk 996 visits, scan 786 visits, work not ended when the load stopped
    FIGURE load_frags_per_cycle 0.9900
    FIGURE scan_tick_visits 1782
    FIGURE scan_tick_work_cycles 131379
    FIGURE ticks_overrun 2
    FIGURE ticks_lost 1
    FIGURE expiry_lateness_ticks 0
    BENCH FAIL cycle 135247: 2 ticks arrived before the work of the tick before had ended
    BENCH FAIL cycle 135247: 1 pending ticks were replaced

The run at 24 entries stays in ``make eco-entries`` as a miss. No size
between 24 and 80 was run, nor the new case on a netlist, and sign-off was
not run. The case takes about 4 to 5 seconds with make's simulator and 7 with
Verilator, so the slice bench's twelve runs now take about 23 seconds
(base) and 27 (revised) in Verilator.
