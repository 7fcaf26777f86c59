Runs
====

Runs 01 to 09 stopped at placement, at SS with ideal clocks, 5% derates
and 26 ps of setup uncertainty, on wires estimated from the placement, so
overflow and router DRC have no figure there. Run 10 is the first to reach
detailed routing at every level, and run 11 adds the repair of the routed
design, run 14 the change order's stage. Their figures come from the flow check of the last database, with propagated clocks and extracted wires, setup at SS and
hold at SS and FF. Its overflow is the number of tracks by which global
routing exceeds the capacity left after the 25% adjustment, after repair,
and no level exceeds the full capacity. Its DRC is the router's count of
rule violations. Cell area is that of the standard cells, taps and buffers
included, without the memories, partitions and fillers. Figures at the top
rest on the partitions' views from their placed databases up to run 09 and
from their routed databases from run 10 on. Every figure that rests on the SRAMs'
typical-only views is an estimate. The note names the record of a run where
there is one.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - note
   * - 01
     - ``rts_bufmgr``
     - placement
     - +63.9
     - 0
     - +18.7
     - none
     - none
     - 812
     - first outline 48 x 210, 10.8% start (``01_bufmgr_outline.rst``)
   * - 01
     - ``rts_bufmgr``
     - placement
     - +76.6
     - 0
     - +17.1
     - none
     - none
     - 769
     - outline 28.62 x 142.29, 66.0% start, early sign-off PARTIAL
   * - check
     - ``rts_bufmgr``
     - placement
     - +76.6
     - 0
     - +17.1
     - none
     - none
     - 769
     - floorplan check on a copy with one SRAM turned (``floorplan_check_fault.rst``)
   * - 02
     - ``rts_slice``
     - placement
     - -101.6
     - -62,757
     - +15.4
     - none
     - none
     - 7,522
     - first outline 98 x 210, medium synthesis (``02_slice_timing.rst``)
   * - 02
     - ``rts_slice``
     - placement
     - -55.2
     - -17,813
     - +15.4
     - none
     - none
     - 7,541
     - repair with pin swaps
   * - 02
     - ``rts_slice``
     - placement
     - -5.2
     - -14.7
     - +14.6
     - none
     - none
     - 7,530
     - high-effort synthesis with a 5% late derate
   * - 03
     - ``rts_slice``
     - placement
     - +27.4
     - 0
     - +19.3
     - none
     - none
     - 7,533
     - outline 92.88 x 195.48, 66.0% start (``03_slice_outline.rst``)
   * - 03
     - ``rts_slice``
     - placement
     - +2.6
     - 0
     - +19.0
     - none
     - none
     - 7,544
     - lock-table region at the centre, early sign-off PARTIAL
   * - 04
     - ``linth_rts``
     - placement
     - -46.8
     - -98.2
     - +24.6
     - none
     - none
     - 3,912
     - die 418.50 x 211.68 (``04_top_placement.rst``)
   * - 04
     - ``linth_rts``
     - placement
     - +31.2
     - 0
     - +26.8
     - none
     - none
     - 3,911
     - chain-end budget, bank-bit constants, ``rst_n`` at the port band
   * - 04
     - ``linth_rts``
     - placement
     - +34.2
     - 0
     - +28.0
     - none
     - none
     - 3,929
     - revised top RTL, 14,421 cells, early sign-off PARTIAL
   * - 05
     - ``linth_rts``
     - placement
     - +31.2
     - 0
     - +26.8
     - none
     - none
     - 3,911
     - crossings and structure on the placed netlist (``05_top_crossings.rst``)
   * - 06
     - ``rts_slice``
     - placement
     - -2.2
     - -4.4
     - +15.9
     - none
     - none
     - 7,550
     - revised slice RTL, 37,677 cells (``06_repair_margin.rst``)
   * - 06
     - ``rts_slice``
     - placement
     - +14.4
     - 0
     - +15.9
     - none
     - none
     - 7,553
     - repair with a 15 ps setup margin, early sign-off PARTIAL
   * - 06
     - ``rts_bufmgr``
     - placement
     - +71.8
     - 0
     - +17.1
     - none
     - none
     - 771
     - repair with a 15 ps setup margin, early sign-off PARTIAL
   * - 06
     - ``linth_rts``
     - placement
     - +47.7
     - 0
     - +28.1
     - none
     - none
     - 3,930
     - repair with a 15 ps setup margin, early sign-off PARTIAL
   * - 07
     - ``rts_slice``
     - placement
     - +29.6
     - 0
     - +18.4
     - none
     - none
     - 8,763
     - ``LOCK_ENTRIES`` 80, 43,130 cells, outline 97.20 x 204.66, 66.1% start (``07_lock_entries_80.rst``)
   * - 07
     - ``rts_bufmgr``
     - placement
     - +71.8
     - 0
     - +17.1
     - none
     - none
     - 771
     - unchanged RTL, new reset synchronizer
   * - 07
     - ``linth_rts``
     - placement
     - +47.5
     - 0
     - +29.6
     - none
     - none
     - 3,870
     - die 435.78 x 220.86, six ``clk`` scan chains
   * - 08
     - ``rts_slice``
     - bench
     - none
     - none
     - none
     - none
     - none
     - none
     - 0.993 fragments a cycle at 24 and at 80 lock entries (``08_throughput.rst``)
   * - 09
     - ``rts_slice``
     - placement
     - +32.0
     - 0
     - +15.1
     - none
     - none
     - 8,785
     - wheel SRAM stepped inside the core, revised free-entry pick in the lock table
   * - 09
     - ``linth_rts``
     - placement
     - +58.4
     - 0
     - +30.3
     - none
     - none
     - 3,867
     - on the partition views of run 09; floorplan and flow checks pass at every level
   * - 10
     - ``rts_slice``
     - detailed routing
     - +9.1
     - 0
     - +9.6
     - 218
     - 0
     - 9,320
     - first routed pass, commits 9f66c16 to 35bfb41 (``10_first_routed_pass.rst``), whole sign-off run of 93f05c1 FAIL on ``ir`` alone
   * - 10
     - ``rts_bufmgr``
     - detailed routing
     - +54.8
     - 0
     - +1.2
     - 1
     - 0
     - 834
     - whole sign-off run of ac0bfc8 PASS (28 checks)
   * - 10
     - ``linth_rts``
     - detailed routing
     - -207.1
     - -5,524.2
     - +7.5
     - 584
     - 0
     - 4,475
     - die 461.70 x 235.98 with a 25.92 um north band, no whole sign-off run yet
   * - 11
     - ``rts_slice``
     - routed repair
     - +7.4
     - 0
     - +9.4
     - 516
     - 0
     - 9,364
     - top closure and RTL freeze (``11_top_closure.rst``), outline 98.28 x 204.66; whole sign-off run PASS, setup +18.5 ps, hold +9.5 ps
   * - 11
     - ``rts_bufmgr``
     - routed repair
     - +54.8
     - 0
     - +14.2
     - 1
     - 0
     - 839
     - whole sign-off run PASS, setup +61.5 ps, hold +16.2 ps
   * - 11
     - ``linth_rts``
     - routed repair
     - -29.3
     - -89.6
     - +13.8
     - 86
     - 0
     - 4,555
     - die 466.02 x 235.98; whole sign-off run PASS, setup +22.2 ps, hold +15.3 ps; the flow check's miss is on reset-gated outputs that sign-off passes
   * - 13
     - ``linth_rts``
     - routed repair
     - +3.9
     - 0
     - +13.6
     - 44
     - 0
     - 4,154
     - the top's misses at their cause (``13_top_causes.rst``): port reset synchronizers, chain ends by their partitions, extraction for the timer, clock offsets; sign-off setup +10.7 ps, hold +13.6 ps
   * - 14
     - ``rts_slice``
     - routed repair
     - +4.1
     - 0
     - +10.3
     - 516
     - 0
     - 9,291
     - ``make signoff`` (``14_release.rst``): whole sign-off run PASS, setup +18.5 ps, hold +9.5 ps
   * - 14
     - ``rts_bufmgr``
     - routed repair
     - +46.6
     - 0
     - +16.5
     - 1
     - 0
     - 808
     - whole sign-off run PASS, setup +61.5 ps, hold +16.2 ps
   * - 14
     - ``linth_rts``
     - routed repair
     - +3.9
     - 0
     - +13.6
     - 44
     - 0
     - 4,154
     - whole sign-off run PASS, setup +10.7 ps, hold +13.6 ps
   * - 14
     - ``rts_slice_eco``
     - change order
     - +3.7
     - 0
     - +10.3
     - 516
     - 0
     - 9,305
     - revised slice: 163 cells added, 13 removed, none moved; whole sign-off run PASS, setup +16.7 ps, hold +9.5 ps
   * - 14
     - ``linth_rts_eco``
     - the base top's database
     - +3.9
     - 0
     - +13.6
     - 44
     - 0
     - 4,154
     - revised top, the base top's database with the revised slices: 28 checks of the whole sign-off run pass, frozen open (pending, tool:), setup +10.7 ps, hold +13.6 ps
   * - 15
     - ``rts_slice``
     - routed repair
     - +4.1
     - 0
     - +10.3
     - 516
     - 0
     - 9,291
     - ``make signoff`` from a clean clone (``15_release.rst``), layout byte-identical to run 14: whole sign-off run PASS, release bars PASS, setup +18.5 ps, hold +9.5 ps
   * - 15
     - ``rts_bufmgr``
     - routed repair
     - +46.6
     - 0
     - +16.5
     - 1
     - 0
     - 808
     - ``make signoff`` from a clean clone: whole sign-off run PASS, release bars PASS, setup +61.5 ps, hold +16.2 ps
   * - 15
     - ``linth_rts``
     - routed repair
     - +3.9
     - 0
     - +13.6
     - 44
     - 0
     - 4,154
     - ``make signoff`` from a clean clone: whole sign-off run PASS, release bars PASS, setup +10.7 ps, hold +13.6 ps
   * - 15
     - ``rts_slice_eco``
     - change order
     - +3.7
     - 0
     - +10.3
     - 516
     - 0
     - 9,305
     - ``make signoff`` from a clean clone: whole sign-off run PASS, release bars PASS, 163 cells added, 13 removed, none moved
   * - 15
     - ``linth_rts_eco``
     - the base top's database
     - +3.9
     - 0
     - +13.6
     - 44
     - 0
     - 4,154
     - ``make signoff`` from a clean clone: 28 checks pass, frozen open (pending, tool:, three attempts), release bars FAIL on frozen alone
   * - 16
     - ``rts_slice``
     - routed repair
     - +4.1
     - 0
     - +10.3
     - 516
     - 0
     - 9,291
     - ``make signoff`` from a clean clone (``16_release.rst``), layout byte-identical to run 15: whole sign-off run PASS, release bars PASS, setup +18.5 ps, hold +9.5 ps
   * - 16
     - ``rts_bufmgr``
     - routed repair
     - +46.6
     - 0
     - +16.5
     - 1
     - 0
     - 808
     - ``make signoff`` from a clean clone, layout byte-identical to run 15: whole sign-off run PASS, release bars PASS, setup +61.5 ps, hold +16.2 ps
   * - 16
     - ``linth_rts``
     - routed repair
     - +3.9
     - 0
     - +15.3
     - 54
     - 0
     - 4,145
     - ``make signoff`` from a clean clone, M7 straps at 2.7 um over the buffer manager: whole sign-off run PASS with both partitions hardened (levels 2 of 2), release bars PASS, setup +8.4 ps, hold +15.2 ps, drop 1.58%
   * - 16
     - ``rts_slice_eco``
     - change order
     - +3.7
     - 0
     - +10.3
     - 516
     - 0
     - 9,305
     - ``make signoff`` from a clean clone, layout byte-identical to run 15: whole sign-off run PASS, release bars PASS, 163 cells added, 13 removed, none moved
   * - 16
     - ``linth_rts_eco``
     - the base top's database
     - +3.9
     - 0
     - +15.3
     - 54
     - 0
     - 4,145
     - ``make signoff`` from a clean clone: whole sign-off run PASS, frozen 4 of 4 against the base top's netlist, frozen_layout pass, levels 2 of 2, release bars PASS
   * - 17
     - ``rts_slice``
     - release 1.1 change order
     - +0.8
     - 0
     - +10.5
     - –
     - 0
     - –
     - ``make signoff`` from a clean clone of 6cad5a1 (run 17): 104 cells added, 3 removed, none moved on the released slice; whole sign-off run PASS with frozen and lock, setup +11.0 ps, hold +9.5 ps
   * - 17
     - ``rts_slice_eco``
     - release 1.1 change order
     - +3.7
     - 0
     - +10.5
     - –
     - 0
     - –
     - run 17: 120 cells added, 4 removed, none moved on the released revised slice; whole sign-off run PASS, setup +17.4 ps, hold +9.5 ps
   * - 17
     - ``linth_rts``
     - layout as released
     - +3.9
     - 0
     - +15.3
     - 54
     - 0
     - 4,145
     - run 17: whole sign-off run PASS over the release 1.1 slices (levels 2 of 2), release bars PASS, setup +8.4 ps, hold +15.2 ps, drop 1.58%
   * - 17
     - ``linth_rts_eco``
     - the base top's database
     - +3.9
     - 0
     - +15.3
     - 54
     - 0
     - 4,145
     - run 17: whole sign-off run PASS, frozen 4 of 4, frozen_layout pass, levels 2 of 2
   * - 18
     - ``rts_slice``
     - routed spin
     - +19.7
     - 0
     - +11.7
     - –
     - 0
     - –
     - spin with 60 spare clusters (run 18); metal-only change: one pin moved, 0 cells changed, same slack
   * - 18
     - ``rts_slice_eco``
     - change order on the spin
     - +2.5
     - 0
     - +11.7
     - –
     - 0
     - –
     - 147 cells added, 13 removed, none moved, 660 spares kept (run 18); metal-only change as on the base
   * - 18
     - ``rts_bufmgr``
     - routed spin
     - +90.2
     - 0
     - +14.8
     - –
     - 0
     - –
     - spin with 11 spare clusters (run 18)
   * - 18
     - ``linth_rts``
     - routed spin
     - +9.8
     - 0
     - +14.4
     - –
     - 0
     - –
     - spin with 149 spare clusters, offsets within 7.5 ps (run 18); sign-off slack check +5.5 ps; overflow and cell area of run 18 not read
   * - 19
     - ``rts_slice``
     - sign-off of the spin
     - +25.5
     - 0
     - +11.4
     - –
     - 0
     - –
     - run 19: whole sign-off run PASS of the spin (a7fecfe)
   * - 19
     - ``rts_slice_eco``
     - sign-off of the spin
     - +8.7
     - 0
     - +11.3
     - –
     - 0
     - –
     - run 19: whole sign-off run PASS, frozen against the spin base, 147 added, 13 removed, none moved
   * - 19
     - ``rts_bufmgr``
     - sign-off of the spin
     - +99.8
     - 0
     - +14.2
     - –
     - 0
     - –
     - run 19: whole sign-off run PASS
   * - 19
     - ``linth_rts``
     - sign-off of the spin
     - +5.5
     - 0
     - +14.1
     - –
     - 0
     - –
     - run 19: whole sign-off run PASS, levels 2 of 2, drop 1.58%
   * - 19
     - ``linth_rts_eco``
     - sign-off of the spin
     - +3.9
     - 0
     - +14.1
     - –
     - 0
     - –
     - run 19: whole sign-off run PASS, levels 2 of 2
   * - 20
     - ``rts_slice``
     - release 1.2 sign-off
     - +25.5
     - 0
     - +11.4
     - –
     - 0
     - –
     - run 20 (release 1.2, dd0cf02): whole sign-off run PASS of the metal-only change, frozen against the spin with M4 to M6 kept, 0 cells changed, 2 nets rerouted
   * - 20
     - ``rts_slice_eco``
     - release 1.2 sign-off
     - +8.7
     - 0
     - +11.3
     - –
     - 0
     - –
     - run 20: whole sign-off run PASS of the metal-only change on the revised slice, frozen as the base slice
   * - 20
     - ``rts_bufmgr``
     - release 1.2 sign-off
     - +99.8
     - 0
     - +14.2
     - –
     - 0
     - –
     - run 20: whole sign-off run PASS
   * - 20
     - ``linth_rts``
     - release 1.2 sign-off
     - +5.5
     - 0
     - +14.1
     - –
     - 0
     - –
     - run 20: whole sign-off run PASS over the changed slice, levels 2 of 2, drop 1.58%
   * - 20
     - ``linth_rts_eco``
     - release 1.2 sign-off
     - +3.9
     - 0
     - +14.1
     - –
     - 0
     - –
     - run 20: whole sign-off run PASS over the changed revised slice, levels 2 of 2
   * - 21
     - ``rts_slice``
     - sign-off, reset copies
     - +25.5
     - 0
     - +11.4
     - –
     - 0
     - –
     - run 21 (c4ae9b9): whole sign-off run PASS, the same layout and figures as run 20
   * - 21
     - ``rts_slice_eco``
     - sign-off, reset copies
     - +8.7
     - 0
     - +11.3
     - –
     - 0
     - –
     - run 21: whole sign-off run PASS, as run 20
   * - 21
     - ``rts_bufmgr``
     - sign-off, reset copies
     - +99.8
     - 0
     - +14.2
     - –
     - 0
     - –
     - run 21: whole sign-off run PASS, as run 20
   * - 21
     - ``linth_rts``
     - sign-off, reset copies
     - +5.1
     - 0
     - +13.1
     - –
     - 0
     - –
     - run 21: the top laid out again with the ring crossing's reset copies; whole sign-off run PASS, crossings 8 of 8, levels 2 of 2, drop 1.58%
   * - 21
     - ``linth_rts_eco``
     - sign-off, reset copies
     - +3.6
     - 0
     - +13.1
     - –
     - 0
     - –
     - run 21: whole sign-off run PASS, the base top's database with the revised slice, levels 2 of 2
   * - 22
     - ``rts_slice``
     - sign-off, reset release order
     - +25.5
     - 0
     - +11.4
     - –
     - 0
     - –
     - run 22 (ac2589b): whole sign-off run PASS, the same layout and figures as runs 20 and 21
   * - 22
     - ``rts_slice_eco``
     - sign-off, reset release order
     - +8.7
     - 0
     - +11.3
     - –
     - 0
     - –
     - run 22: whole sign-off run PASS, as run 21
   * - 22
     - ``rts_bufmgr``
     - sign-off, reset release order
     - +99.8
     - 0
     - +14.2
     - –
     - 0
     - –
     - run 22: whole sign-off run PASS, as run 21
   * - 22
     - ``linth_rts``
     - sign-off, reset release order
     - +9.8
     - 0
     - +15.2
     - –
     - 0
     - –
     - run 22: the top laid out again with the answers' copy of the core reset taken from the handshake's; whole sign-off run PASS, crossings 8 of 8, levels 2 of 2, drop 1.58%; flat timing: u_slice0's mean clock offset at FF +11.3 ps against 10 ps
   * - 22
     - ``linth_rts_eco``
     - sign-off, reset release order
     - +9.8
     - 0
     - +15.2
     - –
     - 0
     - –
     - run 22: whole sign-off run PASS, the base top's database with the revised slice, levels 2 of 2; flat timing: u_slice0 at FF +11.4 ps
   * - 23
     - ``rts_slice``
     - sign-off, clock offset lead
     - +25.5
     - 0
     - +11.4
     - –
     - 0
     - –
     - run 23 (eb6f0af): whole sign-off run PASS, the same layout and figures as runs 20 to 22
   * - 23
     - ``rts_slice_eco``
     - sign-off, clock offset lead
     - +8.7
     - 0
     - +11.3
     - –
     - 0
     - –
     - run 23: whole sign-off run PASS, as run 22
   * - 23
     - ``rts_bufmgr``
     - sign-off, clock offset lead
     - +99.8
     - 0
     - +14.2
     - –
     - 0
     - –
     - run 23: whole sign-off run PASS, as run 22
   * - 23
     - ``linth_rts``
     - sign-off, clock offset lead
     - +13.2
     - 0
     - +15.0
     - –
     - 0
     - –
     - run 23: the tree stage's lead at SS 35 ps, every partition pin a level up and delayed back by the last stage; whole sign-off run PASS, levels 2 of 2; flat offsets SS -6.9 to -2.1 ps, FF -3.9 to +6.6 ps; make signoff 237 passed, 0 failed
   * - 23
     - ``linth_rts_eco``
     - sign-off, clock offset lead
     - +13.2
     - 0
     - +15.0
     - –
     - 0
     - –
     - run 23: whole sign-off run PASS, the base top's database with the revised slice, levels 2 of 2; flat FF offsets up to +6.7 ps
