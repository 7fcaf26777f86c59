Design review
=============

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Rows R1 to R12 come from that review. Rows R13 to R16 were found later by
reading the architecture, and rows R17 to R19 by the slice pipeline model
(specification, chapter Protocol models). Rows R20 to R30 come from the
review of the change order's revised drop policy, made in the same way on
the requirements and the plan of the change alone.

Release 1.1, which gives the sweep its share of the lock table, was reviewed
twice. Rows R31 to R33 come from the review of its plan, made in the same
way on the requirements and the plan of the change, which also read the
slice chapter, the run record The sweep under a load on distinct contexts at
three table sizes, and the RTL of the slice's merge, sweep controller and
lock table. Rows R34 to R40 come from the review of the release 1.1 change
as built, made on the requirements, the plan and the change.

Every fix below is part of the specification, except those of rows R34,
R40 and R41 to R42, which lie in the build and the layout. R12 is the one
finding that led to no change. Row R39 is open. Row R37 is closed for the
slices with release 1.2's guard of 4 cycles, signed off in run 20, and the
spin's RTL keeps its bound of 40,036 cycles. Rows R41 to R43 come from the review of release 1.2,
made on the requirements and the plan.

Bench runs are named as the benches name them (``test=NAME``), model runs as
the chapter Protocol models names them, and directed tests by the names of
their cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With a timeout of 8 ticks, contexts 9, 5 and 7 of port 0 open in
       tick 100 and are pushed onto slot 108, which then lists 7, 5, 9.
       Context 5 closes, reopens in the same tick and is pushed again with
       its link pointing at 7. The list now cycles between 5 and 7, context
       9 drops out, and the sweep never finishes slot 108, so abandoned
       frames are not reclaimed. A reopen one tick later makes the walk of
       slot 108 run on into slot 109, whose frames then expire a tick early.
     - high
     - Each context holds a filed bit and its deadline. A frame that opens
       on a filed context rewrites the deadline only. The sweep refiles an
       open context whose deadline lies ahead and unfiles an idle one.
     - slice bench ``test=reopen``, with reopens in the same tick and the
       next one and an abandoned frame; slice pipeline model
   * - R2
     - With all four ports loaded and port 0 sending a frame of several
       fragments, the second fragment reaches the lock claim while the first
       still holds the entry, and the merge waits behind it. The slice takes
       four fragments in five cycles (0.8 a cycle, 3.2 at the top). A single
       port's second fragment gets its link-write request 8 cycles after
       acceptance, one over the limit.
     - high
     - A claim that hits an entry held by an arrival takes the entry over,
       uses its updated context instead of the SRAM read and drops the
       superseded write-back. Only an entry held by the sweep stalls a
       claim, and the stalled descriptor waits in its port buffer while the
       other ports are served.
     - slice and top bench ``test=workload`` with back-to-back fragments of
       one frame on every port; slice bench ``test=latency``
   * - R3
     - With a timeout of 800 ticks, every frame is refiled through level 1.
       The cascade claims context 40 of port 1 in the same cycle as fragment
       3 of a six-fragment frame. The sweep wins and fragment 3 is discarded,
       but the frame is only refiled. Fragment 4 is then linked behind
       fragment 2, and the queue manager receives a frame that looks
       complete and lacks one buffer.
     - high
     - When the sweep wins a collision and does not expire the frame, the
       frame is marked errored, and its last fragment returns the whole
       chain instead of sending a frame descriptor.
     - slice bench ``test=collide_refile`` on both revisions
   * - R4
     - After a completed ring write, every toggle of the ring crossing is 1.
       A ring reset alone clears the ring side's toggles. A few core cycles
       later the core sees a changed request toggle and repeats the write,
       or writes zero to register 0, and the ring side takes a response to
       no request. A core reset alone gives the mirror case.
     - high
     - A four-phase level handshake in which a response counts only while
       its request is high. Each half of the crossing is also held in reset
       by a copy of the other side's reset, taken after that side's
       synchronizer. The ring side's answers and the core side's half take
       copies through a ``sync_2ff``, which change only at their clock's
       edges, and the ring side's asynchronously asserted copy resets only
       its half of the handshake. The ring side's answers take their copy
       from that one, so they are never released before the handshake.
     - top bench ``test=ring_reset`` and ``test=core_reset``, each in
       mid-traffic with a ring access in flight and another in the first
       cycle after the reset ends, the crossing check of both tops'
       sign-off runs, which takes each copy of a reset into the other clock
       as a synchronizer or a reset synchronizer, and the reset-release
       bench (``linth_rts.reset_release``), which releases each ring-side
       copy of the core reset one edge late in turn
   * - R5
     - The top's port delays count from the mean clock arrival at the top's
       registers, while a slice's registers sit behind the slice's clock
       tree. With an 85 ps offset, a slice output that meets its 525 ps
       budget reaches the top's pin 85 ps late, and every frame descriptor
       output misses. On the input side, a minimum delay of zero then needs
       about 80 ps of hold padding on each of the 1,040 fragment inputs.
     - high
     - The top's clock tree reaches each partition's ``clk`` pin early by
       that partition's insertion delay, so the partition's registers are
       clocked within 10 ps of the top's mean. Hold padding for partition
       inputs lies inside the partitions. The split is redone with the
       measured offset.
     - flat timing script at the slow and fast corners, with port-path slack
       and each partition's offset from the top's mean
   * - R6
     - Under the revised policy with a timeout of 1, the sweep refiles a
       yielded context into slot t+1 directly in the wheel SRAM while the
       slot's head is held in registers for the current tick. At the end of
       the tick the registers overwrite the SRAM head and the context falls
       off the wheel. A cascade into the held slot after a lowered timeout
       loses contexts the same way, and a timeout written in mid-tick gives
       one tick two filing slots.
     - medium
     - Every push into the held slot, the sweep's included, goes through the
       head registers. A timeout write applies from the next tick.
     - slice bench ``test=timeout_one`` on both revisions, with a timeout
       write in mid-tick and a cascade into the held slot
   * - R7
     - With one list in each slot, each sweep step is a claim, a read and a
       link followed to the next claim, so chain-reclaim requests leave at
       most once in three cycles instead of once a cycle. A port sending at
       its full rate also takes all slots of its context SRAM, so the walk
       stops at that port's first context and timeouts stop for the whole
       slice.
     - medium
     - Each level-0 slot holds four lists, one for each port, and the sweep
       walks them interleaved. Starvation by one port is handled as in R15,
       and the empty list as in R14.
     - slice bench ``test=sweep_rate``, in which a full slot expires on all
       four ports and the reclaim rate is printed as a figure; slice bench
       ``test=starve``
   * - R8
     - With sixteen ports loaded with one-buffer frames, 3.96 buffers a
       cycle are allocated while the egress-free port returns one chain, and
       so one buffer, a cycle. The pool is empty after about 1,400 cycles and
       the block then accepts one fragment a cycle.
     - medium
     - No change to the design. The specification states that four
       fragments a cycle hold only while frames average at least four
       buffers, and the workload states its frame mix.
     - top bench ``test=workload`` with its stated mix; top bench
       ``test=one_buffer``, checked against the model
   * - R9
     - At the unit areas of the cell budget, 6,000 scan flops and 24,000
       other cells of the buffer manager take 4,080 um2 instead of the
       3,500 um2 first planned. In a 44 x 210 um outline with 3,718 um2 of
       SRAMs and halos, placement would start at 74%, and the SRAMs' hold
       buffers would take it near 80%.
     - medium
     - The buffer manager is widened to 48 um, the north band is set at
       11 um and the die at about 458 x 227 um. These figures were redone
       from the first synthesis (specification, floorplan chapter).
     - floorplan check of starting utilization, channel widths and aspect
       ratio
   * - R10
     - Each kit SRAM view charges 1.345 pJ on each clock edge, which is
       3.16 mW for each clock pin at 1.175 GHz, and the bank SRAM has two
       clock pins. The buffer manager's SRAMs draw 50 mW against the 12 mW
       assumed, and a slice's 19 mW against 15 mW. Adding the assumed power
       to each SRAM in the sign-off configuration would count it twice.
     - medium
     - The grids are sized on the views' figures, which sign-off uses and
       which are at or above the assumption for every SRAM. No SRAM power is
       added on top.
     - static drop check at each level, with the SRAMs' power from the
       power report set beside the assumption in the specification
   * - R11
     - ``rst_n`` falls between clock edges k and k+1, but the registered,
       synchronously reset ``frag_ready`` and ``alloc_valid`` fall only at
       edge k+2. In between, a framer takes buffer 0x040 and sends a
       descriptor that the reset then drops. After initialization the
       buffer is on its free list and in the framer's hands at once.
     - medium
     - The top gates ``frag_ready``, ``alloc_valid`` and ``efree_ready``
       with the core reset as it is asserted. The framers and the queue
       manager share ``rst_n`` with the block.
     - top bench ``test=core_reset``, with ``rst_n`` asserted between edges
       in mid-traffic and a check that no transfer completes on the three
       gated ports until initialization has ended
   * - R12
     - The locked cell counts are 120,000, 60,000 and 44,000, twice the
       planned ones, so the size check lets a slice synthesize to 180,000
       cells, well above the 110,000 that sign-off can run in one level.
     - low
     - Not adopted. The locked count is a ceiling at twice each level's
       estimate, because synthesis settings alone move the count by half.
       The sizing parameter brings the slice near 60,000 at the first
       synthesis, and a level beyond the capacity fails its sign-off run
       instead of passing.
     - cell count of each synthesis against the estimates, in the README
   * - R13
     - For an errored last fragment the slice issues the link write
       ``next[A] = B`` on ``lnk_*`` and the splice of A to B on ``rcl_*``,
       which enter the crossbar separately. If the splice reaches an empty
       free list first, A becomes its head, an allocation pops A and follows
       the stale ``next[A]``, and one buffer is allocated twice. A chain that
       the queue manager returns on ``efree_*`` at once has the same race.
     - high
     - The order rules of Linth-RTS interface, section Ordering. A splice or
       frame descriptor leaves the slice only after the transfer of the
       chain's last link write, and the top keeps each bank's requests in
       their order of acceptance.
     - top bench ``test=ordering``; model runs ``buffers``,
       ``buffers_unordered_slice`` and ``buffers_unordered_top``; directed
       tests ``splice_behind_link_write``,
       ``frame_descriptor_behind_link_write`` and ``bank_order_in_top``
   * - R14
     - A level-0 wheel word packs four 8-bit list heads into 32 bits and has
       no code for an empty list. Initialization clears every word to 0, so
       context 0 is visited in each unused slot and refiled onto itself,
       and the sweep loops. Taking 0 as empty instead means a list headed by
       context 0 is never swept.
     - high
     - One non-empty flop for each level-0 list, 1,024 in each slice
       (256 slots of four lists), cleared at initialization.
     - slice bench ``test=context0``
   * - R15
     - The merge skipped a port for one cycle in eight while the sweep waited
       on it. A port at its full rate on different contexts still takes
       every read and write slot of its SRAM, because the skipped cycles fall
       where the port is not eligible anyway, and timeouts on that port stop.
     - medium
     - After the sweep has waited 8 cycles for a port, the merge holds that
       port out until the sweep's visit has been written back.
     - slice bench ``test=starve``
   * - R16
     - After the timeout is lowered, a frame that opens on a context still
       filed under the old timeout only rewrites the deadline and stays in
       the old slot. It expires late by the difference between the two
       timeouts, up to 16,382 ticks (about 2 s).
     - medium
     - After a lowering, every context is scanned once each tick until every
       deadline set under the old timeout has passed, and each open frame
       whose deadline is the current tick is expired in place.
     - slice bench ``test=lowered_timeout``
   * - R17
     - The sweep candidate claimed only while the claim register held
       another port. A key belongs to one port, so an arrival and the sweep
       did not claim one context in one cycle. ``COLLIDED`` stayed 0,
       ``sweep_yield`` could not be set, and the base and revised
       revisions could not differ at any port.
     - high
     - The candidate also claims when the claim register holds an arrival
       for the same key. A discarded arrival makes no SRAM read, so the
       port's SRAM still takes one access a cycle.
     - model run ``slice_port_rule``; directed test
       ``sweep_claim_same_key``; slice bench ``test=collide_refile``
   * - R18
     - Under the revised policy with a timeout of 1, a frame opens in tick 1.
       In tick 2 a middle fragment wins a collision with the sweep, and the
       visit refiles the context into slot 3 with its deadline still 2. In
       tick 3 that deadline reads as 16,383 ticks ahead, so the frame is
       refiled a whole wheel turn on and expires about 2 s late.
     - medium
     - A yielded visit of an open frame due in the current tick ``T`` sets
       the deadline to ``T + 1`` as it refiles the context into slot
       ``T + 1``.
     - model run ``slice_yield_keeps_deadline``; directed test
       ``yielded_frame_expiry``
   * - R19
     - With a timeout of 2, a frame opens in tick 1 and reopens on its filed
       context in tick 2, which moves its deadline to tick 4. The walk of
       tick 3 refiles it into slot 4 through the wheel word. The write-back
       engine picks the entry in S5 and releases it before the wheel unit
       writes the new link into it, so the context SRAM keeps the old link
       and the wheel list is broken.
     - high
     - An entry whose visit is in S5 with a refile is not ready for
       write-back.
     - model run ``slice_early_release``; directed test
       ``refile_link_before_write_back``
   * - R20
     - Revised policy. An errored frame with deadline 1,000 yields at tick
       1,000. Its refile into slot 1,001 keeps deadline 1,000, which at tick
       1,001 reads as 16,383 ticks ahead, so the frame expires about 2 s late.
     - high
     - A yielded visit moves deadline ``T`` to ``T + 1`` for an open and an
       errored frame alike.
     - directed test ``yield_at_tick`` (errored frame); model run
       ``slice_revised_errored``
   * - R21
     - Revised policy. Fragments of one context arrive every 5 cycles, each
       in the cycle of the sweep's retry, and win each time. The candidate
       never waits 8 consecutive cycles, the starvation guard never holds
       the port, the walk never ends and later ticks are lost.
     - high
     - A lost collision counts as a cycle of waiting for the starvation
       guard.
     - directed test ``yield_stream``; model run ``slice_yield_not_counted``
       fails without the rule
   * - R22
     - One write-back a cycle bounds new entries from both lanes together at
       one a cycle. At 0.99 fragments a cycle on distinct contexts the sweep
       gets about 1,469 visits per PON frame, so a scan tick with more than
       445 walk visits overruns it. The revision adds the arrival's entry
       and the revisit in ``T + 1`` to each collision. In release 1.0.1 a
       scan tick's work held the minimum interval at 64 and 80 entries only,
       and took 139,544 to 156,412 cycles at 24 (run record The sweep under
       a load on distinct contexts at three table sizes, section Results).
     - high at that load, in both revisions
     - Release 1.1, in both revisions. The starvation guard keeps new
       arrivals out of the claim register until its claim issues, a later
       guard takes over an armed one, and while the sweep's key is held each
       write-back points the next pick at the entry that holds it (slice
       chapter, sections Starvation guard and Write-back engine). A visit's
       wait and a tick's work are then bounded at every size from 24 to 80,
       within the minimum interval (slice chapter, section Minimum tick
       interval).
     - ``make sweep-load``: the slice bench's scan tick under both policies
       at 24, 32, 48, 64 and 80 entries, with framers that never run short
       of buffers and the next tick 65,536 and 146,875 cycles later (run
       record The sweep under an unlimited load at five table sizes)
   * - R23
     - Revised policy. A fragment meets the sweep's claim of its context at
       ticks ``T`` to ``T + k``. Each yield moves the deadline one tick, so
       the frame is not expired for ``k + 1`` ticks.
     - medium
     - None: a frame whose fragments keep meeting the sweep is still
       arriving. The postponement of one tick for each yielding tick is
       stated in the slice chapter.
     - directed test ``yield_stream``, three consecutive ticks on one frame
   * - R24
     - Revised policy. Reset falls while a yielded candidate waits. Without
       a reset value the yield mark would carry into the first visit after
       initialization and refile a due frame instead of expiring it.
     - medium
     - ``candidate_yield`` and ``sweep_yield`` reset to 0 with the slice.
     - directed test ``yield_reset``; four-state run of the revised netlist
   * - R25
     - The cycle in which ``STATUS.sweep_yield`` is set was not stated, so
       a read or clear near a collision had two outcomes.
     - medium
     - Set at the end of the collision's claim cycle; a clear in the same
       cycle leaves it set.
     - top bench ``test=sweep_yield_ring``; directed test ``yield_at_tick``
   * - R26
     - Copying whole fan-in cones of the changed registers takes the 80
       entries' compares and hit reductions, over 2,000 cells, against the
       change order's 300.
     - high
     - The sweep's claim gate takes the compare of the two claim keys alone,
       and the layout change copies only the logic that differs (run 14).
     - change-order stage count of added and moved cells; ``[frozen]`` in
       the revised slice's sign-off
   * - R27
     - A new flop on a gated clock leaf could miss the collision that sets
       it, and a new clock gate would break the frozen tree.
     - medium
     - The two new flops have no clock gate and join ungated leaves of the
       existing tree and an existing scan chain.
     - equivalence of the revised netlist; scan shift of the revised slice
   * - R28
     - The change adds logic in the lock loop, and the plan named no timing
       run, no sign-off with the top and no views for the top.
     - medium
     - The revised slice and top have their own sign-off configurations
       with the lock loop's slack reported apart.
     - ``signoff/rts_slice_eco.toml``, ``signoff/linth_rts_eco.toml``; make
       targets of the revised revision
   * - R29
     - The plan's one yield flag needs a copy in S3 and S4.
     - low
     - The mark rides in the existing ``s3_collided`` and ``s4_collided``
       registers, which the revised policy no longer needs for the base's
       rule.
     - directed test ``yielded_frame_expiry``
   * - R30
     - ``COLLIDED`` and ``STATUS`` bit 1 were not stated for each revision.
     - low
     - The interface manual gives both for each revision.
     - slice bench ``test=random`` under both policies
   * - R31
     - Release 1.1 as first planned, with 80 entries and 0.99 fragments a
       cycle on distinct contexts. The guard stops the merge, its claim
       issues two cycles later, and one or two more candidates claim entries
       freed meanwhile. The arrivals then take every freed entry again, and
       the next guard could be set only once the armed guard's entry was
       released, which the round-robin write-back reaches after about 77
       cycles. One guard serves at most three visits in 55 to 80 cycles, and
       2,048 visits take 37,000 to 60,000 cycles against the 32,768 aimed
       at.
     - high
     - A candidate that has waited 8 cycles sets the guard while an earlier
       one is armed, and the new guard takes over with its own port and
       entry (slice chapter, section Starvation guard).
     - ``make sweep-load`` at 24, 32, 48, 64 and 80 entries under both
       policies (run record The sweep under an unlimited load at five table
       sizes); slice pipeline model, starvation check under both policies
   * - R32
     - A write-back priority for the held key with a readiness search of its
       own over 80 entries costs about 140 cells, and the revised slice's
       change order has already added 163 of its 300 (run record One make
       signoff of both revisions, release 1.0).
     - medium
     - Each revision's release 1.1 change is a layout change of its own, of
       at most 300 cells added plus moved. The priority starts from flops.
       While a candidate is held, a write-back loads the round-robin mask
       with the candidate's wait mask, and no new search over the entries is
       added (slice chapter, section Write-back engine).
     - change-order stage count of added and moved cells in the slice of
       each revision
   * - R33
     - The release's first target had framers keep up 0.99 fragments a
       cycle on distinct contexts through a tick with a full walk and scan.
       That needs 0.99 x 146,875 + 2,048 = 147,454 entry releases in a PON
       frame of 146,875 cycles, and 0.99 x 65,536 + 2,048 = 66,929 in the
       minimum interval, against one release a cycle. The framers fall
       behind by about 580 and 1,390 fragments a tick, run out of buffers
       and slow down, so a bound measured that way rests on the source
       slowing.
     - high
     - The target names framers that never run short of buffers and reports
       the arrivals' accepted rate over the tick's work and over the
       interval. The specification states the loss for each visit and the
       backlog that a tick can leave (section Throughput).
     - ``make sweep-load`` at 24, 32, 48, 64 and 80 entries under both
       policies (run record The sweep under an unlimited load at five table
       sizes)
   * - R34
     - The release 1.1 change edits the frozen RTL of the slice in place, and
       the revised policy's patch is made again against the edited files.
       That patch applies to the released RTL only with offsets, which the
       change order's build rejects, so the released base RTL no longer
       gives the released revised RTL. The slice would also be
       synthesized, placed and routed again from the edited RTL, with a new
       clock tree and placement, and no change-order stage existed for the
       base revision's own change.
     - high
     - Release 1.1 is a functional change of both revisions. Its plan puts the
       fix in the RTL of both policies, with the revised policy's patch
       brought onto the new RTL, so the new RTL stays in place, and release
       1.1 carried the released RTL as a patch to rebuild its released
       slices. Release 1.2 ends the inversion. Its spin implements every
       level again from ``rtl/``, which keeps release 1.1's RTL, so the
       released-RTL patches and their stages are retired, and releases 1.0,
       1.0.1 and 1.1 build from the commits of their sign-off runs (``make
       release-source``). The guard's change of release 1.2 is carried as the
       requirements ask: ``rtl/`` stays, and ``eco/guard_wait.patch`` goes
       onto copies of the RTL and the reference model.
     - the spin's layout from ``rtl/`` (run 18); the metal-only change of
       each revision against the changed copies (sign-off's equiv and rtl
       checks of the changed slices)
   * - R35
     - The specification still described release 1.0.1. The slice chapter
       held out the candidate's port alone and had no stop or takeover.
       With a candidate held whose entry is in S3, a write-back already
       made while it is held, the last pick at entry 40 and entries 5 and
       45 ready, its round robin gave 45 where the RTL gives 5. Section
       Minimum tick interval gave the release 1.0.1 table with no
       derivation, no loss per visit and no backlog, and did not state that
       the bound takes ``rcl_*`` as ready.
     - medium
     - The slice chapter's sections Starvation guard, Write-back engine and
       Minimum tick interval give the three rules as built and derive the
       bound, and section Throughput gives the loss per visit and the
       backlog.
     - slice bench under both policies, whose reference model follows the
       same rules and is compared with the RTL cycle by cycle. No test reads
       the text itself.
   * - R36
     - The slice pipeline model still held the release 1.0.1 guard. A guard
       was set only while none was active, it held the candidate's port
       alone, and write-backs were picked round robin, so its wait checks
       held for a different design and the release's target of a bound on
       the candidate's wait under any arrivals was not met.
     - medium
     - The slice pipeline model follows the three rules (the stop, the
       takeover of an armed guard and the held key's priority) and checks a
       bound on the candidate's wait under both policies: 13 cycles with two
       ports and 14 with two contexts to visit, each failing at one cycle
       less. The release 1.0.1 guard gives no bound under a full-rate load
       on the other port (specification, chapter Protocol models).
     - ``make model``, the slice pipeline model's bound runs under both
       policies and their runs at one cycle less
   * - R37
     - The bound on a tick's work is untested in its binding case. A visit on
       a single list adds the cursor's 3 cycles, a full level-1 slot is such
       a list of up to 1,024 keys, and a scan in the same tick adds 1,024
       more visits. The measured tick was a four-list walk and a scan
       without a cascade, from framers that could run short of buffers.
       Derived from the RTL as built, the worst case is 40,036 cycles when
       the held key's term comes on top of the wait for free entries, above
       the 32,768 aimed at (slice chapter, section Minimum tick interval).
     - medium
     - Release 1.2 sets the starvation guard after 4 cycles of waiting in
       place of 8, as a metal-only change carried by a patch on copies of
       the RTL and the reference model of both revisions. The slice chapter
       derives the bound term by term as
       1,024 x 17 + 1,024 x 14 + 100 = 31,844 cycles, within 32,768 at every
       size from 24 to 80, including the push queue, which can now put the
       sweep's first attempt off. This closes the row for the changed slice.
       The spin's RTL keeps the guard of 8 and its bound of 40,036 cycles.
       Measured under the unlimited load with the guard of 4, tick 4 took
       5,188 to 5,987 cycles and tick 512, with a full cascade and a scan,
       8,297 to 9,500, against 7,494 to 8,685 and 9,541 to 11,926 with the
       guard of 8.
     - ``make guard-sweep-load`` and ``make guard-cascade-load`` on the
       patched copies, which also check every guard's stop against the
       derived limit, and ``make sweep-load`` and ``make cascade-load`` on
       the spin's RTL; the ``guard4`` runs of ``make model``; sign-off's
       bench of each changed slice on the patched copies (run 20, a scan
       tick of 5,188 cycles where run 19 gave 7,494 with the guard of 8)
   * - R38
     - Port 0 sends one frame's fragments on one context every other cycle,
       and ports 1 to 3 take over their own entries, so the table is not
       full. The scan candidate finds its key held on port 0, the guard
       fires, and the stop holds every port out of the claim register until
       the claim issues. Ports 1 to 3 need no new entry, so each cycle of
       the stop costs them a merge cycle, where release 1.0.1 held out port
       0 alone. The loss of about one fragment a visit holds only where
       entries bind. Release 1.2's guard of 4 cycles also fires for waits of
       4 to 7 cycles.
     - low
     - None in the RTL. The specification states the loss as at most one
       fragment a visit where entries bind, and otherwise at most the stop's
       length in merge cycles for each guarded visit. The reference model
       now counts the merge cycles lost to the stop and to the hold-out.
       Where entries do not bind, the guard of 4 cycles costs 14 to 18 more
       merge cycles in a tick with a full scan and 3 in the sustained
       workload's 4,000 cycles at 24 entries, which keeps 0.992 fragments a
       cycle (section Throughput).
     - ``make guard-cost``: ``test=workload`` and ``test=takeover_load``
       under both policies at 24 and 80 entries, on the spin's RTL and on
       the patched copies; ``make sweep-load`` and ``make guard-sweep-load``
       for the loss a visit where entries bind
   * - R39
     - At 80 entries, the built size, no run covers a guard that fires in
       the cycle in which the armed guard's entry is released, where the
       firing wins. A mutant in which the release wins instead clears the
       guard and fires a cycle later, so one more arrival reaches the claim
       register. With the first load source it passed every sign-off run of
       the slice at 80 entries, and ``test=distinct_load`` failed it at 24,
       32, 48 and 64 entries.
     - low
     - A directed case at 80 entries meets the armed entry's release in the
       next candidate's firing cycle in one walk, 7 times with the guard of
       8 and 8 times with the guard of 4. With the unlimited load source,
       ``test=distinct_load`` fails the mutant at 80 entries too.
     - slice bench ``test=starve,guard_takeover`` under both policies (run
       record A guard that fires as the armed guard's entry is released)
   * - R40
     - In the released routed slice at the slow corner, the path from a
       port's input-buffer count through the merge's eligibility and the
       round-robin pick to the claim descriptor has little slack, and a stop
       term in the eligibility adds a gate stage to it. The held flag starts
       the sweep's attempt in the lock claim loop, and the mask's new select
       adds 80 loads to it.
     - low
     - The stop acts on the claim register's valid bit, not on the
       eligibility. The mask load takes the held flag through separate
       cells (a buffer and an inverter), so the flag's loads in the claim
       loop stay as they were.
     - timing of each slice's sign-off run, with the lock loop's slack
       reported apart
   * - R41
     - The base slice of release 1.2 carries 60 spare clusters, each with a
       scan flop whose data input is tied. The change order that makes the
       revised slice builds its target from the revised synthesis, which has
       no spare cells. Dropped, they leave the revised slice without spares
       and its frozen check fails on removed cells. Kept, the register
       comparison counts each spare flop as a register that the revised
       netlist lacks and stops, and the netlist patcher stops on data pins
       that only one netlist has.
     - high
     - The change order's target netlist carries every spare cell as placed,
       on its tie nets, the ungated clock and its place in the chain. The
       register comparison and both patchers leave spare cells out, and the
       change order stops if the number of spare cells or any spare's cell
       changes.
     - ``make eco-layout`` (the change order's log gives the spare cells
       kept) and the frozen check of ``rts_slice_eco`` (runs 19 and 20)
   * - R42
     - A spare flop with tied scan inputs and no chain breaks the rule that
       every flop but a synchronizer's first stage is on a chain. Stitched
       with its scan enable tied low, it shifts a constant and the scan
       shift run fails.
     - high
     - The spare stage runs after global placement and ahead of the stitch.
       The spare flop takes ``scan_en`` on its scan enable and the ungated
       clock, only its data input is tied, and the stitch takes it into its
       nearest chain like any other flop.
     - the floorplan check's chain and spare rules and the scan shift run
       of every level (runs 19 and 20)
   * - R43
     - The starvation guard's change is a patch that make applies to a copy
       of the RTL. A reference model that keeps the 8-cycle guard stops the
       merge later than the patched RTL at the first visit whose key is held
       by an arrival, and the bench stops on the mismatch, so the trial of
       the change gives no figures.
     - medium
     - The patch applies to copies of the RTL and of the reference model for
       both revisions, and the pipeline model and the slice chapter state
       the changed guard.
     - the slice and top benches on the patched copies, under both policies
       at 24 and 80 entries, and sign-off's benches of the changed slices
       and tops (run 20)
