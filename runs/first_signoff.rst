..
   --------------------------------------------------------------------
   first_signoff.rst
   Closure steps of the first full sign-off pass
   --------------------------------------------------------------------

===============================
First full sign-off pass
===============================

The first whole sign-off runs (S1 to S3 of the earlier pass, at 81c5b7b)
left the bank with gate-simulation, electrical, clock and routing misses and
never judged the top. The working layouts of this pass (D1 and its
successors) were judged by the sign-off command on the groups in question
with ``--only`` (runs Q1 to Q6), and each miss was traced and cured as below.
The layouts were then built again from a clean checkout and judged whole
(runs S4 to S6 in the run table).

1 Gate-level simulation from a random start
===========================================

Every run of the bench failed on the bank's netlist from the three random
starts and from all ones (S1)::

    FAIL  gatesim   0 of 22 items passed
          fail synth/test=workload: fails from seed1, seed2, seed3, ones:
          %Error: flb_updq.sv:88: Assertion failed in flb_tb.dut.u_tctl.u_updq

The reset synchronizers take two edges to pass the reset on, and from a
random start their outputs read high in that time, while the state that the
reset clears is still arbitrary. The RTL's checks were evaluated in those
cycles. With the checks held until the synchronized reset had been seen low
(00d4d7c), the bench itself failed next, at cycle 0, because it judged
``desc_ready`` before the reset had acted::

    ERROR workload (start): t=0.560 ns cycle 0: desc_ready high before initialization and RUN

The bench now judges no output until the power-on resets have acted
(6c0641e). All twelve runs then passed in the simulator from a random start
(seed 3) and from zero, and the bank's gate-level runs passed 22 of 22 in
S4.

2 The bank's SRAM pin (D1)
==========================

The bank kept one M4 spacing violation after detailed routing, between the
upper bind SRAM's lowest pin and the lower one's obstruction::

    violation type: Metal Spacing
        srcs: net:_07134_ inst:g_bind\[0\].u_sram.u_macro
        bbox = (69.6600, 54.4320) - (69.6840, 54.4800) on Layer M4

The two 256x64 SRAMs were stacked with no gap, and ``rd_out[0]`` of the
upper one lies 0.048 um above its edge. The stacked SRAMs now stand one row
(0.27 um) apart (2bb911d), and both partitions route with no violation.

3 Crosstalk buffering at the top (D1)
=====================================

The top's repair after global routing put in 25,324 buffers and resized
12,683 cells::

    [INFO RSZ-0037] Found 4903 long wires.
    [INFO RSZ-9972] Found 17976 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 25324 buffers in 20940 nets.

These were the router's cures against crosstalk on the nets that run over
the partitions, which no limit asks for. With those cures off (b3f3b73) the
same repair put in 120 buffers, and the top routed with no violation.

4 The scan enable tree (Q1 to Q6)
=================================

The bank's scan enable tree missed the slew limit at SS in every run,
although the flow repairs it with its case analysis released::

    fail slew/func/SS: 26 pins over; worst rs_m_sig[59]$_DFF_P_/SE 0.4132 ns (at most 0.32)

A placed estimate of the saved database showed the same pins at 0.338 to
0.361 ns, and the flow's repair had found nothing to do: the parasitics had
been estimated before the case analysis was released, so repair saw no slew
on that tree. Estimated after the release, the same repair found 18 slew
violations and fixed them with 11 buffers. The flow now estimates again
after the release, keeps the tree's cells as built in later repairs, and
repairs the tree once more on global-route parasitics (92b6e14, 7fad631,
aa33bae).

====================================  ==================  ==============
Repair of the scan enable tree        Worst SE slew (SS)  Pins over 0.32
====================================  ==================  ==============
Before (S1)                           0.347 ns            93
Margin 20%, stale estimate (Q1)       0.333 ns            14
Cells kept, stale estimate (Q2)       0.413 ns            26
Fresh estimate, margin 30% (Q3)       0.33 ns (top)       1 (bank 0)
Fresh estimate, margin 40% (Q5)       0.324 ns (top)      1
Again on global routes (Q6)           under the limit     0
====================================  ==================  ==============

5 Clock slew at the SRAMs (Q2)
==============================

At TT, 44 register clock pins of the bank had a slew of 73 ps against 60::

    fail slew/func/TT: 73.129 ps (at most 60), e5_bind[82]$_DFF_P_/CLK; 44 of 6813 pins over

They all hung on ``clknet_leaf_70_clk``, a BUFx4f leaf that also drove the
upper bind SRAM's clock pin, which the flow joins to the nearest leaf after
the tree is built. Each SRAM clock pin now gets a copy of that leaf's driver,
fed from the same net (b58b919), and the bank's clock check passed in Q2.

6 The top's ports, reset, grid and logic compare (Q3 to Q6)
===========================================================

The first judgements of the routed top (Q3, Q4) found three more misses::

    fail port_buffers: 62 ports meet logic with no buffer or pad between: desc_data[10], ...
    fail hold/shift/SS: -0.054329 ns (at least 0), rst_n to u_rst_core.meta$_DFF_P_/D
    fail connected/VDD: 205 pins and shapes are cut off: u_bank0/VDD, u_bank1/VDD, ...

* Repair after placement rebuilt logic through the input buffers: 7 ports
  lacked one after global placement and 231 after that repair. The repairs
  now keep port buffers (0e094f1).
* The shift mode timed ``rst_n`` for hold into the first stage of its
  synchronizer, which the functional mode already treats as asynchronous.
  The shift mode now does the same (08ea04e).
* The partitions' own M7 straps ran from 36.9 to 140.9 um, and the strips'
  stopped at 35.6 and started at 145.1 um, so all five partitions were cut
  off from the supply. The strip grid's M7 straps now run the full height
  and drop onto the partitions' M6 pins, 425 vias a rail in ``u_bank0``
  (ed8553c), and the grid check passed.

The structure check also counted the 22 reserved descriptor bits (351:330)
as unread inputs; they are now listed with that reason (4b6b188). The
equivalence and RTL checks then found the partitions' 20 scan inputs
different from the synthesized netlist, where the RTL ties them low; they
are held low in the compare, as ``scan_en`` is (0e2d6c5), and both checks
passed. With hold cut on ``rst_n`` in shift mode, the constrained check
asked for a bound on that input, which now has the functional mode's
(a576467). In Q6 the routed top met setup by 78.9 ps at SS and hold by
11.7 ps at FF, and passed the grid, routing, power, drop, LVS, clock,
electrical, constraint and exception checks.

Q6's DRC run was stopped after 151 of its windows. Their raw reports held
180,469 markers, most in rules that stock blocks break too (V5.M6.AUX.2,
M1.S.2 and others), and some in six rules beyond them: GCUT.AUX.1 (459
markers, a gate cut without a gate at x = 277 um in the south strip),
M4.W.5, M5.W.5 and M6.W.5 (24 nm notches), M2.A.1 (18 nm squares of M2
near the partitions' edges) and V1.M2.EN.2. They were put in the pending
list before S6, and were not traced further.

7 Whole runs S4 to S6
=====================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout at d6faa24 built
every level again and judged it whole. The bench's mutant scores had been
raised to 26 of 30 at the bank and the top (14b57cc) before it.

========  ===============  ==========  ========  ========  =======  ==============
Run       Verdict          Setup (SS)  Hold FF   IR drop   Power    Mutants
========  ===============  ==========  ========  ========  =======  ==============
S4 bank   SIGNOFF PASS     +20.7 ps    +7.5 ps   0.44%     42.3 mW  86.7% / 95%
S5 load   SIGNOFF PASS     +43.2 ps    +8.8 ps   0.18%     6.2 mW   90% / 85%
S6 top    SIGNOFF FAIL     +78.9 ps    +11.7 ps  1.08%     200 mW   86.7% / 90%
========  ===============  ==========  ========  ========  =======  ==============

The top failed one item only::

    FAIL  drc          3 of 4 items passed, 2610 s
            fail pending/*: nothing fails under the pending row flb_top:drc: remove the row
            note: 119512 markers lie in 13 rules that stock blocks break too, and are not judged

The command counted no marker beyond the stock rules in S6's 221 windows.
The other rules that the raw reports of Q6's stopped run showed were not
among the markers that it counts, so the row that listed them was stale. It
was removed (843c3e5), and the top was judged once more on the same layout
and build (S7), which gave SIGNOFF PASS with the same figures, the bench's run
time aside.

Of the project's own checks, scan shift, flat timing and coverage passed.
The routed targets stopped at the bank's utilization in S4 to S6 and were
run on the same layouts afterwards, since the target now goes on past a
failing level (79a6822). The four-state reset run failed; it failed the
same way at the start of this pass (657ce32), and was not traced.

8 Not done
==========

The bank stays above its utilization target, and the top misses its
outline ratio, its spare distance (62.3 um against 30), its port-register
skew at one register (31.3 ps against 30) and parts of its floorplan check.
The four-state reset run fails. Each is listed in ``signoff/pending`` with
its figure. Stepping B is not started.
