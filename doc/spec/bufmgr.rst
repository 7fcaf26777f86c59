Buffer manager
==============

The buffer manager ``rts_bufmgr`` keeps the free lists of the 4,096-buffer
staging pool. It contains eight identical banks (``bufmgr_bank``) and a
register block (``bufmgr_regs``). Bank ``k`` owns the 512 buffers with
``b[11:9] = k`` and keeps those that are free on one singly linked list.
Inside a bank a buffer is named by its local number ``b[8:0]``. Each bank
serves the allocation ports ``k`` and ``k + 8`` and the write port ``k`` of
``bwr_*``, and in every cycle it can pop one buffer for allocation and take
one write. The banks share only the clock, the reset and the register block.

Every output of the partition is driven by a register and every input feeds
registers, as Linth-RTS interface, section Buffer-manager ports, requires.
The reset on ``rst_n`` is synchronous, and registers whose content is
qualified by a valid bit are not reset.

In this chapter a transfer in cycle ``t`` completes at the rising edge that
ends cycle ``t``, and a register loaded at that edge holds its new value from
cycle ``t + 1``.

Free list and link SRAM
-----------------------

A bank holds its list in three registers: the head, the tail and the count
of free buffers (0 to 512). The links ``next[]`` of its 512 buffers are kept
in the bank's link SRAM, a ``fakeregfile_128x64`` behind the wrapper
``link_ram``, with both of its clocks on ``clk``. Four 16-bit links share a
64-bit word.

.. list-table::
   :header-rows: 1

   * - item
     - place
   * - word address
     - ``buffer[8:2]``
   * - lane
     - ``buffer[1:0]``, word bits ``[16*lane+15 : 16*lane]``
   * - link
     - lane bits ``[8:0]``, the local number of the next buffer
   * - lane bits ``[15:9]``
     - written as zero and never read

A link is meaningful while its buffer lies on the free list and is not the
tail, or while the buffer lies in a chain and is not the chain's tail. Every
write after initialization sets exactly one lane through the write mask. The
bank reads the SRAM in every cycle (``ren_in`` is tied high), so it never
relies on read data after a cycle without a read. The project's simulation
model of the SRAM therefore returns unknown data after such a cycle. A read
of the word written at the same edge returns the old word, and the bank
allows for this (section Allocation).

Allocation
----------

The read address of the link SRAM is at all times the word of the head as it
will stand after the current edge. The read data in a cycle is therefore the
word of the current head, and its lane ``head[1:0]`` is ``next[head]``. A pop
takes the head and loads ``next[head]`` into the head register. The same
value drives the read address directly, so the link of the new head is read
at the edge of the pop and the bank can pop again in the next cycle. A pop
in every cycle rests on this pointer chase, whose budget is given in section
Timing.

The chase fails in one case only. A splice writes ``next[tail]``, and when
the head after the same edge is that tail, the SRAM returns the word as it
was before the write. This happens when the list holds one buffer and there
is no pop, or two buffers and a pop. The bank then keeps the spliced head in
a bypass register, which stands in for the read data until the next pop.

A bank pops in a cycle when its initialization has ended, its count is at
least one and at least one of its two ports has an empty staged register.
The decision reads registers only, because ``alloc_ready`` feeds nothing but
the port registers.

Allocation ports
----------------

.. list-table::
   :header-rows: 1

   * - bank
     - first port
     - second port
   * - ``k`` (0 to 7)
     - ``k``
     - ``k + 8``

Each port has an offer register, which drives ``alloc_valid`` and
``alloc_buf``, and one staged register behind it. A popped buffer goes into
the offer register if that is empty or its buffer is taken at the same edge,
and into the staged register otherwise. When the offered buffer is taken,
the staged buffer moves up into the offer register at the same edge. An offer
is held unchanged until it is taken. A port that takes in every cycle keeps
one buffer on offer and leaves its staged register empty, so it is eligible
for a pop in every cycle.

When both ports are eligible, the pop goes to the port that did not get the
previous pop. After initialization the first pop goes to the first port. When
one port is eligible, it gets the pop.

``alloc_buf[11:9]`` of a port is the bank number ``k`` at all times. While
``alloc_valid`` is low, ``alloc_buf[8:0]`` holds the last buffer offered on
that port, and it is zero after reset.

Writes
------

A write on ``bwr_*`` is caught in the bank's input register at the edge of
its transfer and carried out in the next cycle. The bank never refuses a
write, so ``bwr_ready`` is high in every cycle from the end of
initialization until the next reset. The bank uses bits ``[8:0]`` of the
buffer fields and ignores bits ``[11:9]``, which name the bank itself.

A link write (kind 0, first ``A``, second ``B``) sets ``next[A] = B`` and
ignores the count. A splice (kind 1, head ``h``, tail ``t``, count ``m``)
appends the chain at the tail of the list. The bank takes the splice against
the list as it stands after the same cycle's pop:

- If the list is empty after the pop, the chain becomes the whole list (head
  ``h``, tail ``t``, count ``m``), and nothing is written to the SRAM.
- Otherwise the bank writes ``next[tail] = h`` and sets the tail to ``t``
  and the count to the count after the pop plus ``m``.

The link of the old tail is never written while the list is empty, because
that buffer may already lie in a frame's chain.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - ``t``
     - the write's transfer on ``bwr_*`` completes
   * - ``t + 1``
     - the write is carried out: SRAM, head, tail and count change at the
       end of the cycle
   * - ``t + 2``
     - the new link can be read, and a spliced head can be popped
   * - ``t + 3``
     - a spliced head popped in ``t + 2`` is offered, at the earliest

A pop in cycle ``c`` places the head in the port's offer register from cycle
``c + 1``, or in its staged register. A buffer spliced in cycle ``t`` is
therefore offered in cycle ``t + 3`` at the earliest.

Allocation against splice
-------------------------

The table gives the outcome of a splice of ``h`` to ``t`` (``m`` buffers)
carried out in cycle ``c`` on a short list, with and without a pop in the
same cycle. A pop in cycle ``c`` always takes the head of the old list, and
the spliced buffers are offered after every buffer that was on the list.

.. list-table::
   :header-rows: 1

   * - list in ``c``
     - pop in ``c``
     - list in ``c + 1``
     - SRAM write
     - first pop of ``h``
     - first offer of ``h``
   * - empty
     - no
     - ``h`` to ``t``, count ``m``
     - none
     - ``c + 1``
     - ``c + 2``
   * - ``x``
     - ``x``
     - ``h`` to ``t``, count ``m``
     - none
     - ``c + 1``
     - ``c + 2``
   * - ``x``
     - no
     - ``x``, ``h`` to ``t``, count ``m + 1``
     - ``next[x] = h``, bypass
     - ``c + 2``
     - ``c + 3``
   * - ``x``, ``y``
     - ``x``
     - ``y``, ``h`` to ``t``, count ``m + 1``
     - ``next[y] = h``, bypass
     - ``c + 2``
     - ``c + 3``
   * - ``x``, ``y``
     - no
     - ``x``, ``y``, ``h`` to ``t``, count ``m + 2``
     - ``next[y] = h``
     - ``c + 3``
     - ``c + 4``

The last two columns are the earliest cycles, reached when the bank pops in
every cycle from ``c + 1`` on. A list of one buffer whose pop empties it and gets no
splice stays empty, and its head register is meaningless until the next
splice. With the write's transfer in cycle ``t = c - 1``, a spliced buffer
is offered from cycle ``t + 3`` at the earliest, and never before the
splice's transfer.

Initialization
--------------

Let edge 1 be the first rising edge of ``clk`` at which ``rst_n`` is sampled
high, and let cycle ``n`` follow edge ``n``. At every edge at which ``rst_n``
is low, the registers take their reset values: empty offer, staged and input
registers, head 0, tail 511, count 512 and the initialization counter at 0.
The free list then names every buffer of the bank in increasing order, and
the bank writes the links to match. At edge ``w + 1`` (``w`` = 0 to 127) it
writes all four lanes of word ``w`` of the link SRAM, lane ``l`` holding
``4w + l + 1`` modulo 512. The link of buffer 511, the tail, is thus 0.

Initialization takes 128 cycles. From cycle 128, ``bwr_ready`` is high and
``STATUS.init_done`` reads 1, so the first write can transfer in cycle 128.
The first pop is in cycle 128, and the first buffer (``512k``) is offered on
port ``k`` in cycle 129. While both ports take every offer, port ``k`` is
offered ``512k``, ``512k + 2``, ``512k + 4`` and so on, one every other
cycle, and port ``k + 8`` is offered ``512k + 1``, ``512k + 3`` and so on
from cycle 130.

A reset in mid-traffic discards every buffer on offer, every staged buffer
and every write in the input register, and restarts initialization. Since
initialization returns all 512 buffers to each list, the framers and the
queue manager must be reset with the block. ``alloc_valid`` and ``bwr_ready``
fall at the first edge at which ``rst_n`` is sampled low, and the top gates
``alloc_valid`` before that edge.

Registers
---------

The register block decodes a request on ``reg_req_*`` and answers it on
``reg_rsp_*`` for one cycle, three cycles later: a request in cycle ``t`` is
answered in cycle ``t + 3``. The value is taken in cycle ``t + 1`` and held
for a cycle, because the banks lie across the whole partition. Requests may
come in consecutive cycles. A request is lost, with no response, if
``rst_n`` is low at any of the three edges that follow it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - value in the response
   * - 0x01
     - ``STATUS``
     - ro
     - ``[0]`` ``init_done``
   * - 0x08 + k
     - ``FREE_k``
     - ro
     - ``[9:0]``: count of bank ``k`` plus the buffers in its four offer and
       staged registers, in cycle ``t + 1``

``reg_rsp_error`` is high for an address that the table does not list and
for every request in whose cycle ``t + 1`` the banks are initializing, that
is for requests up to cycle 126 after a reset. A write to a listed address
changes nothing and gets ``reg_rsp_error`` low. ``reg_req_wdata`` is not
used. ``reg_rsp_rdata`` is zero for a write, for an error and in unused
bits. While ``reg_rsp_valid`` is low, ``reg_rsp_error`` and
``reg_rsp_rdata`` hold their last values, and both are zero after reset.

Counted by transfers at the ports, ``FREE_k`` in the answer to a request in
cycle ``t`` is 512, less the allocation transfers of ports ``k`` and
``k + 8`` in cycles up to ``t``, plus the counts of the splices transferred
on ``bwr_*`` of bank ``k`` in cycles up to ``t - 1``, each counted since the
last reset.

Timing
------

The pointer chase runs from the SRAM's read data through the lane select,
the bypass select and the head select back to the SRAM's read address. The
SRAM's view is typical-only, so its 0.218 ns clock-to-output and its 0.050
ns setup are taken with a 10% derate, as 0.240 ns and 0.055 ns.

.. list-table::
   :header-rows: 1

   * - part of the cycle
     - ns
   * - period
     - 0.851
   * - setup uncertainty
     - 0.026
   * - SRAM clock-to-output, derated
     - 0.240
   * - SRAM address setup, derated
     - 0.055
   * - left for the selects, the wire and hold buffers, before the 5% OCV
       derate
     - 0.530

Every select on that path is driven by registers that settle within the
SRAM's clock-to-output. The bank keeps flags for a list of zero, one and two
buffers beside its count, so the pop decision needs no compare and is two
gates deep. The write port's pins are driven from the input register, the
tail and the pop decision, and the count is a 10-bit add of registers. The
register read selects a bank's count in one cycle and adds and answers in
the next.

At the partition's ports, ``alloc_ready`` reaches only the offer and staged
registers of its port, through their load selects and clock-gate enables.
With the partition's delay of 485 ps it has 851 - 26 - 485 = 340 ps, as
chapter Port budgets derives. ``bwr_valid`` and ``bwr_data`` go straight to
the input register and ``reg_req_*`` to the request register.

Scan
----

The RTL declares ``scan_in[7:0]`` and ``scan_out[7:0]`` and ties
``scan_out`` to zero. The chains are stitched in the flow, chain ``j`` from
``scan_in[j]`` to ``scan_out[j]``. Every register group with an enable is
clocked through ``clock_gate``, whose test enable is ``scan_en``.

Verification figures
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - initialization
     - 128 cycles, with ``bwr_ready`` and ``init_done`` high from cycle 128
   * - first offer
     - port ``k`` in cycle 129, port ``k + 8`` in cycle 130
   * - register response
     - 3 cycles after the request
   * - write transfer to the written link or the changed list
     - 1 cycle
   * - splice transfer to the first offer of its head
     - 3 cycles at the earliest
   * - pops of one bank
     - at most 1 a cycle, at most one buffer on offer and one staged on
       each port
   * - writes of one bank
     - 1 a cycle, never refused after initialization
   * - sustained rates, all ports ready and all write ports loaded
     - 7.92 allocations and 7.92 writes a cycle, at least

The bank checks none of the ownership rules of Linth-RTS interface, section
Ordering. A link write to a free buffer, a splice whose count differs from
its chain's length or a splice of a chain whose links are not yet written
leaves the list in an undefined state, and the RTL and the reference model
are only bound to agree under traffic that keeps those rules.
