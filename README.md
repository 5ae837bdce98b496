# Sealane-FLB

Sealane-FLB is the flow-pinned, least-loaded tool balancer of one 400 Gb/s
egress pipe of a 3.2 Tb/s packet broker, in ASAP7 at 892.86 MHz. Each flow,
named by its five-tuple folded in both directions and its group, stays on one
tool port of its group; a new flow takes the port with the least decayed byte
load, and a flow whose port goes down moves to a port chosen by a rendezvous
hash. The block takes one descriptor per 1.5 cycles at any hit rate and returns
each decision in order 14 cycles later. It is built as a top (`flb_top`) and
two hardened partitions: the flow-table bank `flb_bank`, placed four times with
six SRAMs each, and the load unit `flb_load`, with 25 SRAM macros in all. The
table holds 7,168 flows (four banks of 256 buckets of 7 slots).

![Routed top level](runs/flb_top_route.png)

The routed top (run S27), 737.532 x 153.360 um: from west to east `u_bank0`,
`u_bank1`, `u_load`, `u_bank2`, `u_bank3`, between a north strip (key unit,
lookup broadcast) and a wider south strip (hit merge, tracker, insert
controller, decision stage, event log, ring station). Each bank holds its
SRAMs in one row flush east, with one logic region west of it
(`runs/flb_bank_cells.png`).

## RTL freeze

The RTL is frozen at commit 00d4d7c. The aging sweep's rate and the AGE
record's port field (0aa8a90) were its last logic changes; the freeze commit
only makes the simulation checks wait for the synchronized reset, which
gate-level simulation from a random start asked for. Later changes to `rtl/` go
through the ECO rules of the requirements. The routed outlines are given in
the plan, section 15.

The RTL changes made after the freeze are listed below with their reasons.
Stepping A is not released, so both were made in `rtl/`; the runs from S14 on
are built from them.

| Change | Reason |
|---|---|
| The tracker's bank field (`trk_bank`) is reset | the four-state reset run failed: the field is counted into the queued commands of its bank one cycle before it is first written, and its unknown value made an insert's bank choice unknown |
| The 16-entry filter of hash-decided flows is replaced by an aged filter of signature bits (plan, section 4.1) | the review of the table model found that hash-decided flows beyond the filter's 16 entries could change port when they were learned; the testbench run `hash_pinned` shows it on the old filter and passes on the new one |

## Targets and results

The figures come from the whole sign-off runs S21 to S28 and the project's
own scripts on their layouts (`runs/closure.rst`, `runs/top_grid.rst`,
`runs/stepping_b.rst`). `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout at 5f2aa3a judged the bank (S21) and the load unit (S22) on the
layouts built for S14 and S15, whose inputs are unchanged since. The top then
needed two fixes, its M7 straps for the IR drop and a routed slew ECO, and
was judged with stepping B's top by `make signoff` limited to those two
levels on a clean checkout at a9b1ccc (S27, S28), in the same build folder,
so that the top's levels check read S21 and S22. B's bank was judged alone at
0153d4f (S25), whose files for B's bank equal those of a9b1ccc. Commits
after a9b1ccc change only records, documents and the pending list. Short
excerpts are in `runs/signoff_*.txt` and the main figures in
`runs/signoff.csv`. Figures marked as estimates rest on the typical-only
SRAM views.

The targets are listed below with the figure measured for each stepping.

| Target | Limit | Stepping A | Stepping B | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS (S21), load unit PASS (S22), top PASS (S27) | bank PASS (S25); top FAIL (S28) on one item, below | A signed off; B's top open |
| Core clock at SS, setup | 1.12 ns, slack >= 0 | bank +20.6 ps, load +44.8 ps, top +59.6 ps | bank +2.7 ps, top +59.6 ps | met |
| Partition views at the top | minimum period within 1.12 ns | met (bank view 1,065.1 ps) | B's bank view 1,141.8 ps, -21.8 ps (in `signoff/pending`) | B missed |
| Hold at FF | >= 0 | bank +2.6 ps, load +7.4 ps, top +13.1 ps | bank +2.6 ps, top +13.1 ps | met |
| Scan shift at 100 MHz | slack >= 0 | setup +2.24 ns (bank), +2.28 ns (load), +0.50 ns (top) | bank +2.24 ns; shift passes through every chain | met |
| Throughput | <= 1.5 cycles per descriptor | 1.4999 (workload) | 1.4999 (B's bench at the bank) | met |
| Descriptor to decision | <= 15 cycles, in order | 14 cycles in every run | 14 cycles | met |
| Static IR drop | 2% per rail (partitions 0.8%, top 1.2%) | bank 0.34%, load 0.26%, top 0.57% | bank 0.34%, top 0.57% | met |
| Utilization, bank / load unit | 52% / 57% (+-2) | 53.9% / 56.9% routed | 53.9% (same placement) | met |
| Channels | <= 12 um | bank 11.90 um between SRAMs beside one 33.37 um logic region, top 7.06 um between partitions | same placement | met |
| Outline | about 5:1 (4.5 to 5.5) | 737.532 x 153.360 um, 4.81:1 | same outline | met |
| Die area goals | bank 16,000 to 17,200 um2, load 6,500 to 7,100 um2, top <= 122,000 um2 | 16,282, 6,804 and 113,108 um2 | same | met |
| Routing layers | partitions M6, top M7 | M6, M7 | M6, M7 | met |
| SLVT share | <= 35% of cells | bank 5.1%, load 12.5%, top 11.2% | same cells | met |
| Spare cells | >= 1.5% of cell area, <= 30 um | bank 1.61%, 20.1 um; load 1.84%, 9.0 um; top 1.66%, 16.0 um | bank 1.59% of unused spares with 8 in use, 20.1 um; top 1.66% | met |
| Scan | 4 chains a partition, 5 at the top, shift through every chain | 4, 4 and 5 chains, no clock mixed, none ending on a synchronizer's first stage; shift passes through every chain of every level | the same chains; shift passes through every chain of B's bank and top | met |
| Port-register skew | +-30 ps of the mean arrival | bank +19.6 ps, load +4.2 ps, top clk -20.1 ps, ring_clk +13.5 ps | bank +19.5 ps, top clk -20.1 ps, ring_clk +13.5 ps | met |
| Flat timing across the hierarchy | slack >= 0 at SS and FF, both modes | setup +44.5 ps at SS, hold +7.3 ps at FF (functional); shift +494.8 ps, +7.3 ps | setup -3.9 ps at SS (functional, 15.4 ps in all, on the sweep's path through slot 0's AO22 in each bank); hold +7.3 ps; shift +494.8 ps, +7.3 ps | A met; B missed |
| Four-state reset run | no control output unknown after reset | passes | passes on B's sources | met |
| Coverage | 90% of lines and branches | lines 96.7%, branches 93.7% (merged bench); sign-off at the top 97.1% and 94.3% | bank 98.9% and 98.5% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | bank 86.7% / 95%, load 90% / 85%, top 90% / 90% | bank 90% / 95% | met |
| DRC | no marker beyond the stock ones | bank 0, load 0, top 0 (the deck ran on 237 of the top's 1,184 windows) | bank 0 | met |
| A to B comparison | same instances, no change below V1 | | bank and top: no instance added, removed, resized or moved (55,497 and 219,095), no XOR on GDS layers 1 to 19 | met |
| Cells | about 111,000 placed | 149,378 logic cells over all levels; placed 27,962, 26,338 and 61,239 at each level | same, and 25 slew buffers at the top in both | over the estimate, within the size check |
| Power | no limit | bank 42.2 mW, load 6.2 mW, top 201.2 mW with each partition counted at its own run's figure, on the workload at TT, estimates | bank 42.2 mW | reported |

## Closed and open

Closed in the first pass: every level taken from its netlist through clock
tree, routing, fill and GDS, with the partitions merged into the top's GDS;
the partitions' views written from their routed databases, one corner a
session; gate-level simulation from random starts; the project's own
sign-off scripts (routed targets, port-register skew, scan shift through
every chain, flat timing and the four-state reset run), each seen to fail on
a bad input in `tests/cases/`; RTL freeze. The runs up to S13 are recorded
in `runs/`.

Closed since S13:
- The bank's utilization and the top's outline: the bank's SRAMs stand in
  one row flush east with one logic region west of it, the bank is 165.672 x
  98.280 um, the load unit takes its height, and the top is 4.81:1
  (`runs/logic_region.rst`, design review findings F1 to F5 in
  `doc/design_review.rst`).
- The four-state reset run passes, since the tracker's bank field was given
  a reset.
- Hash-decided flows keep their port past the old filter's 16 entries: the
  aged filter of signature bits (plan, section 4.1) and the testbench run
  `hash_pinned`, which fails on the 16-entry filter.
- Stepping A is signed off at every level (S21, S22, S27). The top's IR drop
  failed (1.28% and 1.30% against 1.2%) once a whole run counted the
  partitions' power: its M7 straps are now 0.288 um at 4.32 um pitch, which
  gave 0.57%. Its last slew miss, a detoured wire in the south strip, is
  mended by a routed ECO that splits wires over 80% of the slew limit, and a
  new floorplan now makes every later build stage run again
  (`runs/top_grid.rst`).
- Stepping B: its RTL and bench lists are patches in `eco/`, the metal-only
  ECO stage (`eco/stepping_b.tcl`, plan section 12) connects only spares, and
  B's netlists are proved equal to B's RTL. The bank's spares are chosen by
  trial in place and paired by their worst estimated slack (Q11, Q13, Q14 in
  `runs/stepping_b.rst`), and B's bank is signed off (S25).
- `make model` passes. The message model's full search ends without error in
  49,030,440 states (965 s on three threads), with its tracker entries
  symmetric and its dead fields cleared (Sealane-FLB table-protocol model,
  section 2.1). The COPY rule as first written, at the sizes of case 1, still
  stops it on P3 (bad-input case `model-copy-rule`).
- The hand-off sets of both steppings, written from the layouts of S21 to
  S28 (`make handoff`, run H2, `doc/integration.rst`).

Open:
- Stepping B's top fails one item (S28, in `signoff/pending`): B's bank view,
  written from the router's extraction, gives a minimum period of 1,141.8 ps
  against 1.12 ns, while B's bank sign-off gives +2.7 ps on its own
  extraction. Flat timing of B misses setup by 3.9 ps at SS on the same
  sweep paths (`signoff/pending`). The spare AO22 on each sweep path costs
  more than A's layout left, so B needs an A layout that keeps headroom on
  those paths.
- No single `make signoff` has judged all five levels at one commit since
  the top's fixes: the partitions were judged at 5f2aa3a and the tops at
  a9b1ccc, with equal inputs for the partitions. Of the release runs
  (`signoff run --release`), those of the load unit and the bank passed
  (R1, R2, `runs/release.rst`); those of the top and of B's levels have not
  been made. The hand-off sets of both steppings are written (run H2), B's with
  its top not signed off.

Weaknesses that stand: the mutants 0 and 15 change only a slot's stored pin
bit, which stepping A never reads, and 18 and 101 need ten or more tracker
entries in use at a moment the ports cannot set; the filter's turn is
reached by no run (the first comes 1,654,784 cycles after a core reset); the
bank's hold at FF is +2.6 ps, less than flat timing is known to lose inside a
block, although flat timing gave +7.3 ps at the top; the bank sits at 50.1%
placed and 53.9% routed, near both ends of its band; B's bank has +2.7 ps of
setup, and the ECO's placement estimates were 4 to 40 ps optimistic; the
message model's reductions other than the tracker symmetry rest on
reasoning, not on a machine check, and its own sizes cannot show the COPY
error, which the bad-input case reaches at larger sizes. The DRC of the top
samples its windows, as the sign-off command does on a large die.

Stepping A is signed off (SIGNOFF PASS at `flb_bank`, `flb_load` and
`flb_top`), and the project's own scripts pass on its layouts. Stepping B's
bank is signed off; B's top is not.

## Building and testing

The test command is `make ci`; CI runs it through `.ci/run`. It runs the
sign-off command's lock, design, bench and mutants groups on the top, line
and branch coverage from the bench, synthesis of
every level, the flow through global placement of `flb_bank` with a gate for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, the equivalence check of that netlist against the RTL, the early
sign-off of every level, and the floorplan and scan target checks.

| Command | What it does |
|---|---|
| `make ci` | the CI steps above |
| `make bench` | the testbench runs and the mutant check through the sign-off command |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make synth`, `make place`, `make route`, `make final`, `make views` | synthesis, placement, routing, the routed ECO stage with GDS, and the partitions' views (`make views-LEVEL` for any level) |
| `make handoff` | GDS, netlists, abstracts, timing views, parasitics and constraints of each stepping in `build/handoff`, with a pin map and a manifest (`doc/integration.rst`) |
| `make targets TARGET_LEVEL=.. TARGET_DEF=..` | the project's floorplan, scan and spare checks |
| `make signoff` | every level of both steppings built to GDS and judged by the sign-off command, then the project's own scripts; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make stepping-b`, `make stepping-b-checks` | stepping B's patched sources, ECO and bank views; B's own checks and the A to B comparison |
| `make equiv-b-flb_bank`, `make equiv-b-flb_top` | the equivalence check of B's ECO netlists against B's patched RTL |
| `make coverage` | line and branch coverage of the RTL from the bench (also in CI) |
| `make routed-targets`, `make scan-shift`, `make flat-timing`, `make xcheck` | the project's own sign-off scripts |
| `make -f tests/cases/Makefile` | the bad inputs on which the project's checks must fail |

`build/` is the build folder; a link to a folder on a large disk is usual.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, the
team's synthesis, place-and-route, simulation and equivalence tools (named,
with their versions and steps, in `tools/README.rst`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform and the ASAP7 kit in `$PDK_ROOT`,
Verilator, OpenROAD for pictures, Python 3 and GNU Make. `make model` also
needs `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, macro and cell simulation models |
| `formal/` | Murphi models of the flow-table protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | per-level flow settings and hook scripts |
| `scripts/` | the project's own target checks and generators |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, integration notes, review table, records of the models and the testbench |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the team's tools |
| `tests/cases/` | bad inputs that the project's checks must fail on |
