Linth-RTS interface
===================

Linth-RTS is the upstream reassembly timeout and buffer-reclaim block of a
16-port XGS-PON OLT line card. This manual gives what is seen at its ports and
registers: the port lists of the top and of its two hardened partitions, the
format of every descriptor and request, the register map, the outcome of every
case in which two requests meet on one address or resource, and the behaviour
around each reset. Cycle-level behaviour inside each level is given in the
specification.

All times are in cycles of the core clock ``clk`` (0.851 ns) unless stated
otherwise. A transfer on a valid/ready interface completes in a cycle in which
both valid and ready are high at the rising edge of the interface clock. Once
valid is high, the sender keeps valid and data unchanged until the transfer
completes. Ready may depend on nothing but registers.

Conventions
-----------

Port numbers ``p`` run from 0 to 15. Slice ``s`` (0 to 3) serves ports
``4s`` to ``4s+3``, and its local port ``q`` is global port ``4s+q``. Buffer
numbers are 12 bits. Buffer ``b`` belongs to bank ``b[11:9]``, so each bank
holds 512 buffers. Port ``p`` draws all its buffers from bank ``p mod 8``. In
slice ``s`` this is bank ``{s[0], q}``.

A field ``[h:l]`` of a bus that carries one item per port ``p`` stands at
``[W*p+h : W*p+l]``, where ``W`` is the item's width.

Top ports
---------

The top module is ``linth_rts``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.175 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, asserted asynchronously
   * - ``frag_valid``
     - in
     - 16
     - clk
     - fragment descriptor valid, one per port
   * - ``frag_data``
     - in
     - 1024
     - clk
     - fragment descriptors, 64 bits per port
   * - ``frag_ready``
     - out
     - 16
     - clk
     - fragment descriptor ready, one per port
   * - ``alloc_valid``
     - out
     - 16
     - clk
     - a free buffer is offered on the port
   * - ``alloc_buf``
     - out
     - 192
     - clk
     - offered buffer, 12 bits per port
   * - ``alloc_ready``
     - in
     - 16
     - clk
     - the framer takes the offered buffer
   * - ``fdesc_valid``
     - out
     - 4
     - clk
     - frame descriptor valid, one per slice
   * - ``fdesc_data``
     - out
     - 256
     - clk
     - frame descriptors, 64 bits per slice
   * - ``fdesc_ready``
     - in
     - 4
     - clk
     - the queue manager takes the frame descriptor
   * - ``efree_valid``
     - in
     - 1
     - clk
     - a transmitted chain is returned
   * - ``efree_head``
     - in
     - 12
     - clk
     - first buffer of the returned chain
   * - ``efree_tail``
     - in
     - 12
     - clk
     - last buffer of the returned chain
   * - ``efree_count``
     - in
     - 10
     - clk
     - buffers in the returned chain, 1 to 1,023
   * - ``efree_ready``
     - out
     - 1
     - clk
     - the block takes the returned chain
   * - ``pon_tick``
     - in
     - 1
     - clk
     - PON frame tick, one rising edge each 125 us, with rising edges at
       least 65,536 cycles apart
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring frame arrives
   * - ``ring_in_data``
     - in
     - 54
     - ring_clk
     - arriving ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a ring frame leaves
   * - ``ring_out_data``
     - out
     - 54
     - ring_clk
     - leaving ring frame
   * - ``ring_node``
     - in
     - 6
     - static
     - this block's node number on the ring
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 79
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 79
     - shift
     - scan chain outputs

The fragment, allocation and frame descriptor ports connect straight to the
partitions through the top's port buffers, with no register in the top. The
top gates ``frag_ready``, ``alloc_valid`` and ``efree_ready`` with the core
reset as it is asserted, so none of them is high from the edge at which
``rst_n`` falls.

The 79 scan chains are 16 of each slice (chains ``16s`` to ``16s+15``), 8 of
the buffer manager (64 to 71), 6 of the top's ``clk`` domain (72 to 77) and
one of its ``ring_clk`` domain (78).

Slice ports
-----------

The slice module is ``rts_slice``, with the parameter ``LOCK_ENTRIES`` (24 to
80). Every output is driven by a register and every input feeds registers
only, so that the partition's budgets are simple shares of the period.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - registered copy of the core reset, active low, synchronous
   * - ``slice_id``
     - in
     - 2
     - static strap, tied by the top
   * - ``frag_valid``, ``frag_data``, ``frag_ready``
     - in, in, out
     - 4, 256, 4
     - the slice's four fragment descriptor ports
   * - ``fdesc_valid``, ``fdesc_data``, ``fdesc_ready``
     - out, out, in
     - 1, 64, 1
     - frame descriptors to the queue manager
   * - ``lnk_valid``, ``lnk_data``, ``lnk_ready``
     - out, out, in
     - 1, 24, 1
     - link-write requests
   * - ``rcl_valid``, ``rcl_data``, ``rcl_ready``
     - out, out, in
     - 1, 34, 1
     - chain-reclaim requests (splices)
   * - ``reg_req_valid``, ``reg_req_write``, ``reg_req_addr``, ``reg_req_wdata``
     - in
     - 1, 1, 8, 32
     - register request, one cycle
   * - ``reg_rsp_valid``, ``reg_rsp_error``, ``reg_rsp_rdata``
     - out
     - 1, 1, 32
     - register response, one cycle
   * - ``tick_valid``, ``tick_count``
     - in
     - 1, 14
     - PON tick and the new tick number
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains

Buffer-manager ports
--------------------

The buffer-manager module is ``rts_bufmgr``. Its ports follow the same rule
as the slice's: registers drive every output and every input feeds registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and registered core reset, as for the slice
   * - ``alloc_valid``, ``alloc_buf``, ``alloc_ready``
     - out, out, in
     - 16, 192, 16
     - the sixteen allocation ports
   * - ``bwr_valid``, ``bwr_data``, ``bwr_ready``
     - in, in, out
     - 8, 280, 8
     - one write port for each bank, 35 bits each
   * - ``reg_req_valid``, ``reg_req_write``, ``reg_req_addr``, ``reg_req_wdata``
     - in
     - 1, 1, 8, 32
     - register request
   * - ``reg_rsp_valid``, ``reg_rsp_error``, ``reg_rsp_rdata``
     - out
     - 1, 1, 32
     - register response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

Formats
-------

Fragment descriptor (``frag_data``, 64 bits per port):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[7:0]``
     - context
     - the port's frame context, 0 to 255
   * - ``[19:8]``
     - buffer
     - staging buffer holding the fragment
   * - ``[33:20]``
     - length
     - fragment length in bytes, 0 to 16,383
   * - ``[34]``
     - first
     - first fragment of a frame
   * - ``[35]``
     - last
     - last fragment of a frame
   * - ``[36]``
     - error
     - the framer found an error in the fragment
   * - ``[63:37]``
     - reserved
     - ignored

Frame descriptor (``fdesc_data``, 64 bits per slice):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[11:0]``
     - head
     - first buffer of the frame's chain
   * - ``[23:12]``
     - tail
     - last buffer of the chain
   * - ``[39:24]``
     - bytes
     - frame length in bytes, modulo 65,536
   * - ``[49:40]``
     - buffers
     - buffers in the chain, 1 to 1,023
   * - ``[53:50]``
     - port
     - global port number
   * - ``[61:54]``
     - context
     - the port's context number
   * - ``[63:62]``
     - reserved
     - zero

Link-write request (``lnk_data``, 24 bits): ``[11:0]`` is buffer A and
``[23:12]`` is buffer B. It sets ``next[A] = B`` in bank ``A[11:9]``. A and B
always lie in one bank.

Chain-reclaim request (``rcl_data``, 34 bits): ``[11:0]`` is the chain's head,
``[23:12]`` its tail and ``[33:24]`` its buffer count (1 to 1,023). It appends
the chain to the free list of bank ``head[11:9]``. Every buffer of the chain
lies in that bank, and the chain's links are already written (see Ordering).

Egress-free request (``efree_*``): head, tail and count as in a chain-reclaim
request, from the queue manager once a frame has left the chip.

Bank write (``bwr_data``, 35 bits per bank):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[0]``
     - kind
     - 0 for a link write, 1 for a splice
   * - ``[12:1]``
     - first
     - link write: buffer A; splice: head
   * - ``[24:13]``
     - second
     - link write: buffer B; splice: tail
   * - ``[34:25]``
     - count
     - splice: buffers in the chain; zero for a link write

Allocation (``alloc_buf``, 12 bits per port): the offered buffer. The framer
owns a buffer from the cycle in which it takes it until the cycle in which
the descriptor that carries it completes its transfer.

Register ring
-------------

The ring carries 54-bit frames on ``ring_clk``. A ring controller outside the
block sends one transaction at a time and waits for its response, or for a
time-out of its own.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[31:0]``
     - data
     - write data in a request, read data in a response
   * - ``[43:32]``
     - address
     - ``[43:40]`` unit, ``[39:32]`` register
   * - ``[45:44]``
     - status
     - response: 0 done, 1 error, 2 busy; zero in a request
   * - ``[46]``
     - write
     - 1 for a write, 0 for a read
   * - ``[47]``
     - response
     - 0 in a request, 1 in a response
   * - ``[53:48]``
     - node
     - the node that the frame is for

Units are slice 0 to 3 (unit 0 to 3), the buffer manager (4) and the top (5).
A frame that is not a request for ``ring_node`` leaves on ``ring_out`` one
``ring_clk`` cycle after it arrived, unchanged. A request for ``ring_node`` is
taken off the ring. Its response carries the request's node, write bit and
address, the response bit set, the status and, for a read, the data (for a
write, the write data is echoed). The response leaves in the first
``ring_clk`` cycle in which no frame is being passed on.

Status 1 (error) is returned for an unmapped unit or register, and for any
request while the core is in reset as the ring side sees it or while the
addressed unit is initializing (section Reset and initialization). A request
that arrives while another is pending is answered at once with status 2
(busy), in the cycle in which it would have been passed on. The pending
request is still answered.

Registers
---------

Registers are 32 bits. A read of a write-only bit or of an unused bit returns
zero. A write to a read-only register changes nothing and is answered with
status 0.

Slice registers (unit ``s``):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``TIMEOUT``
     - rw
     - 16,383
     - ``[13:0]``: frame timeout in ticks, 1 to 16,383. A write whose bits
       ``[13:0]`` are 0 sets 1, and bits ``[31:14]`` are ignored. A new value
       applies to frames opened from the next tick on.
   * - 0x01
     - ``STATUS``
     - ro, w1c
     - 0
     - ``[0]`` ``init_done``: initialization has ended. ``[1]``
       ``sweep_yield``: sticky, set when an arrival won a collision with the
       sweep (revised drop policy only; reads 0 in the base revision), cleared
       by writing 1.
   * - 0x04
     - ``ACCEPTED``
     - ro
     - 0
     - fragments accepted on the four ports, modulo 2^32
   * - 0x05
     - ``WRONG_BANK``
     - ro
     - 0
     - fragments discarded because the buffer lies in another bank
   * - 0x06
     - ``COLLIDED``
     - ro
     - 0
     - fragments discarded because the sweep claimed their context in the
       same cycle (base policy)
   * - 0x07
     - ``ORPHANS``
     - ro
     - 0
     - fragments without the first flag for a context with no open frame
   * - 0x08
     - ``FRAMES``
     - ro
     - 0
     - frame descriptors issued, counted as they enter the slice's frame
       queue, before their transfer
   * - 0x09
     - ``EXPIRED``
     - ro
     - 0
     - frames expired by the sweep
   * - 0x0A
     - ``RETURNED``
     - ro
     - 0
     - frames returned whole because they were errored or aborted
   * - 0x0B
     - ``TOO_LONG``
     - ro
     - 0
     - fragments discarded because their frame already held 1,023 buffers

Buffer-manager registers (unit 4):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x01
     - ``STATUS``
     - ro
     - 0
     - ``[0]`` ``init_done``
   * - 0x08 + k
     - ``FREE_k``
     - ro
     - 0
     - ``[9:0]``: free buffers of bank k, 0 to 512, counting those already
       offered on an allocation port and not yet taken

Top registers (unit 5):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``TICK``
     - ro
     - 0
     - ``[13:0]``: the current tick number

Inside the top, a register request to unit ``u`` appears on that partition's
``reg_req_*`` for one cycle with the register address in ``reg_req_addr``. The
partition answers on ``reg_rsp_*`` in one cycle, at a fixed latency that the
specification gives. ``reg_rsp_error`` is high for an unmapped register and
while the partition is initializing.

Frame handling
--------------

Each fragment is judged against its context's state: idle, open or errored
(open, but with an error already seen). The outcomes below are the whole
function of the slice for one fragment that does not collide with the sweep.

.. list-table::
   :header-rows: 1

   * - state
     - first, last, error
     - outcome
     - next state
   * - any
     - buffer in another bank
     - discarded at the merge, counted in ``WRONG_BANK``, no request
     - unchanged
   * - idle
     - 0, any, any
     - orphan: one-buffer splice of the fragment's buffer, ``ORPHANS``
     - idle
   * - idle
     - 1, 0, e
     - frame opens with this buffer as head and tail; filed on the wheel if
       not filed
     - open (e = 0) or errored (e = 1)
   * - idle
     - 1, 1, 0
     - frame descriptor of one buffer
     - idle
   * - idle
     - 1, 1, 1
     - one-buffer splice, ``RETURNED``
     - idle
   * - open, errored
     - 0, 0, e
     - link write ``next[tail] = buffer``; tail, bytes and buffers updated
     - errored if e = 1, else unchanged
   * - open
     - 0, 1, 0
     - link write, then the frame descriptor of the whole chain
     - idle
   * - open with e = 1, errored
     - 0, 1, any
     - link write, then a splice of the whole chain, ``RETURNED``
     - idle
   * - open, errored
     - 1, any, any
     - the old frame is aborted: its chain is returned (``RETURNED``), and
       the fragment is then handled as on an idle context. Where that would
       return the fragment's buffer too, a link write
       ``next[old tail] = buffer`` and one splice of the extended chain are
       issued instead.
     - as on an idle context
   * - open, errored
     - 0, any, any, with 1,023 buffers held
     - one-buffer splice of the fragment, ``TOO_LONG``
     - errored

``ACCEPTED`` counts every fragment whose transfer completes. A frame that
opens and closes with one fragment is not filed. A frame that closes leaves
its context filed, and the sweep unfiles it later.

Ordering
--------

Every buffer is in exactly one place at a time: a free list, an allocation
port, a framer, a frame's chain, the queue manager, or a request in flight.
The following order rules keep this true.

- A chain's links are written before the chain is spliced. The slice presents
  a frame descriptor or a splice of a chain only after the transfer of the
  chain's last link write has completed, in a later cycle.
- The top keeps the order in which it took requests bound for one bank. A
  request that the top takes in cycle t reaches the bank after every request
  for that bank that the top took before cycle t, whichever slice or the
  egress-free port sent it. Requests taken in one cycle for one bank reach it
  in the order: slice 0 to 3 link writes, slice 0 to 3 splices, egress free.
- The queue manager returns a chain on ``efree_*`` only after taking its
  frame descriptor. Because of the first rule, its links are then already in
  the top.
- A bank takes link writes and splices in the order in which they reach its
  write port, and each bank takes one per cycle.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two fragments of one context (a port's fragments follow each other)
     - served in order of acceptance. A claim that finds the context held by
       an earlier fragment takes the entry over and uses its updated context,
       so the port keeps its full rate.
   * - fragment and sweep claim one context in one cycle, base policy
     - the sweep wins. The fragment is discarded in a one-buffer splice and
       counted in ``COLLIDED``. If the sweep then refiles an open frame
       instead of expiring it, the frame becomes errored, so that its last
       fragment returns the whole chain.
   * - the same, revised policy
     - the fragment wins, the sweep's visit waits for its entry, and
       ``sweep_yield`` is set. A visit of the wheel walk or cascade then
       refiles the context one level-0 slot later and expires nothing. A
       frame due in this tick becomes due in the next, so each such collision
       postpones the frame's expiry by one tick, with no bound but the
       traffic. A visit of the scan is made as usual.
   * - fragment finds its context held by the sweep
     - the fragment waits in its port buffer while the other ports are
       served. If the sweep expired the frame, the fragment is then handled
       as on an idle context (an orphan unless it is a first fragment).
   * - sweep finds its context held by a fragment
     - the sweep waits until the entry is released.
   * - the sweep waits on a port's SRAM for 8 cycles
     - the merge holds that port back until the sweep's visit has written its
       context back.
   * - link write and splice in one bank in one cycle
     - cannot happen: a bank takes one request a cycle, in the top's order.
   * - allocation and splice on a free list of zero or one buffers
     - an empty list takes the chain as its whole content. A buffer spliced
       in cycle t can be offered on an allocation port from the cycle the
       specification gives, and never before the splice's transfer.
   * - timeout written in mid-tick
     - the new value applies to frames opened from the next tick on.
   * - timeout lowered while frames are filed under the old value
     - every frame still expires at its own deadline (see the specification,
       lowered timeout), or later as the revised policy's row above gives.

Reset and initialization
------------------------

``rst_n`` resets the core: both partitions and the top's ``clk`` domain.
``ring_rst_n`` resets the ring side of the ring master only.

A core reset empties the block. Every buffer returns to its bank's free list,
every context becomes idle and unfiled, the tick number restarts at 0, the
counters clear and ``TIMEOUT`` returns to 16,383. The framers and the queue
manager must be reset with the block, because the buffers that they hold are
free again afterwards. From the edge at which ``rst_n`` falls until
initialization has ended, ``frag_ready``, ``alloc_valid`` and ``efree_ready``
are low, so no transfer completes on those ports. ``fdesc_valid`` is not
gated, and can stay high until the third ``clk`` edge after ``rst_n`` falls,
so a frame descriptor can still transfer at any of those three edges.
Initialization takes a fixed number of cycles after the partitions'
registered reset rises, which the specification gives.

The ring side sees the core in reset from the third ``ring_clk`` edge after
``rst_n`` falls until the fifth ``ring_clk`` edge after the second ``clk``
edge at which ``rst_n`` is sampled high. A ring request is answered with
status 1 while the ring side sees the core in reset and, after that, while
the addressed unit is initializing. ``TICK`` is answered normally from that
fifth edge on. A ring request in flight at the core reset gets no response,
unless its response is ready to leave at the first ``ring_clk`` edge after
``rst_n`` falls. A request for this node that arrives at that first edge is
answered with status 2 (busy) if another is pending, and any other request
that arrives at the first or second edge is dropped with no response as
well. Where ``rst_n`` changes inside the window of a ``ring_clk`` edge,
these edges can each come one later (the specification's top chapter,
section Resets).

A ring reset alone drops the ring request in flight, which gets no response,
and leaves the core running: no register changes and no transfer on the core
ports is lost. Ring requests are answered normally once the ring side has
left reset, a fixed number of ``ring_clk`` edges after ``ring_rst_n`` rises,
which the specification gives.

A core reset alone leaves the ring side running. It passes frames on, and
answers requests for this node as given above.

Scan
----

In mode ``shift`` (``scan_mode`` and ``scan_en`` high) every register but the
first stage of each synchronizer is on a chain, and both clocks run at 10 ns.
Each chain holds registers of one clock domain, at most 1,000 of them. The
chains pass through inverting scan cells, so the value at ``scan_out`` is the
value shifted in or its complement, as the chain's inversion count gives.
