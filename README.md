# Linth-RTS

Linth-RTS is the upstream reassembly timeout and buffer-reclaim block of a
16-port XGS-PON OLT line-card chip, in ASAP7 at 1.175 GHz. It tracks the
buffer chain of every open frame while its fragments arrive, hands each
completed frame to the queue manager, and returns the buffers of frames that
time out, are aborted or have been transmitted to a 4,096-buffer staging
pool. It is built as four hardened slices (`rts_slice`, four ports each,
with a lock table, four context SRAMs and a two-level timing wheel), one
hardened buffer manager (`rts_bufmgr`, eight free-list banks) and a top
(`linth_rts`) that holds the crossbar and bank queues, the register-ring
master and the timebase.

<img src="runs/linth_rts_routed.png" alt="The routed top level" width="480">

**Status.** The main line is signed off in run 23: one `make signoff` of
commit eb6f0af from a clean clone with the locked limits beside it, with `make
signoff-release` beside it and `make handoff` after them on the same build
(`runs/22_reset_release.rst`). All five configurations gave SIGNOFF PASS with
237 rows of the project's own checks passed and none failed, and SIGNOFF PASS
again under the release bars. After run 21 (commit c4ae9b9) two commits reach
the top's layout: 89f312a, in which the ring side's answers take their copy of
the core reset from the handshake's copy, so that they are never released
before it (specification, top chapter, section Resets; review row R4), and
eb6f0af, in which the tree stage keeps each partition's clk pin 35 ps ahead at
SS, not 25, so that u_slice0's mean clock offset at FF comes within 10 ps (run
22 read +11.3 ps). Both tops were laid out again by the same flow, and the
partitions come out as in runs 20 to 22. The commits after eb6f0af change the
run record, the runs table, `runs/signoff.csv`, the top's routed picture,
`signoff/pending` (its row closed) and this file; none reaches the layout, a
sign-off configuration or a sign-off check. Release 1.2 itself is the one
signed off in run 20.

| release | commit of its sign-off run | run | content |
|---|---|---|---|
| 1.0 | 0312c87 | 15 | both revisions, the revised slice as a change order |
| 1.0.1 | ac4100c | 16 | fixes of the sweep under load |
| 1.1 | 6cad5a1 | 17 | the sweep's share of the lock table, a change order on each released slice |
| 1.2 | dd0cf02 | 20 (spin a7fecfe, run 19) | spare cells at every level, the guard of 4 cycles as a metal-only change |

A clone holds no tags, so each release is named by its commit: `make
release-source RELEASE=1.1` (or `COMMIT=id`) unpacks that tree into
`build/releases/`, where `make` builds the release as it was signed off.

## Revisions

The block ships in two revisions, which differ in the slice's drop policy
alone (interface manual, section Collisions; integration notes, section
Revisions).

| revision | an arrival and the sweep claim one context in one cycle | `STATUS.sweep_yield` | levels |
|---|---|---|---|
| base | the sweep wins; the fragment is discarded and counted in `COLLIDED` | reads 0 | `rts_slice`, `rts_bufmgr`, `linth_rts` |
| revised (change order) | the arrival wins; the sweep refiles the context one level-0 slot later | sticky, set by each such collision, cleared by writing 1 | `rts_slice_eco`, `rts_bufmgr`, `linth_rts_eco` |

The base revision's RTL is in `rtl/`. The revised RTL is the patch
`eco/revised_policy.patch`, which `make eco-rtl` applies to a copy. The
revised slice of release 1.0 was a layout change of the routed base slice
(`flow/change_order.tcl`): it added 163 cells, removed 13 and moved none,
against the 300 cells allowed, and kept the clock tree, SRAM places, outline
and pins. The revised top is the base top's layout with the revised slice
in all four places.

Release 1.1 gave the sweep its share of the lock table in both revisions
(slice chapter, sections Starvation guard, Write-back engine and Minimum
tick interval; review rows R22 and R31 to R40), as a change order on each
revision's released slice (104 and 120 cells added, none moved).

Release 1.2 implements every level again from `rtl/`, which holds release
1.1's RTL unchanged, with clusters of spare cells designed in (floorplan
chapter, section Spare cells; review rows R41 to R43): 60 clusters in a
slice, 11 in the buffer manager and 149 at the top, each of two ties, two
inverters, NAND2, NOR2, AOI21, OAI21, XOR2, a buffer and a scan flop on an
ungated clock leaf and its chain, every logic cell within 15 um of one. The
revised slice is again the change order on the routed base slice (147
cells added, 13 removed, none moved, every spare kept). The guard's change
is `eco/guard_wait.patch`, which `make guard-rtl` applies to copies of the
RTL and of the reference model for both revisions; it brings the derived
worst case of a tick's work from 40,036 to 31,844 cycles (review row R37).
`make metal-change` makes it on each routed spin slice in metal and vias
alone (`flow/metal_change.tcl`): one gate input moves from the complement
output of `wait_count[2]` to the inverter that already stands on it, no
spare gate is needed, two nets are routed again on M1 to M3, and no cell is
added, moved or resized. Each changed slice's abstract is the spin's byte
for byte (`make abstract-rts_slice abstract-rts_slice_eco`), so both tops
keep the spin's layout. The layout pictures in `runs/` show the spare cells
in cyan; the top's were drawn by runs 22 (placed) and 23 (routed), the
partitions' by run 20, and runs 21 to 23 drew the partitions' again byte
for byte.

After release 1.2 the ring side of the top takes two copies of the core
reset: a `reset_sync` output that resets only its half of the handshake,
and a `sync_2ff` of that output, released two `ring_clk` edges after it,
that selects each slot's outcome. The core side's copy of the ring reset is
a `sync_2ff` (top chapter, section Resets). Both tops' sign-off
configurations list these copies apart. CI's reset-copy check holds the
asynchronous copy to the registers that it resets and the `sync_2ff`'s
first stage (`checks/reset_fanout.py`), and its reset-release bench
(`tb/reset_release_tb.sv`) releases each ring-side copy one edge late in
turn, with a request at each edge around the release.

## Targets and results

Every figure below is from run 23 (commit eb6f0af), recorded in
`runs/22_reset_release.rst`: the layout, timing, power and bench figures
from its `make signoff`. The load and throughput figures of the guard of 4
come from `make guard-sweep-load guard-cascade-load guard-cost` in a second
clone of commit c4ae9b9 (run 21), whose slice RTL, slice reference model,
slice bench and settings are those of eb6f0af. The pipeline model's bound is the one figure from an
earlier run (`runs/guard_wait.rst`, commit 4d72396); `make model` needs
Debian's rumur and is not part of sign-off. Figures that rest on the SRAMs'
typical-only views are estimates.

| target | limit | slice | revised slice | buffer manager | top | revised top |
|---|---|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| whole sign-off run, release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| setup, worst of both modes and all corners | 0 ps at 0.851 ns | +25.5 ps | +8.7 ps | +99.8 ps | +13.2 ps | +13.2 ps |
| hold, worst of all corners | 0 ps | +11.4 ps | +11.3 ps | +14.2 ps | +15.0 ps | +15.0 ps |
| static IR drop | 1% a partition, 2% at the top (the partitions' power included) | 0.39% | 0.40% | 0.59% | 1.58% | 1.58% |
| fragments a cycle, sign-off's bench | 0.99 a slice, 3.96 at the top | 0.993 | 0.993 | | 4.00 | 4.00 |
| fragments a cycle, sustained workload at 24 and 80 entries (`make guard-cost`) | 0.99 | 0.9922, 0.9930 | 0.9922, 0.9930 | | | |
| allocations and writes a cycle | 7.92 each | | | 8 and 8 | | |
| fragment to its link-write request | at most 7 cycles | 6 | 6 | | | |
| a scan tick's work under 0.99 fragments a cycle on distinct contexts, framers never short (`make guard-sweep-load`, 24 to 80 entries, 20 points) | within 32,768 cycles, no tick late or lost, at most 1.005 fragments lost a visit | 5,188 to 5,985 cycles, 0.942 to 0.964 lost a visit | 5,188 to 5,987 cycles, 0.942 to 0.965 | | | |
| a tick that cascades a level-1 slot and scans, same load (`make guard-cascade-load`, 24 and 80 entries) | within 32,768 cycles | 8,297 to 9,463 cycles | 8,297 to 9,500 cycles | | | |
| derived worst case of a tick's work (slice chapter, section Minimum tick interval) | within 32,768 cycles | 31,844 | 31,844 | | | |
| merge cycles lost to guards where entries do not bind, a tick with a full scan, 24 / 80 entries (review row R38) | stated | 35 / 27 (20 / 13 with the guard of 8) | 35 / 31 (21 / 13) | | | |
| the sweep candidate's wait in the pipeline model, guard of 4 | a bound | 9 cycles (two ports), 10 (two contexts, load) | the same | | | |
| hardened partitions signed on the same GDS and RTL (`levels`) | pass | | | | pass, 2 of 2 | pass, 2 of 2 |
| coverage, lines and branches | 90% | 100%, 100% | 99.7%, 99.7% | 100%, 100% | 99.8%, 99.8% | 99.8%, 99.8% |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | 93.3%, 100% | 96.7%, 100% | 93.3%, 95% | 93.3%, 90% |
| bench runs' simulator time | 40 s, aimed at 32 s | 13.0 s | 24.4 s | 0.2 s | 27.0 s | 35.2 s |
| outline (die area) | 20,114 / 4,072.4 / 109,971.5 um2 | 20,114 | 20,114 | 4,072.3 | 109,971.4 | 109,971.4 |
| spare clusters, spare cells, farthest logic cell from its cluster | every logic cell within 15 um | 60, 660, 14.07 um | 60, 660, 14.07 um | 11, 121, 10.99 um | 147, 1,617, 13.84 um | the same |
| revised slice's change order against the spin's base slice, cells added plus moved | at most 300 | | 147 + 0 (13 removed, 660 spares kept) | | | |
| metal-only change: cells added, removed, moved, resized; nets rerouted | no cell | 0, 0, 0, 0; 2 on M1 to M3 | 0, 0, 0, 0; 2 | | | |
| frozen against the routed spin slice: base layers, clock tree, pins, pin order, outline, M4 to M6 and V3 to V5 | 0 changes | pass | pass | | | pass (database the base top's, byte for byte) |
| slice abstract against the spin's | byte-equal | pass | pass | | | |
| power, sign-off workload at TT | | 34.9 mW | 34.9 mW | 55.1 mW | 202.8 mW with its partitions | 202.9 mW with its partitions |
| synthesized cells (sign-off's synthesis, spare cells apart) | planned at RTL freeze | 44,989 | 45,748 | 4,092 | 14,556 | 14,556 |
| flat setup at SS / hold at FF, chip | 0 ps | | | | +16.9 ps / +11.4 ps | +7.5 ps / +11.3 ps |
| lock claim loop, setup at SS / FF (each slice) | 0 ps | | | | +57.0 ps / +396.5 ps | +50.8 ps / +396.6 ps |
| clock offset of each partition from the top's registers, mean | 10 ps at SS and FF | | | | -6.9 to -2.1 ps (SS), -3.9 to +6.6 ps (FF) | -6.9 to -2.1 ps (SS), -3.9 to +6.7 ps (FF) |
| SLVT share of the chip's cells | 28% | | | | 11.40% | 11.47% |
| SRAM power (typical-only views, estimate) | at or above the specification's assumption, so that the drop is not understated (review row R10) | | | | 132.4 mW against 72 mW assumed | 132.4 mW |
| aspect ratio, channels | about 2:1, at most 10 um | | | | 1.97:1, 9.73 um | the same |
| longest scan chain | at most 1,000 flops | 796 | 797 | 129 | 866 | 866 |
| scan shift through every chain, four-state run from reset | pass | pass | pass | pass | pass | pass |

The slice's sizing parameter `LOCK_ENTRIES` is 80, the accepted value
nearest the planned 60,000 cells (run 07). The planned size of each level
is its measured cell count from RTL freeze on (specification, section
Levels).

## What is closed and what is open

Closed: the specification, interface manual and design review (with the
reviews of release 1.1, rows R31 to R40, and of release 1.2, rows R41 to
R43); the protocol and reference models; the RTL and self-checking
testbenches of every level under both policies; constraints by level and
mode; releases 1.0, 1.0.1 and 1.1, each buildable from its commit; release
1.2, signed off in run 20 with the release bars and its hand-off views: the
spare-cell stage and the spin of every level (run 18, signed off on its own
in run 19), the floorplan check's spare rules (seen to fail on six damaged
copies of each level), the change order that keeps every spare cell, the
guard's change as a patch of copies of the RTL and the reference model with
its trials under both policies at 24 and 80 entries, the pipeline model's
bound and the merge cycles that guards cost (review row R38, specification,
section Throughput), and the metal-only change on both revisions' routed
spin slices, frozen against them with abstracts equal to the spin's;
review row R37 for the changed slices (the spin's RTL in `rtl/` keeps the
guard of 8 and its bound of 40,036 cycles); CI's own eqcheck proof of the
changed slice. After release 1.2: the reset copies of the ring crossing
(review row R4), with both tops laid out again and signed off in run 21
under the release bars, the narrowed reset entries of both tops' crossing
check (seen to fail on the top laid out before the change), and CI's
reset-copy check (seen to fail on the top synthesized before it). Then the
release order of the ring side's two copies of the core reset (review row
R4): the answers' copy follows the handshake's, both tops laid out again
and given SIGNOFF PASS at every level and under the release bars in runs
22 and 23, and CI's reset-release bench, seen to fail on the RTL before the
change; the mean clock offset of u_slice0 at FF, +11.3 ps in run 22, within
10 ps from run 23 on with a lead of 35 ps at the tree stage. Clean-clone
`.ci/run`s with an empty HOME: commit fb069e4 gave 113 passed and none
failed, exit 0, in 1,422 s, commit f495d60 the same in 1,370 s, and
commit 21f15f7, run 23's record, the same in 1,330 s.

Open:

- The top carries 1,617 spare cells, 11.1% of its 14,556 synthesized cells,
  because its rows are spread thin over a die that the partitions mostly
  fill and placement adds most of its cells after the spare stage.
- The tops' survivors 13, 14 and, at the revised top, 110 are shown
  equivalent by written arguments with simulation probes (runs 12 and 15),
  not by formal proofs; sign-off still counts them as survivors.
- Control mutant 100 (`link_wait` of the lock table, on the guard's patched
  copy) survives at both tops in runs 21 to 23, as the control shares of run 20
  (95% and 90%) show it did there. The case of run 16 that caught it, the
  top bench's `sweep,refile_load`, no longer does with the guard of 4, and
  no better test has been written yet.
- The revised top's bench took 35.2 s of simulator time in run 23, beside
  the release bars, within sign-off's 40 s but not the 32 s aimed at (the
  base top's 27.0 s).
- The top bench's reference expects status 1 for a request for this node
  from the first `ring_clk` edge after a core reset and no response after
  it, while the design drops a request at the first two edges and may send
  a ready response at the first (top chapter, section Resets). The bench's
  reset tests put neither at those edges, so no test checks the design
  there.
- The reset-release bench runs on the RTL alone, and holds a copy back by
  forcing its output register.
- The pipeline model's runs need Debian's rumur and stay outside CI and
  sign-off; their figures come from commit 4d72396.

## Building

The tools the project needs are the sign-off command `signoff`, OpenROAD,
Yosys with ABC, Verilator, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools that `tools/` names (`tools/README.rst`
gives their versions and which one runs each step).

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make` | synthesis and layout of the base revision's levels with the spare cells, the metal-only change of the slice, their views, GDS and pictures |
| `make eco-layout gds-linth_rts_eco` | the revised slice as the change order on the routed base slice, and the revised top's GDS |
| `make guard-rtl` | the guard's change applied to copies of the RTL and the reference model of both revisions (`make guard-throughput`, `guard-entries`, `guard-sweep-load`, `guard-cascade-load`, `guard-top` and `guard-bench` run the trials on them) |
| `make metal-change` | the guard's change in metal alone on each revision's routed slice, with its views |
| `make abstract-rts_slice abstract-rts_slice_eco` | each changed slice's LEF compared byte for byte with the spin's |
| `make floorplan-fault FLOORPLAN_FAULT_LEVEL=rts_slice` | the floorplan check's spare rules on six damaged copies of a level's database |
| `make release-source RELEASE=1.2` | the tree of a release's sign-off commit, unpacked into `build/releases/` |
| `make signoff` | every level of both revisions rebuilt to GDS, the whole sign-off run of each of the five configurations, and the project's own checks; `build/signoff/summary.txt` has one row a check |
| `make signoff-release` | each configuration's whole run again under the release bars, into `build/signoff-release/`; it records nothing and can run beside `make signoff` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and plain SDC by mode of every level of both revisions, in `build/handoff/` |
| `make gate` | scan shift and four-state runs of every level's routed netlist |
| `make targets` | flat timing (with the lock loops apart), clock offsets, SLVT share and SRAM power from the whole sign-off runs |
| `make eco-entries` | the revised slice bench at 24 and 80 lock entries |
| `make throughput` | the base slice's workload at 24 and 80 lock entries |
| `make sweep-load` | the slice bench's `distinct_load` scan tick under both policies at 24, 32, 48, 64 and 80 lock entries and two tick intervals, judged on release 1.1's targets (`make sweep-load-fault` shows the check failing on edited logs) |
| `make cascade-load` | a tick that cascades a full level-1 slot and scans, under the same load, at 24 and 80 entries |
| `make reset-release` | the top's RTL with each ring-side copy of the core reset released one `ring_clk` edge late in turn, and a ring request at each edge around the release |
| `make frozen-linth_rts_eco` | the revised top's database compared byte for byte with the base top's |
| `make model` | the protocol models (needs Debian's rumur; outside CI) |

A stage is redone when the content of its inputs changes. Build results go
to `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with each level's chapter in `doc/spec/`), interface manual, design review, integration notes |
| `rtl/` | the frozen RTL, one module per file: `common/`, `slice/`, `bufmgr/`, `top/` |
| `eco/` | the change orders: the revised policy's RTL patch, the guard's patch of the RTL and reference model, and their make rules |
| `model/` | reference models of each level, and the protocol models in `murphi/` |
| `tb/` | testbenches, and the project's own simulation models of the SRAMs in `macros/` |
| `tests/cases/` | directed cases written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | one script per layout stage, and each level's settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | CI and the project's own checks |
| `signoff/` | sign-off configurations and locked limits; `signoff/pending` lists what is open (no row at present) |
| `runs/` | table of runs, run records, layout pictures |
