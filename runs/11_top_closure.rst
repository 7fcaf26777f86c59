Top closure and RTL freeze
==========================

Run 11 closed the top's setup, cleared the slice's static drop, raised the
top's mutant score over its bar, fixed the slice's outline at 66% and
ended with every level signed off. Its final build is that of the RTL of
commit 05ec328 with the slice's strap offset of the commit that follows it,
made at four threads; the same layout scripts at six and eight threads gave
the same DEF at every level. Figures rest on the SRAMs' typical-only views
and are estimates.

Top setup
---------

The routed top of run 10 missed setup by 207.1 ps in the flow check. Read
in the functional mode, its worst paths were of two kinds.

.. code-block:: text

   u_slice0/scan_in[9] (rts_slice)                         -205.74 (VIOLATED)
   u_crossbar.g_bank[5].u_queue.room$_SDFF_PP1_/D          -142.19 (VIOLATED)
   fdesc_data[52] (output)                                  -68.51 (VIOLATED)

On the bank queue path the slice's ``lnk_data`` left its partition at 445 ps
after the slice's clock pin, took 314 ps of buffered wire across 230 um to
the queue above the buffer manager, and then 364 ps of logic: a population
count of the four slice transfers, an adder and two compares ahead of the
``room`` flag and the stored count. The queue now forms every outcome from
its registers (the stored count plus 0 to 4, and both room flags for each
count) and the late transfers only select one by their count, which is two
gate levels. The function is the same, and the top bench passes unchanged.

The frame descriptor outputs lost 160 ps in the top against a share of
60 ps. The slice's port buffers stood near the output registers, so the
slice pin carried 13 fF of the slice's own wire, which the top's buffers
then had to drive. The partitions' port buffers are now held in a 2.16 um
band along the edge of their pins.

The ``scan_in`` paths are not functional. The ports stand at the east edge,
as the plan puts them, and the west slice's chain entries lie 640 ps of wire
away. With ``scan_en`` at 0 their data is never captured, which the
floorplan check's new item ``chain_entries`` shows from the layout: each
chain end reaches through buffers only its chain's first scan input, and
every flop on a chain takes ``SE`` from ``scan_en``. The functional
constraints lift the setup check from ``scan_in`` on that ground, and keep
hold. The same check was seen to fail on two damaged copies of the slice.

.. list-table::
   :header-rows: 1

   * - top, after
     - worst setup (ps)
     - note
   * - run 10
     - -207.1
     - flow check, functional mode
   * - bank queue change, old partition views
     - -25.3
     - bank queue ``stored``; ``scan_in`` still -233.7
   * - sign-off slack check of that layout
     - -251.0
     - 28 endpoints, all ``scan_in`` and port paths
   * - ``scan_in`` lifted, port buffer band
     - -0.9
     - ``efree_ready``, from the core reset synchronizer
   * - routed repair stage added
     - see below
     -

A last stage now repairs the routed design on its extracted wires (stage
``12_eco``), routes the touched nets again and takes back a round that
loses. Raising the global-route setup margin from 5 to 15 ps instead was
tried once at the top and made things worse: hold repair then put 421 delay
cells on the bank queues' count registers, and setup fell to -245.6 ps at
global routing.

Slice static drop
-----------------

The slice's level 1 wheel SRAM is 5.51 um wide, narrower than the strap
pitch, so one M5 strap of each net crossed it, 2 um off its centre, and all
its 4.65 mA went through three M5 to M6 vias. It now has M5 straps of its
own at a 1.2 um pitch, joined to its M4 pins and the M6 straps.

.. list-table::
   :header-rows: 1

   * - slice
     - VDD
     - VSS
   * - run 10 grid (whole sign-off run of 93f05c1)
     - 1.42%
     - 1.33%
   * - own straps, 97.20 um outline
     - 0.65%
     - 0.65%
   * - own straps, frozen outline of 98.28 um
     - 0.44%
     - 0.42%

The sign-off checks ``grid``, ``macros``, ``routing``, ``lvs`` and ``drc``
passed on the layout with the new straps. The ``drc`` check samples windows,
and neither of its two draws covered the wheel SRAM.

Outline
-------

The RTL at freeze has 44,880 slice cells, whose 8,386 um2 started at 67.1%
in the 97.20 um outline. At 66% the rows need 200 um2 more, which at the
core height of 203.58 um is 0.98 um of width, rounded up to 1.08 um on the
0.54 um grid. The slice is now 98.28 x 204.66 um and starts at 65.9%. The
top widens by four times that, to 466.02 x 235.98 um (1.97:1), with its
clock pin and egress-free pins moved with the buffer manager.

Whole sign-off runs
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup
     - hold
     - static drop (VDD, VSS)
   * - ``rts_slice``
     - PASS, 28 checks
     - +18.5 ps
     - +9.5 ps
     - 0.37%, 0.38%
   * - ``rts_bufmgr``
     - PASS, 28 checks
     - +61.5 ps
     - +16.2 ps
     - 0.60%, 0.65%
   * - ``linth_rts``
     - PASS, 28 checks
     - +22.2 ps
     - +15.3 ps
     - 0.49%, 0.48%

The top's first whole run failed ``crossings``. Synthesis had spread the
scan bypass OR of ``reset_sync`` into the logic that reads the ring reset's
copy in ``clk``, as (stage2 and not scan_mode) or (stage2 and not
ring_side_rst_n) or not rst_n, so the raw ring reset reached 217 ``clk``
registers in a term that ``scan_mode`` does not block::

   fail reset/rst_n: u_resets.u_ring_reset.stage2 to u_core_side.core_acknowledge: stage 1 of 2 ...

The OR's output is now a kept net, and ``crossings`` passes. With the setup
check lifted from ``scan_in``, the chain ends also count as asynchronous in
the functional mode. They are listed as a crossing of scheme ``other``, with
the ``chain_entries`` check as the reason, which sign-off prints as not
verified.

The second whole run of the top (commit 05ec328) failed ``drc`` alone, on
226 of its 1,128 windows::

   fail rule/M4.S.2: 74 of 'Min. horizontal spacing between M4 : 40nm' at (19.96, 6.64) in linth_rts ...

All lay inside the slices, at the pin edge of the mirrored west column of
context SRAMs. There a VDD strap on M5 crossed the SRAMs' edge, and its via
to an SRAM's M4 supply pin (M4 from 17.181 to 17.227 um) lay 33 nm from the
signal wire leaving the neighbouring pin (from 17.260 um). The slice's own
whole run had passed ``drc`` on windows that did not include them. The
slice's M5 straps now start 0.3 um further east, clear of that edge, and
the next whole runs of the slice and the top pass ``drc`` on the same
windows. The figures above are from those runs.

Flow check against sign-off
---------------------------

The flow check times the layout with the router tool's own extraction, and
reads the port budgets from the register nearest the mean arrival. It reads
some long port paths worse than sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - flow check
     - sign-off's whole run
   * - ``rts_slice``
     - setup +7.4 ps, hold +9.4 ps
     - setup +18.5 ps, hold +9.5 ps
   * - ``rts_bufmgr``
     - setup +54.8 ps, hold +14.2 ps
     - setup +61.5 ps, hold +16.2 ps
   * - ``linth_rts``
     - setup -29.3 ps (outputs ``alloc_valid`` and ``frag_ready``, from the
       core reset synchronizer), hold +13.8 ps
     - setup +22.2 ps, hold +15.3 ps

The top's miss is listed in ``signoff/pending``. On earlier builds of this
run the gap showed as slice hold (-3.1 ps in the flow check against +2.1 ps
in sign-off, on the input ``reg_req_addr[0]``) and as top setup (-15.7 and
-44.3 ps against +12.6 and +6.2 ps). The routed repair's own timing put
those ends above their margins and did not repair them. A hold margin of
20 ps in that stage added 600 delay cells to the slice, was taken back by
the stage as a loss, and left the end at -3.1 ps. Timing each corner in a
session of its own in the flow check moved neither figure by more than
1.1 ps, so the gap does not come from the mixed corners. Its cause is not
yet found.

Mutants at the top
------------------

The top bench's sweep run loaded only port 0 of each slice while the sweep
walked abandoned frames, and the lock tables peaked at 13 to 61 entries.
All four ports now carry interleaved frames, half of them abandoned, and
the tables fill to 78 to 80 entries. The top's mutants went from 25 to 27
of 30 caught, and control mutants to 17 of 20. Of the three left, two need
a frame of 1,023 buffers, which a bank of 512 can't hold, and one is a reset
value that a push overwrites before any read.

Targets across the levels
-------------------------

``make targets`` ran on the outputs of the three whole sign-off runs (each
level's final netlist and sign-off's parasitics). On the build before the
strap change, flat timing found a setup miss of 6.6 ps from a slice's link
queue to a bank queue, which the top's run through the partitions' views
did not see. On the final build:

.. code-block:: text

   fail flat.SS.setup.chip worst -1.8 ps, total -1.8 ps, from u_slice0/u_frag.s5_entry[70]$_DFF_P_/QN to scan_out[14]
   pass flat.FF.hold.chip worst 9.5 ps, total 0.0 ps
   pass flat.SS.lock_setup.u_slice0 worst 50.0 ps, total 0.0 ps
   fail flat.SS.offset.u_bufmgr mean offset -21.9 ps (-42.2 to -5.0) against 10 ps

The miss is on a chain end, which carries a token budget of 100 ps in the
functional mode, from the west slice to the east edge.

.. list-table::
   :header-rows: 1

   * - partition
     - mean offset from the top's registers at SS
     - at FF
   * - ``u_slice0``
     - -7.5 ps
     - +7.3 ps
   * - ``u_slice1``
     - -1.0 ps
     - +9.0 ps
   * - ``u_slice2``
     - -4.4 ps
     - +4.1 ps
   * - ``u_slice3``
     - -3.1 ps
     - +4.8 ps
   * - ``u_bufmgr``
     - -21.9 ps (miss)
     - -7.3 ps

On the build before the strap change the slices stood up to 15.3 ps after
the top's mean at FF, so these offsets move with each layout. The slice's
SS view gives the tree builder a clock tree path of 162.6 to 233.4 ps,
while its registers' mean arrival is 215.7 ps, and the partitions' own
trees scale differently from the top's between corners; both are likely
causes, not yet tested. No change was made to the top's tree for these
offsets in this run.

The SLVT share is 11.3% in the slice, 5.2% in the buffer manager, 9.5% in
the top's own logic and 10.9% over the chip, against at most 28%. The
SRAMs draw 132.4 mW at sign-off's workload against the 72.0 mW that the
specification's section Power assumes (20.2 mW against 15.0 mW in each
slice, 51.6 mW against 12.0 mW in the buffer manager). Every SRAM draws at
least its assumption, which is what the check holds, and the grids are
sized on the views' figures, as the design review's R10 has it.
