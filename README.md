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

The routed top (run S3): from west to east `u_bank0`, `u_bank1`, `u_load`,
`u_bank2`, `u_bank3`, between a north strip (key unit, lookup broadcast) and a
wider south strip (hit merge, tracker, insert controller, decision stage,
event log, ring station).

## RTL freeze

The RTL is frozen at commit 00d4d7c. The aging sweep's rate and the AGE
record's port field (0aa8a90) were its last logic changes; the freeze commit
only makes the simulation checks wait for the synchronized reset, which
gate-level simulation from a random start asked for. Later changes to `rtl/` go
through the ECO rules of the requirements. The routed outlines are given in
the plan, section 15.

## Targets and results

Sign-off figures come from one `make signoff` on a clean checkout, started at
c29fb5e and continued at 81c5b7b after the target was made to go on past a
failed level (the partitions' inputs are the same at both commits, so they
were not built again). Its runs are S1 to S3 in `runs/runs.rst`, with short
excerpts of each level's report in `runs/signoff_*.txt`. Bench and coverage
figures come from the same run and from `make coverage` at 81c5b7b. Figures
marked as estimates rest on the typical-only SRAM views.

SIGNOFF_TABLE

## Closed and open

Closed in this pass: every level taken from its netlist through clock tree,
routing, fill and GDS, with the partitions merged into the top's GDS; the
partitions' views written from their routed databases, one corner a session;
the aging sweep at its specified rate, checked strictly by the testbench;
line and branch coverage in CI; the project's own sign-off scripts (routed
targets, port-register skew, scan shift through every chain, flat timing and
the four-state reset run), each seen to fail on a bad input in
`tests/cases/`; RTL freeze.

OPEN_TEXT

The sign-off command has not given SIGNOFF PASS at any level, so the design is
**not signed off**.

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
| `make synth`, `make place`, `make route`, `make final`, `make views` | synthesis, placement, routing, GDS and partition views of every level |
| `make targets TARGET_LEVEL=.. TARGET_DEF=..` | the project's floorplan, scan and spare checks |
| `make signoff` | every level built to GDS and judged by the sign-off command, then the project's own scripts |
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
