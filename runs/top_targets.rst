..
   --------------------------------------------------------------------
   top_targets.rst
   The top's own targets and the four-state reset run
   --------------------------------------------------------------------

==========================================
The top's own targets and the reset run
==========================================

After the first full pass (S4 to S7) every level passed the sign-off
command, but the project's own checks still failed the top on its pin
placement, spare distance and port-register skew, and the four-state reset
run failed untraced. This record covers the cause and cure of each, and the
clean run that followed (S8 to S10 in the run table).

1 Descriptor pins (T1)
======================

The floorplan check found 42 of the 355 ``desc_*`` and ``clk`` pins and
``rst_n`` outside the middle 150 um of the north edge::

    pins desc_* clk   42 of 355 off   0 off north, middle 150 um   FAIL
    pins rst_n        1 of 1 off      0 off north, middle 150 um   FAIL

The pins had been spread over 600 um while the strips were first routed
(G6 to G12), before the key unit and the table control were fenced. Run T1
took the routed floorplan of S6 back to a 150 um spread and stopped after
global routing, for comparison with S6.

=========================  ==============  ==============
Global route of the top    S6, 600 um      T1, 150 um
=========================  ==============  ==============
Overflow (tracks)          135             182
Setup after repair (SS)    +39.0 ps        +53.1 ps
Hold after repair (FF)     +11.4 ps        +10.3 ps
=========================  ==============  ==============

All of T1's overflow lay on edges with free tracks, as S6's did, so the pins
went back to the middle 150 um (52c4bf5).

2 Spare reach at the ends of the partition row
==============================================

The spare check found a point 62.3 um from the nearest group::

    farthest_point_um  62.3   <= 30   FAIL

It lay at the core's east edge, beside ``u_bank3``. The core had been made
2.16 um wider than the partition row, and the row took only 0.18 um of that
when the partitions were moved onto the routing tracks. The column left
east of the last bank held rows, taps and a few buffers and inverters, but
was too narrow for a group, so the grid of groups (one row high, about
5 um wide) skipped it. The core now ends 4 sites beyond the row, which
leaves columns of 0.036 and 0.060 um at the two ends that hold no row, and
both are blocked like the gaps between partitions (52c4bf5). A first
attempt that only blocked the 2 um column stopped detailed placement,
because the end caps of its rows lay under the blockage::

    [WARNING DPL-9532] 810 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

3 Port-register skew and the routed ECO (E1)
============================================

One port register of the top was clocked 31.3 ps ahead of the mean arrival
of ``clk`` at SS once routed::

    clk   9443   365.4   397.3   416.7   440 (1 over)   -31.3   FAIL   part_rst_n$_DFF_P_ (scan_out[3])

The register stood at the east end of the south strip, 45 um from the
driver of its leaf. After the tree, on placed estimates, it was within
5 ps of the mean; on global-route estimates the spread of every port
register was -57 to +21 ps around a mean 70 ps later than the routed one.
Neither estimate can therefore pick the registers to mend, so a new stage
after detailed routing extracts the routed database, lists the port
registers more than 25 ps ahead of their clock's mean, and gives each a
copy of its leaf buffer on its clock pin, legalized among locked cells and
routed incrementally (c9e9aca). Run E1 tried it on S6's routed top: the
one register was mended, the router left no violation, and the port
registers of ``clk`` then lay between -24.1 and +12.3 ps of the mean.

In the new floorplan no port register was more than 25 ps early, so the
stage left the layouts of S8 to S10 unchanged.

4 The four-state reset run (X1)
===============================

The run stops on its scoreboard::

    ERROR: rtl/flb_merge.sv:626: [ProcAssertFail] immediate assertion failed
           Time: 1306480  Scope: flb_tb.dut.u_tctl.u_merge
    ERROR ring_reset (ring reset of 30 cycles): t=1674.960 ns cycle 1495: ... learned again, flow was learned on port 9

The assertion is the one-hot check of the insert's bank choice (``best``).
At that edge ``bank_load`` read all X. The tracker sets an entry's send bit
when the entry is taken and writes its bank field (``trk_bank``) one cycle
later, from the allocation's shadow register, and ``trk_bank`` has no
reset. The insert controller adds every entry with its send bit set to the
queued count of that entry's bank, so for one cycle after each allocation
it counts the entry on the bank field's old value. From power-on that value
is X in four states, the bank choice becomes X, the X is written back into
later entries' bank fields, and the simulator sends one insert to no bank,
so the flow is learned a second time.

With ``trk_bank`` given a start value in a scratch copy of the tracker, the
same four-state run passed. In two states the run passes from zero, random
and all-ones starts. In the silicon the old value is a real bank, and the
count is wrong for one cycle by one command, which steers only the choice
of bank for a new flow's entry. The four control outputs were known for the
whole run up to the stop. The RTL is frozen, so the run stays failed and is
listed in ``signoff/pending``, with the cure (count an entry once its bank
field is written, or reset the field) left to a change under the ECO rules.

5 A first stage before a partition (S10)
========================================

The first clean run of these changes (S8 to S10, make signoff at 199e4b8)
passed the bank and the load unit, but the top failed its crossings check::

    fail synchroniser/u_ctrl.u_evlog.wptr_gray: u_ctrl.u_evlog.rptr_gray[5] to
         u_ctrl.u_evlog.u_sync_rptr.meta[5]: stage 1 of 2 (u_ctrl.u_evlog.u_sync_rptr.meta[5])
         must feed one flip-flop of its own clock and nothing else, and feeds
         u_bank0.scan_in[2], u_ctrl.u_evlog.u_sync_rptr.sync[5]

With the pins moved, the stitch put the first stage of the event log's read
pointer synchronizer last before ``u_bank0`` on chain 2. The stitch only
kept first stages off the end of a chain, and the project's scan check
looked only there too. The check now counts first stages before a
partition's scan input as well. It failed on S10's layout with one, and
fails on a small top case built for it
(``tests/cases/top_sync_before_bank.def``). The
stitch moves such a stage ahead of the nearest plain flop before it, as it
did at a chain's end.

6 Clean run (S11 to S13)
========================

One ``make signoff`` on a clean checkout at dd8fdc5 built every level again
and gave SIGNOFF PASS at all three (S11 to S13). The bank and the load unit
came out as in S4 and S5. The top's own targets moved as the following
table shows. Flat timing, scan shift and coverage passed, the routed
targets still fail the bank's utilization and the top's outline, and the
four-state reset run fails as traced in section 4.

=====================================  ==========================  ==========================
Top                                    S6 and S7 (d6faa24)         S13 (dd8fdc5)
=====================================  ==========================  ==========================
Die                                    644.436 x 164.430 um        642.492 x 164.430 um
Outline                                3.92 to 1                   3.91 to 1
Pins outside the middle 150 um         42 of 355, and ``rst_n``    0
Farthest point from a spare group      62.3 um                     15.5 um
Port-register skew, ``clk``            -31.3 ps                    -18.7 ps
Port-register skew, ``ring_clk``       +2.2 ps                     -3.0 ps
Overflow after global routing          135                         74
Setup at SS (sign-off)                 +78.9 ps                    +102.7 ps
Hold at FF (sign-off)                  +11.7 ps                    +13.3 ps
Hold at FF, flat timing                +8.0 ps                     +4.3 ps
Static IR drop                         1.08%                       1.08%
Power at TT                            200.3 mW                    200.5 mW
Placed cells                           56,664                      55,274
=====================================  ==========================  ==========================

The worst flat hold path now runs from ``desc_data[320]`` to its input
register in the admission logic, whose pins and registers moved to the
middle of the north edge. No bench, mutant, equivalence or DRC figure
changed its verdict. The routed ECO stage had no register to mend in S11 to
S13, so it has run on a real miss only in E1.
