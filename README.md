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

The design is not signed off. Every level is routed at full size with no
router rule violation. The buffer manager passes its whole sign-off run;
the slice fails only its static drop; the top misses setup and has had no
whole sign-off run yet.

## Targets and results

Slice and buffer manager figures are from their whole sign-off runs
(`runs/signoff.csv`), the slice's on commit 93f05c1 and the buffer
manager's on commit ac0bfc8; the top's are from the flow check of its
routed database (extracted wires, SS and FF) on commit 93f05c1 with the
top floorplan of the commit after it. Figures that rest on the SRAMs'
typical-only views are estimates.

| target | limit | slice | buffer manager | top |
|---|---|---|---|---|
| setup at SS | 0.851 ns | +18.3 ps | +62.0 ps | -207.1 ps (pending) |
| hold at SS and FF | 0 ps | +2.1 ps | +0.9 ps | +7.5 ps |
| router rule violations | 0 | 0 | 0 | 0 |
| whole sign-off run | SIGNOFF PASS | FAIL on `ir` alone (pending) | PASS (28 checks) | not run |
| static IR drop | 1% in each partition, 2% at the top | 1.42% (pending) | passed | not run |
| fragments a cycle | 0.99 slice, 3.96 top | 0.993 | | 4.00 |
| allocations and writes a cycle | 7.92 each | | 8 and 8 | |
| descriptor to link-write request | at most 7 cycles | 6 | | |
| coverage (lines and branches) | 90% | 100% and 100% | 100% and 100% | 99.8% and 99.8% |
| mutants caught | 85% | passed | passed | 83.3% (pending) |
| power (sign-off workload, TT) | | 34.2 mW | 55.0 mW | |
| starting utilization | 66% | 67.2% | 66.3% | |
| channels between partitions | at most 10 um | | | 9.72 um |
| die | about 2:1 | 97.20 x 204.66 um | 28.62 x 142.29 um | 461.70 x 235.98 um (1.96:1) |
| synthesized cells | planned 60,000 / 30,000 / 22,000 | 44,874 | 4,092 | 14,352 |

The slice's sizing parameter `LOCK_ENTRIES` is 80, the accepted value
nearest the planned 60,000 cells (run 07).

## What is closed and what is open

Closed: the specification, interface manual and design-review table; the
protocol and reference models; the RTL and self-checking testbench of every
level; constraints by level and mode; the layout flow through clock trees,
global and detailed routing, GDS and partition views at every level; the
buffer manager's whole sign-off run; equivalence of every level's routed
netlist to its RTL in CI; scan shift through every chain and a four-state
run from reset of every level's routed netlist; the clock report of every
level; coverage and mutants in CI.

Open, each with its figure in `signoff/pending`: the top's setup on the
paths from the slices to the bank queues; the slice's static drop; the
top's mutant score; the floorplan check's chain trace at the routed top;
three unconstrained top inputs in the flow check. Not yet run: the top's
whole sign-off run, the flat timing, SLVT and SRAM power checks on
sign-off outputs (`make targets`), and RTL freeze, which waits for the top
to close. The change order on the slice is specified but not built.

## Building

The tools the project needs are the sign-off command `signoff`, OpenROAD,
Verilator, Yosys and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools
that `tools/` names (`tools/README.rst` gives their versions and which one
runs each step).

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make` | synthesis and layout of every level through detailed routing, the partitions' views and the layout pictures |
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
