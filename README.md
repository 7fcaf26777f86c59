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

**Release 1.1 is in sign-off.** Its RTL, benches, models, documents and
layout have landed (commits 0fcbf5a to 3996f6a), and run 17, one `make
signoff` of commit 6cad5a1 from a clean clone, is running; until its record
lands, the figures below are release 1.0.1's.

**Release 1.0.1.** Every figure below comes from run 16: one `make signoff`
of commit ac4100c from a clean clone with an empty build folder, with
`make signoff-release` beside it on the same build and `make handoff` after
it (`runs/16_release.rst`). Every level of both revisions passes its whole
sign-off run (SIGNOFF PASS), under the release bars too. Each top signs off
over its hardened partitions: the `levels` check finds each slice and the
buffer manager signed on the same GDS and RTL, and the top's drop analysis
counts their power. The project's own checks pass at every level of both
revisions. The commits after ac4100c change documents, run records and
`runs/signoff.csv` only.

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

Every figure below is from run 16 (commit ac4100c, whose design, bench and
layout files are those of this commit), recorded in `runs/signoff.csv` and
`runs/16_release.rst`.
Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | slice | revised slice | buffer manager | top | revised top |
|---|---|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| whole sign-off run, release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| setup, worst of both modes and all corners | 0 ps at 0.851 ns | +18.5 ps | +16.7 ps | +61.5 ps | +8.4 ps | +8.4 ps |
| hold, worst of all corners | 0 ps | +9.5 ps | +9.5 ps | +16.2 ps | +15.2 ps | +15.2 ps |
| static IR drop | 1% a partition, 2% at the top (the partitions' power included) | 0.38% | 0.38% | 0.65% | 1.58% | 1.58% |
| fragments a cycle | 0.99 a slice, 3.96 at the top | 0.993 | 0.993 | | 4.00 | 4.00 |
| allocations and writes a cycle | 7.92 each | | | 8 and 8 | | |
| fragment to its link-write request | at most 7 cycles | 6 | 6 | | | |
| a tick with a full walk and a scan at 0.99 fragments a cycle on distinct contexts (review row R22) | work ends within 65,536 cycles, no tick lost | 51,736 cycles, none lost | 45,163 cycles, none lost | | | |
| hardened partitions signed on the same GDS and RTL (`levels`) | pass | | | | pass, 2 of 2 | pass, 2 of 2 |
| coverage, lines and branches | 90% | 100%, 100% | 99.7%, 99.7% | 100%, 100% | 99.8%, 99.8% | 99.8%, 99.8% |
| mutants caught, all and control | 85%, 70% | 93.3%, 100% | 93.3%, 100% | 96.7%, 100% | 93.3%, 100% | 93.3%, 95% |
| outline (die area) | 20,114 / 4,072.4 / 109,971.5 um2 | 20,114 | 20,114 | 4,072.3 | 109,971.4 | 109,971.4 |
| cells added plus moved by the change order | at most 300 | | 163 + 0 | | | 0 (top unchanged; frozen against the base top's netlist, and its database byte-identical) |
| power, sign-off workload at TT | | 34.2 mW | 34.3 mW | 55.0 mW | 198.7 mW with its partitions | 198.8 mW with its partitions |
| synthesized cells (sign-off's synthesis) | planned at RTL freeze | 44,874 | 45,375 | 4,092 | 14,745 | 14,745 |
| flat setup at SS / hold at FF, chip | 0 ps | | | | +5.0 ps / +9.5 ps | +12.0 ps / +9.4 ps |
| lock claim loop, setup at SS / FF (`u_slice0`) | 0 ps | | | | +50.0 ps / +386.6 ps | +49.2 ps / +386.1 ps |
| clock offset of each partition from the top's registers | 10 ps at SS and FF | | | | -4.6 to +1.3 ps (SS), 0.0 to +4.7 ps (FF) | -4.1 to +1.7 ps (SS), 0.0 to +5.0 ps (FF) |
| SLVT share of the chip's cells | 28% | | | | 11.08% | 11.15% |
| SRAM power (typical-only views, estimate) | at or above the specification's assumption, so that the drop is not understated (review row R10) | | | | 132.4 mW against 72 mW assumed | 132.4 mW |
| aspect ratio, channels | about 2:1, at most 10 um | | | | 1.97:1, 9.73 um | the same |
| scan shift through every chain, four-state run from reset | pass | pass | pass | pass | pass | pass |

The slice's sizing parameter `LOCK_ENTRIES` is 80, the accepted value
nearest the planned 60,000 cells (run 07). The planned size of each level
is its measured cell count from RTL freeze on (specification, section
Levels).

## What is closed and what is open

Closed: the specification, interface manual and design review (with the
change order's review, rows R20 to R30); the protocol and reference models;
the RTL and self-checking testbenches of every level under both policies;
constraints by level and mode; the layout flow of every level to GDS, the
change order's layout stage, and the hand-off views of both revisions
(`make handoff`); one `make signoff` from a clean clone (run 16), in which
the whole sign-off runs of all five configurations pass, under the release
bars too, with each top signed off over its hardened partitions; the
revised top's frozen check, against the base top's routed netlist, with
placement, pins and outline shown by a byte comparison of the databases
(`make frozen-linth_rts_eco`, a row of `make signoff`); mutant 100 of both
tops, caught by the top bench's `refile_load` case (run 16); scan shift,
four-state runs, clock reports and the floorplan check of every level; flat
timing, clock offsets, SLVT share and SRAM power of both revisions.

Open:

- Review row R22 below 64 lock entries. With fragments at 0.99 a cycle on
  distinct contexts, a tick's walk and scan took at most 63,642 cycles at
  64 and 80 entries, within the minimum tick interval of 65,536. At 24
  entries a tick is lost at that interval under both policies, and even
  with ticks at the PON frame of 146,875 cycles the work took 139,544 to
  156,412 cycles, so the frame is not held there with margin
  (`make sweep-load` and `make eco-entries` fail their runs at 24 entries;
  run 16, the sweep under a load on distinct contexts). Sizes between 24
  and 64 were not run. The built size is 80. The arrivals' throughput holds
  over 24 to 80; the sweep's rate under this load does not (specification,
  section Lock-table size).
- The top bench's runs took 37.0 s (base) and 37.7 s (revised) of simulator
  time in run 16, on a loaded machine, against sign-off's limit of 40 s.
  The revised lists hold twelve runs, the most the bench takes, so new
  cases join an existing run.
- The tops' survivors 13, 14 and, at the revised top, 110 are shown
  equivalent by written arguments with simulation probes (runs 12 and 15),
  not by formal proofs; sign-off still counts them as survivors.
- The top's drop is 1.58% against its 2% limit once the partitions' power is
  counted. The grid change's commit message quoted 0.45%, from a run that
  left the partitions' power out (run 16, section The partitions as
  hardened blocks).
- The lock check read N/A in run 16's clone, which had no lock beside it;
  `signoff lock` in the project's checkout at the same commit passed.
- CI: a clean-clone `.ci/run` of commit ac4100c with an empty HOME passed
  (101 checks, exit 0) in 1,299 s; the later commits change documents and
  run records only.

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
