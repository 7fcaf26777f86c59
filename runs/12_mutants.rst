Mutant survivors
================

The mutants check was run at every level on the RTL of commit cc97bb5,
which is unchanged since the freeze, and again after the benches gained the
tests below. The RTL was not changed. Each run used the check's own draw,
which follows from the RTL's text, so the mutants before and after are the
same ones.

.. code-block:: text

   signoff run signoff/rts_slice.toml --only lock,design,bench,mutants --out OUT
   signoff run signoff/rts_bufmgr.toml --only lock,design,bench,mutants --out OUT
   signoff run signoff/linth_rts.toml --only lock,design,bench,mutants --out OUT

Each ran with ``-j`` of 1 to 3, from the root of the repository.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - control, before
     - all, after
     - control, after
   * - ``rts_slice``
     - 27 of 30
     - 18 of 20
     - 28 of 30
     - 20 of 20
   * - ``rts_bufmgr``
     - 27 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - ``linth_rts``
     - 27 of 30
     - 17 of 20
     - 28 of 30
     - 19 of 20

The check still counts a mutant that is shown equivalent here as a
survivor, so the figures after do not reach 30 and 20. No ``[mutants]``
keep entry was added. The top's lines before and after:

.. code-block:: text

   all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

   all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 100 (control): rtl/slice/lock_table.sv:150: '~link_clear[e]' inverted in
         '(link_wait[e] | link_set[e]) & ~link_clear[e]', in the logic of u_slice0.u_lock.link_wait

In the runs after, the benches' runs took 0.3 s (buffer manager), 12.0 s
(slice) and 36.2 s (top, of which 1.6 s for the new ``limits`` run)
together, on a shared machine.

Survivors
---------

The numbers are those of the check's ``mutants.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - outcome
   * - ``rts_bufmgr``
     - 6: ``bufmgr_bank.sv:210``, bit 11 of ``64'hffff`` inverted in bank
       6's link SRAM write mask
     - equivalent (a)
   * - ``rts_bufmgr``
     - 14: ``bufmgr_bank.sv:80``, ``write_ready`` stuck at 1 in bank 5's
       ``request_valid``
     - killed by ``reset_held``
   * - ``rts_bufmgr``
     - 16: ``bufmgr_register.sv:19``, ``!rst_n`` stuck at 0 in the gate of
       bank 6's ``u_count``
     - killed by ``reset_held``
   * - ``rts_slice``
     - 1: ``lowest_one.sv:20``, ``prefix[4][38]`` inverted where it forms
       ``prefix[5][54]`` of the write-back pick ``u_pick_any``
     - killed by ``starve``
   * - ``rts_slice``
     - 21: ``out_queue.sv:37``, bit 1 of ``BODY`` inverted in the second
       wrap of ``u_link_queue.g_slot[3].place``
     - equivalent (b)
   * - ``rts_slice``
     - 23: ``wheel_unit.sv:128``, bit 1 of the push queue's
       ``g_queue[7].slot_stored`` stuck at 0
     - equivalent (c)
   * - ``rts_slice``
     - 97: ``wheel_unit.sv:297``, ``~rst_n`` inverted in the gate of
       level-0 row 154
     - killed by ``random +seed=1 +slice=2``
   * - ``rts_slice``
     - 106: ``frag_pipe.sv:182``, no reset of ``s5_splice``
     - killed by ``core_reset +seed=3``
   * - ``linth_rts``
     - 13: ``frag_update.sv:56``, ``STATE_ERRORED`` becomes 3 in slice 2
       when a frame holds 1,023 buffers
     - equivalent (d)
   * - ``linth_rts``
     - 14: ``out_queue.sv:151``, reset value of slice 0's
       ``u_frame_queue.g_slot[3].wait_stored`` becomes 1
     - equivalent (e)
   * - ``linth_rts``
     - 18: ``frag_pipe.sv:226``, ``s5_valid`` stuck at 1 in slice 1's
       ``count_collided``
     - killed by ``limits``
   * - ``linth_rts``
     - 100: ``lock_table.sv:150``, ``~link_clear[17]`` inverted in slice 0's
       ``link_wait[17]``
     - open, see below
   * - ``linth_rts``
     - 103: ``wheel_unit.sv:232``, slice 3's ``held0_head[1]`` not loaded
       when a level-0 slot becomes the held slot
     - killed by ``limits``
   * - ``linth_rts``
     - 109: ``frag_update.sv:51``, ``discard`` inverted in slice 0's
       ``too_long``
     - killed by ``limits``

New tests
---------

Buffer manager, run ``reset_held``. Every allocation port holds two
buffers, no write is in flight, and every write port presents a splice at
the edge at which the reset is sampled and holds it into initialization.
No pop or splice then opens the gate of ``u_count`` at the reset edge, so
the register keeps its old count unless the reset opens the gate itself
(mutant 16), and a bank whose input register follows ``write_valid`` alone
splices the held word on every cycle of initialization (mutant 14). Both
show in ``FREE_k`` after initialization.

Slice, run ``core_reset``. Five resets of one cycle follow an orphan at
one to five cycles. The slice registers ``rst_n``, so a reset of one cycle
reaches its logic one edge after ``rst_n`` has risen again. The bench now
keeps its ports closed in that cycle and checks the outputs from the edge
after it, which it did before only for longer resets. Without the reset of
``s5_splice`` the orphan's splice leaves after the reset.

Slice, run ``random +seed=1 +slice=2``. The run ends with one refile
through the wheel SRAM on port 0 and frames of ports 1 to 3 alone in
level-0 slot 154. A row whose gate stays open takes the write value of
every cycle, which is the row copy of the last SRAM push (port 0 alone)
when no other row is written, so at the walk of slot 154 it names port 0
and the walk misses the three frames. Before, no SRAM push had set that
copy, and its random start value could name every port.

Slice, run ``starve``. Ports 1 to 3 send one-buffer frames while port 0
fills the lock table. Port 0 is busy in most cycles, so all its entries
are out of the pick, and an entry of another port just above them is the
lowest eligible entry after the pick has passed it. The mutant changes the
pick only where entry 55 is eligible, the pick has passed it and no entry
below it is eligible (or only some of entries 23 to 38), which this run now
reaches.

Top, run ``limits`` (new, 1.6 s). A framer of port 0 gets each buffer back
at once and sends it again, which the interface forbids, so that one frame
of slice 0 reaches 1,023 buffers from four, and its 1,024th fragment
carries a fifth buffer, which the slice returns as too long. ``TOO_LONG``
must read 1. Slice 3 opens a frame of port 13 in tick n + 1 under a
timeout of 3 and another in tick n + 2, then lowers its timeout to 1, so
that in tick n + 3 the slot of the first frame becomes the held slot again
and its head must be loaded from the wheel SRAM, while the held head of
port 13 still names the second frame. Bank 5 has been
emptied by the framers of ports 5 and 13 beforehand, so the first frame's
expiry in tick n + 4 is offered at once, and a slice that walks from the
wrong head returns it only later in the scan that follows the lowering.
Last, a fragment of port 4 meets the sweep's claim of its context in slice
1, and a core reset of one edge makes that claim's edge the slices' first
reset edge. The discard then reaches stage 5 after the reset, and
``COLLIDED`` must read 0 after initialization. The waits that place the
claim and the reset hold only for this sequence, and a probe of the
simulation (not committed) showed the discard and the first reset edge in
the same cycle.

Equivalent mutants
------------------

(a) Bits 9 to 15 of each 16-bit lane of a bank's link SRAM are written with
0 by initialization and by every link write, and only bits 8 to 0 of the
lane at the head are ever read (``head_link``). A mask that leaves bit 11
unwritten changes nothing that is read.

(b) ``place`` of slot 3 is ``wrapped(3 + 7 - read_index)``, and
``read_index`` stays in 0 to 6, so the argument is 4 to 10 and is below 7
after the first wrap. The second subtraction, whose constant the mutant
changes, is never selected.

(c) The push queue never holds eight entries, so entry 7 is never loaded
with a valid push, and its content moves into entry 6 only in pops that
leave fewer than seven entries. The sweep claims only while the queue holds
at most four, and a claim pushes three cycles later, so four cycles before
any eight-entry state the queue held at most four and took at most four
pushes. In any three cycles in which the queue is not empty the wheel unit
pops once (a held push at once, an SRAM push after its form and write
cycles), so it holds at most seven.

(d) The mutant writes state 3 instead of ``STATE_ERRORED`` only in the
branch for a frame of 1,023 buffers, and a state is read only as ``!=
STATE_IDLE`` (the same for 2 and 3) or as ``== STATE_ERRORED`` in the
branch that extends a frame that is not full. The buffer count of a frame
changes only by that extension or by a first fragment, which also sets the
state, so while the state is 3 the frame stays full. The sweep keeps the
state or sets ``STATE_IDLE`` or ``STATE_ERRORED``. No register reads a
context.

(e) An entry of the ring behind the head is read only at ``read_index``
while ``count`` is 2 or more, that is while it holds a pushed entry. Every
entry that becomes valid after a reset is written by a push, which also
writes ``wait_stored``, so the reset value of slot 3 is overwritten before
any read.

Open
----

Mutant 100 of the top, in slice 0's lock table, stops ``link_wait`` of
entry 17 from holding a refiled context's write-back until the wheel unit
has written its new link. It shows only when the sweep refiles a context
through the wheel SRAM in entry 17, and the sweep takes the highest free
entry, so entries 18 to 79 must be held at that moment. No run of the top
bench does this (a probe counted one sweep claim of entry 17 over the
``sweep``, ``ticks``, ``workload``, ``random`` and ``limits`` runs, and no
refile in it). A scenario like the slice's ``starve`` run on slice 0, with
the contexts of the walked list reopened so that they are refiled, would
reach it, but it costs about two seconds of the top bench, whose runs took
36.2 s together in the run after. It stays a survivor.

Not run
-------

Only the groups lock, design, bench and mutants were run. Gate-level
simulation and coverage were not run in these runs, because their build had no
synthesized netlists. The new runs use a reset of one cycle, a framer that
sends buffers twice and fixed waits, and the netlists have not yet been
seen to pass them.
