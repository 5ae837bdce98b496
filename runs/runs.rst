..
   --------------------------------------------------------------------
   runs.rst
   Table of layout runs and their records
   --------------------------------------------------------------------

====================
Sealane-FLB run book
====================

1 Runs
======

Every layout run that decided something is listed below, failed ones too.
Slacks are the worst setup slack at the SS corner (0.63 V, 100 C) and the
worst hold slack at the FF corner, with 5% OCV, 35 ps setup and 8 ps hold
uncertainty. Runs P1 to P14 use placement parasitics and ideal clocks. Runs C
and G give the flow's own figures after its repair at that stage, with the
clock tree built and global-route estimates, and its 10 ps setup and 8 ps
hold margins. Runs R and S are the sign-off command's, on extracted
parasitics, and runs Q are sign-off runs limited to some groups (``--only``)
on working layouts, of which D1 is listed for the flow's own figures. Run
T1 is a trial stopped after global routing, E1 a trial of the routed ECO
stage, and H1 the hand-off views of stepping A read back. Runs C7, C8 and
G16 to G18 give the flow's figures after the clock tree and its repair,
and Q7 to Q10 are sign-off runs of the slack, electrical and clocks groups.
Overflow is global routing's, in tracks, and DRC the detailed router's
count. Area is the standard-cell utilization as the project's
floorplan check measures it (standard cells, taps and spares over core area
less macro area), or a note.

=====  ========  ========  ==========================  =========  ========  ========  ========  =====  ==============================
Run    Level     RTL       Stage reached               WNS (ps)   TNS (ns)  Hold      Overflow  DRC    Area
=====  ========  ========  ==========================  =========  ========  ========  ========  =====  ==============================
P1     flb_load  007a3a7   detailed placement          -191.6     not kept  not run   not run   n/a    57.7%, 22,528 cells
P2     flb_bank  c01ffc9   global placement, failed    n/a        n/a       n/a       n/a       n/a    128% of the core (GPL-0301)
P3     flb_bank  c01ffc9   detailed placement, trial   -119.8     not kept  not run   not run   n/a    52.7% in a 148.5 um core
P4     flb_bank  c01ffc9   placement with repair       -58.3      not kept  not kept  not run   n/a    about 52%
P5     flb_top   b392f69   placement with repair       -31.4      not kept  not kept  not run   n/a    strips 35.7%
P6     flb_bank  7ec9c76   placement with repair       +3.1       0.0       +1.9      not run   n/a    51.9%, 144.2 x 114.5 um
P7     flb_load  b392f69   placement with repair       +41.9      0.0       +1.3      not run   n/a    56.8%, 57.6 x 114.5 um
P8     flb_top   552f0f9   placement with repair       +57.4      0.0       +1.9      not run   n/a    639.7 x 153.4 um (4.17:1)
P9     flb_bank  7e29323   placement with repair       +18.8      0.0       +2.6      not run   n/a    52.6%, 22,424 cells
P10    flb_load  7e29323   placement with repair       +41.9      0.0       +1.3      not run   n/a    56.8%, 22,157 cells
P11    flb_top   7e29323   placement with repair       -50.7      -0.285    +2.0      not run   n/a    639.7 x 153.4 um (4.17:1)
P12    flb_bank  b8bddc7   placement with repair       +25.0      0.0       +0.6      not run   n/a    51.9%, 144.2 x 109.4 um, SLOTS 7
P13    flb_load  b8bddc7   placement with repair       +47.9      0.0       +2.7      not run   n/a    57.1%, 60.2 x 109.4 um
P14    flb_top   b8bddc7   placement with repair       +26.9      0.0       +1.9      not run   n/a    642.3 x 148.2 um (4.33:1)
C1     flb_bank  b8bddc7   clock tree, no skew bound   -57.1      -1.242    +1.2      not run   n/a    1,650 + 899 hold buffers
C2     flb_bank  b8bddc7   clock tree, max skew 25     -58.5      not kept  -1.3      not run   n/a    latency 244 to 267 ps
C3     flb_load  b8bddc7   routed, 15% share           -11.4      not kept  +0.9      none      0      latency 139 to 142 ps
C3b    flb_bank  b8bddc7   global route, failed        n/a        n/a       n/a       n/a       n/a    DRT-0073, SRAM pins off track
C4     flb_load  b8bddc7   routed, 20% share           +16.6      0.0       +8.5      none      0      sign-off slack group
C5     flb_bank  0aa8a90   global route, 20% share     +8.5       0.0       -15.4     0         n/a    lk_sig_q[55] hold at FF
C6     flb_bank  0aa8a90   routed, 25% share           +28.9      0.0       +8.0      0         1      M4 spacing at an SRAM pin
C6     flb_load  0aa8a90   routed, 25% share           +42.7      0.0       +9.6      0         0
G1     flb_top   0aa8a90   global route, failed        -50.3      not kept  not kept  288,577   n/a    2.17 m of wire
G2     flb_top   0aa8a90   global route, failed        -84.6      not kept  +8.1      188,972   n/a    fence kept
G3     flb_top   0aa8a90   global route, failed        +42.4      not kept  +8.3      69,414    n/a    strips 10.8 / 32.4 um
G8     flb_top   0aa8a90   global route, failed        -54.1      not kept  +8.1      5,499     n/a    reserve 15%
G12    flb_top   0aa8a90   global route                -107.6     -2.329    +9.4      168       n/a    644.4 x 164.4 um
G12    flb_top   0aa8a90   detailed route, stopped     n/a        n/a       n/a       168       1156   at iteration 10
G14    flb_top   0aa8a90   global route                +43.5      0.0       +13.7     970       n/a    table control fenced
G14    flb_top   0aa8a90   detailed route, stopped     n/a        n/a       n/a       970       18090  at iteration 4
S1     flb_bank  0aa8a90   GDS, sign-off               +16.1      0.0       +8.1      0         1      56.4%, 26,960 cells
S2     flb_load  0aa8a90   GDS, sign-off               +39.1      0.0       +5.1      0         0      59.1%, 26,368 cells
D1     flb_bank  00d4d7c   detailed route              n/a        n/a       n/a       0         1      M4 spacing at a stacked SRAM
D1     flb_top   00d4d7c   global route, stopped       n/a        n/a       n/a       361       n/a    25,324 crosstalk buffers
Q1     flb_bank  00d4d7c   sign-off, two groups        n/a        n/a       n/a       0         1      SE slew 0.333 ns at 14 pins
Q2     flb_bank  00d4d7c   sign-off, four groups       +28.1      0.0       +7.0      0         0      SE slew 0.413 ns at 26 pins
Q3     flb_top   00d4d7c   sign-off, four groups       n/a        n/a       -39.0     n/a       0      62 ports without buffers
Q4     flb_top   00d4d7c   sign-off, partial           n/a        n/a       n/a       n/a       0      grid cut off at 5 partitions
Q5     flb_top   00d4d7c   sign-off, partial           n/a        n/a       n/a       n/a       0      SE slew 0.324 ns at 1 pin
Q6     flb_top   00d4d7c   sign-off, layout groups     +78.9      0.0       +11.7     274       0      grid, LVS and power pass
S4     flb_bank  00d4d7c   GDS, SIGNOFF PASS           +20.7      0.0       +7.5      38        0      56.5%, 27,162 cells
S5     flb_load  00d4d7c   GDS, SIGNOFF PASS           +43.2      0.0       +8.8      70        0      59.0%, 26,288 cells
S6     flb_top   00d4d7c   GDS, SIGNOFF FAIL           +78.9      0.0       +11.7     135       0      stale DRC row; 56,664 cells
S7     flb_top   00d4d7c   sign-off again, PASS        +78.9      0.0       +11.7     135       0      S6's layout, row removed
T1     flb_top   00d4d7c   global route, pins 150 um   +53.1      0.0       +10.3     182       n/a    S6's floorplan, 644.4 um wide
E1     flb_top   00d4d7c   routed ECO on S6's top      n/a        n/a       n/a       n/a       0      1 clock buffer at a port register
S8     flb_bank  00d4d7c   GDS, SIGNOFF PASS           +20.7      0.0       +7.5      not kept  n/a    not kept
S9     flb_load  00d4d7c   GDS, SIGNOFF PASS           +43.2      0.0       +8.8      not kept  n/a    not kept
S10    flb_top   00d4d7c   GDS, sign-off stopped       n/a        n/a       n/a       n/a       n/a    crossings failed, run stopped at DRC
S11    flb_bank  00d4d7c   GDS, SIGNOFF PASS           +20.7      0.0       +7.5      38        0      56.5%, 27,162 cells
S12    flb_load  00d4d7c   GDS, SIGNOFF PASS           +43.2      0.0       +8.8      70        0      59.0%, 26,288 cells
S13    flb_top   00d4d7c   GDS, SIGNOFF PASS           +102.7     0.0       +13.3     74        0      642.5 x 164.4 um; 55,274 cells
P15    flb_bank  00d4d7c   placement with repair       +65.2      0.0       +1.7      not run   n/a    49.7%, 165.7 x 98.3 um
C7     flb_bank  00d4d7c   GDS, flow after the tree    +13.6      not kept  +10.4     547       0      53.9%, 27,962 cells
Q7     flb_bank  00d4d7c   sign-off, three groups      +20.6      0.0       +2.6      n/a       n/a    C7's layout, all three pass
P16    flb_load  00d4d7c   placement with repair       +54.8      0.0       +3.6      not run   n/a    54.8%, 69.2 x 98.3 um
C8     flb_load  00d4d7c   GDS, flow after the tree    +33.9      not kept  +8.4      86        0      56.9%, 26,338 cells
Q8     flb_load  00d4d7c   sign-off, three groups      +44.8      0.0       +7.4      n/a       n/a    C8's layout, all three pass
P17    flb_top   67258fe   placement with repair       +69.6      0.0       +10.0     not run   n/a    737.5 x 153.4 um (4.81:1)
G16    flb_top   67258fe   GDS, flow after the tree    +16.0      not kept  +9.2      187       0      61,657 cells; ECO on 32 registers
Q9     flb_top   67258fe   sign-off, three groups      +43.9      0.0       -3.5      n/a       n/a    SE slew 0.337 ns; clock slew 77 ps
G17    flb_top   67258fe   GDS, flow after the tree    +16.0      not kept  +9.2      187       0      27 SI buffers
Q10    flb_top   67258fe   sign-off, three groups      +42.9      0.0       +8.4      n/a       n/a    clock slew 73.9 ps at 14 pins
G18    flb_top   67258fe   GDS, flow after the tree    +16.0      not kept  +9.2      187       0      61,662 cells; 3 shared copies
H1     all       00d4d7c   hand-off views, stepping A  n/a        n/a       n/a       n/a       n/a    views read back, 38 files
S14    flb_bank  1250860   GDS, SIGNOFF PASS           +20.6      0.0       +2.6      547       0      53.9%, 27,962 cells
S15    flb_load  1250860   GDS, SIGNOFF PASS           +44.8      0.0       +7.4      86        0      56.9%, 26,338 cells
S16a   flb_top   1250860   GDS, sign-off stopped       passed     passed    passed    not kept  n/a    electrical failed: 2 items
S16    flb_top   bc6e3bd   GDS, levels check failed    +76.7      0.0       +11.8     161       0      737.5 x 153.4 um; 59,824 cells
Q11    flb_bank  bc6e3bd   stepping B, slack group     -6.3       -0.007    +3.2      n/a       n/a    B's ECO on S14's bank, failed
Q12    flb_top   bc6e3bd   sign-off, levels and power  n/a        n/a       n/a       n/a       n/a    S14, S15 reports in: pass, 201.1 mW
Q13    flb_bank  dad70f2   stepping B, three groups    -15.6      -0.021    +2.8      n/a       n/a    spares paired by distance, failed
Q14    flb_bank  2d14d3d   stepping B, slack group     +2.7       0.0       +2.6      n/a       n/a    spares tried in place, pass
S17    flb_bank  cecb20e   whole run, SIGNOFF PASS     +20.6      0.0       +2.6      547       0      S14's layout
S18    flb_load  cecb20e   whole run, SIGNOFF PASS     +44.8      0.0       +7.4      86        0      S15's layout
S19    flb_top   cecb20e   whole run, stopped          +76.7      0.0       +11.8     161       0      IR drop 1.28% and 1.30%, failed
S20    flb_bank  cecb20e   stepping B, whole, stopped  +2.7       0.0       +2.6      n/a       0      24 groups passed when stopped
S21    flb_bank  5f2aa3a   whole run, SIGNOFF PASS     +20.6      0.0       +2.6      547       0      S14's layout
S22    flb_load  5f2aa3a   whole run, SIGNOFF PASS     +44.8      0.0       +7.4      86        0      S15's layout
S23    flb_top   5f2aa3a   whole run, stopped          +59.2      0.0       +13.1     178       0      M7 at 4.32 um: IR 0.57%; slew 0.335 ns
S24    flb_top   0153d4f   whole run, stopped          passed     passed    passed    530       0      20% slew margin: 5 pins over, 0.388 ns
S25    flb_bank  0153d4f   stepping B, SIGNOFF PASS    +2.7       0.0       +2.6      n/a       0      29 checks passed
S26    flb_top   1273bce   whole run, stopped          passed     passed    passed    177       0      ECO lost in the build: slew 0.335 ns
S27    flb_top   a9b1ccc   whole run, SIGNOFF PASS     +59.6      0.0       +13.1     177       0      61,239 cells; 25 slew buffers; IR 0.57%
S28    flb_top   a9b1ccc   stepping B, SIGNOFF FAIL    +59.6      0.0       +13.1     n/a       0      bank view's min. period -21.8 ps
H2     all       a9b1ccc   hand-off views, A and B     n/a        n/a       n/a       n/a       n/a    38 files a stepping, read back
R1     flb_load  74a2e30   release run, SIGNOFF PASS   +44.8      0.0       +7.4      n/a       0      record: 25 figures within 2%
R2     flb_bank  74a2e30   release run, SIGNOFF PASS   +20.6      0.0       +2.6      n/a       0      record: 25 figures within 2%
Q15    flb_bank  6fe29de+  slack group, trial          +17.4      0.0       +10.2     n/a       n/a    B groups moved; not committed
Q16    flb_bank  c3cc1aa   slack group                 +12.7      0.0       +9.4      n/a       n/a    B groups held beside drivers
Q17    flb_bank  c3cc1aa   stepping B, slack group     +12.2      0.0       +9.2      n/a       n/a    view's min. period 1,107.0 ps
Q18    flb_top   c3cc1aa   slack group                 +77.8      0.0       +7.8      n/a       n/a    36 of 36 items
Q19    flb_top   c3cc1aa   stepping B, slack group     +77.8      0.0       +7.8      n/a       n/a    min. period met; stale row failed
R3     flb_bank  c04e141   release run, SIGNOFF PASS   +12.7      0.0       +9.4      n/a       0      53.6%, 27,454 cells
R4     flb_load  c04e141   release run, SIGNOFF PASS   +44.8      0.0       +7.4      n/a       0      56.9%, 26,338 cells
R5     flb_top   c04e141   release run, SIGNOFF PASS   +77.8      0.0       +7.8      n/a       0      61,116 cells; IR 0.58%
R6     flb_bank  c04e141   stepping B, release, PASS   +12.2      0.0       +9.2      n/a       0      15 spare cells in use
R7     flb_top   c04e141   stepping B, release, PASS   +77.8      0.0       +7.8      n/a       0      views' min. period +13.0 ps
R8     flb_bank  e71aafc   release run, SIGNOFF PASS   +12.7      0.0       +9.4      n/a       0      layout of R3; mutants 90/95%
R9     flb_load  e71aafc   release run, SIGNOFF PASS   +44.8      0.0       +7.4      n/a       0      layout of R4; mutants 100/95%
R10    flb_top   e71aafc   release run, SIGNOFF PASS   +77.8      0.0       +7.8      n/a       0      layout of R5; mutants 93.3/95%
R11    flb_bank  e71aafc   stepping B, release, PASS   +12.2      0.0       +9.2      n/a       0      layout of R6; mutants 90/95%
R12    flb_top   e71aafc   stepping B, release, PASS   +77.8      0.0       +7.8      n/a       0      layout of R7; mutants 100/95%
S29    flb_bank  7018bcd   whole run, --record, PASS   +12.7      0.0       +9.4      n/a       0      layout of R3 rebuilt
S30    flb_load  7018bcd   whole run, --record, PASS   +44.8      0.0       +7.4      n/a       0      layout of R4 rebuilt
S31    flb_top   7018bcd   whole run, --record, PASS   +46.3      0.0       +11.3     n/a       0      three RTL mends; 61,209 cells
S32    flb_bank  7018bcd   stepping B, --record, PASS  +12.2      0.0       +9.2      n/a       0      ECO on S29's layout
S33    flb_top   7018bcd   stepping B, --record, FAIL  +46.3      0.0       +11.3     n/a       0      levels: load unit GDS redone
S34    flb_load  7018bcd   whole run, SIGNOFF PASS     +44.8      0.0       +7.4      n/a       0      the redone GDS judged
S35    flb_top   7018bcd   stepping B, levels, power   n/a        n/a       n/a       n/a       n/a    power 201.3 mW recorded
R13    flb_bank  3e297c0   release run, SIGNOFF PASS   +12.7      0.0       +9.4      n/a       0      layout of R3; mutants 90/95%
R14    flb_load  3e297c0   release run, SIGNOFF PASS   +44.8      0.0       +7.4      n/a       0      layout of R4; mutants 100/95%
R15    flb_top   3e297c0   release run, SIGNOFF PASS   +46.3      0.0       +11.3     n/a       0      layout of S31; mutants 93.3/95%
R16    flb_bank  3e297c0   stepping B, release, PASS   +12.2      0.0       +9.2      n/a       0      layout of R6; mutants 90/95%
R17    flb_top   3e297c0   stepping B, release, PASS   +46.3      0.0       +11.3     n/a       0      layout of S33; mutants 100/95%
=====  ========  ========  ==========================  =========  ========  ========  ========  =====  ==============================

P1 to P5 were run before the stage scripts kept every report, so some of their
figures were not kept. P3 was a trial with the core height set on the command
line, and no file of the project holds that setting. The pictures in this
folder are of the present layouts: ``flb_bank_cells.png``, the placed bank of
C7 with every standard cell drawn, and ``flb_top_route.png``, the routed top
of S27.

2 Records
=========

The runs that changed the design have a record of their own:

* ``bank_outline.rst``: P2, P3 and P12, the bank that did not fit its outline.
* ``placed_timing.rst``: P1 and P4 to P14, placed timing of every level.
* ``all_miss.rst``: the testbench run that found the tracker filling under
  all-miss traffic.
* ``clock_tree.rst``: C1 to C6, the partitions' clock trees.
* ``port_share.rst``: C1 to C6, the partitions' port share after the tree.
* ``top_routing.rst``: G1 to G15, the top's strips, fences and routing.
* ``first_signoff.rst``: D1 and Q1 to Q6, the misses of the first sign-off
  runs traced and cured, and S4 to S6.
* ``release.rst``: R1 and R2, the first release runs of the partitions,
  and R3 to R7, R8 to R12 and R13 to R17, the release runs of all five
  levels, each set in one ``make signoff`` at the release commit, and S29
  to S35, the record run of the mended top.
* ``top_grid.rst``: S17 to S27, the top's IR drop once the partitions'
  power was counted, its M7 straps, and its slew after routing.
* ``top_targets.rst``: T1, E1 and S8 to S13, the top's pins, spare reach and
  port-register skew, the four-state reset run traced, and the clean runs
  that followed.
* ``logic_region.rst``: P15 to G18, the bank's SRAM row flush east with one
  logic region, and the top at 4.81:1.
* ``handoff.rst``: H1, the hand-off views of stepping A and what was read
  back from them.
* ``stepping_b.rst``: B1 to B4, the metal-only ECO runs of stepping B and
  their checks, Q11 to Q14 and S25 to S28 on the redrawn floorplan, and
  Q15 to Q19, the spare cells placed beside the bank's eviction terms.
* ``closure.rst``: S14 to S16, stepping A judged on the redrawn floorplan,
  and the top's two misses mended between S16a and S16.
* ``signoff_flb_bank.txt``, ``signoff_flb_load.txt``, ``signoff_flb_top.txt``:
  the status lines of the sign-off runs S11 to S13, from one
  ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout at dd8fdc5.
* ``signoff.csv``: the main figures of runs S11 to S13, written by the
  sign-off command's ``--record``, against which later runs' record check
  compares.
