Run 16: mutant 100 of both tops
===============================

Mutant 100 of the top's mutants check had survived every sign-off run of
both revisions (run 15, section Mutant 100 stays open). The new top bench
case ``refile_load`` now fails on it in both revisions and passes on the
plain RTL of both. The RTL and the mutant draw were not changed, so the
mutant is the one of the last sign-off runs.

Cause
-----

The mutant inverts ``~link_clear[e]`` in ``lock_table.sv:150`` (line 155 of
the revised copy) for entry 17 of slice 0. Its ``link_wait`` then rises
only after a cycle with ``link_clear``, so the entry is ready for write-back
as soon as the sweep's S5 has passed. A refile through the wheel SRAM forms the
context's new link two or more cycles after S5 (specification, Slice,
section Wheel unit). A write-back in between stores the context with its old
link, so the list it was pushed on loses the contexts behind it and its walk
follows the old list instead. A push into the held slot forms the link in
the cycle after S5, before the earliest write-back, and the mutant then only
lets the entry go one cycle early.

Two conditions must hold together. The sweep takes the highest free entry, so it
claims entry 17 only while entries 18 to 79 are held. The write-back engine
must also pick entry 17 inside its short window. With a full table of ready
entries the pick rotates through all of them and comes back to entry 17
only after the window has closed, which is why ``test=sweep`` (78 entries
valid, no refile through the wheel SRAM in the base RTL) and
``test=ticks`` (66 such refiles, at most 5 entries valid) missed it.

The case
--------

Ports 0 and 1 of slice 0 open frames on contexts 0 to 111 under a timeout
of 2 and open them again in the next tick, with eight new frames a port.
The walk of their slot two ticks on finds every context open with a later
deadline and refiles all 224 of them through the wheel SRAM into the next
slot, which is not the held slot. Through that walk ports 0 and 2 send
one-buffer frames on contexts 144 to 255 at the merge's full rate. The
write-back engine leaves out the port of the claim register and the port of
an attempting sweep candidate, so in a cycle in which the claim is on port 2
and the sweep attempts port 0 no arrival's entry can be picked. The table
then stays full, the sweep takes low entries as they are written back, and
a refiled port-1 context is often the only entry that the engine could pick
in such a cycle. The frames expire in the next tick from the lists that the
refiles built, and the run ends with the usual closing checks.

A probe bound into slice 0's lock table in a build of the plain RTL (not
committed) gave these figures for ``+test=refile_load``, alike in both revisions:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - most valid entries
     - 79
   * - refiles through the wheel SRAM
     - 224
   * - lowest entry of a sweep claim
     - 1
   * - sweep claims of entry 17
     - 3 (cycles 1499, 1525 and 1543)
   * - cycles in which entry 17 waited for its link and was the entry that
       the pick would have taken without the wait
     - 2 (cycles 1505 and 1559, contexts 72 and 63 of port 1)

On the mutated RTL the model comparison catches the early write-back 46
cycles after the first of these cycles:

.. code-block:: text

   BENCH FAIL cycle 1551: frag_ready fffb, model fffa

The sizes of the case were chosen by simulation. In variants with 100 to
128 contexts a port and 200 to 400 one-buffer frames a port the probe showed
two such cycles. Starting the load 10 or 20 cycles before the tick left one.
Loading port 0 alone gave at most one, and walking one port or three gave
none. A change to the slice's timing can therefore move these cycles, and
the case must then be checked against this mutant again.

Run lists
---------

The revised list holds twelve runs, the most that the check accepts, so the
top bench now takes a comma list such as ``+test=sweep,refile_load`` and
runs the cases in turn, each with the checks of a whole run and a core reset
before the next. Both lists take ``refile_load`` in their ``sweep`` run,
which keeps them alike and leaves the base list's twelfth slot free. The
``sweep`` case runs first and is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - base, plain
     - base, mutant 100
     - revised, plain
     - revised, mutant 100
   * - ``+test=refile_load``
     - pass
     - fail, cycle 1551
     - pass
     - fail, cycle 1551
   * - ``+test=sweep,refile_load``
     - pass
     - fail, cycle 11093
     - pass
     - fail, cycle 11093

The mutated builds pass ``+test=sweep,refile_load`` with no mutant
selected. The plain and mutated runs gave the same verdicts with
``+verilator+rand+reset+0`` and ``+2``. The project's simulator passed
``+test=refile_load`` on the base RTL and ``+test=sweep,refile_load`` on
the RTL of both revisions.

Bench times
-----------

The machine was shared with other jobs throughout (load average 11 to 16
on 15 cores), so every reading here is slower than run 15's, which gave
20.8 s and 23.8 s before this change. Each list was run one run at a time
with sign-off's build options. The first reading ran each whole list in
turn. The second ran each run's old and new form back to back, so that both
saw the same load.

.. list-table::
   :header-rows: 1

   * - bench
     - first reading, before
     - first reading, after
     - second reading, before
     - second reading, after
   * - top, base (11 runs)
     - 41.0 s
     - 37.9 s
     - 33.6 s
     - 34.9 s
   * - top, revised (12 runs)
     - 44.9 s
     - 45.8 s
     - 35.8 s
     - 38.2 s

In the second reading the ``sweep`` run took 4.11 s (base) and 5.63 s
(revised) alone, and 6.16 s and 6.86 s with ``refile_load``. Scaled to run
15's readings, the second reading's ratios give about 21.6 s for the base
list and 25.4 s for the revised one. At the pace of the last sign-off run of
the base top (39.2 s before this change) the same ratio gives about 40.7 s,
over the check's 40 s. That list had only 0.8 s to spare in that run, so
the base top's bench time is at risk in a loaded sign-off run with or
without this case.

Commands
--------

.. code-block:: text

   make eco-rtl
   verilator --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --Mdir OUT --cc --main --exe --prefix Vbench --top-module linth_rts_tb -o bench \
     --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
     [-DREVISED_POLICY] MACRO_MODELS CLOCK_GATE_MODEL DESIGN_FILES BENCH_FILES
   make -C OUT -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
   OUT/bench +verilator+seed+1 +verilator+rand+reset+1 PLUSARGS +period_ns=0.851 [+signoff_mutant=100]

The mutated builds take the sign-off run's flattened ``mutated.v`` of each
top, which holds every mutant of the draw, in place of
``rtl/top/linth_rts.sv``. The design files are those of
``design.json`` and ``design_eco.json``, with the revised slice from
``make eco-rtl``.

Not run
-------

The other mutants were not run against the new case outside sign-off. Gate-level simulation and coverage were
not run, and the project's simulator ran only the runs named above.

In sign-off
-----------

The whole sign-off runs of release 1.0.1 (run 16, make signoff from a clean
clone) caught mutant 100 at both tops, with the run that this case joins:

.. code-block:: text

   100,control,caught,"test=sweep,refile_load","rtl/slice/lock_table.sv:150: ..."

The base top's mutants check then caught 100% of its control mutants, and
the revised top's 95%, whose one control survivor is mutant 110, shown
equivalent in run 15. The tops' bench lists took 37.0 s and 37.7 s there,
with the release bars' runs loading the same machine.
