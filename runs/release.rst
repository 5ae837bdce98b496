..
   --------------------------------------------------------------------
   release.rst
   Record: release runs of the sign-off command
   --------------------------------------------------------------------

==============
Release runs
==============

Release 1.0.1 is the design of release 1.0 judged with a stronger bench. Its
runs R8 to R12 are described first; the runs of release 1.0, R3 to R7,
follow in sections 1 to 6, as they were recorded.

0 Release 1.0.1: runs R8 to R12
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

Figures. The layouts' figures are those of R3 to R7 in section 3 (setup,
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


1 Release 1.0: what was run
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

2 Verdicts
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

3 Figures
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

4 Own checks in the same run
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

5 Not run
=========

The hand-off sets were written after this run (H3, ``runs/handoff.rst``).
No design change was made at the release commit or after it; the commits
that follow change records, documents and the top's picture only.

6 Earlier runs
==============

R1 and R2 were release runs of the load unit and the bank alone, at
74a2e30, on the layouts of S22 and S21, before the bank's spare groups for
stepping B were added. Both passed (SIGNOFF PASS, 28 and 29 checks, 25 of 25
record items). The bank's layout has changed since, so R2 stands for that
earlier layout only; the load unit's layout is the same in R1 and R4.
