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

![The routed top level](runs/linth_rts_routed.png)

RTL is frozen at commit 05ec328 (see below). Every level passes its whole
sign-off run (SIGNOFF PASS). Open items are listed below.

## Targets and results

All figures are from the whole sign-off runs recorded in `runs/signoff.csv`
(run 11): the slice's and the top's on the layout scripts of the commit that
carries this README, the buffer manager's on those of commit f2e7b11, whose
buffer manager is the same. The RTL is that of commit 05ec328 at every
level. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | limit | slice | buffer manager | top |
|---|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | PASS (28 checks) | PASS (28 checks) | PASS (28 checks) |
| setup at SS, both modes | 0.851 ns | +18.5 ps | +61.5 ps | +22.2 ps |
| hold at SS and FF | 0 ps | +9.5 ps | +16.2 ps | +15.3 ps |
| static IR drop | 1% in each partition, 2% at the top | 0.38% | 0.65% | 0.49% |
| fragments a cycle | 0.99 slice, 3.96 top | 0.993 | | 4.00 |
| allocations and writes a cycle | 7.92 each | | 8 and 8 | |
| descriptor to link-write request | at most 7 cycles | 6 | | |
| coverage (lines and branches) | 90% | 100% and 100% | 100% and 100% | 99.8% and 99.8% |
| mutants caught (all, control) | 85%, 70% | 90%, 90% | 90%, 100% | 90%, 85% |
| power (sign-off workload, TT) | | 34.2 mW | 55.0 mW | 6.5 mW of its own logic |
| starting utilization | 66% | 65.9% | 66.3% | |
| channels between partitions | at most 10 um | | | 9.73 um |
| die | about 2:1 | 98.28 x 204.66 um | 28.62 x 142.29 um | 466.02 x 235.98 um (1.97:1) |
| synthesized cells | planned 60,000 / 30,000 / 22,000 | 44,874 | 4,092 | 14,784 |

The slice's sizing parameter `LOCK_ENTRIES` is 80, the accepted value
nearest the planned 60,000 cells (run 07).

## RTL freeze

RTL is frozen at commit 05ec328, with `LOCK_ENTRIES` at 80. Synthesis gives
44,880 cells and 12,674 flops in a slice, 4,100 and 1,021 in the buffer
manager and 14,765 and 5,153 in the top's own logic (the flow's synthesis;
sign-off's own synthesis counts 44,874, 4,092 and 14,784). The outlines
below are fixed from here on; their derivation is in the specification's
floorplan chapter, section Outline.

| level | die (um) | core (um) | starting utilization |
|---|---|---|---|
| `rts_slice` | 98.28 x 204.66 | 97.20 x 203.58, at (0.54, 0.54) | 65.9% |
| `rts_bufmgr` | 28.62 x 142.29 | 27.54 x 141.21, at (0.54, 0.54) | 66.3% |
| `linth_rts` | 466.02 x 235.98 (1.97:1), channels 9.73 um | 464.94 x 234.90, at (0.54, 0.54) | |

A later RTL change needs a reason from a report, a review row or a failing
test.

## What is closed and what is open

Closed: the specification, interface manual and design-review table; the
protocol and reference models; the RTL and self-checking testbench of every
level; constraints by level and mode; the layout flow through clock trees,
global and detailed routing, a repair of the routed design, GDS and
partition views at every level; the whole sign-off run of every level; equivalence of every level's routed netlist to its RTL in
CI; scan shift through every chain and a four-state run from reset of every
level's routed netlist; the clock report and the floorplan and scan check of
every level; coverage and mutants in CI; RTL freeze.

Open: the flow check's own timing reads the top's reset-gated outputs
(`alloc_valid`, `frag_ready`) 29.3 ps short, where the top's whole
sign-off run passes them; the row in `signoff/pending` gives the figures.

Also open, from `make targets` on the three whole runs (run 11): flat
timing across the hierarchy misses setup by 1.8 ps at SS on the path from
the west slice's last chain flop to `scan_out[14]` at the east edge, which
carries the chain end's token budget of 100 ps in the functional mode; the
buffer manager's registers stand 21.9 ps before the top's mean at SS, where
the plan wants 10 ps (the slices stand within 9.0 ps at both corners, the
buffer manager within 7.3 ps at FF). The lock tables' claim loops, hold
across the hierarchy, the SLVT share (10.9%) and the SRAM power pass. The
change order on the slice is specified but not built.

## Building

The tools the project needs are the sign-off command `signoff`, OpenROAD,
Verilator, Yosys and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools
that `tools/` names (`tools/README.rst` gives their versions and which one
runs each step).

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make` | synthesis and layout of every level through the repair of the routed design, the partitions' views, GDS and the layout pictures |
| `make gds-linth_rts` | a level's GDS, with the cells' and partitions' layouts merged |
| `make gate` | scan shift and four-state runs of every level's routed netlist |
| `make clock-report-rts_slice` | insertion delay and skew of one level's tree at SS and FF |
| `make targets` | flat timing, SLVT share and SRAM power from the whole sign-off runs |
| `make route-rts_slice` | one level through detailed routing (likewise `place-`, `cts-`, `grt-`, and `rts_bufmgr`, `linth_rts`) |
| `make early-rts_slice` | the early sign-off run on the placed design |
| `make model` | the protocol models (needs Debian's rumur; outside CI) |
| `signoff run signoff/rts_slice.toml --only lock,design,bench --out build/NAME` | one level's bench under sign-off |

A stage is redone when the content of its inputs changes. Build results go
to `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with each level's chapter in `doc/spec/`), interface manual, design review, integration notes |
| `rtl/` | the RTL, one module per file: `common/`, `slice/`, `bufmgr/`, `top/` |
| `model/` | reference models of each level, and the protocol models in `murphi/` |
| `tb/` | testbenches, and the project's own simulation models of the SRAMs in `macros/` |
| `tests/cases/` | directed cases written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | one script per layout stage, and each level's settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | CI and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures |
