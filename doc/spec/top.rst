Top
===

The top ``linth_rts`` contains the four slices, the buffer manager and the
top's own logic: the crossbar with one queue for each bank, the register-ring
master, the timebase, the reset distribution and the port band. The top's
logic runs on ``clk``, except the ring side of the ring master, which runs on
``ring_clk``.

In this chapter a transfer in cycle ``t`` completes at the rising edge that
ends cycle ``t``, and a register loaded at that edge holds its new value from
cycle ``t + 1``. Ring side cycles are counted the same way on ``ring_clk``.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - ``slice_id``
     - fragment ports
     - banks
     - scan chains
   * - ``u_slice0``
     - ``rts_slice``
     - 0
     - 0 to 3
     - 0 to 3
     - 0 to 15
   * - ``u_slice1``
     - ``rts_slice``
     - 1
     - 4 to 7
     - 4 to 7
     - 16 to 31
   * - ``u_slice2``
     - ``rts_slice``
     - 2
     - 8 to 11
     - 0 to 3
     - 32 to 47
   * - ``u_slice3``
     - ``rts_slice``
     - 3
     - 12 to 15
     - 4 to 7
     - 48 to 63
   * - ``u_bufmgr``
     - ``rts_bufmgr``
     -
     -
     - all
     - 64 to 71

The slices are placed with no parameter override, so ``LOCK_ENTRIES`` takes
its default in every copy.

The fragment, allocation and frame descriptor ports pass between the pins
and the partitions with no register in the top. The port band buffers them
and adds one gate on ``frag_ready`` and ``alloc_valid``, and on the top's own
``efree_ready`` (section Resets). The top spends at most 60 ps of each of the
pass-through budgets.

Crossbar
--------

The crossbar carries requests from nine sources to the eight bank write ports
``bwr_*`` of the buffer manager. The sources are the link-write port
``lnk_*`` and the chain-reclaim port ``rcl_*`` of each slice, and the
egress-free port ``efree_*``.

A request of slice ``s`` goes to bank ``{s[0], b[10:9]}``, where ``b`` is
buffer A of a link write or the head of a splice. Slice ``s`` only draws
buffers of those four banks, so bit 11 of its buffers always equals
``s[0]``. An egress-free request goes to bank ``efree_head[11:9]``. Banks 0
to 3 therefore hear slices 0 and 2 and the egress-free port, and banks 4 to
7 hear slices 1 and 3 and the egress-free port.

Pipeline
~~~~~~~~

Every request passes through the same fixed stages, which never stall. A
request taken in cycle ``t`` is seen as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - placed
   * - ``t``
     - transfer at the source port
     -
   * - ``t + 1``
     - source register
     - above its slice, or at the egress-free pins above the buffer manager
   * - ``t + 2``
     - arrival register
     - above the buffer manager
   * - ``t + 3``
     - output register, on ``bwr_valid`` and ``bwr_data``, if the bank's
       queue is empty and its output register is free
     - above the buffer manager

The long wires between the slices and the buffer manager are registered on
both sides: at the source register on the slice side and at the arrival
register on the bank side. The ready signals that return along them are
registered in the same way (section Back-pressure), and every ready is low
while the top's ``clk`` logic is in reset.

A request that finds its queue occupied or its output register held by a
refused write waits in the queue. The output register is free in a cycle in
which it is empty or in which its write transfers. When it is free it loads
the oldest request in the queue, or, if the queue is empty, the first request
in the arrival register.

Order
~~~~~

A bank receives its requests in the order in which the top took them. Since
every source has the same number of stages to its bank's queue, a request
taken in an earlier cycle reaches the queue in an earlier cycle. Requests for
one bank that reach the queue together were taken in one cycle and are
stored in this order:

#. the link write of the slice with the lower number (0 or 1),
#. the link write of the slice with the higher number (2 or 3),
#. the splice of the slice with the lower number,
#. the splice of the slice with the higher number,
#. the egress-free request.

This is the order of Linth-RTS interface, section Ordering. It closes the
race in which a splice, or an egress-free return, overtakes the last link
write of its chain. The slice presents the splice only after its chain's last
link write has transferred, and the queue manager returns a chain only after
taking its frame descriptor, so the link write is always taken in an earlier
cycle and reaches the bank first.

Bank queue
~~~~~~~~~~

Each bank has a queue of 15 entries behind its output register. Up to five
requests for one bank can arrive in a cycle, and the queue stores them in
one cycle through five write lanes: entry ``e`` is written through lane
``e mod 5``, so five consecutive entries never share a lane. An entry keeps
the kind, bits ``[8:0]`` of both buffers and the count. The bank field
``[11:9]`` of both buffers in ``bwr_data`` is the bank's own number, which
every buffer of a request has, and the count of a link write is zero.
``bwr_data`` holds the last request while ``bwr_valid`` is low.

Back-pressure
~~~~~~~~~~~~~

The bank side keeps, for each bank, the count ``C`` of requests taken for the
bank and not yet written to it, wherever they are between the source register
and the output register. ``C`` rises in the cycle after a transfer at a
source port and falls in the cycle after each transfer on ``bwr_*``. In cycle
``v`` it therefore covers every request for the bank taken up to cycle
``v - 1``. The transfer is counted straight from the port: the slice's port
registers and the ready register drive it, and it crosses the die into the
count register with no register between.

.. list-table::
   :header-rows: 1

   * - ready
     - high in cycle ``v + 1`` when in cycle ``v``
   * - ``lnk_ready`` and ``rcl_ready`` of slice ``s``
     - ``C <= 6`` in each of the four banks of slice ``s``
   * - ``efree_ready``
     - ``C <= 6`` in all eight banks, and all eight ``bwr_ready`` are high

The bank side registers each comparison and the slice side registers the
ready that it drives, so each ready crosses the die with a register at both
ends. ``efree_ready`` also passes the port gate of section Resets. Because
the buffer manager holds ``bwr_ready`` low until its free lists are built,
``efree_ready`` stays low during initialization.

The queue depth follows from this delay. After the cycle ``v`` in which
``C <= 6`` is seen, requests taken in cycles ``v`` and ``v + 1`` can still
arrive, at most five a cycle (two link writes, two splices and one
egress-free request), so ``C`` never exceeds 6 + 10 = 16. These fill the 15
entries and the output register. The reserve of 10 is fixed by the two
registers on the ready path, and the level of 6 sets the rest. Every request
counts in ``C`` for at least three cycles (source, arrival and output
registers), so the sustained load of about 0.5 requests a cycle in each bank
keeps ``C`` at 4 or less in most cycles. The level of 6 therefore stops a
source only in a burst, or when the buffer manager refuses writes. The next
smaller multiple of the five lanes, 10 entries, would leave a level of 1 and
stop a slice whenever any of its four banks held two requests.

Register ring master
--------------------

The ring master has a ring side on ``ring_clk`` at the west end of the die
and a core side on ``clk``. The two sides exchange one request at a time
through a four-phase level handshake.

Ring side
~~~~~~~~~

The ring side samples ``ring_in`` at every edge of ``ring_clk`` and loads
``ring_out`` at the same edge, so a frame passed on leaves one cycle after it
arrived. A frame is a request for this node when ``ring_in_valid`` is high,
its response bit ``[47]`` is low and its node ``[53:48]`` equals
``ring_node``.

.. list-table::
   :header-rows: 1

   * - frame sampled at the edge
     - state of the ring side
     - ``ring_out`` from that edge
   * - none
     - a response is ready
     - the response
   * - none
     - no response ready
     - ``ring_out_valid`` low
   * - any frame but a request for this node
     - any
     - the frame, unchanged
   * - request for this node
     - the core is in reset
     - an answer with status 1 (error)
   * - request for this node
     - a request is pending
     - an answer with status 2 (busy)
   * - request for this node
     - idle
     - ``ring_out_valid`` low; the request is captured and becomes pending

A request is pending from its capture until its response leaves. The core is
in reset, as the ring side sees it, while the ring side's copy of the core
reset for its answers is low (section Resets). An answer and a response carry
the request's node, write bit and address, with the response bit set. Their
data is the request's data for a write, the read data for a read with status
0, and zero for a read with another status. ``ring_out_data`` is zero while
``ring_out_valid`` is low.

The ring side holds the captured request's write bit, address and data in
registers for the core side. It raises the request level ``ring_request`` at
the capture edge if its synchronized acknowledge is low, and otherwise at
the first later edge at which it is low. When the synchronized acknowledge
is seen high while ``ring_request`` is high, the ring side lowers
``ring_request`` and the response is ready. It leaves at that same edge if
the slot is free, and at the first later free slot otherwise. A response
read at a later slot comes from the core side's held response, which does not
change until the next request.

Core side
~~~~~~~~~

The core side takes ``ring_request`` through a ``sync_2ff``. When it sees the
request high while idle, it loads the held request and decodes its unit
(address ``[43:40]``) in the next cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - target
     - answer
   * - 0 to 3
     - slice ``u``
     - the slice's ``reg_rsp_*``
   * - 4
     - buffer manager
     - the buffer manager's ``reg_rsp_*``
   * - 5
     - top
     - status 0 for register 0x00 (``TICK``), status 1 for every other
       register
   * - 6 to 15
     - none
     - status 1

A request for a partition appears on that partition's ``reg_req_*`` for one
cycle, with ``reg_req_addr`` the register address ``[39:32]``. The core side
then waits for ``reg_rsp_valid`` of that partition, without a time-out. Status
1 is returned when ``reg_rsp_error`` is high. When the answer is in, the core
side loads the held response (error bit and read data) and raises the
acknowledge level ``core_acknowledge``. It lowers the acknowledge when it
sees ``ring_request`` low, and is then idle again.

Every partition must answer every request, within 16 cycles. A ring reset
holds the core side in reset for longer than this (section Resets), so an
answer to a request that the reset dropped has come and gone before the next
request goes out, and it is ignored.

``TICK`` reads the tick number as it stands at the edge at which the core
side decodes the request. A write to ``TICK`` changes nothing.

Register bus
~~~~~~~~~~~~

Each partition has its own request register (valid, write bit, address and
data) placed beside it, and its own response register (valid, error and
data), also beside it, which takes ``reg_rsp_*`` at every edge. The core side
takes the answer from the response register of the partition that it
addressed and ignores the others. A request register holds its write bit,
address and data while its valid is low.

Ring latency
~~~~~~~~~~~~

In the table, edge ``k1`` is the first ``clk`` edge after ``ring_request``
rises, ``L`` is the partition's register latency (the request is sampled by
the partition at edge ``x`` and its answer by the top at edge ``x + L``; 2
for the slice and 3 for the buffer manager), and edge ``r_a`` is the first
``ring_clk`` edge after ``core_acknowledge`` rises.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - request captured on the ring side
     - ``ring_clk`` edge ``r0``
   * - ``ring_request`` rises, synchronized acknowledge low
     - ``r0``
   * - core side loads the held request
     - ``clk`` edge ``k3``
   * - core side decodes the unit, loads a top answer and raises
       ``core_acknowledge``
     - ``k4``
   * - partition samples ``reg_req_valid``
     - ``k5``
   * - top samples the partition's answer in its response register
     - ``k5 + L``
   * - core side loads the partition's answer and raises
       ``core_acknowledge``
     - ``k6 + L``
   * - ring side sees the acknowledge and the response is ready
     - ``ring_clk`` edge ``r_a + 2``
   * - core side sees ``ring_request`` low and lowers ``core_acknowledge``
     - third ``clk`` edge after ``ring_request`` falls

With ``L`` up to 3 the acknowledge rises less than one ``ring_clk`` period
after ``r0``, so the response leaves at ``r0 + 3`` when that slot is free.

Timebase
--------

The timebase sits at the west end, beside the ``pon_tick`` pin. It samples
``pon_tick`` in a register and counts its rising edges in the 14-bit tick
number, which wraps from 16,383 to 0. It sends every tick to the four slices
in one cycle, through a register beside each slice.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``c``
     - ``pon_tick`` sampled high after being sampled low in ``c - 1``
   * - ``c + 2``
     - the tick number, and ``TICK``, hold the new number
   * - ``c + 3``
     - ``tick_valid`` high at every slice for one cycle, with
       ``tick_count`` the new number

``tick_count`` holds the current number in every cycle. A ``pon_tick`` that
is high at edge ``e4`` (section Resets) is not counted, and its next rising
edge is.

Resets
------

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - input
     - output drives
   * - core reset
     - ``clk``
     - ``rst_n``
     - the registered copies, the core reset on the ring side
   * - port reset, one for each port group
     - ``clk``
     - ``rst_n``
     - the port gate of its group
   * - ring reset
     - ``ring_clk``
     - ``ring_rst_n``
     - the ring side, the core side's copy of the ring reset
   * - core reset on the ring side (``reset_sync``)
     - ``ring_clk``
     - the core reset synchronizer's output
     - the reset of the ring side's half of the crossing
   * - core reset for the ring side's answers (``sync_2ff``)
     - ``ring_clk``
     - the output of the core reset on the ring side
     - the ring side's choice of pass, answer, capture or response
   * - ring reset on the core side (``sync_2ff``)
     - ``clk``
     - the ring reset synchronizer's output
     - the reset of the core side's half of the crossing, the gate of its
       requests to the partitions

The first four rows are ``reset_sync`` instances, which assert their output
as soon as their input falls and release it on the second edge of their clock
after their input rises. The other two are ``sync_2ff`` instances, whose
output follows the input on the second edge of their clock, both as it falls
and as it rises.

The core reset synchronizer's output feeds eleven registered copies: one on
the ``rst_n`` pin of each partition and one for each region of the top's
``clk`` logic (the core side and timebase, the four slice sides and the bank
side). All copies are one register deep, so the partitions' ``rst_n`` pins
and the top's ``clk`` logic leave reset at the same edge.

The half of the crossing on each side is held in reset by its own reset and
by a copy of the other side's reset. Every copy is taken from the other
side's synchronizer output, so it is released only after the other side has
cleared its half. The ring side's reset copy falls as soon as the core reset
is asserted, and its registers of the handshake (request level, pending
request, response ready and the acknowledge synchronizer) are reset at the
next ``ring_clk`` edge. Nothing else reads that copy, apart from the
``sync_2ff`` that makes the second copy from it. Each slot's outcome selects
``ring_out_valid`` and all 54 bits of ``ring_out_data``, and its capture term
loads the held request, so it is taken from the second copy, which changes
only at ``ring_clk`` edges. Because the second copy follows the first, it is
released two edges after it, also when the core reset's release falls inside
the window of a ``ring_clk`` edge, and a request that the ring side captures
always finds its half of the handshake out of reset. The core side's copy
also changes only at ``clk`` edges. It resets the core side's state, whose
two bits could otherwise take a code that neither the next state nor the
reset gives and send a request a second time, and it gates ``reg_req_valid``
of the partitions. No register takes data or a load enable from an
asynchronously asserted copy of the other domain's reset unless that copy
also resets it or the register is a synchronizer's first stage, so a reset
of one domain alone creates no request and no response (the design review,
row R4).

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - ``rst_n`` falls
     - ``frag_ready``, ``alloc_valid`` and ``efree_ready`` low at once
   * - ``rst_n`` sampled high
     - ``clk`` edge ``e1``
   * - core and port reset synchronizers released, port gates open
     - ``e2``
   * - registered copies released
     - ``e3``
   * - first edge at which the buffer manager and the top's ``clk`` logic
       run, edge 1 of the buffer-manager chapter's initialization
     - ``e4``
   * - first edge at which the slices run, one edge later because each slice
       registers its ``rst_n`` pin. It ends cycle 0 of the slice chapter's
       initialization.
     - ``e5``
   * - core reset on the ring side released, handshake runs
     - second ``ring_clk`` edge after ``e2``
   * - core reset for the ring side's answers released
     - fourth ``ring_clk`` edge after ``e2``
   * - first edge at which the ring side sends requests to the core side
     - fifth ``ring_clk`` edge after ``e2``
   * - ``ring_rst_n`` sampled high
     - ``ring_clk`` edge ``f1``
   * - ring reset synchronizer released
     - ``f2``
   * - first edge at which the ring side runs
     - ``f3``
   * - core side's copy of the ring reset released
     - second ``clk`` edge after ``f2``
   * - first edge at which the core side runs
     - third ``clk`` edge after ``f2``

The port gate is an AND of ``frag_ready``, ``alloc_valid`` and
``efree_ready`` with the output of a port reset synchronizer. There are six
port groups, each with its synchronizer beside its pins: the four ports of
each slice (``frag_ready``), the sixteen ``alloc_valid`` outputs of the
buffer manager, and ``efree_ready``. They sample ``rst_n`` as the core reset
synchronizer does and release at the same edge, so that no gating net
crosses the die. From the core reset synchronizer the gating net reached 33
outputs along 466 um of edge, and its path to the farthest port missed the
flow's setup check by 28 ps (run 13). The registered
copies in the partitions fall one or two edges after ``rst_n``, and the gate
covers that gap, so that no transfer completes at those edges (the design
review, row R11). From ``e2`` on, the partitions hold their own outputs low
until they have initialized.

When ``e2`` falls inside the window of the first ``ring_clk`` edge after it,
the three rows of the ring side's copies can each come one edge later.

A core reset alone leaves the ring side running, and it passes frames on.
At the first ``ring_clk`` edge after ``rst_n`` falls the ring side drops its
request in flight, and a response that is ready may still leave. A request
for this node that arrives at that edge is answered with status 2 (busy) if
another is pending, and is otherwise taken and dropped with no answer, as a
request in flight is. One that arrives at the second edge is taken and
dropped. From the third edge on, requests for this node are answered with
status 1 until the ring side sees the core out of reset, at the fifth
``ring_clk`` edge after ``e2``. When ``rst_n`` falls inside the window of
the first edge, each of these steps can come one edge later. From the edge
at which the ring side sees the core out of reset it sends requests to the
core side again, and the partitions answer them with status 1 until they
have initialized. ``TICK`` answers normally at once.

A ring reset alone drops the request in flight, which gets no response, and
clears ``ring_out_valid``. Frames that arrive before edge ``f3`` are lost. The
core keeps running. The core side sees the ring reset at the second ``clk``
edge after it is asserted. A request that it has sent to a partition by then
takes effect there whole, and no other register changes. The ring reset
holds the core side in reset for at least 30 ns, the shortest reset that the
specification allows (section Clocks, resets and modes).

Size
----

The registers of the top follow from the structure above.

.. list-table::
   :header-rows: 1

   * - block
     - clock
     - registers
   * - bank queues, 8 x (15 x 29 entries, 29 output, 40 control)
     - ``clk``
     - 4,032
   * - source registers, 4 x 53 for the slices and 33 for egress free
     - ``clk``
     - 245
   * - arrival registers
     - ``clk``
     - 212
   * - register bus, 5 x (42 request and 34 response)
     - ``clk``
     - 380
   * - core side of the ring master
     - ``clk``
     - 83
   * - timebase, with 4 x 15 slice registers
     - ``clk``
     - 77
   * - registered reset copies
     - ``clk``
     - 11
   * - ring side of the ring master
     - ``ring_clk``
     - 105

The bank queues hold four fifths of the registers, and 10 of each queue's 16
places are the reserve of section Back-pressure. The entries and the output
registers have no reset, since a valid bit or a count qualifies them.

Scan
----

The 79 chains are those of Linth-RTS interface, section Top ports. The
slices and the buffer manager take their chains straight from ``scan_in`` and
to ``scan_out``. The top holds about 5,040 ``clk`` registers (section Size),
so it has six chains of its ``clk`` registers (72 to 77), which keeps each
under 1,000, and one of its ``ring_clk`` registers (78). The layout flow
stitches them. In the RTL these seven chains join ``scan_in`` straight to
``scan_out``.

``scan_mode`` bypasses the four reset synchronizers, so that ``rst_n`` and
``ring_rst_n`` act straight from their pins, and the registered copies follow
them one edge later. ``scan_en`` goes to the partitions and to the test
enable of every clock gate in the top.
