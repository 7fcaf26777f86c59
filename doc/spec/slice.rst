Slice
=====

The slice ``rts_slice`` serves four ports. It merges their fragment
descriptors into one a cycle, claims each fragment's context in a fully
associative lock table, reads the context from that port's context SRAM,
updates it and writes it back. A timing wheel holds every context with an
open frame, and a sweep engine walks the wheel at every tick and expires the
frames whose deadline has come. Arrivals and the sweep claim contexts through
the same lock table, so two accesses to one context never overlap.

Every output is driven by a register and every input feeds registers, as
Linth-RTS interface, section Slice ports, requires. The slice is identical in
its four copies but for ``slice_id``, which gives the global port numbers
(``4 * slice_id + q`` for local port ``q``) and the slice's bank prefix
``slice_id[0]``. ``scan_out`` is zero in the RTL, because the chains are
stitched in the layout.

The slice takes ``rst_n`` and ``slice_id`` into registers at its boundary,
so that the reset tree of the partition has a whole cycle. Every other
register resets at each edge at which the registered reset is low, which is
one edge after ``rst_n`` is sampled low, so ``rst_n`` must stay low for at
least two edges.

In this chapter a transfer in cycle ``t`` completes at the rising edge that
ends cycle ``t``, and a register loaded at that edge holds its new value from
cycle ``t + 1``. A key is the 10-bit pair ``{q, context}`` of a local port and
one of its contexts.

Pipeline
--------

A fragment passes the stages below. Cycle 0 is the cycle in which its
transfer completes at ``frag_*``, and the cycles given are the earliest, which
are met when the fragment finds its port eligible and its context free.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - 0
     - input
     - the descriptor is written into the port's two-entry input buffer
   * - 1
     - merge
     - one eligible port is chosen in round-robin order, and its oldest
       descriptor moves to the claim register
   * - 2
     - claim
     - the key is compared with every lock-table entry and with the sweep's
       claim of the same cycle, and an entry is claimed or taken over
   * - 3
     - read
     - the context SRAM is read, or a taken-over entry's image is copied
   * - 4
     - update
     - the new context is formed, a link-write request enters the link
       queue, and a frame that opens is filed on the wheel
   * - 5
     - result
     - the link-write request is at ``lnk_*``; the new image is written into
       the entry, and a frame descriptor or splice enters its queue
   * - 6
     - write-back
     - the entry is written back to the context SRAM and released

The link-write request thus appears 5 cycles after acceptance, against the
limit of 7. A port is taken at most every other cycle, so a fragment
accepted in the cycle after the one before it on the same port waits one
cycle in the input buffer, and its request appears after 6 cycles. A frame
descriptor or splice is presented in cycle 6 at the earliest, because it
waits for the transfer of the chain's last link write (section Output
queues).

The sweep's claims use a second lane with the same timing: claim in cycle
S2, SRAM read in S3, visit decision in S4, and in S5 the image is written
into the entry, a splice enters the splice queue and a wheel push enters the
push queue. Both lanes share the lock table, the context SRAMs and the
write-back engine.

Input buffers and merge
-----------------------

Each port has a two-entry input buffer. ``frag_ready[q]`` is a register that
is high when the buffer will hold at most one descriptor after the current
edge, and it is low during reset and initialization. A descriptor leaves its
buffer when its claim succeeds or when it is discarded. It stays there when
its claim waits, and when the starvation guard stops it at the merge.

In cycle 1 the merge considers each port ``q`` whose buffer holds a
descriptor. The port is eligible when all of the following hold:

- ``q`` is not the port of the descriptor in the claim register, so a port
  is taken at most every other cycle;
- no claim of ``q`` is waiting for a sweep-held entry (section Lock table);
- the starvation guard does not hold ``q`` out (section Starvation guard);
- the sweep controller is not changing the tick (section Tick change);
- the link queue holds at most 4 requests, the frame queue at most 3 and
  the splice queue at most 7 (section Output queues).

The merge takes the first eligible port in the order ``r``, ``r + 1``,
``r + 2``, ``r + 3`` (modulo 4), where ``r`` is the port after the one taken
last, and ``r`` is 0 after reset. A descriptor whose buffer lies outside the
slice's port bank (``buffer[11:9]`` other than ``{slice_id[0], q}``) is
removed at the merge, counted in ``WRONG_BANK`` and goes no further. Any
other descriptor moves to the claim register, except while the starvation
guard stops arrivals (section Starvation guard).

Lock table
----------

The table has ``LOCK_ENTRIES`` entries. Each holds a valid bit, a key, an
owner (arrival or sweep) and the image of its context, which is the context
word of section Context word without its reserved bits. Only the key, owner
and valid bits take part in the claim, and the image is written in cycle 5
(S5), three cycles after the claim.

Two claims are made in every cycle: the arrival's, from the claim register,
and the sweep's, from the sweep candidate (section Sweep). Each compares its
key with every valid entry, including an entry claimed in the previous
cycle, and with the other claim of the same cycle. The arrival's claim has
these outcomes:

.. list-table::
   :header-rows: 1

   * - found
     - outcome
   * - an entry held by an arrival
     - the claim takes the entry over. It uses the entry's image in place of
       the SRAM read, and the earlier holder's write-back is superseded.
   * - an entry held by the sweep
     - the claim waits, and the port is not eligible until that entry has
       been released
   * - no entry, and the sweep claims the same key in this cycle
     - base policy: the fragment is discarded, its buffer is returned in a
       one-buffer splice and ``COLLIDED`` counts it
   * - no entry, and a free entry is available
     - the entry is claimed with owner arrival
   * - no entry, and no free entry
     - the claim fails and the port is eligible again from the next cycle

The sweep's claim is issued only when it finds no entry. When it finds an
entry of either owner, the sweep waits until that entry is released. A sweep
claim that wins a collision (base policy), or a candidate that has lost one
(revised policy), carries a mark to its visit (section Visit).

The arrival's free entry is the lowest-numbered free entry and the sweep's is
the highest-numbered one. Both are chosen one cycle ahead from the entries
that are free at the start of the cycle, so an entry released in cycle ``t``
can be claimed from cycle ``t + 2``. When one entry is left and both lanes
need one, the arrival gets it.

A taken-over entry's image comes from the entry, or from the result stage
when the earlier holder is in cycle 5 in the same cycle. Claims of one port
are at least two cycles apart, so no other case arises.

Collision policies
~~~~~~~~~~~~~~~~~~

The policy decides only the case in which both claims find no entry and have
the same key. The priority between the two claims is one small gate group in
the claim logic (module ``claim_priority``), so that the change order can
flip it.

.. list-table::
   :header-rows: 1

   * - policy
     - arrival
     - sweep
   * - base
     - discarded, one-buffer splice, ``COLLIDED``
     - claims the entry. If its visit leaves the frame open (a refile, or a
       scan that does not expire it), the frame becomes errored, so that its
       last fragment returns the whole chain.
   * - revised
     - claims the entry and proceeds
     - withholds its claim and keeps its candidate, which is marked as
       yielded. The next attempt finds the arrival's entry and waits for it
       as for any arrival-held entry. The visit of a yielded candidate is
       made as section Visit gives. ``STATUS.sweep_yield`` is set.

Both policies are built. The frozen RTL has the base policy, and the change
order's patch, which the build applies to a copy of the RTL, gives the
revised one. In the base revision ``STATUS.sweep_yield`` keeps its bit
position and reads 0, and in the revised revision ``COLLIDED`` stays 0.

Under the revised policy the arrival wins even when no free entry is left for
it. Its claim then fails as in any other cycle without a free entry, the
fragment stays in its buffer, and the sweep, which still holds its own free
entry, can claim in the next cycle with the mark set. The patch changes the
priority gates and moves the arrival's valid bit into the sweep's same-key
input. Two claims of one key find an entry or miss together, so the sweep's
gate needs only the compare of the two claim keys and not the arrival's hit
reduction.

A lost collision counts toward the starvation guard like any other cycle in
which the candidate is loaded and its claim is not issued. Fragments that keep
meeting the sweep's retries are therefore held out by the guard once the
candidate has gone 4 cycles without a claim. A frame whose walk or cascade
visit yields in the tick of its deadline is postponed by one tick, and again
in each later tick in which that happens. Nothing bounds the number of such
ticks but the traffic, and each one sets ``STATUS.sweep_yield``.

Write-back engine
~~~~~~~~~~~~~~~~~

An entry is ready when it is valid, no operation in cycles 3 or 4 (S3 or S4)
holds it, it has no wheel link outstanding (section Wheel unit) and it is not
being written in the current cycle. In cycle ``t`` the engine picks one ready
entry for a write in cycle ``t + 1``, leaving out the port of the descriptor
in the claim register and the port of the sweep candidate when the sweep is
attempting a claim. It takes the first such entry at or after the
entry following its last pick, in order of entry number, and wraps at
``LOCK_ENTRIES``. The entries after the last pick are held in a mask
register (``writeback_after``), which is loaded only in a cycle in which an
entry is picked.

The entry that holds the key of a waiting sweep candidate is written back
ahead of the round robin. A claim attempt of the sweep that finds its key in
an entry records that entry in a wait mask (``candidate_wait``), and the held
flag (``candidate_held``) is set from the next cycle until the entry is
released. Both are registers. While the flag is set, a pick loads the wait
mask into ``writeback_after`` in place of the entries after the pick, so the
next pick tries the held entry first and takes the lowest-numbered ready
entry when the held entry is not ready. The pick in the first cycle of the
flag still follows the round robin, and the priority starts with the pick
after the first write-back made while the flag is set. After the release
the mask keeps the released entry until the next pick, which takes the
lowest-numbered ready entry when that entry is not ready, and the round
robin goes on from there. The search itself is not changed, and no second
search over the entries is added.

In cycle ``t + 1`` the image is written to word ``context`` of the SRAM of
port ``q``, and the entry is released at the end of the cycle. It stays
valid when an arrival takes it over in cycle ``t`` or ``t + 1``, in which case
the write is made all the same and the new holder writes the entry back
later.

Context SRAM access
~~~~~~~~~~~~~~~~~~~

Each port's ``fakeram_256x128`` is single-ported, so each cycle takes one of
these, in order of priority:

#. the read of an arrival in cycle 3, when its claim in cycle 2 succeeded;
#. the read of the sweep in S3;
#. a write-back.

The claims settle the first two. A sweep claim is not issued in a cycle in
which the arrival claims another context of the same port. In a collision
only the winner reads. The write-back engine leaves out every port that
either claim of the current cycle may read in the next, as section
Write-back engine gives. An arrival reads in cycle 3 even when its claim took
an entry over, and the read is then unused.

Context word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[11:0]``
     - head
     - first buffer of the open frame's chain
   * - ``[23:12]``
     - tail
     - last buffer of the chain
   * - ``[39:24]``
     - bytes
     - bytes so far, modulo 65,536
   * - ``[49:40]``
     - buffers
     - buffers in the chain, 1 to 1,023
   * - ``[51:50]``
     - state
     - 0 idle, 1 open, 2 errored
   * - ``[52]``
     - filed
     - the context is on a wheel list
   * - ``[66:53]``
     - deadline
     - tick at which the open frame expires
   * - ``[76:67]``
     - link
     - key of the next context on the wheel list
   * - ``[77]``
     - link valid
     - 0 at the end of the list
   * - ``[127:78]``
     - reserved
     - written as zero

A first fragment sets head and tail to its buffer, bytes to its length and
buffers to 1, whether its frame stays open or not, except when it issues the
extended splice of section Fragment update. A frame that stays open also
takes the filing deadline ``F`` of section Filing. A frame that closes leaves
its context idle with the other fields as they were. An open frame is always
filed.

Fragment update
---------------

The outcome of each fragment is that of Linth-RTS interface, section Frame
handling. Two cases need a rule of their own:

- A first fragment with last and error set that finds an open or errored
  frame issues the link write ``next[old tail] = buffer`` and one splice of
  the extended chain, and ``RETURNED`` counts both frames.
- When the old frame in that case already holds 1,023 buffers, the extended
  chain cannot be counted in 10 bits. The old chain is returned in a splice,
  and the fragment opens an errored frame of its own buffer, which is filed
  and expires at its deadline.

A fragment that aborts a frame and then opens a new one only rewrites the
deadline, because the context is filed already.

Timing wheel
------------

The wheel counts ticks. The current tick ``T`` is the ``tick_count`` taken
at the last tick change. A frame's deadline is ``F = T + TIMEOUT_cur`` modulo 16,384,
where ``TIMEOUT_cur`` is ``TIMEOUT`` as it stood at the last tick change, so
that a new value applies from the next tick on.

Level 0 has 256 slots of one tick and level 1 has 64 slots of 256 ticks. A
deadline ``d`` due in fewer than 256 ticks (``(d - T) mod 16,384 < 256``) is
filed in level-0 slot ``d[7:0]``, and any other in level-1 slot ``d[13:8]``.

.. list-table::
   :header-rows: 1

   * - store
     - content
   * - ``wheel0_ram`` (``fakeram7_256x32``), word ``s``
     - head context of the four port lists of level-0 slot ``s``, port ``q``
       in bits ``[8q+7:8q]``
   * - 1,024 non-empty flops, ``(s, q)``
     - the list of port ``q`` in level-0 slot ``s`` is not empty
   * - ``wheel1_ram`` (``fakeram7_64x21``), word ``s``
     - ``[9:0]`` head key of the single list of level-1 slot ``s``, ``[10]``
       non-empty, ``[20:11]`` zero

The lists are singly linked through the link field of the context word. A
level-0 list holds contexts of one port, and a level-1 list holds contexts
of all four.

Filing
~~~~~~

All frames that open in one tick share one filing slot: level 0 when
``TIMEOUT_cur`` is below 256 and level 1 otherwise. The head (or heads) and
the non-empty bits of this slot are held in registers during the tick and
are written to the wheel at the next tick change. Every push into the held
slot, from an arrival or from the sweep, goes through these registers.

A frame opens in cycle 4. When its context is not filed, the context is
pushed on the front of its list in the held slot: its link takes the old
head and the non-empty bit, and the head takes its key. When the wheel unit
pushes into the same list in the same cycle, its context is pushed first and
the arrival's second.

Tick change
~~~~~~~~~~~

``tick_valid`` marks a pending tick with its ``tick_count``. A tick that
arrives while one is pending replaces it. The sweep controller takes a
pending tick when it is idle and initialization has ended, in the steps
below. The merge takes no port in the drain, flush, load and head cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - action
   * - drain
     - 1 or more
     - until no arrival is in cycles 2 to 4
   * - flush
     - 1
     - the held heads are written to the filing slot; ``T``, ``TIMEOUT_cur``
       and ``F`` take their new values
   * - load
     - 1
     - the new filing slot is read
   * - head
     - 1
     - the held registers take the new slot's heads and non-empty bits
   * - cascade
     - 2 and the walk
     - only when ``T[7:0]`` is 0: level-1 slot ``T[13:8]`` is read and
       cleared, and its list is walked
   * - level 0
     - 2 and the walk
     - level-0 slot ``T[7:0]`` is read, its four non-empty bits are cleared,
       and its four lists are walked
   * - scan
     - the walk
     - only while the lowered-timeout rule applies: every context is visited
   * - idle
     -
     - the controller waits for the next tick

Each walk ends when every list is done, the sweep candidate is empty, no
sweep claim is in S3 to S5, and the wheel unit is idle with its push queue
empty.

Sweep
~~~~~

The sweep walks up to four lists, each with a cursor that holds the next key
to visit. In the level-0 walk cursor ``q`` follows port ``q``'s list, in the
cascade only cursor 0 is used, and in the scan cursor ``q`` counts through
contexts 0 to 255 of port ``q``.

The candidate register holds the key of the next claim. When it is empty or
its claim is issued, it takes the key of the first cursor with a key, in the
order after the cursor it took last. A cursor of a list then waits until the
visit's read has returned the context's link, in S4, so one list is visited
at most every fourth cycle, and four interleaved lists give one visit a cycle.
A scan cursor moves to the next context at once.

Under the revised policy a candidate that loses a collision keeps a yield
mark until its claim is issued. The mark goes with the claim to S4 in the
stage registers that carry the base policy's collision mark, and a reset
clears it.

The candidate attempts its claim when it has not found its entry held, the
sweep's free entry is available, the splice queue holds at most 7 requests
and the push queue at most 4. An attempt is not issued when the arrival's
claim in the same cycle is for another context of the same port. A candidate
that finds its entry held waits until that entry is released.

Visit
~~~~~

In S4 the sweep reads the context and decides on the visit at the current
tick ``T``:

.. list-table::
   :header-rows: 1

   * - context
     - walk or cascade
     - scan
   * - open or errored, deadline ``T``
     - expire: splice of the chain, ``EXPIRED``, state idle, filed cleared
     - expire in place: the same, but the context stays filed
   * - open or errored, other deadline
     - refile: a push by the deadline's level and slot (section Timing
       wheel), the context stays filed
     - unchanged
   * - idle
     - unfile: filed cleared
     - unchanged

A visit whose claim won a collision (base policy) makes an open frame that
it does not expire errored.

A yielded visit (revised policy) in a walk or cascade refiles the context
into level-0 slot ``T + 1`` whatever its state and deadline. It expires
nothing and unfiles nothing, and the state is kept. A frame, open or errored,
whose deadline is ``T`` gets the deadline ``T + 1``, because the visit in that
slot expires only a deadline equal to its tick. An idle context is unfiled by
the visit in ``T + 1``. A yielded visit in a scan is made as the table gives.

The cursor of a walk takes the link from the context as read. No refile
lands in the slot being walked, because its delta is at least 1.

Wheel unit
~~~~~~~~~~

The wheel unit makes the refile pushes of the push queue (8 entries) one at a
time, in order. A push into the held slot takes one cycle. Any other push
reads the wheel word, then forms the link and the new word, then writes the
word, in three cycles. In both cases the unit writes the context's link into
the entry's image in the cycle in which it forms it, and the entry is not
ready for write-back until then.

A yielded refile is a push like any other. Slot ``T + 1`` is the held slot
only while ``TIMEOUT_cur`` is 1, and the push then goes through the held
registers, ahead of an arrival's filing into the same list in the same cycle.

Starvation guard
~~~~~~~~~~~~~~~~

A cycle counts as waiting when the sweep candidate is loaded and its claim is
not issued, whatever the cause. When the candidate has waited for 4
consecutive cycles, the guard is set at the end of the fourth, and from the
next cycle the merge holds the candidate's port out.

The guard first stops arrivals at the merge. From the cycle after the guard
is set up to and including the cycle in which its claim issues, no pick of
the merge is loaded into the claim register. The merge still picks a port in
round-robin order and moves on its pointer, and a descriptor outside the
slice's port bank is still removed, but any other picked descriptor stays in
its input buffer. No arrival then reaches the lock table, and the entries
which the write-back engine releases go to the free entries of the two
lanes. The claim issued under the guard is recorded as the guard's entry.
From the cycle after the claim only the candidate's port is held out, until
that entry has been released, and the guard is then cleared.

A later candidate that has waited for 4 cycles sets the guard again while
the earlier guard holds its port out after its claim. The new guard takes
over with its port and, once its claim issues, its entry, and the earlier
entry is no longer watched. When the earlier entry is released in the cycle
in which the new guard is set, the new guard wins. A candidate does not set
the guard while the stop of a guard lasts, so one port at most is held at a
time.

The guard is kept in registers (``guard_on``, ``guard_armed``,
``guard_port``), and the stop is ``guard_on & ~guard_armed``. It gates only
the valid bit of the claim register. The merge's eligibility, whose path
through the round-robin pick to the claim descriptor has little slack, and
the lock claim are not changed.

The wait of 4 cycles is release 1.2's metal-only change. The RTL of the
base-layer spin sets the guard after 8 cycles, and the change rewires only
the compare that sets it, from a count of 7 to a count of 3, with spare
cells.
The count ``wait_count`` still runs up to 7 and stops there. A stop lasts
until its own candidate claims, and the claim clears the count, so every
later candidate reaches 3 with no stop on, and the compare for equality
sets the guard as a compare for 3 or more would. The change is a patch that
the build applies to copies of the RTL and of the reference model for both
revisions (``make guard-rtl``). Section Minimum tick interval gives the
bound on a tick's work under both waits.

Lowered timeout
~~~~~~~~~~~~~~~

A frame that opens on a filed context only rewrites the deadline, so after
``TIMEOUT`` is lowered a context may sit in a slot later than its deadline.
The controller keeps a horizon ``H``, the number of ticks, from the current
one, in which a deadline that has been set can still fall. At each tick
change ``H`` drops by one, and is raised to the old ``TIMEOUT_cur`` when a
frame opened in the tick that ends. When the tick change also lowers
``TIMEOUT_cur``, that tick and the following ``H - 1`` ticks end with a scan,
and a later lowering extends the scan when its ``H`` reaches further. This is
the old timeout counted from the last frame opened under it, and it is zero
when nothing has been filed since reset.

The scan visits every context and expires in place each open frame whose
deadline is the current tick, leaving it filed, so that the slot's own walk
later unfiles it.

A yielded visit leaves ``H`` as it is. The context goes to slot ``T + 1``,
which is never later than its deadline, and a deadline of ``T`` moves with
it, so the scan is not needed to find it.

Minimum tick interval
~~~~~~~~~~~~~~~~~~~~~

In one tick the cascade and the level-0 walk visit each context at most once
between them, and the scan visits each once more, so a tick makes at most
2,048 visits. A visit lasts from the cycle after the sweep's previous claim
to its own claim. It takes one cycle when its candidate is loaded at once and
claims at once. On a single list the cursor first waits three cycles for the
link (section Sweep), and the candidate then waits as long as it cannot
claim. A push takes three cycles in the wheel unit and holds visits back
only while they do not wait.

The table gives the terms of the longest wait, which comes with a full
table, as under fragments on distinct contexts that need a new entry each.
Cycle ``c`` is the first in which the candidate is loaded, and ``rcl_*`` is
taken to be ready, so that the splice queue stays below its limit. The guard
is the one of 4 cycles, and the push queue is taken to have room until the
paragraph after the table.

.. list-table::
   :header-rows: 1

   * - cycles
     - term
     - what happens
   * - 4 (``c`` to ``c + 3``)
     - guard delay
     - the candidate waits, and the starvation guard is set at the end of
       the fourth cycle
   * - 1 (``c + 4``)
     - guard register
     - the merge's pick of ``c + 4`` stays in its buffer, but the arrival
       picked in ``c + 3`` is in the claim register. It may use up the
       arrival's free entry, or take over the entry that the engine picked
       in ``c + 3``, which is then not released. The engine's pick in
       ``c + 4`` leaves the arrival's port out.
   * - 2 (``c + 5``, ``c + 6``)
     - write-backs before the sweep's free entry
     - from ``c + 5`` no arrival claims, and the sweep makes no attempt
       without a free entry, so no port is left out and the engine releases
       an entry in ``c + 6`` and another in ``c + 7``. The arrival's empty
       free-entry register takes a single free entry first, so the first
       release refills it and the second becomes the sweep's.
   * - 2 (``c + 7``, ``c + 8``)
     - free-entry reload
     - an entry released in cycle ``t`` can be claimed from ``t + 2``, so the
       sweep's first attempt comes in ``c + 9``
   * - 4 (``c + 9`` to ``c + 12``)
     - held key written back first
     - only a claim attempt, which needs the sweep's free entry, finds the
       key held. The wait mask takes the entry at the end of ``c + 9`` and
       the held flag is set from ``c + 10``. The pick of ``c + 10`` still
       follows the round robin and may take another entry, and it loads the
       wait mask into the round-robin mask. The pick of ``c + 11`` takes the
       held entry, which is written and released in ``c + 12``, and the
       claim issues in ``c + 13``.

A visit therefore waits at most 13 cycles while the push queue has room, and
at most 9 when its key is not held. The held entry is ready in ``c + 11``,
because no arrival claims after ``c + 4``, the entry written in ``c + 11``
is the one picked in ``c + 10``, and a held candidate makes no attempt, so
its port is not left out. An arrival holds its entry in cycles 3 and 4, so
an entry that the arrival of ``c + 4`` claims or takes over is ready from
``c + 7`` and its busy time adds nothing. While the sweep has no free entry,
at least ``LOCK_ENTRIES - 2`` entries are valid, and at most 11 of them are
not ready: two arrivals in cycles 3 and 4, the entry being written and eight
entries waiting for a wheel link, one for each entry of the push queue. The
engine therefore finds a ready entry in every cycle from ``c + 5`` at any
size of 14 or more, and the size enters the bound nowhere else. Without the
held key's priority the engine would reach the held entry only after a pass
over the valid entries, about 77 cycles at 80 entries (run record The sweep
under a load on distinct contexts at three table sizes, section Why the
larger tables leave more cycles without a claim).

The push queue can put the first attempt off. A claim is attempted only
while the queue holds at most 4 pushes, so at most 8 pushes are queued after
the sweep's last claim, and the wheel unit takes at most 3 cycles for each,
so the queue is back within its limit by ``c + 12`` when the candidate is
loaded at once. With the guard of 8 cycles the first attempt came after
that, in ``c + 13``, and the queue did not enter the bound. With the guard of
4 the first attempt can come in ``c + 12`` instead of ``c + 9``, and with a
held key the claim then issues in ``c + 16``. A candidate whose cursor first
waits ``k`` cycles for its link follows a claim ``k`` cycles earlier, so its
queue has room by ``c + 12 - k``. In the scan the queue is empty, because the
walk ends only with the queue empty and a scan visit pushes nothing.

The longest wait needs no release in cycles ``c + 3`` to ``c + 5``. That
happens only when the arrivals of ``c + 3`` and ``c + 4`` take over the
entries just picked, or when every ready entry belongs to the port in the
claim register. When the engine releases an entry in every cycle, the sweep
has its free entry by ``c + 6``, and a visit waits at most 6 cycles, or 10
with a held key. Under the revised policy a lost collision needs the sweep's
free entry, and the last one comes in ``c + 4``, when the arrival claims a
new entry. The attempt of ``c + 5`` finds that entry, which is busy in
``c + 5`` and ``c + 6``. The engine picks it in ``c + 7``, or in ``c + 8``
when no write-back in ``c + 6`` loaded the wait mask, so a visit that loses
a collision waits at most 10 cycles. The queue had room for the attempt
that collided and takes no push before the claim, so it adds nothing here.

The guard's stop lasts from ``c + 4`` to the claim, at most 10 cycles, or 13
when the push queue puts the first attempt off, and the claim register stays
empty for as many cycles from ``c + 5``.

The slice pipeline model has two entries (chapter Protocol models), so it
cannot show how long a pass of the write-back engine over a full table
lasts, and the bound is derived here instead. The model checks a bound on
the candidate's wait at its own size under both policies.

A visit takes its claim cycle on top of its wait. In the scan each cursor
moves on at once, so a visit takes at most 13 + 1 = 14 cycles. In the
cascade and the walk a visit whose cursor waits ``k`` cycles, at most 3,
waits at most 13 cycles when the queue has room and ``16 - k`` when the
queue puts the attempt off. With its claim cycle it takes at most
``k + 1 + max(13, 16 - k)`` = 17 cycles, on a single list (``k`` = 3) as
behind a full queue (``k`` = 0). The cascade and the walk make at most 1,024
visits between them, and the scan 1,024. The controller adds fewer than 100
cycles: 9 from the tick to the first read of a slot, 3 to read and set up
each slot and load its first candidate, at the end of the cascade and of the
walk the last visit's stages S3 to S5 and at most 8 pushes of 3 cycles, and
7 at the start and end of the scan. The work of a tick is therefore at most
1,024 x 17 + 1,024 x 14 + 100 = 31,844 cycles at every size from 24 to 80.
Rising edges of ``pon_tick`` must be at least 65,536 cycles apart (Linth-RTS
interface, section Top ports), against the PON frame of 146,875 cycles, and
the bound takes 49% of that interval.

Release 1.1 aims to end a tick with a full walk and scan within half the
minimum interval, 32,768 cycles, under fragments on distinct contexts. The
bound of 31,844 cycles meets that with 924 cycles to spare. With the guard
of 8 cycles in the spin's RTL, each of the first four terms starts 4 cycles
later, a visit waits at most 17 cycles, a scan visit takes 18 and a visit
on a single list 21, and the bound is
1,024 x 21 + 1,024 x 18 + 100 = 40,036 cycles, which does not show the aim.
Release 1.2 shortens the guard for that reason, and the guard's delay is the
only term that changes.

``make sweep-load`` runs the slice bench's scan tick (tick 4), a level-0
walk of four lists with 996 visits and a scan with 1,024, under fragments
offered at 0.99 a cycle on distinct contexts by framers that never run short
of buffers. It runs both policies at five sizes, with the next tick 65,536
and 146,875 cycles later. ``make cascade-load`` runs tick 512, which
cascades a level-1 slot of 1,024 keys and then scans, under the same load at
24 and 80 entries with the next tick 65,536 cycles later.
``make guard-sweep-load`` and ``make guard-cascade-load`` run the same
points on the copies with the guard of 4 cycles. Every point of the four
targets passes, with no tick late or lost (run records The sweep under an
unlimited load at five table sizes for the guard of 8, and The starvation
guard after 4 cycles of waiting for the guard of 4). The table gives the larger work
and the smaller rate during the work of the two policies. The rates up to
the next tick are 0.969 to 0.970 at 65,536 cycles and 0.986 to 0.987 at
146,875 under either guard.

.. list-table::
   :header-rows: 1

   * - tick
     - ``LOCK_ENTRIES``
     - work, guard of 8 / 4 (cycles)
     - fragments accepted a cycle during the work, guard of 8 / 4
   * - 4
     - 24
     - 8,685 / 5,987
     - 0.769 / 0.664
   * - 4
     - 32
     - 8,548 / 5,924
     - 0.766 / 0.661
   * - 4
     - 48
     - 8,392 / 5,810
     - 0.760 / 0.657
   * - 4
     - 64
     - 7,939 / 5,492
     - 0.749 / 0.636
   * - 4
     - 80
     - 7,494 / 5,188
     - 0.739 / 0.623
   * - 512
     - 24
     - 11,926 / 9,500
     - 0.829 / 0.785
   * - 512
     - 80
     - 10,133 / 8,297
     - 0.792 / 0.761

The guard of 4 cycles shortens the work by 18% to 31%, and the arrivals
accept less during the shorter work, because the merge stops earlier in
each guarded visit. The fragments lost a visit change little (section
Throughput of the specification).

The slice's own tolerance at ``tick_valid`` is wider than the interval at
``pon_tick``. When there is less to walk, a tick may come at ``tick_valid`` as
soon as the controller is idle. With nothing filed, a tick keeps the
controller busy from the second to the eighth cycle after its
``tick_valid``.

Output queues
-------------

.. list-table::
   :header-rows: 1

   * - queue
     - port
     - entries
     - fed
     - merge takes a port while it holds
   * - link
     - ``lnk_*``
     - 8
     - cycle 4
     - at most 4
   * - frame
     - ``fdesc_*``
     - 8
     - cycle 5
     - at most 3
   * - splice
     - ``rcl_*``
     - 16
     - cycle 5 and S5
     - at most 7

The limits reserve room for every request that can still be in flight: an
arrival issues at most one request of each kind, so 4 arrivals can still
enter the link queue and 5 the frame queue after a merge, and 5 arrivals and
4 sweep claims the splice queue. The output registers are the heads of the
queues, and a data output is zero while its queue is empty. Behind each head
the other entries lie in a ring of registers with a read index, so that a
transfer moves the head register and the index alone: a push lands at the
same place in the ring whether the head leaves in that cycle or not, and the
ready input reaches only the head and the index. The ready inputs arrive
late in the cycle (their input budgets leave about a third of the period),
and a queue that shifted its entries on a transfer fanned ``fdesc_ready``
out to all of its 544 bits. Requests leave in
the order in which they entered. When an arrival and the sweep enter the
splice queue in one cycle, the arrival's enters first.

A frame descriptor or splice that enters its queue in cycle ``t`` is held
back until every link-write request that entered the link queue before cycle
``t`` has transferred, and is presented at the earliest in the cycle after
that transfer. While it is held back, its data is on the data output with
valid low. The chain's last link write is among these, so the order rule
of Linth-RTS interface, section Ordering, holds.

Registers
---------

A request on ``reg_req_*`` in cycle ``t`` is answered on ``reg_rsp_*`` in
cycle ``t + 2``, with the register as it stands in cycle ``t + 1``, and a
write takes effect at the end of cycle ``t + 1``. Requests may come in
consecutive cycles. ``reg_rsp_error`` is high for an address outside the
register map and for every request whose cycle ``t + 1`` falls in
initialization, and such a request changes nothing. ``reg_rsp_rdata`` is zero
for a write, for an error and in unused bits. While ``reg_rsp_valid`` is low,
``reg_rsp_error`` and ``reg_rsp_rdata`` hold their last values, and both are
zero after reset. A request is lost, with no response, when the registered
reset is low at either of the two edges that follow it.

.. list-table::
   :header-rows: 1

   * - counter
     - counts at the end of
   * - ``ACCEPTED``
     - cycle 1, the fragments whose transfer completed in cycle 0 (up to 4)
   * - ``WRONG_BANK``
     - cycle 2, for a descriptor removed at the merge in cycle 1
   * - ``COLLIDED``, ``ORPHANS``, ``FRAMES``, ``RETURNED``, ``TOO_LONG``
     - cycle 5
   * - ``EXPIRED``
     - S5

``STATUS.sweep_yield`` (revised policy) is set at the end of cycle 2 of an
arrival that wins a collision. A write to ``STATUS`` with bit 1 set clears
it at the end of cycle ``t + 1`` of the request, and a collision in that same
cycle leaves it set. A read whose cycle ``t + 1`` is the cycle of the
collision returns the bit as 0. A core reset clears the bit, and a reset of
the ring side alone leaves it as it is.

Initialization
--------------

Cycle 0 of initialization is the first cycle at whose end the registered
reset is high, which is the second cycle at whose end ``rst_n`` is sampled
high. In cycles 0 to 255 the slice writes zero to word ``n`` of the
four context SRAMs and of ``wheel0_ram``, and to word ``n mod 64`` of
``wheel1_ram``, in cycle ``n``. Every context is then idle and unfiled and
every wheel list empty. ``frag_ready`` and ``STATUS.init_done`` are high from
cycle 256. A tick that arrives during initialization is taken afterwards.
After reset ``T`` is 0, ``TIMEOUT`` and ``TIMEOUT_cur`` are 16,383, and the
held slot is level-1 slot 63 with an empty list. A ``TIMEOUT`` written after
initialization applies from the first tick, so frames that open before it
are filed with a timeout of 16,383, and lowering it then starts a scan.
