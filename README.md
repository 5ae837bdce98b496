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

![Placed top level](runs/flb_top_place.png)

The top after placement (run P14): from west to east `u_bank0`, `u_bank1`,
`u_load`, `u_bank2`, `u_bank3`, between a north strip (key unit, lookup
broadcast) and a south strip (hit merge, tracker, insert controller, decision
stage, event log, ring station).

## Targets and results

Layout figures come from runs P12 to P14 (RTL b8bddc7, floorplan 82a7443),
listed in `runs/runs.rst`. Bench and mutant figures come from the sign-off
command's bench and mutants groups at 0e4b5cf, as `make bench` runs them in CI.
Nothing is signed off yet: the layouts stop after detailed placement, so every
timing figure below is a placed estimate with ideal clocks.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, setup | 1.12 ns, slack >= 0 at sign-off; >= -56 ps placed | top +26.9 ps, bank +25.0 ps, load +47.9 ps | P14, P12, P13 | placed target met; not routed |
| Hold at FF | >= 0 | top +1.9 ps, bank +0.6 ps, load +2.7 ps | P14, P12, P13 | placed only |
| Throughput | <= 1.5 cycles per descriptor | 1.4998 (all-miss, mixed, all-hit), 1.4999 (workload) | bench | met |
| Descriptor to decision | <= 15 cycles, in order | 14 cycles in every run | bench | met |
| Table learning at full rate | every new flow learned (design review, R5) | 3,000 of 3,000, tracker peak 10 of 12 | bench, all_miss | met |
| Aging sweep rate | one row every AGE_PERIOD cycles (interface, section 5) | about AGE_PERIOD + 6 cycles a row | bench, all_miss | missed, in `signoff/pending` |
| Utilization, bank / load unit | 52% / 57% | 51.9% / 57.1% | P12, P13 | met |
| Channels | <= 12 um | 11.90 um (bank), 10.54 um (top) | P12, P14 | met |
| Outline | about 5:1 | 642.3 x 148.2 um, 4.33:1 | P14 | missed |
| Routing layers | partitions M6, top M7 | M6, M7 (settings and pins) | P12 to P14 | met |
| SLVT share | <= 35% of cells | 6.9% bank, 10.0% load, 12.3% top | P12 to P14 | met |
| Spare cells | >= 1.5% of cell area, <= 30 um | 1.88%, 12.8 um (bank); 1.80%, 9.2 um (load); 1.69%, 16.7 um (top) | P12 to P14 | met |
| Scan | 4 chains a partition, 5 at the top, clocks not mixed | as required, none ending on a synchronizer | P12 to P14 | stitched; shift not simulated |
| Static IR drop | 2% per rail (0.8% partitions, 1.2% top) | not run | | open |
| Cell counts against estimates | bank 19,000, load 18,000, top 17,000 | 20,100, 22,157, 39,183 after synthesis (SLOTS 7) | b8bddc7 | over the estimates, within the size limits |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30) and 90% (18 of 20) | sign-off at 0e4b5cf | general draw missed, in `signoff/pending` |

## Closed and open

Closed so far: the specification (`doc/`), the table-protocol models (`make
model`), the full RTL at SLOTS = 7, the testbench with its reference model
(twelve runs, all passing, also on the RTL as synthesis reads it), constraints
by mode for every level, and every level placed at 1.12 ns with positive setup
slack, with scan, spares and partition views.

Open: clock trees, routing, GDS, the full sign-off run at every level, coverage,
RTL freeze, the scan shift simulation, flat timing, stepping B, and the misses
listed in `signoff/pending`, among them the top's outline ratio, the aging
sweep's rate and the general mutant draw. The flow-table protocol model was run with a tracker drain of three
cycles, and the design's one-cycle drain rests on an argument, not on the model.

The sign-off command has not given SIGNOFF PASS at any level, so the design is
**not signed off**.

## Building and testing

The test command is `make ci`; CI runs it through `.ci/run`. It runs the
sign-off command's lock, design, bench and mutants groups on the top, synthesis of
every level, the flow through global placement of `flb_bank` with a gate for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies, the equivalence check of that netlist against the RTL, the early
sign-off of every level, and the floorplan and scan target checks.

| Command | What it does |
|---|---|
| `make ci` | the CI steps above |
| `make bench` | the testbench runs and the mutant check through the sign-off command |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make synth`, `make place`, `make views` | synthesis, placement and partition views of every level |
| `make targets TARGET_LEVEL=.. TARGET_DEF=..` | the project's floorplan, scan and spare checks |
| `make signoff` | the sign-off command at every level (needs routed layouts, which do not exist yet) |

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
