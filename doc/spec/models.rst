Protocol models
===============

Two models in Murphi check the protocols on which the lock table and the
banks rest. The buffer-ownership model follows every buffer through the
messages between the framers, the slices, the crossbar and bank queues, the
banks and the queue manager. The slice pipeline model runs one slice cycle by
cycle, with its lock table, sweep, timing wheel and write-back engine, under
both collision policies. Both are kept at the smallest size at which requests
meet on one buffer, bank, context or wheel list.

``make model`` turns each model into a C checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it in ``build/model``, once for each run of section
Runs. It is not part of CI. A checker visits every reachable state and fails
on a broken invariant or assertion, on a state from which no rule leads to
another state (deadlock), on a liveness property that some state cannot reach
and on a cover that no state reaches. Fields that a state does not use are
left undefined, so that states that differ only there count as one. A run
that takes more than 300 s fails.

Buffer ownership
----------------

The model holds one bank with three buffers and the two ports that draw from
it, port 0 in slice 0 and port 8 in slice 2, each with one context. Every
buffer is in one of the places below, and every message that moves a buffer
is one rule.

.. list-table::
   :header-rows: 1

   * - place
     - held in the model as
   * - free list
     - the bank's head, tail and count, and its links ``next[]``
   * - allocation port
     - one offer register for each port
   * - framer
     - the buffers that each framer holds
   * - fragment descriptor
     - one descriptor in flight for each port
   * - frame's chain
     - the slice's context: state, head, tail and buffer count
   * - request in flight
     - the slice's link-write, splice and frame-descriptor registers, the
       top's queue for the bank (two entries), the frames that the queue
       manager holds and one egress-free return

Rules fire in any order, which covers every order that the cycles of the
design can give. A framer sends any buffer that it holds with any first, last
and error flags. The slice handles each fragment as Linth-RTS interface,
section Frame handling, gives, once the registers for its requests are free.
The sweep may expire an open frame at any time. It may also win the claim of
any fragment, as under the base policy, which discards the fragment in a
one-buffer splice and makes an open frame errored. The revised policy has no
such discard, so its behaviour is contained in the model's. The queue manager
returns its chains in any order. The top takes a request when the bank's
queue has room, and the bank carries out the oldest request of its queue.

Two constants switch the order rules of Linth-RTS interface, section
Ordering, and both are true in the design. With ``LINK_FIRST`` the slice
presents a splice or frame descriptor only after the link write to the
chain's tail has left its register. The slice chapter (section Output queues)
holds them behind every earlier link write, which includes that one. With
``BANK_FIFO`` the top keeps one queue for the bank. Without it, link writes
and splices wait in two queues and the bank takes from either.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ownership
     - in every state each buffer is found exactly once, counting the free
       list along ``next[]`` and every chain along the links that its slice
       intends
   * - data
     - a splice reaches the bank only when every link of its chain is
       written
   * - order
     - a link write never reaches a buffer on the free list and always
       agrees with its chain, and the free list ends at its tail
   * - deadlock
     - every state has a rule that leads to another state
   * - liveness
     - from every state all buffers can return to the free list

The model leaves out the staged register behind each offer register, which
is one more place of the same kind, and the bank's bypass register. It leaves
out frames of 1,023 buffers, descriptors whose buffer lies in another bank,
the latencies of the slice, the top and the bank, the top's back-pressure
levels and reset.

Slice pipeline
--------------

The model holds the slice chapter for one port, or for two ports in the runs
that bound the sweep's wait. One rule firing is one cycle of the whole slice,
whose inputs are the rule's parameters: a descriptor for each port, for any
context of that port with any first and last flags, in the order of a frame,
and a tick. Port 1 sends frames of one fragment only, so its contexts take
entries but are never filed. With the constant ``ERRORS`` a descriptor may
also carry the error flag, so that frames become errored. It contains the
following parts of the slice.

- The two-entry input buffer of each port and the round-robin merge, which
  takes a port at most every other cycle, and not while the port waits for a
  sweep-held entry, while the starvation guard holds it out or stops the
  merge, or during the drain, flush, load and head steps of a tick change.
- The claims of the arrival and of the sweep candidate in one cycle, with
  the takeover of an arrival-held entry, the wait on a sweep-held one, the
  collision rule of either policy and the same-port rule. The free entries
  are the two registers of the lock table, loaded a cycle ahead, and the
  arrival's is loaded first. A candidate that finds an entry holding its key
  makes no attempt until that entry is released. Under the revised policy (constant ``REVISED``) the arrival wins as the
  change order's patch builds it: also when it has no free entry, with the
  candidate kept and marked until its claim is issued, and with the yielded
  visit refiling into slot ``T + 1`` whatever the context's state.
- The read, update and result stages, the takeover's copy from the entry or
  from the result stage, and filing in cycle 4 with the filed bit and the
  deadline.
- The sweep's cursor on each port's list and its candidate, taken from the
  lists in turn, its stages S3 to S5, the push queue and the wheel unit,
  which pushes into the held slot in one cycle and into any other slot in
  three.
- The write-back engine with its round-robin pick, its readiness rule, the
  ports that it leaves out and the release that a takeover cancels. While the
  candidate waits for an entry that holds its key, that entry goes first.
  The RTL loads its round-robin mask with the held key's entry at the next
  write-back, one pick later than the model takes it; at the model's size
  the priority never changes a pick, so the difference does not show.
- The starvation guard of release 1.1. It fires in the candidate's
  ``PATIENCE``-th cycle of waiting and stops the merge until the guarded
  claim issues, then
  holds out the candidate's port until the visit's entry is released. A
  candidate that has waited as long fires a new guard while an earlier one
  is armed, and takes it over. The RTL lets the merge pick during the stop
  and keeps the pick out of the claim register instead, so in both no
  arrival reaches the lock table while the guard waits.
- The held slot-head registers and the tick change from the drain to the end
  of the walk.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - ports of the slice
     - 4
     - 1, or 2 in the ports and load runs
   * - contexts of a port
     - 256
     - 1 on port 0 in the deep and ports runs and 2 in the wide, contexts
       and load runs, and 2 on port 1
   * - lock-table entries
     - 24 to 80
     - 2
   * - level-0 slots
     - 256
     - 4
   * - level-1 slots
     - 64
     - none
   * - timeout
     - 1 to 16,383 ticks
     - 1 or 2 ticks, 1 in the bound runs
   * - fragments of a frame
     - 1 to 1,023
     - up to 3 in the deep runs, up to 2 in the wide, ports and contexts
       runs, 1 in the load runs
   * - starvation guard
     - 8 cycles in the spin's RTL, 4 after release 1.2's change
     - 2 cycles, 8 or 4 in the bound runs
   * - push queue
     - 8 entries
     - 2 entries

Slots and deadlines count from the current tick, modulo the four slots, so
the state holds no tick number. A deadline that the tick has passed then
reads as one far ahead, as it does in the design. A write of ``TIMEOUT``
takes effect at the next tick change, so the model chooses the new
``TIMEOUT_cur`` at each flush instead of offering a write in every cycle. A
tick is offered only while the sweep controller is idle, which the minimum
tick interval of the slice chapter ensures.

A hole in a frame needs three fragments, and two contexts on one list, a full
lock table and a wheel push in the cycle of an arrival's filing need two
contexts. The deep runs cover the first and the wide runs the second. With
two contexts and three fragments together the checker had visited 6.4
million states after 266 s without finishing, so that size was given up.
Errored frames need the error flag, which the deep revised run with
``ERRORS`` offers. It has about 2 million states, and its liveness pass ran
past 300 s, so that run checks safety alone.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ownership
     - no two entries hold one context, every stage finds its entry valid
       and of its own owner, and the context SRAM takes at most one access
       a cycle
   * - data
     - a reference image of each context follows every update, visit and
       wheel link, and each SRAM read, takeover copy, update, visit decision
       and write-back works on that image
   * - order
     - a fragment applied to an open frame carries the next number of its
       frame, so a frame that closes with a frame descriptor holds all its
       fragments
   * - wheel
     - every filed context lies exactly once on the slot lists, the held
       registers, the rest of the walk, the push queue or the wheel unit, no
       list loops, and every open frame is filed
   * - expiry
     - when a walk ends, no open frame whose deadline has come is left,
       except one whose visit yielded in that tick
   * - starvation
     - a sweep candidate's claim issues at most ``WAIT_BOUND`` cycles after
       the candidate is loaded, lost collisions included (section Bound on
       the sweep's wait). A wait without end fails the same check.
   * - deadlock
     - every state has a cycle that leads to another state
   * - liveness
     - in the deep runs, from every state the slice can come to rest with no
       entry held, the pipeline empty and every context idle and unfiled

Every run must also reach each of these: a collision of the two claims, a
takeover, a takeover copied from the result stage, a write-back whose release
a takeover cancels, a full table, the starvation guard, a guard that stops
the merge on a port that it could take, a guard that takes over an armed
one, a push through the held registers and one through the wheel word, a
wheel push and an arrival's filing in one cycle, a timeout change, a frame
that closes complete, a yielded visit (revised), an errored mark after a won
collision (base), and visits that expire, refile and unfile. The covers that
need two contexts of port 0 count only in runs that have them, and a
takeover of an armed guard counts only where the guard waits 2 cycles
(section Bound on the sweep's wait). A stopped port needs two ports, a
wheel-word push and a timeout change need a timeout of 2, a complete frame
needs two fragments, and a yielded visit of an errored frame that is due
needs ``ERRORS``.

The model leaves out ports 2 and 3, and frames of more than one fragment on
port 1. It leaves out level 1 and the
cascade, and the scan of the lowered-timeout rule, which finds nothing to
expire when the timeout moves between 1 and 2, because the filing slot then
never moves earlier. The output queues, their levels and the hold-back of
splices and frame descriptors are left to the buffer-ownership model.
Buffers, byte counts, wrong-bank and over-long fragments, the register
interface, ``STATUS.sweep_yield``, the counters and initialization are left
out, and errored fragments are left out but for the run with ``ERRORS``. The
level-0 read at the start of a walk takes one cycle in place of two. The
liveness property is checked in the deep runs without ``ERRORS`` only,
because rumur's liveness pass proved about 550 states a second on a wide
run.

Decisions
---------

The model needs the four rules below, which the slice chapter did not
state at first. Each is a constant of the model that is true in the design,
and each has a run of section Runs that fails without it. The slice chapter
now gives them in sections Sweep, Visit, Write-back engine and Collision
policies.

.. list-table::
   :header-rows: 1

   * - constant
     - rule
     - reason
   * - ``SAME_KEY_CLAIM``
     - The sweep candidate also attempts its claim when the claim register
       holds an arrival for the same key. A discarded arrival makes no SRAM
       read in cycle 3.
     - The candidate claims only while the claim register holds another
       port, and a key belongs to one port, so the two claims could never
       meet. ``COLLIDED`` would stay 0, ``sweep_yield`` could never be set
       and the two revisions would not differ at any port. A same-key
       collision leaves one claim, so the port's SRAM still takes one
       access a cycle.
   * - ``YIELD_DEADLINE``
     - A yielded visit of an open frame whose deadline is the current tick
       ``T`` sets the deadline to ``T + 1`` as it refiles the context into
       slot ``T + 1``.
     - The visit in tick ``T + 1`` expires a deadline equal to its tick
       only. A deadline of ``T`` reads as 16,383 ticks ahead, and the frame
       is refiled into level 1 and expires about 16,384 ticks (2 s) late.
   * - ``PUSH_OUTSTANDING_IN_S5``
     - An entry whose visit is in S5 with a refile is not ready for
       write-back.
     - The push enters the push queue at the end of S5. An entry picked in
       S5 is written back and released in the next cycle, before the wheel
       unit forms the link in it, and the context SRAM keeps the old link.
   * - ``YIELD_WAITS``
     - A cycle in which the candidate loses a collision counts toward the
       starvation guard.
     - A lost collision is an attempt, not a wait on an entry. If it restarts
       the count, fragments that keep meeting the sweep's retries hold the
       candidate off for longer than the guard allows.

Two further points follow from the slice chapter as it stands and need no
change. A takeover in the cycle of the write-back pick cannot happen, because
no entry of the claim stage's port is picked in that cycle, so only a
takeover in the write cycle keeps an entry. When the wheel unit and an
arrival push into one list in one cycle, the order that the chapter gives
keeps both contexts on the list.

Findings
--------

Without either order rule the buffer-ownership model fails its data check.
With two buffers the checker's trace is the following. Port 0 takes buffers 0
and 1, which empties the free list, and sends buffer 1 as a first fragment and
buffer 0 as an errored last fragment. The slice issues the link write
``next[1] = 0`` and the splice of 1 to 0. Without ``LINK_FIRST`` the top takes
the splice first. Without ``BANK_FIFO`` the top takes the link write first,
but the bank takes the splice from its own queue ahead of it. In both the bank
makes the chain its whole free list while ``next[1]``, the link of the old
tail, has not been written since initialization, so the pop after buffer 1
would offer whatever that link names. With three buffers the same check fails
with the chain appended behind a free buffer, and in another trace the stale
link of the chain's head names a buffer that a framer holds, which would be
offered twice. A run by hand with the framers' error flag held at 0 fails the
same check through the egress path: the frame descriptor leaves before the
link write, the queue manager returns the chain at once and its splice reaches
the bank first. With both rules kept the model passes, so the order rules are
enough at this size.

The slice pipeline model passes under both policies with the four rules of
section Decisions. Without each rule it fails as follows.

.. list-table::
   :header-rows: 1

   * - rule left out
     - outcome
   * - ``SAME_KEY_CLAIM``
     - The cover of a collision of the two claims is never reached, under
       either policy.
   * - ``YIELD_DEADLINE``
     - Revised policy, timeout 1 from tick 1. A frame opens in tick 1. In tick
       2 a middle fragment's claim meets the sweep's, the arrival wins
       and the visit refiles the context into slot 3 through the held
       registers. In tick 3 the visit finds the deadline 2, refiles the
       frame a whole wheel turn ahead, and the walk ends with the frame
       open past its deadline.
   * - ``PUSH_OUTSTANDING_IN_S5``
     - Timeout 2. A frame opens in tick 0 and reopens on its filed context
       in tick 1, which moves its deadline to tick 3. The walk of tick 2
       refiles it into slot 3 through the wheel word, the write-back engine
       picks the entry in S5 and releases it, and the wheel unit then writes
       the link into a released entry.
   * - ``YIELD_WAITS``
     - Revised policy, timeout 1. A frame opens, and in the next tick its
       middle fragment meets the walk's claim and wins. The frame's last
       fragment reaches the claim register two cycles later. The guard,
       whose count restarted at the collision, stops the merge a cycle
       late, the last fragment takes the arrival's entry over, and the
       candidate waits 8 cycles, one more than the deep runs allow.

Each counterexample has a directed test in ``tests/cases``, written for the
slice or top testbench with the outcome that the specification requires.

.. list-table::
   :header-rows: 1

   * - counterexample
     - directed test
   * - splice ahead of the chain's last link write
     - ``splice_behind_link_write``
   * - egress return ahead of the chain's last link write
     - ``frame_descriptor_behind_link_write``
   * - link write overtaken in the top
     - ``bank_order_in_top``
   * - claims of one key that never meet
     - ``sweep_claim_same_key``
   * - yielded frame refiled a wheel turn late
     - ``yielded_frame_expiry``
   * - entry released before its wheel link
     - ``refile_link_before_write_back``
   * - lost collisions not counted toward the guard
     - ``yield_stream``
   * - a fragment merged in the guard's firing cycle takes the held entry
       over (``guard4`` short runs)
     - ``guard_held_key``

Bound on the sweep's wait
-------------------------

A counter in the reference state counts the cycles in which the sweep
candidate is loaded and its claim is not issued, lost collisions included,
and the checker stops when it passes ``WAIT_BOUND``. A candidate that can
wait forever therefore fails the same check. The bound runs use the guard of
8 cycles of the spin's RTL, and the ``guard4`` runs the guard of 4 cycles of
release 1.2's metal-only change. Each sets the smallest bound that holds in
it, and its short run, with the bound one cycle lower, must fail.

The bound follows from the pipeline. The guard fires in the candidate's
eighth cycle of waiting, and the merge may still take a fragment in that
cycle. Its claim, read and update take three more cycles, the write-back
picks the entry in the result cycle and writes and releases it in the next,
and the sweep claims in the cycle after. That gives 8 + 5 = 13 cycles when
the sweep's free entry is already loaded. When the visit before took that
entry, the entry freed first goes to the arrival's free-entry register, which
the stopped merge leaves unused, and the sweep's register is loaded one cycle
after the next release, so the bound is 8 + 6 = 14. The deep runs, whose
guard waits 2 cycles, check 7 by the same reckoning, and the wide runs 8.
In the model the entry freed first was released before the guard fired. In
the design it may also come after, which adds one write-back.

.. list-table::
   :header-rows: 1

   * - runs
     - what they offer
     - bound
   * - ports
     - any descriptors on two ports, with one context of port 0 to visit
     - 13
   * - contexts
     - any descriptors on one port, with two contexts to visit
     - 14
   * - load
     - one tick with two contexts of port 0 to visit, first fragments only on
       port 0, and on port 1 a one-fragment frame in every cycle in which its
       buffer has room, its two contexts in turn
     - 14

The ports runs never need the sixth cycle. Their one context is visited at
most once a tick and the tick change writes every entry back, so each walk
starts with the sweep's free entry loaded, and the arrivals cannot take it.
Both policies give the same bounds, because a lost collision counts toward
the guard and no collision can follow once the merge has stopped.

The guard of 4 cycles gives the bounds by the same reckoning, 4 + 5 = 9 in
the ports runs and 4 + 6 = 10 in the contexts and load runs, under both
policies, and every run at one cycle less fails. In the short ports run with
one thread, port 0 opens a frame on context 0 before a tick, closes it as
the walk starts, and opens and closes it again while the visit of context 0
is the candidate. Each fragment takes the entry over from the one before.
The guard fires in the candidate's fourth cycle, and the merge takes the
last fragment in that cycle. It takes the entry over, the write-back picks
the entry in its result cycle and releases it in the next, and the claim
would issue in the tenth cycle. The short contexts and
load runs end the same way, one cycle later, because the visit before took
the sweep's free entry. The slice bench's case ``guard_held_key`` repeats
the ports trace at the design's sizes, where the stop lasts exactly 6
cycles under either guard.

Every short run fails. In the short contexts run with one thread, the visit
of context 1 takes the sweep's free entry and context 0 becomes the
candidate. A first fragment of context 0 claims the other entry in the
candidate's second cycle, and the entry that the visit then releases goes to
the arrival's register, so the candidate has no free entry and makes no
attempt. Context 0's entry is written back in the sixth cycle, and the next
fragment of context 0 claims the arrival's entry. The guard fires in the
eighth cycle, in which the merge takes one more fragment of context 0. That
fragment takes the entry over, the entry is written back and released in the
13th cycle, the sweep's register is loaded in the 14th and the claim issues
in the 15th.

The three parts of the change are the constants ``GUARD_STOPS_MERGE``,
``GUARD_TAKES_OVER`` and ``WRITEBACK_FOR_CANDIDATE`` of the model, each true
in the design. With all three false the model has the guard of
release 1.0.1, which holds out only the candidate's port, fires no guard
while another is armed and leaves the write-back in turn. In the load runs
that guard gives no bound, and ``slice_release_1_0_1_load`` fails at a bound
of 40 cycles. By hand with one thread and a bound of 14 the trace is the
following. Port 0 opens frames on contexts 0 and 1, and a tick follows. The
visit of context 1 takes the sweep's free entry, and port 1's contexts 2 and
3 take the other entry and then the one that the visit releases. From the
candidate's fourth cycle on, both entries hold port 1's contexts, each taken
over every fourth cycle, and every write-back that the engine starts is
cancelled by a takeover in its write cycle, so no entry is released. The
guard holds out port 0 alone, and the state repeats every four cycles with
context 0 unclaimed. Under release 1.1 the guard stops port 1 as well.

In the ports and contexts runs the guard of release 1.0.1 gives the same
bounds as release 1.1, 13 with 2,110,025 states and 14 with 3,348,150 states
in runs by hand under the base policy. In the ports runs the candidate only ever
waits for its own key's entry, which port 0 holds, and with one port the
guard that holds the candidate's port out stops the whole merge.

The trace needs a table that two contexts of one port fill, so the slice
bench cannot repeat it as it stands. A case of the same kind fits any table
size. With the table full, port 0's candidate waiting for a free entry and
ports 1 to 3 sending at their full rate, under release 1.0.1 no claim issues
for as long as the framers keep up, while under release 1.1 the claim must
issue within the guard's 8 cycles, the drain of the last claim taken and two
write-backs.

Two parts of the change are not shown at this size. The write-back's
priority never changes a pick at two entries, because the candidate waits on
an entry only after an attempt, which needs the sweep's free entry, so the
only other entry is free. A run by hand with three entries, two ports and one
context on each (3,087,063 states) did not change a pick either. The engine
writes each entry back in the first cycle in which it is ready, and the
merge takes one claim a cycle, so two entries never become ready together.
The priority needs at least four entries, which no run tried. A guard takes
over an armed one only in the wide runs, whose guard waits 2 cycles. With 8
cycles the visit before has released its entry before a second guard could
fire. Two contexts to visit with any descriptors on two ports did not end
either, even with first fragments only. The checker had visited 7.6 million
states after 15 minutes with the guard of 8 cycles, and 8.9 million after 10
minutes with that of 2. The load runs therefore restrict port 1 to its
stream, port 0 to first fragments and the run to one tick.

The bound also assumes that the splice and push queues have room, since the
sweep attempts no claim without it. The output queues are left out of this
model. While the guard stops the merge, a full splice queue holds every port
until the banks drain it.

Runs
----

Each run sets the constants given and runs on the threads given. A run that
must fail passes when the checker stops on the failure named. A run of
several threads that must fail stops at a different state each time, so its
count varies. The times are those of one ``make model``, one run at a time
on four cores of the project's machine while other work shared it, which
took 27 min 52 s in all. The ``guard4`` runs were added later and timed in
one call of make for those 12 runs alone, one at a time, while the slice
bench ran beside them.

.. list-table::
   :header-rows: 1

   * - run
     - constants
     - threads
     - states
     - time
     - result
   * - ``buffers``
     - as written
     - 2
     - 311,432
     - 16 s
     - pass
   * - ``slice_base_deep``
     - bound 7
     - 2
     - 315,918
     - 31 s
     - pass
   * - ``slice_revised_deep``
     - ``REVISED``, bound 7
     - 2
     - 272,136
     - 28 s
     - pass
   * - ``slice_base_wide``
     - two contexts, two fragments, no liveness
     - 4
     - 6,963,512
     - 123 s
     - pass
   * - ``slice_revised_wide``
     - as the last, with ``REVISED``
     - 4
     - 5,872,844
     - 105 s
     - pass
   * - ``slice_revised_errored``
     - ``REVISED``, ``ERRORS``, no liveness, bound 7
     - 4
     - 3,577,070
     - 51 s
     - pass
   * - ``slice_base_bound_ports``
     - ports runs, bound 13
     - 4
     - 2,084,663
     - 99 s
     - pass
   * - ``slice_revised_bound_ports``
     - ports runs, ``REVISED``, bound 13
     - 4
     - 2,525,095
     - 129 s
     - pass
   * - ``slice_base_bound_contexts``
     - contexts runs, bound 14
     - 4
     - 3,348,150
     - 52 s
     - pass
   * - ``slice_revised_bound_contexts``
     - contexts runs, ``REVISED``, bound 14
     - 4
     - 3,864,634
     - 62 s
     - pass
   * - ``slice_base_bound_load``
     - load runs, bound 14
     - 4
     - 2,289,436
     - 76 s
     - pass
   * - ``slice_revised_bound_load``
     - load runs, ``REVISED``, bound 14
     - 4
     - 2,582,730
     - 92 s
     - pass
   * - ``slice_base_bound_ports_short``
     - ports runs, bound 12
     - 4
     - 342,930
     - 11 s
     - fails: candidate unclaimed too long
   * - ``slice_revised_bound_ports_short``
     - ports runs, ``REVISED``, bound 12
     - 4
     - 772,921
     - 26 s
     - fails: candidate unclaimed too long
   * - ``slice_base_bound_contexts_short``
     - contexts runs, bound 13
     - 4
     - 1,451,802
     - 23 s
     - fails: candidate unclaimed too long
   * - ``slice_revised_bound_contexts_short``
     - contexts runs, ``REVISED``, bound 13
     - 4
     - 1,595,391
     - 24 s
     - fails: candidate unclaimed too long
   * - ``slice_base_bound_load_short``
     - load runs, bound 13
     - 4
     - 181,805
     - 6 s
     - fails: candidate unclaimed too long
   * - ``slice_revised_bound_load_short``
     - load runs, ``REVISED``, bound 13
     - 4
     - 722,838
     - 24 s
     - fails: candidate unclaimed too long
   * - ``slice_base_guard4_ports``
     - ports runs, ``PATIENCE`` 4, bound 9
     - 4
     - 1,927,487
     - 109 s
     - pass
   * - ``slice_revised_guard4_ports``
     - ports runs, ``REVISED``, ``PATIENCE`` 4, bound 9
     - 4
     - 2,304,279
     - 128 s
     - pass
   * - ``slice_base_guard4_contexts``
     - contexts runs, ``PATIENCE`` 4, bound 10
     - 4
     - 1,705,538
     - 32 s
     - pass
   * - ``slice_revised_guard4_contexts``
     - contexts runs, ``REVISED``, ``PATIENCE`` 4, bound 10
     - 4
     - 1,775,806
     - 30 s
     - pass
   * - ``slice_base_guard4_load``
     - load runs, ``PATIENCE`` 4, bound 10
     - 4
     - 1,201,520
     - 42 s
     - pass
   * - ``slice_revised_guard4_load``
     - load runs, ``REVISED``, ``PATIENCE`` 4, bound 10
     - 4
     - 1,410,362
     - 52 s
     - pass
   * - ``slice_base_guard4_ports_short``
     - ports runs, ``PATIENCE`` 4, bound 8
     - 4
     - 179,889
     - 6 s
     - fails: candidate unclaimed too long
   * - ``slice_revised_guard4_ports_short``
     - ports runs, ``REVISED``, ``PATIENCE`` 4, bound 8
     - 4
     - 131,478
     - 6 s
     - fails: candidate unclaimed too long
   * - ``slice_base_guard4_contexts_short``
     - contexts runs, ``PATIENCE`` 4, bound 9
     - 4
     - 528,308
     - 7 s
     - fails: candidate unclaimed too long
   * - ``slice_revised_guard4_contexts_short``
     - contexts runs, ``REVISED``, ``PATIENCE`` 4, bound 9
     - 4
     - 599,014
     - 8 s
     - fails: candidate unclaimed too long
   * - ``slice_base_guard4_load_short``
     - load runs, ``PATIENCE`` 4, bound 9
     - 4
     - 643,418
     - 20 s
     - fails: candidate unclaimed too long
   * - ``slice_revised_guard4_load_short``
     - load runs, ``REVISED``, ``PATIENCE`` 4, bound 9
     - 4
     - 226,987
     - 13 s
     - fails: candidate unclaimed too long
   * - ``slice_release_1_0_1_load``
     - load runs, guard of release 1.0.1, bound 40
     - 4
     - 1,100,995
     - 36 s
     - fails: candidate unclaimed too long
   * - ``buffers_unordered_slice``
     - ``LINK_FIRST`` false, two buffers
     - 1
     - 950
     - 0 s
     - fails: a spliced chain has an unwritten link
   * - ``buffers_unordered_top``
     - ``BANK_FIFO`` false, two buffers
     - 1
     - 1,030
     - 0 s
     - fails: a spliced chain has an unwritten link
   * - ``slice_port_rule``
     - ``SAME_KEY_CLAIM`` false
     - 1
     - 217,408
     - 10 s
     - fails: collision cover not reached
   * - ``slice_yield_keeps_deadline``
     - ``REVISED``, ``YIELD_DEADLINE`` false
     - 1
     - 247,560
     - 10 s
     - fails: frame open past its deadline
   * - ``slice_early_release``
     - ``PUSH_OUTSTANDING_IN_S5`` false
     - 1
     - 41,833
     - 2 s
     - fails: wheel link into a released entry
   * - ``slice_yield_not_counted``
     - ``REVISED``, ``YIELD_WAITS`` false, bound 7
     - 1
     - 41,751
     - 2 s
     - fails: candidate waits 8 cycles
