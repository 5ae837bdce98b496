..
   --------------------------------------------------------------------
   handoff.rst
   Hand-off views of stepping A, run H1
   --------------------------------------------------------------------

=========================================
Hand-off views of stepping A: run H1
=========================================

Stepping A was built from the frozen RTL in a clean checkout with
``THREADS=3``: ``make final-flb_bank final-flb_load``, ``make views-flb_bank
views-flb_load``, ``make final-flb_top`` and ``make handoff``. The layouts
were built at 9f2d58a, which differs from the layouts of runs S11 to S13 only
in the top's constraints, whose driving cells are now left out while views
are written. The hand-off then wrote 38 files into ``build/handoff/A``.
Stepping B was skipped, because the Makefile has no rules for it yet. No
sign-off run was made on these layouts.

1 Views read back
=================

Each level's LEF and each corner's Liberty view were read back in OpenROAD,
one session each, by the hand-off itself (``views_check.txt``). Every LEF
held its block with two supply pins, and every Liberty view the same signal
pins as its LEF. One clock-to-output arc of each view, timed with a
propagated clock and no load beyond the pin, is listed below.

==========  =====  =====================  =============  ===============  ===============  ===============
Level       Pins   Outline (um)           Arc            Slow, late       Typical, late    Fast, late
==========  =====  =====================  =============  ===============  ===============  ===============
flb_top     569    642.492 x 164.430      clk to         667.31 ps        470.35 ps        360.17 ps
                                          ``dec_valid``
flb_bank    489    144.180 x 109.350      clk to         341.09 ps        249.24 ps        196.26 ps
                                          ``rs_hit``
flb_load    132    60.156 x 109.350       clk to         228.93 ps        163.46 ps        125.91 ps
                                          ``pick_done``
==========  =====  =====================  =============  ===============  ===============  ===============

Each Liberty file was also loaded in OpenSTA (``sta``) by hand, without a
warning. Its report of the same arc takes the worse edge, which lies within
1.1 ps of the rising edge in the table (342.12 ps falling for the bank at the
slow corner). With an ideal clock the same arc of the top
read 258.63 ps at the slow corner, which is the late arc less the view's
clock-tree path of 408.68 ps. The timer takes that path out of every arc of a
view whose clock is ideal, so the chip must time the block with propagated
clocks.

The clock-tree path of ``clk`` in the views, at the smallest input slew, is
given below.

==========  =======  ==========  ==========
View        Corner   Earliest    Latest
==========  =======  ==========  ==========
flb_top     slow     250.47 ps   408.68 ps
flb_top     typical  189.31 ps   308.55 ps
flb_top     fast     155.11 ps   252.45 ps
flb_bank    slow     114.77 ps   258.17 ps
flb_load    slow     114.30 ps   134.15 ps
==========  =======  ==========  ==========

The top's LEF read as one block master of 642.492 x 164.430 um with 569
signal and 2 supply terminals. Its pin shapes lie on M5 (454), M4 (115) and
M7 (152, the ``VDD`` and ``VSS`` straps), and its obstructions cover M1 to M7
and the six threshold-voltage layers.

2 Messages of the view sessions
===============================

Every session of the top's views warned that the timing model leaves out
path exceptions written with ``-to`` or ``-through``, so that the model may
be tighter than the block. In the top's constraints these are the bounds and
hold exceptions between ``clk`` and ``ring_clk``. The sessions also noted that
``mt_mask[5]`` and ``mt_mask[6]`` of each bank are driven as one, and that
``cfg_bank_id`` of each bank is tied, which a model cannot see. Both lie
inside the top and change no arc at its ports.

3 Repeats
=========

The layouts were built three times at ``THREADS=3`` from the same sources
(at e12c951 twice, in two checkouts, and at 9f2d58a). The netlists, SPEF,
LEF and Liberty files came out the same to the byte, with the same
SHA-256 sums. The GDS files differ in their sums only, because each carries
the time it was streamed in its library header.

4 Not checked
=============

The views were not compared with the flat timing of the same layouts, the
three SPEF files of each level are one extraction by construction, and no
chip-level design read the views. The sign-off command was not run on these
layouts, and stepping B has no hand-off.

5 Run H2: both steppings on the signed-off layouts
==================================================

``make handoff THREADS=4`` ran on the checkout and build folder of S21 to
S28 (a9b1ccc), after those runs. It wrote 38 files for each stepping into
``build/handoff/A`` and ``build/handoff/B`` and read every view back. The
manifests name the source as a9b1ccc with uncommitted changes, since the
record runs had rewritten ``runs/signoff.csv`` in that checkout. The top's
LEF gives its supply pins as the M7 straps of the new grid, 172 a rail.
The clock-to-output arcs read back as follows (ps, late), the same in both
steppings to within 0.01 ps.

==========  ============================  ======  ========  ======
Level       Arc                           Slow    Typical   Fast
==========  ============================  ======  ========  ======
flb_top     ``clk`` to ``dec_valid``      697.2   489.6     372.1
flb_bank    ``clk`` to ``rs_hit``         396.0   290.1     231.0
flb_load    ``clk`` to ``pick_done``      234.6   168.3     130.2
==========  ============================  ======  ========  ======

B's bank view gives a minimum period of 1,141.8 ps at the slow corner
(A's 1,065.1 ps), which is the one item that B's top fails (S28). The B set
is therefore handed off with its top not signed off.


6 Run H3: both steppings at the release commit
===============================================

``make handoff THREADS=8`` ran on the clean checkout and build folder of the
release runs R3 to R7 (c04e141), after them. It wrote 38 files for each
stepping into ``build/handoff/A`` and ``build/handoff/B``, read every view
back, and the manifests name c04e141 as the source, with no uncommitted
change. The clock-to-output arcs read back as follows (ps, late), the same
in both steppings.

==========  ============================  ======  ========  ======
Level       Arc                           Slow    Typical   Fast
==========  ============================  ======  ========  ======
flb_top     ``clk`` to ``dec_valid``      718.9   511.6     394.2
flb_bank    ``clk`` to ``rs_hit``         346.8   248.2     192.5
flb_load    ``clk`` to ``pick_done``      234.6   168.3     130.2
==========  ============================  ======  ========  ======

The bank's arc is 49 ps shorter than in H2 and the top's 22 ps longer, from
the rebuilt bank (spare groups beside the eviction terms) and the top built
again on its views. B's bank view gives a minimum period of 1,107.0 ps at
the slow corner (A's 1,065.7 ps), within the clock, and both sets are handed
off signed off.
