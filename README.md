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

**Release 1.1.** Every figure below comes from run 17: one `make signoff`
of commit 6cad5a1 from a clean clone with an empty build folder and the
locked limits beside it, with `make signoff-release` beside it on the same
build and `make handoff` after it (`runs/17_release.rst`). Every level of
both revisions passes its whole sign-off run (SIGNOFF PASS), under the
release bars too and with the lock check included, and `make signoff` gave 222 rows passed and none failed. Each top
signs off over its hardened partitions (`levels` 2 of 2). Release 1.1 gives
the slice's sweep its share of the lock table: the work of a scan tick
under fragments at 0.99 a cycle on distinct contexts now ends within
7,494 to 8,685 cycles at every table size from 24 to 80 entries, where
release 1.0.1 lost a tick at 24. The commits after 6cad5a1 change
documents, the protocol model, CI's own checks and `runs/signoff.csv`
only; none reaches the layout or a sign-off configuration.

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

Release 1.1 gives the sweep its share of the lock table in both revisions
(slice chapter, sections Starvation guard, Write-back engine and Minimum
tick interval; review rows R22 and R31 to R40). It is a change order of its
own on each revision's released routed slice: `make sweep-share` rebuilds
release 1.0.1's slices from the released RTL, which `eco/released.patch`
restores on a copy of `rtl/`, and patches only the logic that differs onto
them (`flow/eco_patch.py`). The base slice gains 104 cells and loses 3, the
revised slice gains 120 and loses 4, and neither moves a cell. Each slice's
abstract is release 1.0.1's byte for byte (`make abstract-rts_slice
abstract-rts_slice_eco`), so both tops keep their released layouts and are
signed off again over the new slices. Release 1.0.1 builds from tag
v1.0.1.

## Targets and results

Every figure below is from run 17 (commit 6cad5a1), recorded in
`runs/signoff.csv` and `runs/17_release.rst`. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | limit | slice | revised slice | buffer manager | top | revised top |
|---|---|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| whole sign-off run, release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| setup, worst of both modes and all corners | 0 ps at 0.851 ns | +11.0 ps | +17.4 ps | +61.5 ps | +8.4 ps | +8.4 ps |
| hold, worst of all corners | 0 ps | +9.5 ps | +9.5 ps | +16.2 ps | +15.2 ps | +15.2 ps |
| static IR drop | 1% a partition, 2% at the top (the partitions' power included) | 0.38% | 0.38% | 0.65% | 1.58% | 1.58% |
| fragments a cycle | 0.99 a slice, 3.96 at the top | 0.993 | 0.993 | | 4.00 | 4.00 |
| allocations and writes a cycle | 7.92 each | | | 8 and 8 | | |
| fragment to its link-write request | at most 7 cycles | 6 | 6 | | | |
| a scan tick's work under 0.99 fragments a cycle on distinct contexts, framers never short (`make sweep-load`, 24 to 80 entries, both policies) | within 32,768 cycles, no tick late or lost, at most 1.005 fragments lost a visit | 7,494 to 8,673 cycles, 0.930 to 0.951 lost a visit | 7,494 to 8,685 cycles, 0.930 to 0.952 | | | |
| a tick that cascades a level-1 slot and scans, same load (`make cascade-load`, 24 and 80 entries) | within 32,768 cycles | 10,133 to 11,926 cycles | 9,541 to 11,926 cycles | | | |
| the sweep candidate's wait in the pipeline model, both policies | a bound | 13 cycles (two ports), 14 (two contexts) | the same | | | |
| hardened partitions signed on the same GDS and RTL (`levels`) | pass | | | | pass, 2 of 2 | pass, 2 of 2 |
| coverage, lines and branches | 90% | 100%, 100% | 99.7%, 99.7% | 100%, 100% | 99.8%, 99.8% | 99.8%, 99.8% |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | 96.7%, 100% | 96.7%, 100% | 93.3%, 100% | 93.3%, 95% |
| bench runs' simulator time | 40 s, aimed at 32 s | 14.8 s | 23.3 s | 0.3 s | 35.7 s | 34.9 s |
| outline (die area) | 20,114 / 4,072.4 / 109,971.5 um2 | 20,114 | 20,114 | 4,072.3 | 109,971.4 | 109,971.4 |
| cells added plus moved by release 1.1's change order, against the released slice | at most 300 | 104 + 0 (3 removed) | 120 + 0 (4 removed) | | 0 (layout as released) | 0 (frozen against the base top's netlist, database byte-identical) |
| slice abstract against release 1.0.1's | byte-equal | pass | pass | | | |
| power, sign-off workload at TT | | 34.2 mW | 34.3 mW | 55.0 mW | 198.8 mW with its partitions | 198.9 mW with its partitions |
| synthesized cells (sign-off's synthesis) | planned at RTL freeze | 45,076 | 45,834 | 4,092 | 14,745 | 14,745 |
| flat setup at SS / hold at FF, chip | 0 ps | | | | +11.0 ps / +9.5 ps | +5.4 ps / +9.4 ps |
| lock claim loop, setup at SS / FF (`u_slice0`) | 0 ps | | | | +17.6 ps / +370.9 ps | +21.2 ps / +371.0 ps |
| clock offset of each partition from the top's registers, mean | 10 ps at SS and FF | | | | -4.5 to +1.3 ps (SS), 0.0 to +4.8 ps (FF) | -4.1 to +1.7 ps (SS), 0.0 to +5.1 ps (FF) |
| SLVT share of the chip's cells | 28% | | | | 11.07% | 11.26% |
| SRAM power (typical-only views, estimate) | at or above the specification's assumption, so that the drop is not understated (review row R10) | | | | 132.4 mW against 72 mW assumed | 132.4 mW |
| aspect ratio, channels | about 2:1, at most 10 um | | | | 1.97:1, 9.73 um | the same |
| scan shift through every chain, four-state run from reset | pass | pass | pass | pass | pass | pass |

The slice's sizing parameter `LOCK_ENTRIES` is 80, the accepted value
nearest the planned 60,000 cells (run 07). The planned size of each level
is its measured cell count from RTL freeze on (specification, section
Levels).

## What is closed and what is open

Closed: the specification, interface manual and design review (with the
change order's review, rows R20 to R30, and release 1.1's two reviews, rows
R31 to R40); the protocol and reference models, with the pipeline model's
bound on the sweep candidate's wait under both policies; the RTL and
self-checking testbenches of every level under both policies; constraints
by level and mode; the layout flow of every level to GDS, release 1.0's
change order and release 1.1's change order on each revision's released
slice, and the hand-off views of both revisions (`make handoff`); one `make
signoff` from a clean clone (run 17), in which the whole sign-off runs of
all five configurations pass, the lock check included, with each top
signed off over its hardened partitions; review row R22 at every table
size from 24 to 80 entries (`make sweep-load`, `make cascade-load`, `make
eco-entries`); the frozen checks of both release 1.1 slices against their
released starts, and both slices' abstracts equal to release 1.0.1's;
scan shift, four-state runs, clock reports and the floorplan check of every
level; flat timing, clock offsets, SLVT share and SRAM power of both
revisions.

Open:

- The release 1.1 RTL is in `rtl/`, and the released RTL of release 1.0.1
  is the patch `eco/released.patch` that make applies to a copy. The
  requirements' rule for an ECO keeps the frozen RTL in place and carries
  the change as the patch; this release inverts that, as its change asked
  for the fix in the RTL of both policies with the revised policy's patch
  brought onto the new RTL (review row R34). Make still rebuilds both
  released layouts from the copies, and each change order runs on them.
- The derived worst case of a tick's work is 40,036 cycles, within the
  minimum tick interval of 65,536 but above the 32,768 that release 1.1
  aims at, because the held key's write-back can come on top of the wait
  for a free entry (slice chapter, section Minimum tick interval; review row
  R37). Every measured tick ended within 11,926 cycles.
- Where entries do not bind, a guarded visit costs the ports up to the
  stop's length in merge cycles; no run measures that loss (review row R38).
- The top bench's runs took 35.7 s (base) and 34.9 s (revised) of
  simulator time in run 17, within sign-off's 40 s but not the 32 s aimed
  at; the ring reads at the end of each case bound the rest (run record The
  top bench's time).
- CI's own eqcheck proof of the release 1.1 slice against its RTL ends
  inconclusive at its 900 s budget and stands in `signoff/pending`;
  sign-off's equiv and rtl checks of both slices pass.
- The tops' survivors 13, 14 and, at the revised top, 110 are shown
  equivalent by written arguments with simulation probes (runs 12 and 15),
  not by formal proofs; sign-off still counts them as survivors.
- CI: a clean-clone `.ci/run` of commit c1b2838 with an empty HOME gave
  101 passed and the one pending failure, exit 0, in 1,378 s; the later
  commits change this README and the run record only.

## Building

The tools the project needs are the sign-off command `signoff`, OpenROAD,
Yosys with ABC, Verilator, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools that `tools/` names (`tools/README.rst`
gives their versions and which one runs each step).

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make` | synthesis and layout of the base revision's levels, their views, GDS and pictures |
| `make eco-layout gds-linth_rts_eco` | the revised slice of release 1.0.1 from the routed base slice and its release 1.1 change order, and the revised top's GDS |
| `make sweep-share` | release 1.1's change order on each revision's released routed slice, with its views |
| `make abstract-rts_slice abstract-rts_slice_eco` | each release 1.1 slice's LEF compared byte for byte with release 1.0.1's |
| `make released-patch` | writes `eco/released.patch` from the RTL of tag v1.0.1 (a generated file) |
| `make signoff` | every level of both revisions rebuilt to GDS, the whole sign-off run of each of the five configurations, and the project's own checks; `build/signoff/summary.txt` has one row a check |
| `make signoff-release` | each configuration's whole run again under the release bars, into `build/signoff-release/`; it records nothing and can run beside `make signoff` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and plain SDC by mode of every level of both revisions, in `build/handoff/` |
| `make gate` | scan shift and four-state runs of every level's routed netlist |
| `make targets` | flat timing (with the lock loops apart), clock offsets, SLVT share and SRAM power from the whole sign-off runs |
| `make eco-entries` | the revised slice bench at 24 and 80 lock entries |
| `make throughput` | the base slice's workload at 24 and 80 lock entries |
| `make sweep-load` | the slice bench's `distinct_load` scan tick under both policies at 24, 32, 48, 64 and 80 lock entries and two tick intervals, judged on release 1.1's targets (`make sweep-load-fault` shows the check failing on edited logs) |
| `make cascade-load` | a tick that cascades a full level-1 slot and scans, under the same load, at 24 and 80 entries |
| `make frozen-linth_rts_eco` | the revised top's database compared byte for byte with the base top's |
| `make model` | the protocol models (needs Debian's rumur; outside CI) |

A stage is redone when the content of its inputs changes. Build results go
to `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with each level's chapter in `doc/spec/`), interface manual, design review, integration notes |
| `rtl/` | the frozen RTL, one module per file: `common/`, `slice/`, `bufmgr/`, `top/` |
| `eco/` | the change orders: the revised policy's RTL patch, the released RTL of release 1.0.1 as patches, and their make rules |
| `model/` | reference models of each level, and the protocol models in `murphi/` |
| `tb/` | testbenches, and the project's own simulation models of the SRAMs in `macros/` |
| `tests/cases/` | directed cases written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | one script per layout stage, and each level's settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | CI and the project's own checks |
| `signoff/` | sign-off configurations and locked limits; `signoff/pending` lists what is open (one row, the slice's own eqcheck proof in CI) |
| `runs/` | table of runs, run records, layout pictures |
