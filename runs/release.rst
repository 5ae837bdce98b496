..
   --------------------------------------------------------------------
   release.rst
   Record: release runs of the sign-off command
   --------------------------------------------------------------------

==============
Release runs
==============

Release 1.1 mends three faults of the top's RTL and the flat timing run, and
its runs R13 to R17 are described first. Release 1.0.1, the design of
release 1.0 judged with a stronger bench, follows with its runs R8 to R12,
and the runs of release 1.0, R3 to R7, follow in sections 3 to 8, as they
were recorded.

1 Release 1.1: runs R13 to R17
==============================

What changed. Three faults of the top's RTL were mended at their causes:

==================  ===========================================  =========================================
Module              Fault                                        Mend
==================  ===========================================  =========================================
``flb_merge``       the tracker port registered with a match     take ``al_port`` only with ``al_valid``
                    took the allocating descriptor's port
                    whenever the edge-6 and edge-7 signatures
                    were equal, also with an empty edge-7
                    stage, so a victim entry written behind it
                    was matched with the victim's rendezvous
                    port and the moved flow left its up port
``flb_evlog``       a core reset cleared the write pointer in    each side clears its pointer only once it
                    the edge that raised the clear request; the  sees the other side's acknowledge or
                    two cross through separate synchronizers,    request, and drops its request a cycle
                    so the ring side could see 116 or 119        after the cleared pointer stands
                    records and a slot already read; the ring
                    reset's read pointer crossed in the same
                    way
``flb_reg_bridge``  after a one-edge core reset the bridge       during the core's own clear request the
                    acknowledged the open request a clk cycle    discard acknowledges only once the ring's
                    after the clear request rose, so the ring    acknowledge of it is seen
                    could end an open core read with RESP_OK
                    and an earlier read's data
==================  ===========================================  =========================================

The third fault has the second one's cause in another crossing. The flat timing
run now gives every instance of the three typical-only macros its 10% each
way (the banks' 24 SRAMs had taken the cells' 5%), fails on a listed macro
without an instance and on any other macro without the derate (bad-input
case ``flat-typical-only``).

How each was shown. The victim stream of ``table_move`` fails on the old
hit merge (``hit port 14, expected port 10``, seeds 1 to 7, with the RTL's
own assertions off; with them on, ``flb_merge.sv`` line 607 stops it first).
The two crossing faults need one synchronizer to land a cycle after the
other, which the simulator never does, so the bench binds a skew model into
the event log in a build of its own (``make log-skew``). On the old event
log the first late-request reset read ``event log count 125``; on the old
bridge the ENABLE_LO read open at a one-edge reset ended with RESP_OK and
the AGE_LIMIT read's 0x64. Both are kept as bad-input cases
(``log-skew-reset-pointer``, ``log-skew-bridge-ack``), and the mended RTL
passes every phase at seeds 1 to 7.

What was run. S29 to S35 were one ``make signoff THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` on the working tree at 7018bcd's design (04:55 to
06:38), which wrote the top's figures to ``runs/signoff.csv``. A change of
``tools/tools.mk`` in that run redid the late stages of every level before
B's levels were judged, so B's top found no run of the load unit on the
load unit's new GDS and failed its levels check (S33), leaving the load
unit's 6.2 mW out of B's power; the load unit was judged again (S34) and
B's power recorded again (S35), and the record was committed as 3e297c0.
The release run was then made on a clean clone of 3e297c0 on an empty build
folder: every layout of both steppings built from empty at 8 threads, bank
and load unit side by side, then the top beside B's bank stages, then B's
top (06:56 to 07:01), then one ``make signoff THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--release``, in which every layout stage was found up to date
(07:01 to 08:45, 1 h 44 min). The pending list was empty throughout.

==========  ======  ================  ===========  =============================
Level       Run     Verdict           Checks       Record check
==========  ======  ================  ===========  =============================
flb_bank    R13     SIGNOFF PASS      29 passed    26 of 26 items
flb_load    R14     SIGNOFF PASS      28 passed    26 of 26 items
flb_top     R15     SIGNOFF PASS      30 passed    27 of 27 items
flb_bank_b  R16     SIGNOFF PASS      30 passed    26 of 26 items
flb_top_b   R17     SIGNOFF PASS      31 passed    27 of 27 items
==========  ======  ================  ===========  =============================

Figures. The partitions' layouts rebuilt to the figures of R3, R4 and R6.
The top's figures changed with its new layout, and they are the same in
both steppings:

==============================  ==================  ==================
Figure                          R5 (release 1.0)    R15 and R17
==============================  ==================  ==================
Setup at SS                     +77.8 ps            +46.3 ps
Hold at FF                      +7.8 ps             +11.3 ps
Shift mode, setup at SS         +0.51 ns            +0.25 ns
Placed cells                    61,116              61,209
Synthesized cells (B)           42,658 (42,526)     42,737 (42,528)
SLVT share                      10.6%               8.1%
Port-register skew, clk         -13.7 ps            -16.2 ps
Port-register skew, ring_clk    +16.7 ps            -5.1 ps
IR drop                         0.58%               0.58%
Power, estimate                 201.2 mW            201.3 mW
==============================  ==================  ==================

The shift mode's worst path is now a ring_clk to clk crossing of the
register bridge, held by its 1120 ps bound. The bench's figures are those
of R8 to R12 (mutants all/control: bank 90/95%, load 100/95%, top
93.3/95%, B bank 90/95%, B top 100/95%; the same survivors), and coverage
at the top is lines 97.4% and branches 95.1%. The top's twelve bench runs
took 33.1 s at A and 34.3 s at B, below the 40 s that the command advises.

Own checks. Every own check of both steppings passed in the same run:
routed targets, scan shift through every chain, flat timing with the
typical-only macros at 10% (A functional: setup +44.5 ps at SS, hold +7.3
ps at FF; shift +245.9 ps and +7.3 ps; B functional +30.2 ps and +7.3 ps,
shift +245.9 ps and +7.3 ps), the four-state reset run, ``filter_turn``
(1,768,919 cycles), ``log-skew`` (ring_log with the skew model, every
crossing held late in turn, 50,812 cycles), coverage (merged bench: lines
97.0%, branches 94.6%) and the A to B comparison.

Not run. The hand-off sets were not written again from the new top layouts.
No gate-level run of the skew phases was made.

2 Release 1.0.1: runs R8 to R12
===============================

What changed. Since c04e141 only the bench, its records and the sign-off
configurations' bench lists changed: new phases of all_hit, mixed,
table_full and core_reset (``doc/testbench.rst``, section 10), the run
``filter_turn`` past the filter's first turn among the own checks of both
steppings (new make targets and its simulation script), the partitions'
bench lists made equal to the top's, and ``runs/signoff.csv`` given the
partitions' ``bench_pinned_learned``. No file of ``rtl/``, ``constraints/``
or ``flow/`` changed, and ``eco/`` gained only the make target of B's
``filter_turn``.

What was run. A clean clone of e71aafc on an empty build folder. ``make``
built every layout of both steppings from empty, bank and load unit side by
side, then the top beside B's bank stages, then B's top, all at 8 threads
(11:22 to 11:34). Then one ``make signoff THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--release``, in which every layout stage was found up to date,
ran the sign-off command with ``--release -j 14`` on all five
configurations and then the project's own checks of both steppings (11:34
to 13:32, 1 h 58 min). The pending list was empty for the whole run.

==========  ======  ================  ===========  =============================
Level       Run     Verdict           Checks       Record check
==========  ======  ================  ===========  =============================
flb_bank    R8      SIGNOFF PASS      29 passed    26 of 26 items
flb_load    R9      SIGNOFF PASS      28 passed    26 of 26 items
flb_top     R10     SIGNOFF PASS      30 passed    27 of 27 items
flb_bank_b  R11     SIGNOFF PASS      30 passed    26 of 26 items
flb_top_b   R12     SIGNOFF PASS      31 passed    27 of 27 items
==========  ======  ================  ===========  =============================

Figures. The layouts' figures are those of R3 to R7 in section 5 (setup,
hold, shift, IR drop, power, placed cells; wire length 312,782.56 um at the
bank, 251,939.93 um at the load unit and 1,123,937.9 um at the top). The
bench's figures changed:

=====================================  =========  =========  =========  =========  =========
Figure                                 flb_bank   flb_load   flb_top    B bank     B top
=====================================  =========  =========  =========  =========  =========
Mutants caught, all / control (%)      90/95      100/95     93.3/95    90/95      100/95
Lines / branches covered (%)           98.9/98.5  100/94     97.4/95.0  98.9/98.5  97.4/95.0
Survivors                              0, 13,     98         0, 15, 91  0, 13,     91
                                       23, 99                           23, 99
=====================================  =========  =========  =========  =========  =========

The survivors' outcomes and reasons are in ``doc/testbench.rst``, section 10.
At the top the bench's runs took 42 s at A and 41 s at B, and the command
noted that over 40 s makes its gate-level simulation and mutant checks slow;
nothing failed on it.

Own checks. Every own check passed in the same run: routed targets, scan
shift through every chain, flat timing (A functional: setup +44.5 ps at SS,
hold +7.3 ps at FF; shift +511.2 ps and +7.3 ps), the four-state reset run,
``filter_turn`` (1,768,919 cycles, three turns, 16 flows kept at each) and
coverage (merged bench: lines 97.0%, branches 94.6%) for A; the same for B
and the A to B comparison.

Not run. The hand-off sets were not written again: their inputs, the
layouts, are those of H3 (``runs/handoff.rst``).


3 Release 1.0: what was run
===========================

``signoff run signoff/LEVEL.toml --release`` judges a level with the release
bars: nothing may be open, and the record check compares the run's main
figures with ``runs/signoff.csv`` (within 2%, a slack within 2% of the
period).

The release runs R3 to R7 are one ``make signoff THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--release`` at the release commit c04e141, which ran the sign-off
command with ``--release -j 14`` on all five configurations in turn and then
the project's own checks of both steppings. The steps were:

1. A clean clone of c3cc1aa with an empty build folder, in which ``make``
   built every level of both steppings: synthesis, layout to GDS, the
   partitions' views, B's synthesis, ECO stages and bank views. Each layout
   was byte for byte the one built for the runs Q16 to Q19.
2. The sign-off command with ``--only placement,routing,power,slack
   --record`` on each of the five configurations, which wrote the new main
   figures into ``runs/signoff.csv``. Run alone, the top's power group counts
   no partition, so the tops' power rows were left at the whole runs' figures
   of S27 and S28 (201.203 and 201.206 mW). The file was committed as
   c04e141, which changes no input of the build.
3. The clone brought to c04e141, clean, and ``make signoff`` as above. Every
   layout stage was found up to date by its content hash, and nothing was
   built again.

The pending list was empty for the whole run.

4 Verdicts
==========

==========  ======  ================  ===========  =============================
Level       Run     Verdict           Checks       Record check
==========  ======  ================  ===========  =============================
flb_bank    R3      SIGNOFF PASS      29 passed    25 of 25 items
flb_load    R4      SIGNOFF PASS      28 passed    25 of 25 items
flb_top     R5      SIGNOFF PASS      30 passed    27 of 27 items
flb_bank_b  R6      SIGNOFF PASS      30 passed    26 of 26 items
flb_top_b   R7      SIGNOFF PASS      31 passed    27 of 27 items
==========  ======  ================  ===========  =============================

The checks not applicable were the same as in the whole runs before: frozen
(A's levels freeze nothing), antenna (the kit has no antenna rules), rebuilt
(no committed view is listed), faults (no project fault is listed), levels at
the partitions, and macros at the load unit. The whole ``make signoff`` took
2 h 4 min on 14 jobs and 8 threads (01:57 to 04:01).

5 Figures
=========

=====================================  =========  =========  =========  =========  =========
Figure                                 flb_bank   flb_load   flb_top    B bank     B top
=====================================  =========  =========  =========  =========  =========
Setup slack, SS, functional (ps)       +12.7      +44.8      +77.8      +12.2      +77.8
Hold slack, FF (ps)                    +9.4       +7.4       +7.8       +9.2       +7.8
Minimum period of the views (ps)       n/a        n/a        +38.0      n/a        +13.0
Setup slack, SS, shift (ns)            +2.23      +2.28      +0.51      +2.23      +0.51
Static IR drop                         0.42%      0.26%      0.58%      0.42%      0.58%
Power, TT workload (mW)                42.23      6.22       201.25     42.23      201.25
Placed cells                           27,454     26,338     61,116     27,454     61,116
Wire length (um)                       312,783    251,940    1,123,938  312,929    1,123,944
Mutants caught, all / control          86.7/95    90/85      90/90      90/95      93.3/90
Lines / branches covered (%)           98.9/98.5  100/94     97.1/94.3  98.9/98.5  97.1/94.3
DRC markers beyond the stock ones      0          0          0          0          0
=====================================  =========  =========  =========  =========  =========

The top's minimum period is that of its partitions' views: A's worst is the
load unit's (+38.0 ps; the bank view's is 1,065.7 ps), B's the bank's view at
1,107.0 ps. The DRC ran on 36 of the bank's 170 windows, 36 of the load
unit's 70, and 237 of the top's 1,184, as the command samples a large die. The
top's power counts each partition at its own run's figure.

6 Own checks in the same run
============================

Every own check passed: routed targets, scan shift, flat timing, the
four-state reset run and coverage for A, and routed targets, scan shift,
flat timing, the four-state reset run and the A to B comparison for B.

=============================  ===================================  ===================================
Check                          Stepping A                           Stepping B
=============================  ===================================  ===================================
Flat timing, SS, functional    setup +44.5 ps                       setup +30.2 ps
Flat timing, FF, functional    hold +7.3 ps                         hold +7.3 ps
Flat timing, shift             setup +511.2 ps, hold +7.3 ps        setup +508.6 ps, hold +7.3 ps
Port-register skew             bank +14.0, load +4.2, top clk       bank +14.0, top clk -13.7,
                               -13.7, ring_clk +16.7 ps             ring_clk +16.7 ps
Utilization (routed)           bank 53.6%, load 56.9%               bank 53.6%
A to B comparison              n/a                                  54,924 bank and 219,346 top
                                                                    instances, none added, removed,
                                                                    resized or moved; no XOR on GDS
                                                                    layers 1 to 19 at either level
=============================  ===================================  ===================================

7 Not run
=========

The hand-off sets were written after this run (H3, ``runs/handoff.rst``).
No design change was made at the release commit or after it; the commits
that follow change records, documents and the top's picture only.

8 Earlier runs
==============

R1 and R2 were release runs of the load unit and the bank alone, at
74a2e30, on the layouts of S22 and S21, before the bank's spare groups for
stepping B were added. Both passed (SIGNOFF PASS, 28 and 29 checks, 25 of 25
record items). The bank's layout has changed since, so R2 stands for that
earlier layout only; the load unit's layout is the same in R1 and R4.
