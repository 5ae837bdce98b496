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

The routed top of release 1.1 (built at 3e297c0), 737.532 x 153.360 um: from
west to east `u_bank0`, `u_bank1`, `u_load`, `u_bank2`, `u_bank3`, between a
north strip (key unit, lookup broadcast) and a wider south strip (hit merge,
tracker, insert controller, decision stage, event log, ring station). Each
bank holds its SRAMs in one row flush east, with one logic region west of it
(`runs/flb_bank_cells.png`).

## Release 1.1

Release 1.1 is commit 3e297c0. It mends three faults of the top's RTL and
the flat timing run, and lays the top of both steppings out again from its
netlist; the partitions' RTL and layouts are those of release 1.0. One
`make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release` on a clean
checkout of 3e297c0, with every layout built from empty, gave SIGNOFF PASS
with the release bars at all five levels (runs R13 to R17), and every own
check of both steppings passed in the same run (`runs/release.rst`, section
1). Short excerpts of the five reports are in `runs/signoff_*.txt`. Earlier
releases, 1.0 at c04e141 and 1.0.1 at e71aafc, are recorded in the same file.

## RTL freeze

The RTL was frozen at commit 00d4d7c. Every later change to `rtl/` is listed
below with its reason. Stepping A is not released to silicon, so each was
made in `rtl/` and both steppings were laid out again from it; B's ECO runs
on A's new databases. The routed outlines are given in the plan, section 15.

| Change | Reason |
|---|---|
| The tracker's bank field (`trk_bank`) is reset | the four-state reset run failed: the field is counted into the queued commands of its bank one cycle before it is first written, and its unknown value made an insert's bank choice unknown |
| The 16-entry filter of hash-decided flows is replaced by an aged filter of signature bits (plan, section 4.1) | the review of the table model found that hash-decided flows beyond the filter's 16 entries could change port when they were learned; the testbench run `hash_pinned` shows it on the old filter and passes on the new one |
| The hit merge takes the allocating descriptor's tracker port only when the edge-7 descriptor allocates an entry (`flb_merge.sv`) | a victim entry written by the move search behind an empty edge-7 stage was matched with the victim's rendezvous port, so a flow being moved was decided away from its up port; the victim stream of `table_move` fails on the old select |
| Each side of the event log clears its pointer only once the other side holds, and drops its request a cycle later (`flb_evlog.sv`) | a core reset cleared the write pointer in the edge that raised the clear request, so with the request's synchronizer a ring cycle late the ring side read a count above 64 and a slot already read; the ring reset's read pointer crossed in the same way |
| The register bridge acknowledges requests discarded in a core reset only once the ring has acknowledged the reset (`flb_reg_bridge.sv`) | with the same late synchronizer, an open core read could end with RESP_OK and an earlier read's data |

The two crossing faults need one synchronizer to land a cycle after the
other, which the simulator never does by itself. The bench shows them in a
build that binds a skew model into the event log (`make log-skew`,
`doc/testbench.rst`, section 4.1), which is among the own checks of both
steppings and in CI.

## Targets and results

Every figure below comes from the release run at 3e297c0: the sign-off
command's reports of R13 to R17 and the project's own checks that the same
`make signoff` ran after them (`runs/release.rst`, section 1). Figures marked
as estimates rest on the typical-only SRAM views.

| Target | Limit | Stepping A | Stepping B | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level, release bars | bank PASS (R13), load unit PASS (R14), top PASS (R15) | bank PASS (R16), top PASS (R17) | met |
| Core clock at SS, setup | 1.12 ns, slack >= 0 | bank +12.7 ps, load +44.8 ps, top +46.3 ps | bank +12.2 ps, top +46.3 ps | met |
| Partition views at the top | minimum period within 1.12 ns | +38.0 ps (load view; bank view 1,065.7 ps) | +13.0 ps (B's bank view 1,107.0 ps) | met |
| Hold at FF | >= 0 | bank +9.4 ps, load +7.4 ps, top +11.3 ps | bank +9.2 ps, top +11.3 ps | met |
| Scan shift at 100 MHz | slack >= 0 | setup +2.23 ns (bank), +2.28 ns (load), +0.25 ns (top); shift passes through every chain | bank +2.23 ns, top +0.25 ns; shift passes through every chain | met |
| Throughput | <= 1.5 cycles per descriptor | 1.4999 (workload) | 1.4999 | met |
| Descriptor to decision | <= 15 cycles, in order | 14 cycles in every run | 14 cycles | met |
| Static IR drop | 2% per rail (partitions 0.8%, top 1.2%) | bank 0.42%, load 0.26%, top 0.58% | bank 0.42%, top 0.58% | met |
| Utilization, bank / load unit | 52% / 57% (+-2) | 53.6% / 56.9% routed | 53.6% (same placement) | met |
| Channels | <= 12 um | bank 11.90 um between SRAMs beside one logic region, top 7.06 um between partitions | same placement | met |
| Outline | about 5:1 (4.5 to 5.5) | 737.532 x 153.360 um, 4.81:1 | same outline | met |
| Die area goals | bank 16,000 to 17,200 um2, load 6,500 to 7,100 um2, top <= 122,000 um2 | 16,282, 6,804 and 113,108 um2 | same | met |
| Routing layers | partitions M6, top M7 | M6, M7 | M6, M7 | met |
| SLVT share | <= 35% of cells | bank 3.5%, load 12.5%, top 8.1% | same cells | met |
| Spare cells | >= 1.5% of cell area, <= 30 um | bank 1.62%, 19.0 um; load 1.84%, 9.0 um; top 1.66%, 16.1 um | the same grid groups, their gates unused; B uses 15 of the 28 spare cells beside the bank's eviction terms, and one grid tie-low at the top | met |
| Scan | 4 chains a partition, 5 at the top | 4, 4 and 5 chains, no clock mixed, none ending on a synchronizer's first stage | the same chains | met |
| Port-register skew | +-30 ps of the mean arrival | bank +14.0 ps, load +4.2 ps, top clk -16.2 ps, ring_clk -5.1 ps | bank +14.0 ps, top clk -16.2 ps, ring_clk -5.1 ps | met |
| Flat timing across the hierarchy | slack >= 0 at SS and FF, both modes, typical-only macros at 10% | setup +44.5 ps at SS, hold +7.3 ps at FF (functional); shift +245.9 ps, +7.3 ps | setup +30.2 ps, hold +7.3 ps; shift +245.9 ps, +7.3 ps | met |
| Four-state reset run | no control output unknown after reset | passes | passes on B's sources | met |
| Event log crossings held late | no count above 64, no stale record or read data | `log-skew` passes (eight resets, twelve open reads) | passes on B's sources | met |
| Coverage | 90% of lines and branches | lines 97.0%, branches 94.6% (merged bench); sign-off: bank 98.9% and 98.5%, load 100% and 94%, top 97.4% and 95.1% | bank 98.9% and 98.5%, top 97.4% and 95.1% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | bank 90% / 95%, load 100% / 95%, top 93.3% / 95% | bank 90% / 95%, top 100% / 95% | met |
| DRC | no marker beyond the stock ones | 0 at every level (the deck ran on 36 of the bank's 170 windows, 36 of the load unit's 70 and 237 of the top's 1,184) | 0 | met |
| A to B comparison | same instances, no change below V1 | | bank and top: no instance added, removed, resized or moved, no XOR on GDS layers 1 to 19 | met |
| Cells | about 111,000 placed | 149,459 logic cells over all levels; placed 27,454, 26,338 and 61,209 at each level | same placed cells | over the estimate, within the size check |
| Power | no limit | bank 42.2 mW, load 6.2 mW, top 201.3 mW with each partition counted at its own run's figure, on the workload at TT, estimates | the same | reported |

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
- The top's IR drop (1.28% and 1.30% against 1.2% once a whole run counted
  the partitions' power): its M7 straps are 0.288 um at 4.32 um pitch, which
  gave 0.58%. Its last slew miss, a detoured wire in the south strip, is
  mended by a routed ECO that splits wires over 80% of the slew limit
  (`runs/top_grid.rst`).
- Stepping B: its RTL and bench lists are patches in `eco/`, the metal-only
  ECO stage (`eco/stepping_b.tcl`, plan section 12) connects only spares, and
  B's netlists are proved equal to B's RTL. B's top had failed its bank
  view's minimum period by 21.8 ps (S28), since the nearest grid AO22 stood
  30 to 60 um from the sweep's eviction terms. A's bank now places a small
  group of spare cells beside each term's driver and holds it there, and B's
  view gives 1,107.0 ps (`runs/stepping_b.rst`, section 8).
- `make model` passes. The message model's full search ends without error in
  49,030,440 states (965 s on three threads), with its tracker entries
  symmetric and its dead fields cleared (Sealane-FLB table-protocol model,
  section 2.1). The COPY rule as first written, at the sizes of case 1, still
  stops it on P3 (bad-input case `model-copy-rule`).
- One `make signoff` of all five levels at one commit, with the release bars
  (R3 to R7), and the hand-off sets of both steppings written from those
  layouts (`make handoff`, run H3, `doc/integration.rst`).
- A stronger bench: the sweep chase of all_hit, heavy loads at the end of
  mixed, the deep tracker phase of table_full, core_reset's unpinned
  refresh pair, and `filter_turn`, the run past the filter's first turn
  (1,768,919 cycles), among the own checks of both steppings. The partition
  configurations run the top's bench list. Release run R8 to R12 at e71aafc
  passed at every level.
- Three faults of the top's RTL (a moved flow decided to its rendezvous
  port while its port was up, the event log read across a core reset, an
  open core read answered with stale data across a core reset), each shown
  by a bench phase that fails before the mend, and the flat run's 10% on
  every typical-only macro. Release run R13 to R17 at 3e297c0 passed at
  every level.

Open: nothing is open against the targets, and the pending list is empty.

Weaknesses that stand: the mutant survivors of R13 to R17, the same as those
of R8 to R12, are not caught (`doc/testbench.rst`, section 10): bank 23 (a row-buffer match that the
floods met 0 to 2 times, only for refreshes) is a real miss of the bench;
bank 0, 13 and 99, load 98 and top 0, 15 and 91 are argued from the RTL to
be unseen at the ports, and no equivalence proof was run for them; the top's
18 is caught in 10 of 12 seeds of the deep tracker phase, not in all; the
the two crossing faults show only in the build with the skew model, which
the sign-off command's bench cannot hold, so its bench and mutant checks
run those phases without skew; the skew model delays one synchronizer by
one destination cycle, one crossing at a time, and no other order of the
crossings was simulated; the bounds on a tracker entry's life (256 cycles)
and on a move search (4,096 cycles) in the interface specification, section
4.2, rest on a worst-case count in the plan, section 5.2, not on a machine
check or a bench assertion (the longest seen are 27 and 181 cycles), and
the charge window of section 7.3 (13 to 21 cycles) rests on a count and on
the bench's 13 and 18, and the window after a ring reset in which a
core-register frame gets RESP_NACK (section 9.2) rests on a count, with no
bench assertion on it; the top's setup slack fell from +77.8 ps to +46.3 ps
with the new layout;
the bench's model places each of the filter's turns in a window of 32
cycles to either side, computed from the turn period and the reset
synchronizer rather than read from the RTL, and accepts either outcome for
flows that may match within it (`doc/testbench.rst`, section 7); the bank's setup slack is
+12.7 ps in A and +12.2 ps in B, and its hold +9.4 ps, which is more than
the 4 to 6 ps that flat timing is known to lose inside a block but not by
much; the bank sits at 53.6% routed, near the top of its band; the ECO's
placement estimates were 4 to 47 ps optimistic against routed timing, and
B's view leaves 13.0 ps of minimum period; the partitions' views are written
from the router's extraction, which differs from the sign-off command's;
the message model's reductions other than the tracker symmetry rest on
reasoning, not on a machine check, and its own sizes cannot show the COPY
error, which the bad-input case reaches at larger sizes. The DRC samples
its windows, as the sign-off command does.

Both steppings are signed off: SIGNOFF PASS with the release bars at
`flb_bank`, `flb_load` and `flb_top` for A, and `flb_bank_b` and `flb_top_b`
for B (R13 to R17 at 3e297c0), and the project's own scripts pass on both.
The hand-off sets were not written again from the new top layouts.

## Building and testing

The test command is `make ci`; CI runs it through `.ci/run`. It runs the
sign-off command's lock, design, bench and mutants groups on the top, its
lock, design and bench groups on stepping B's top from B's patched sources,
the bench's run past the filter's first turn, the event log's resets with the
skew model, line and branch coverage from the bench, synthesis of every
level, the flow through global placement of `flb_bank` with a gate for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, the equivalence check of that netlist against the RTL, the early
sign-off of every level, and the floorplan and scan target checks.

| Command | What it does |
|---|---|
| `make ci` | the CI steps above |
| `make bench` | the testbench runs and the mutant check through the sign-off command |
| `make bench-b` | stepping B's bench list on its patched sources through the sign-off command, about five minutes (`doc/testbench.rst`, section 8; also in CI) |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make synth`, `make place`, `make route`, `make final`, `make views` | synthesis, placement, routing, the routed ECO stage with GDS, and the partitions' views (`make views-LEVEL` for any level) |
| `make handoff` | GDS, netlists, abstracts, timing views, parasitics and constraints of each stepping in `build/handoff`, with a pin map and a manifest (`doc/integration.rst`) |
| `make targets TARGET_LEVEL=.. TARGET_DEF=..` | the project's floorplan, scan and spare checks |
| `make signoff` | every level of both steppings built to GDS and judged by the sign-off command, then the project's own scripts; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make stepping-b`, `make stepping-b-checks` | stepping B's patched sources, ECO and bank views; B's own checks and the A to B comparison |
| `make equiv-b-flb_bank`, `make equiv-b-flb_top` | the equivalence check of B's ECO netlists against B's patched RTL |
| `make coverage` | line and branch coverage of the RTL from the bench (also in CI) |
| `make routed-targets`, `make scan-shift`, `make flat-timing`, `make xcheck` | the project's own sign-off scripts |
| `make filter-turn`, `make filter-turn-b` | the bench's run past the filter's first turn, about two minutes each (`doc/testbench.rst`, section 7); both among `make signoff`'s own checks, A's also in CI |
| `make log-skew`, `make log-skew-b` | `ring_log` built with the event log's skew model, each crossing held a cycle late in turn (`doc/testbench.rst`, section 4.1); both among `make signoff`'s own checks, A's also in CI |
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
