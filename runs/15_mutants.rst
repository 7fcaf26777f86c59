Run 15: mutant survivors of the revised revision
================================================

The last whole sign-off runs left survivors that run 12 had not settled:
mutants 21 and 23 of the revised slice, mutants 13, 14, 100 and 110 of the
revised top, and mutant 100 of the base top. All but mutant 100 are
equivalent in the revised RTL. Mutant 100 still has no killing run at
either top, because a run that reaches it does not fit the top bench's
time. Neither the RTL nor a bench was changed, so the draws and the
bench times are those of the last runs.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - verdict
   * - ``rts_slice_eco``
     - 21: ``out_queue.sv:37``, bit 1 of ``BODY`` inverted in the second
       wrap of ``u_link_queue.g_slot[3].place``
     - equivalent (b)
   * - ``rts_slice_eco``
     - 23: ``wheel_unit.sv:128``, ``u_wheel.g_queue[7].slot_stored[1]``
       stuck at 0
     - equivalent (c)
   * - ``linth_rts_eco``
     - 13: ``frag_update.sv:56``, ``STATE_ERRORED`` becomes 3 in slice 2
       when a frame holds 1,023 buffers
     - equivalent (d)
   * - ``linth_rts_eco``
     - 14: ``out_queue.sv:151``, reset value of slice 0's
       ``u_frame_queue.g_slot[3].wait_stored`` becomes 1
     - equivalent (e)
   * - ``linth_rts_eco``
     - 110: ``lock_table.sv:149``, reset of slice 2's ``valid[6]`` lost
     - equivalent (f)
   * - ``linth_rts``, ``linth_rts_eco``
     - 100: ``lock_table.sv:150`` and ``155``, ``~link_clear[17]`` inverted
       in slice 0's ``link_wait[17]``
     - open

The check still counts an equivalent mutant as a survivor, so these rows
stay in its table.

What the change order leaves alone
----------------------------------

Arguments (b) to (e) are those of run 12 (Mutant survivors, section
Equivalent mutants), which were made for the base RTL. The revised policy
changes the claim gates, the lock table's yield mark, the sweep's visit
(a yielded walk visit refiles its context into level-0 slot T + 1, and a
collision no longer sets ``STATE_ERRORED``), the sticky status bit and
their wiring. It does not touch ``out_queue``, ``wheel_unit``,
``frag_update`` or ``frag_pipe``, and it keeps the rule that the sweep
claims only while the push queue holds at most four entries. Each argument
below is restated for the revised RTL.

(b) ``place`` of ring slot 3 in the link queue is ``wrapped(3 + 7 -
read_index)``. ``read_index`` is reset to 0 and wraps from 6 to 0, so the
argument lies in 4 to 10 and is below 7 after the first wrap. The second
subtraction, whose constant the mutant changes, is never selected. The
argument rests on the queue's own registers alone.

(c) Only the sweep's stage 5 pushes into the wheel unit's push queue, one
entry for an issued claim, three cycles after the issue. This holds for the
new refiles too. A yield issues nothing, and the context's later claim
carries the yield mark to stage 4. An issue needs ``push_count`` of four or
less. A queue of eight entries would need pushes in each of the four cycles
before it, after a count of four, with no pop. The wheel unit pops at least
once in any three cycles while the queue is not empty (at once for a push
into the held slot, otherwise in its write cycle, two cycles after the read
starts). The queue therefore holds at most seven entries. Entry 7 is never
loaded, and its contents reach entry 6 only in pops that leave fewer than
seven entries, where entry 6 is not read.

(d) A context's state is read as ``!= STATE_IDLE`` in ``frag_update`` and
``sweep_pipe``, where 2 and 3 give the same result, and as ``==
STATE_ERRORED`` only in the branch that extends a frame that is not full.
The mutant writes 3 only in the branch for a full frame. The buffer count
changes only in that extension or in a first fragment, which also writes
the state, so a frame in state 3 stays full. The revised sweep writes
``STATE_IDLE`` on an expiry and otherwise keeps the state. A yielded visit
changes only the deadline. No output or register carries the state field.

(e) A ring entry of the frame queue is read only at ``read_index`` in a
pop while ``count`` is 2 or more, that is, while the entry holds a push.
Every push writes ``wait_stored`` with its data, so slot 3's reset value is
overwritten before any read.

(f) The check names the reset as ``u_slice2.u_control.rst_n``, the slice's
registered reset, which the lock table takes as well. The mutant keeps
slice 2's ``valid[6]`` through a core reset and initialization. During
these, no claim is made, because the ports, the merge and the sweep's
controller all wait for initialization. The kept entry is not busy and has
no link wait, so it is picked in the first cycle after the reset. Its
write-back falls in initialization, which has the context SRAMs to itself,
so the write is dropped. The entry is released two cycles later. What
remains is the write-back pick's round-robin register ``writeback_after``,
which holds entries 7 to 79 instead of all entries. The two designs agree
again after the first pick that follows initialization. Before that pick
nothing is released, so arrivals take entries 0, 1, 2 and so on in order,
and the sweep has no entry. Its first candidate needs an opened frame and a
tick, and the tick's drain closes the merge, so an arrival entry is picked
before the walk starts. An arrival's entry is kept out of the pick only in
the two cycles after a claim or take of it, or in a cycle in which its port
claims. A port never claims in two consecutive cycles. In two consecutive
cycles without a pick, every valid entry was therefore named by one of the
last three claims. At the first pick at most five entries exist, all within
entries 0 to 4. With either register the pick is the lowest eligible entry,
and the register is loaded with the entries above it.

Simulation agrees with (b), (c), (e) and (f). Probes (not committed) were
added to copies of the revised RTL, and each copy was run with the
revised slice bench's twelve runs:

- ``read_index`` of the link and frame queues never passed 6.
- The push queue reached seven entries in three runs and never eight.
- None of the 1,459 ring reads of the three queues found a slot that no
  push had written since the reset.

For (f), the top bench's twelve revised runs were run on a copy in which
slice 2's ``valid[6]`` is not reset, from registers at all ones as the
check starts them (``+verilator+rand+reset+1``). Every run passed. The
probe showed the entry kept at the first reset of each run and the pick
register holding entries 7 to 79 after it. The first pick after
initialization had entry 0 alone eligible. The three mid-traffic resets of
``test=core_reset`` and the one of ``test=limits`` found slice 2's lock
table empty, so the top bench never resets slice 2 with an entry in
flight. A slice case, not committed, resets
the slice as soon as entry 6 holds a context in random traffic. It reached
that state in three of four seeds (valid masks ``0x57``, ``0x73`` and
``0x67``), and the mutated and plain copies both passed with the model. In
all three, the first pick after initialization again had entry 0 alone
eligible.

Mutant 100 stays open
---------------------

The mutant lets entry 17 be written back before the wheel unit writes the
refiled context's new link into its image. It shows only when slice 0's
sweep refiles a context through the wheel SRAM in entry 17, which needs
entries 18 to 79 held at the claim. A probe over the top bench counted
slice 0's sweep claims:

.. list-table::
   :header-rows: 1

   * - run
     - sweep claims
     - lowest entry
     - claims of entry 17
     - refiles through the wheel SRAM
     - most valid entries
   * - ``test=sweep``, base
     - 690
     - 0
     - 1
     - 0
     - 78
   * - ``test=sweep``, revised
     - 692
     - 0
     - 1
     - 2 (lowest entry 75)
     - 78
   * - ``test=ticks``, both
     - 2,223
     - 74
     - 0
     - 66 (lowest entry 77)
     - 5

No other run has more than five entries valid in slice 0. A killing run
must join the two, that is, fill the table as the sweep run does while the
walked contexts have been opened again so that they are refiled. The loaded
phase of the sweep run spans 2,461 of its 9,551 cycles, about 0.7 s of its
2.7 s here. A separate run would also pay for its own reset,
initialization and closing checks, which took a further 3,761 cycles in
the sweep run. The top bench's runs took 39.2 s together in the last whole
sign-off run of the base top, against 20.8 s here. At that pace the loaded
phase alone adds about 1.3 s, and the base list would pass 40 s. The
revised bench already has twelve runs, the most that the check accepts, so
a killing case there would have to join an existing run. Its runs took
31.0 s in their last sign-off run, but 23.8 s here against the base list's
20.8 s, so they have no more time than the base list.

Bench times
-----------

No run was added. The totals below are each list run alone, one run at a
time, with Verilator 5.046 and sign-off's build options. The second
reading was taken while another job loaded the machine.

.. list-table::
   :header-rows: 1

   * - bench
     - last sign-off run
     - here, first reading
     - here, second reading
   * - top, base (11 runs)
     - 39.2 s
     - 20.8 s
     - 22.3 s
   * - top, revised (12 runs)
     - 31.0 s
     - 23.8 s
     - 22.6 s

Commands
--------

.. code-block:: text

   make eco-rtl BUILD=BUILD
   verilator --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
     --Mdir OUT --cc --main --exe --prefix Vbench --top-module linth_rts_tb -o bench \
     --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
     [-DREVISED_POLICY] MACRO_MODELS CLOCK_GATE_MODEL DESIGN_FILES BENCH_FILES
   make -C OUT -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
   OUT/bench +verilator+seed+1 [+verilator+rand+reset+1] PLUSARGS +period_ns=0.851

The file lists are those of ``design.json`` and ``design_eco.json``, with
the revised slice taken from ``BUILD/eco/rtl``. The slice bench was built
the same way from ``designs/rts_slice_eco.json`` with a 1 ns/1 ps
timescale.

Not run
-------

The check's own mutant runs were not repeated. The equivalences are
arguments backed by simulation, and no formal proof was run. The probes
and the slice case that resets at entry 6 are not part of the benches.
