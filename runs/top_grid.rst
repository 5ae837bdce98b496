..
   --------------------------------------------------------------------
   top_grid.rst
   Record: the top's IR drop and its M7 straps
   --------------------------------------------------------------------

============================================
Record S17 to S27: the top's IR drop and slew
============================================

1 Runs
======

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a
clean checkout at cecb20e, with the layouts of stepping A from the build
folder of S14 to S16 (their inputs are equal at both commits, so the content
hashes left them as built). The bank (S17) and the load unit (S18) passed.
The top (S19) failed its IR-drop group, and its run was stopped after 25
groups, before DRC and mutants. B's bank (S20) passed the 24 groups that had
ended when the whole run was stopped for the fix below, mutants and IR drop
among those not reached.

::

    FAIL  ir           0 of 2 items passed, 1386 s
            fail drop/VDD: 1.2813 % (at most 1.2), 8.97 mV at u_bank3 (653.988, 84.597)
            fail drop/VSS: 1.2979 % (at most 1.2), 9.08 mV at u_bank3 (653.988, 84.213)

2 Cause
=======

S16 had passed the top's IR drop at 0.63%, but that run had no report of the
partitions in its build folder, so their power was not counted (the top drew
26 mW in S16 and 201 mW in S19). S19 is the first run of the redrawn
floorplan in which the top's drop carries the four banks.

The drop analysis draws a partition's current at the middle of each of its
supply pins. A bank's pins are 24 M6 straps across its whole width, so 42.2
mW enters at 24 points on the bank's middle line, each carrying about 2.1 mA
along its M6 strap from the nearest M7 strap. The drop therefore follows the
distance from a partition's middle to the nearest M7 strap of each rail,
which the 8.64 um pitch left at up to 3.7 um. The banks gave the following
drops on ``VDD`` in S19.

=========  ==============  ==================  ===========
Bank       Middle (x, um)  Nearest VDD strap   Drop
=========  ==============  ==================  ===========
u_bank0    83.412          3.4 um              8.80 mV
u_bank1    250.164         2.7 um              8.19 mV
u_bank2    487.236         1.1 um              5.72 mV
u_bank3    653.988         3.7 um              8.97 mV
=========  ==============  ==================  ===========

3 Fix
=====

Grids were compared on the top's floorplan database before its grid was
built. A scratch script built each grid with the flow's grid script changed
on one line, wrote the DEF, and solved it with the drop solver that the
sign-off command uses, with the partitions' powers of S17 and S18 and the
M7 straps as sources. The first row repeats S19's figures to within 0.01 mV.

=======  ========================  ======  ======  =====================
Grid     M7 straps                 VDD     VSS     M7 share of outline
=======  ========================  ======  ======  =====================
v0       0.544 um, 8.64 um pitch   1.28%   1.30%   12.6%
v2       0.544 um, 8.64 um, moved  1.19%   1.27%   12.6%
v3       1.088 um, 8.64 um pitch   1.06%   1.12%   25.2%
v5       0.544 um, 5.76 um pitch   0.73%   0.86%   18.9%
v7       0.416 um, 5.76 um pitch   0.76%   0.86%   14.4%
v1       0.544 um, 4.32 um pitch   0.73%   0.74%   25.2%
v6       0.416 um, 4.32 um pitch   0.73%   0.74%   19.3%
v4       0.288 um, 4.32 um pitch   0.57%   0.57%   13.3%
=======  ========================  ======  ======  =====================

Moving the straps (v2) could not bring every partition's middle near one,
and wider straps (v3) kept the distance. Halving the pitch bounds the
distance at 2.16 um for every partition. Straps of 0.288 um at 4.32 um
pitch (v4) gave the least drop, since their VDD and VSS straps lie closer
together, and they take about the M7 share of the old grid, so the top's
vertical routing keeps its tracks (5f2aa3a). The top's layout was rebuilt
from its floorplan with that grid for the next whole run.

4 Result and the next miss
==========================

The whole run at 5f2aa3a passed the bank (S21) and the load unit (S22) on
the same layouts as S17 and S18, and rebuilt the top with the new grid
(S23). Global routing left 178 tracks of overflow (161 in S16) and the
detailed router no violation. The top's drop fell to the figure of the
scratch analysis::

    PASS  ir           2 of 2 items passed, 852 s
            note: static, with ideal supplies: VDD over its 172 pin shapes on M7; VSS over its 172 pin shapes on M7

    Worstcase IR drop: 4.01e-03 V    Percentage drop  : 0.57 %   (VDD)
    Worstcase IR drop: 4.02e-03 V    Percentage drop  : 0.57 %   (VSS)

Setup at SS was +59.2 ps and hold at FF +13.1 ps. The run failed one item
of its electrical group at SS and TT in both modes::

    fail slew/func/SS: 1 pins over; worst load_slew16204/A 0.335 ns (at most 0.32)

The pin ends a 178 um repeater wire in the south strip, from
``rebuffer26745`` (INVx8) at x = 447 um to ``load_slew16204`` at x = 295 um.
The top's repair kept no slew margin except on the ``scan_en`` tree, so it
repaired that wire to the limit on global-route estimates, and the routed
and extracted wire came out 5% over. The top's repair now keeps 20% of the
limit in hand on every net (078795c), as the ``scan_en`` tree already kept
40%, and the run was stopped to rebuild the top with that setting.

5 Slew after routing
====================

The margin made it worse (S24, at 0153d4f). Repair added buffers and
larger cells in the strips, global routing left 530 tracks of overflow
against 178, and detailed routing took one 100 um net (``net18058``, from
``load_slew18058`` at x = 200 um to ``load_slew18059`` at x = 300 um in the
south strip) round a detour of 351 um. Five pins went over::

    fail slew/func/SS: 5 pins over; worst load_slew18059/A 0.3881 ns (at most 0.32), rebuffer22140/A 0.359 ns (at most 0.32)

The router's own extraction gave that pin 276 ps, against the sign-off
command's 388 ps, while on the other pins the two agreed within 10%. A
margin on estimates cannot see a detour that only detailed routing makes,
so the last slew misses are now mended on the routed database. The margin
was taken back, and the top's routed ECO stage (``flow/flb_top/eco_slew.tcl``,
1273bce) extracts the routed top at the slow corner and gives every signal
net with an input over 80% of the 320 ps limit one buffer, midway between
its driver and those inputs, which then take their signal from it. The
buffers are legalized with every other cell locked, and only the changed
nets are routed again. The 80% covers the gap on ``net18058``.

With the margin taken back, the top's layout came out as in S23 (177
tracks of overflow). The stage then found 25 nets, the slowest input at
332.4 ps (``load_slew16204/A``, the pin of S23), added 25 buffers, routed
them with no violation, and read no input over 320 ps on its own
extraction afterwards.

The top judged next (S26, at 1273bce) still failed on the same pin at
0.335 ns, and its final netlist held none of the 25 buffers. The edit of
the ECO script, which lies among the top's flow files, had made the
floorplan stage run again. That stage empties the flow's work folder, and
its result was equal, so the later stages hashed the same and were
skipped. The flow's finishing then rebuilt the missing stages from the
placement and wrote over the ECO's database. A new floorplan now makes
every later stage run again (483e6f5), and the top was rebuilt from its
floorplan (S27).

Meanwhile B's bank was judged whole at 0153d4f (S25) and passed every
check (setup +2.7 ps at SS, hold +2.6 ps at FF, mutants 27 of 30 and 19 of
20, coverage 98.9% of lines and 98.5% of branches, IR drop 0.34%).

6 Not checked
=============

The scratch analysis set no power on the top's own cells, which add about
26 mW spread over the strips. The chip's grid feeds the block from M8, and
narrower M7 straps take fewer M8 to M7 vias each, which chip integration
must allow for (``doc/integration.rst``, section 7).
