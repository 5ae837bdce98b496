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

The routed top (run S16), 737.532 x 153.360 um: from west to east `u_bank0`,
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
Stepping A is not released, so both were made in `rtl/`; the runs S14 to S16
are built from them.

| Change | Reason |
|---|---|
| The tracker's bank field (`trk_bank`) is reset | the four-state reset run failed: the field is counted into the queued commands of its bank one cycle before it is first written, and its unknown value made an insert's bank choice unknown |
| The 16-entry filter of hash-decided flows is replaced by an aged filter of signature bits (plan, section 4.1) | the review of the table model found that hash-decided flows beyond the filter's 16 entries could change port when they were learned; the testbench run `hash_pinned` shows it on the old filter and passes on the new one |

## Targets and results

The figures of stepping A come from runs S14 to S16 (`runs/closure.rst`):
one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout at 1250860
judged the bank (S14) and the load unit (S15), and the top, mended at
bc6e3bd, was judged alone on a clean checkout of that commit with the same
partition layouts (S16). The project's own checks ran on those layouts.
Commits after bc6e3bd change only documents, records, pictures and the
pending list.
Short excerpts are in `runs/signoff_*.txt`, and the main figures in
`runs/signoff.csv`. Figures marked as estimates rest on the typical-only
SRAM views.

The targets are listed below with the figure measured for each stepping.
Stepping B's figures are those of its own checks on the layouts of S14 to
S16 and of its partial sign-off runs (`runs/stepping_b.rst`); B has passed
no whole sign-off run.

| Target | Limit | Stepping A | Stepping B | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | bank PASS (S14), load unit PASS (S15); top: every check but one passed (S16), and the levels check, which found no partition run in that checkout's build folder, passed once S14 and S15's reports were copied in (Q12, with the power group) | no whole run | A: bank and load unit signed off, top not yet by one whole run; B open |
| Core clock at SS, setup | 1.12 ns, slack >= 0 | bank +20.6 ps, load +44.8 ps, top +76.7 ps | bank -6.3 ps on the S14 layout (Q11, slack group alone, in `signoff/pending`); on the earlier floorplan bank +22.5 ps, top +74.4 ps (B3, B4) | A met; B's bank missed |
| Hold at FF | >= 0 | bank +2.6 ps, load +7.4 ps, top +11.8 ps | bank +3.2 ps (Q11); on the earlier floorplan bank +7.6 ps, top +6.8 ps | A met |
| Scan shift at 100 MHz | slack >= 0 | setup +2.24 ns (bank), +2.28 ns (load), +0.54 ns (top) | shift passes through every chain | A met |
| Throughput | <= 1.5 cycles per descriptor | 1.4999 (workload) | B's twelve runs pass on B's RTL; figure not recorded | A met |
| Descriptor to decision | <= 15 cycles, in order | 14 cycles in every run | not recorded | A met |
| Static IR drop | 2% per rail | bank 0.34%, load 0.26%, top 0.63% | not run | A met |
| Utilization, bank / load unit | 52% / 57% (+-2) | 53.9% / 56.9% routed | 53.9% (same placement) | met |
| Channels | <= 12 um | bank 11.90 um between SRAMs beside one 33.37 um logic region, top 7.06 um between partitions | same placement | met |
| Outline | about 5:1 (4.5 to 5.5) | 737.532 x 153.360 um, 4.81:1 | same outline | met |
| Die area goals | bank 16,000 to 17,200 um2, load 6,500 to 7,100 um2, top <= 122,000 um2 | 16,282, 6,804 and 113,108 um2 | same | met |
| Routing layers | partitions M6, top M7 | M6, M7 | M6, M7 | met |
| SLVT share | <= 35% of cells | bank 5.1%, load 12.5%, top 9.1% | same cells | met |
| Spare cells | >= 1.5% of cell area, <= 30 um | bank 1.61%, 20.1 um; load 1.84%, 9.0 um; top 1.66%, 16.0 um | bank 1.59% of unused spares after the ECO, top 1.66% | met |
| Scan | 4 chains a partition, 5 at the top, shift through every chain | 4, 4 and 5 chains, no clock mixed, none ending on a synchronizer's first stage; shift passes through every chain of every level | shift passes through every chain of B's bank and top | met |
| Port-register skew | +-30 ps of the mean arrival | bank +19.6 ps, load +4.2 ps, top clk -22.3 ps, ring_clk +14.9 ps | bank +19.5 ps, top clk -22.3 ps, ring_clk +14.9 ps | met |
| Flat timing across the hierarchy | slack >= 0 at SS and FF, both modes | setup +38.0 ps at SS, hold +7.9 ps at FF (functional); shift +517.3 ps, +7.9 ps | not run | A met |
| Four-state reset run | no control output unknown after reset | passes | passes in B's bench mode | met |
| Coverage | 90% of lines and branches | lines 96.7%, branches 93.7% (merged bench); sign-off at the top 97.1% and 94.3% | not measured | A met |
| Mutants caught | 85% of 30, 70% of 20 in control | bank 86.7% / 95%, load 90% / 85%, top 90.0% / 90% | not run | A met |
| DRC | no marker beyond the stock ones | bank 0, load 0, top 0 (133,376 stock markers; the deck ran on 237 of the die's 1,184 windows) | not run; no XOR below V1 against A | A met |
| A to B comparison | same instances, no change below V1 | | bank and top: no instance added, removed, resized or moved, no XOR on layers 1 to 19 | met |
| Cells | about 111,000 placed | 149,378 logic cells over all levels (bank 21,162 four times, load 22,106, top 42,624); placed 27,962, 26,338 and 59,824 at each level | same | over the estimate, within the size check |
| Power | no limit | bank 42.2 mW, load 6.2 mW, top 201.1 mW with each partition counted at its own run's figure (Q12, the levels and power groups with S14 and S15's reports in place) on the workload at TT, estimates | not run | reported |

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
  `doc/design_review.rst`). The floorplan check measures channels between
  SRAMs, the logic region and the pin side that faces it.
- The four-state reset run passes, since the tracker's bank field was given
  a reset.
- Hash-decided flows keep their port past the old filter's 16 entries: the
  aged filter of signature bits (plan, section 4.1) and the testbench run
  `hash_pinned`, which fails on the 16-entry filter.
- The top's mutant score after the filter change (90% of the draw), with new
  checks for two survivors (`doc/testbench.rst`).
- One make signoff on a clean checkout gave SIGNOFF PASS at the bank and the
  load unit (S14, S15). The top's two electrical misses in that run (four
  port buffers rebuilt into logic, one scan-enable repeater's slew) were
  mended at the top alone, and the rebuilt top passed every check of S16 but
  the levels check, which found no partition run in its checkout's build
  folder; with S14 and S15's reports copied in, that check passed with the
  power group
  (Q12, `runs/closure.rst`).
- Stepping B: its RTL and bench lists are patches in `eco/`; the metal-only
  ECO stage (`eco/stepping_b.tcl`, plan section 12) connects only spares
  (one AO22 a slot in the bank, a tie-low at the top's rebind OR, which the
  floorplan hook holds from repair), and B's netlists are proved equal to
  B's RTL. The project's comparison finds no changed instance and no XOR
  below V1 at either level, and B's own checks (routed targets, scan shift,
  port-register skew, four-state run) pass (`runs/stepping_b.rst`).
- The hand-off views of stepping A (`make handoff`, `doc/integration.rst`,
  run H1).
- `make model` passes. The message model's full search ends without error in
  49,030,440 states (1,036 s on three threads), with its tracker entries
  symmetric and its dead fields cleared (Sealane-FLB table-protocol model,
  section 2.1). The COPY rule as first written, at the sizes of case 1, still
  stops it on P3 (bad-input case `model-copy-rule`).

Open, each in `signoff/pending`:
- The top's whole sign-off run (S16 failed only its levels check, as above).
- Stepping B has passed no whole sign-off run. On the new floorplan its
  bank misses setup at SS by 6.3 ps (run Q11, the slack group alone): the
  ECO's pairing of slots and spares left slot 1 an AO22 30 um from its
  driver. On the earlier floorplan its slack, electrical, layout and frozen
  groups passed on their own (B3, B4).
- The release runs (`signoff run --release` at each level) have not been
  made, and B's hand-off set is not written.

Weaknesses that stand: the mutants 0 and 15 change only a slot's stored pin
bit, which stepping A never reads, and 18 and 101 need ten or more tracker
entries in use at a moment the ports cannot set; the filter's turn is
reached by no run (the first comes 1,654,784 cycles after a core reset); the
bank's hold at FF is +2.6 ps, less than flat timing is known to lose inside a
block, although flat timing gave +7.9 ps; the bank sits at 50.1% placed and
53.9% routed, near both ends of its band. The DRC of the top samples its
windows, as the sign-off command does on a large die.

Stepping A's bank and load unit are signed off (SIGNOFF PASS), and the
project's own scripts pass on all three of its layouts. Its top has not had
one whole sign-off run with SIGNOFF PASS: S16 failed only the levels check
for the reason above, and it is listed in `signoff/pending` until a whole
run passes. Stepping B is not signed off.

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
