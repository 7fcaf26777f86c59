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

![The top level after placement](runs/linth_rts_placed.png)

The design is not signed off. It is placed at full size at every level, and
clock trees, routing, GDS and the whole sign-off run are still open.

## Targets and results

Figures are from the placement runs 07 to 09 of `runs/runs.rst` and the
sign-off bench runs, all on the RTL of the commit that carries this file. Timing is at SS, 0.63 V, 100 C with ideal clocks and wires estimated
from placement, so every slack is an estimate, and so is every figure that
rests on the SRAMs' typical-only views.

| target | limit | slice | buffer manager | top |
|---|---|---|---|---|
| clock period | 0.851 ns | placed, WNS +32.0 ps | placed, WNS +71.8 ps | placed, WNS +58.4 ps |
| hold at SS (ideal clocks) | 0 ps | +15.1 ps | +17.1 ps | +30.3 ps |
| hold at FF | 0 ps | not run | not run | not run |
| fragments a cycle | 0.99 slice, 3.96 top | 0.993 (also at 24 entries) | | 4.00; 1.00 with one-buffer frames |
| allocations and writes a cycle | 7.92 each | | 8.00 and 8.00 | |
| descriptor to link-write request | at most 7 cycles | 6 | | |
| starting utilization | 66% | 66.2% | 65.6% | |
| channels between partitions | at most 10 um | | | 3.24 um |
| die aspect | about 2:1 | 97.20 x 204.66 um | 28.62 x 142.29 um | 435.78 x 220.86 um (1.97:1) |
| SLVT share (placed cells, taps included) | at most 28% | 9.8% | 3.8% | 2.2% |
| static IR drop | 3% in all, 1% in each partition and 2% at the top | not run | not run | not run |
| synthesized cells | planned 60,000 / 30,000 / 22,000 | 43,582 | 4,093 | 14,352 |

The slice's sizing parameter `LOCK_ENTRIES` is 80, the accepted value
nearest the planned 60,000 cells. The whole block has 192,773 synthesized
cells and 32 SRAMs, against the plan's 292,000 cells: the buffer manager
and the slice are far smaller than their estimates, and nothing was added
to make up the difference (specification, section Levels).

## What is closed and what is open

Closed at this commit: the specification, interface manual and design-review
table; two protocol models (`make model`); a cycle-exact reference model and
the RTL of every level; a self-checking testbench of every level that
compares every output with the model in every cycle; constraints by level
and mode; the layout flow through placement at every level with the scan
chains stitched; the early sign-off run of every level; equivalence of the
buffer manager's and the top's placed netlists, and of the slice's
synthesized netlist, to their RTL; and the floorplan and scan check. A
clean-checkout run of `make ci` takes about 33 minutes and ends with 69
passed and 1 failed, the one failure being on the pending list.

Open: every item in `signoff/pending`, with its figure and cause (the
slice's placed netlist is not yet proved equal to its RTL); clock
trees, routing, GDS, hand-off views and the whole sign-off run at every
level; static IR drop; hold at the fast corner; the flat timing script, the
scan-shift and four-state simulations; coverage in CI; RTL freeze; and the
change order on the slice, whose revised drop policy is specified but not
built.

## Building

The tools the project needs are the sign-off command `signoff`, OpenROAD,
Verilator, Yosys and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools
that `tools/` names (`tools/README.rst` gives their versions and which one
runs each step).

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make` | synthesis and layout of every level through placement, the partitions' views and the layout pictures |
| `make place-rts_slice` | one level through placement (likewise `rts_bufmgr`, `linth_rts`) |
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
