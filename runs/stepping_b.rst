..
   --------------------------------------------------------------------
   stepping_b.rst
   Stepping B ECO runs and their checks
   --------------------------------------------------------------------

=======================
Stepping B ECO runs
=======================

Stepping B is made by the metal-only ECO stage (``eco/stepping_b.tcl``) on
the final A databases of a clean build at THREADS=4. Runs B1 and B2 gave
each slot a NOR2 and an inverter, on an A build of merge 0775a59. Runs B3
and B4 give each slot one AO22, on a clean A build of commit 871d720, and
are the current form. The RTL patch is ``eco/stepping_b_rtl.patch`` and the
bench list ``eco/stepping_b_tb.patch``.

1 Connections
=============

The bank's run (B3) found every slot's ``pinned`` in true polarity, so each
slot took one AO22 and no inverter. The 7 AO22 came from the groups
``spare_g21`` to ``spare_g24``, with the tie-high cells of four of them, and
the 18 readers of the seven ``evict_n`` nets moved to the AO22 outputs. The
log of slot 2 reads::

    flb: slot 2: spare_g22_ao0, 7.1 um from the evict_n driver, 10.9 um from its readers
    flb: slot 2: _08491_ carries pinned (one of 1 equal nets)
    flb: slot 2: spare_g22_ao0/A1 <- u_sweep.g_slot\[2\].evict_n
    flb: slot 2: spare_g22_ao0/B1 <- _08491_
    flb: slot 2: spare_g22_ao0/A2 <- eco_b_tie_high_0
    flb: slot 2: spare_g22_ao0/B2 <- eco_b_tie_high_0
    flb: slot 2: spare_g22_ao0/Y -> eco_b_evict_n_2
    flb: slot 2: _29511_/B <- eco_b_evict_n_2 (was u_sweep.g_slot\[2\].evict_n)

At the top (B4) the cell of ``u_rebind_or`` kept its name, since the
floorplan hook now holds it from repair. The stage tied its B input to the
net of the nearest spare tie-low cell::

    flb: rebind: u_tctl.u_merge.u_rebind_or.u_or/B <- spare_g51_tie_low from spare_g51_tiel0 (was _16648_; u_tctl.u_merge.u_rebind_or.u_or now gives _16572_)

In B2, on an earlier A top, timing repair had remapped that cell with the
last gate of ``hit_disabled`` into an AO21 (``remap21800``), and the stage
found it by its synthesized output net and tied A1.

The runs are listed in the following table. Detailed routing after each ECO
ended with no violation.

=====  ========  =====================================  ===============  ====
Run    Level     Spare cells used                       Nets rerouted    DRC
=====  ========  =====================================  ===============  ====
B1     flb_bank  7 NOR2, 7 INV from 4 groups            32 by the stage  0
B2     flb_top   1 TIELO (its group's tie net)          2 by the stage   0
B3     flb_bank  7 AO22, 4 TIEHI from 4 groups          29 by the stage  0
B4     flb_top   1 TIELO (its group's tie net)          2 by the stage   0
=====  ========  =====================================  ===============  ====

The sign-off command's frozen check counted 49 rerouted nets in the B3 bank
against the 29 that the stage destroyed, since detailed routing also moved
some neighbouring wires.

2 Comparison with A
===================

The project's comparison found the same instances, masters, places and
orientations in A and B at both levels of B3 and B4, and no XOR on GDS
layers 1 to 19. Its figures are given below (XOR areas in um2).

===================  ===========  ===========
Figure               flb_bank     flb_top
===================  ===========  ===========
Instances in A, B    59,160       198,186
Added, removed       0, 0         0, 0
Resized, moved       0, 0         0, 0
XOR, layers 1 to 19  none         none
XOR, M2 (20/0)       0.9344       3.8125
XOR, M3 (30/0)       5.6415       22.6299
XOR, M6 (60/0)       4.6419       18.5674
XOR, M7 (70/0)       no layer     none
===================  ===========  ===========

M1 (19/0) held 11 more shapes in B's bank GDS than in A's, and 129 more in
the top's, with no XOR area. The router's new M1 shapes lie within M1 that
A already had.

3 Minimum period of the B bank
==============================

With B1, the top's sign-off failed one item of its slack group::

    fail min_period/func/SS: -0.011862 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss, by 0.04745 ns in all

The bank's slow view gave a minimum period of 1,131.9 ps (A's view 1,059.0
ps). On the flow's own extraction the sweep's path of slot 2 to
``ed_bind[32]`` missed by 11.9 ps, while the sign-off command gave the same
path +16.8 ps.

3.1 Cause
---------

Both extractions read the platform's one set of rules
(``rcx_patterns.rules``, model 0), and the sign-off command uses that set
at every corner. Every net that the stage rerouted has extracted
parasitics in both files, and none is estimated. The difference lies in
the extraction engines. The router's extraction gives the bank 54.47 pF
in all against 50.56 pF from the sign-off command, and the median net 13%
more. A's files differ by the same amount. Timed by the router on the same
B1 database, the path gave -10.5 ps on the flow's parasitics and +10.7 ps
on the sign-off command's, and the remaining 6 ps lie between the two
timers. In A the same path has 115.5 ps and 131.9 ps, so a gap of 16 ps
was there before B.

The gap became a miss because B1 spent 126 ps of the path's slack. The
stage took the nearest free NOR2 to the ``evict_n`` driver in slot order,
and the two NOR2 of ``spare_g22``, about 9 um from slot 2's driver, had
gone to slots 0 and 1. Slot 2 took ``spare_g23``, 19.4 um from the driver and
27.5 um from the middle of its readers, so its wire grew from 16.2 um in A
to 20.7 um out and 34.2 um back. The path read as follows on the flow's
parasitics (times in ps)::

    910.0 v _28306_/Y (OA332x1_ASAP7_75t_R)
    949.6 ^ spare_g23_nor1/Y (NOR2xp33_ASAP7_75t_R)
   1017.5 v spare_g23_inv2/Y (INVx1_ASAP7_75t_R)
   1299.6 ^ ed_bind[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

3.2 Fix
-------

The views are still timed on the flow's own extraction, which is the
more pessimistic one. The ECO stage now gives each slot one spare AO22
with A1 on ``evict_n``, B1 on ``pinned`` and A2 and B2 on a spare
tie-high output, which gives ``evict_n`` OR ``pinned`` in one stage
(Sealane-FLB architecture plan, section 12). Each AO22 is priced by its
distance to the ``evict_n`` driver and to the middle of its readers, and
slots and spares are paired cheapest first over all slots. The one
stage takes 74.3 ps on slot 2's path, where the NOR2 and inverter took
107.6 ps. Slot 2 now uses ``spare_g22_ao0``, and its wires are 7.0 um
and 18.1 um long. On the flow's parasitics the path reads::

    889.1 v _28306_/Y (OA332x1_ASAP7_75t_R)
    963.4 v spare_g22_ao0/Y (AO22x1_ASAP7_75t_R)
   1228.8 ^ _29518_/Y (AO32x1_ASAP7_75t_L)

The figures before and after the change are compared below. Both columns
come from the same A build, with B1's stage rerun there for the first.

======================================  =============  =============
Figure                                  NOR2 and INV   AO22
======================================  =============  =============
Bank view, minimum period (slow)        1,131.9 ps     1,068.1 ps
Slot 2 path, flow's parasitics          -10.5 ps       +59.7 ps
``ed_bind[32]`` at SS, sign-off         +16.8 ps       +84.0 ps
Bank setup at SS, sign-off              +16.8 ps       +22.5 ps
Bank hold at FF, sign-off               +7.9 ps        +7.6 ps
Top ``min_period/func/SS``              -11.9 ps       +36.7 ps
======================================  =============  =============

The top's item now names ``u_load/clk`` as its worst pin (1,083.3 ps),
and the B bank's view leaves ``u_bank0/clk`` 51.9 ps. The A bank of the
same build has +20.7 ps of setup at SS and +7.5 ps of hold at FF, and its
view a minimum period of 1,059.0 ps. B's worst setup path is again A's,
from ``cfg_seed[13]`` to ``seed_q``.

4 Checks
========

The sign-off command was run on B3 and B4 in groups, each with an output
folder of its own, and the project's own checks as below. The rows marked
B1 and B2 were not repeated on B3 and B4.

==================================  ====================================  ========
Check                               Result                                State
==================================  ====================================  ========
Bank: frozen                        7 of 7; no place, master or pin       pass
                                    changed (see section 5)
Bank: placement, routing            4 of 4, 6 of 6                        pass
Bank: slack, electrical             36 of 36, 13 of 13                    pass
Top: slack                          36 of 36; setup +74.4 ps at SS,       pass
                                    hold +6.8 ps at FF
Equivalence with B's RTL            bank and top EQUIVALENT               pass
Spare check (bank)                  7 in use, share 1.67%, reach 12.7 um  pass
Port-register skew (bank)           +11.6 ps                              pass
Bank: design, bench, equiv,         14, 14, 6 and 7 items (B1)            pass
structure
Routed targets                      bank utilization 56.5%, top outline   as in A
                                    3.91:1 (B1 and B2)
Scan shift                          4 chains of the bank, 5 of the top    pass
                                    (B1 and B2)
Four-state reset run (B's bench)    BENCH PASS                            pass
==================================  ====================================  ========

5 Faults met and not checked
============================

The frozen check on B3 passes every item but gives the figure
``cells_added`` as 4. Its own instance lists of A and B are equal, and
the 4 are the tie-high cells, whose output was open in A and so had no
port in A's netlist.

The equivalence check first ran with A's synthesis stages as hints and gave
no answer within budgets of 600, 1,200 and 1,800 s, with the 21 points of
the sweep's changed binding bits undecided. With B's own synthesis stages
it proved the bank in about a minute. At the top, the first proof found its
only difference at the partitions' scan inputs, which the RTL ties low and
the layout stitches into the chains. The check's netlist copy now ties them
low again, and the top was then proved.

The spare check first failed the bank with 21 untied inputs, which were the
inputs of the 14 spares in use in B1. It now counts spares whose output
drives a net apart, and leaves them out of the area share. The frozen check
first failed on M1 because it counts the new V1 vias on spare pins as M1
changes, so M1 is left to the GDS XOR. With scratch bench runs appended to
A's list, the design check failed on 13 runs against its bar of 12. The
bench patch chains B's runs behind A's, which keeps 12.

Not run: a whole sign-off run of ``flb_bank_b`` or ``flb_top_b``, the
groups marked B1 and B2 above on B3 and B4, flat timing on B (it reads the
sign-off runs' netlists and parasitics of both levels), and the decks (DRC,
LVS) on B's GDS.

6 Pairing on the redrawn floorplan
==================================

On the bank of S14 the ECO paired slots and spares cheapest first over all
slots, by the distance from each AO22 to the ``evict_n`` driver plus that
to the middle of its readers. Slot 1 was left ``spare_g1_ao0``, 30.0 um
from its driver and 28.4 um from its readers, and the slack group (Q11)
failed::

    fail setup/func/SS: -6.3 ps, maint_pick[12] to ed_bind[16], 2 of 14,362 endpoints

The pairing was first changed to make the dearest pair as cheap as any
pairing allows and then the sum least under that bound (``eco/pairing.tcl``,
tested against every assignment of 300 random tables in
``tests/cases/pairing``). That gave slot 1 a nearer spare but slot 5 a
farther one, and Q13 failed on slot 5::

    fail setup/func/SS: -0.015578 ns, maint_pick[41]$_DFF_P_/QN to ed_bind[80]$_DFFE_PP_/D

Distance alone misjudged the slots, since their paths have very different
slack in A. Read on A's parasitics at SS, the paths through ``evict_n``
have 94.5, 102.4, 177.1, 178.2, 158.6, 86.1 and 143.0 ps in slots 0 to 6.
Priced by 0.8 ps a um of detour less that slack, the pairing gave slot 1
the spare of Q11 again, so that form was not routed. In Q13's path the
AO22 took 132.9 ps and the weak OA332 driver 107.8 ps into 7 fF of new
wire, which a linear price in distance does not follow.

The stage now tries each slot's eight nearest AO22 in place. It joins the
spare between the driver and the readers, estimates wires from placement,
reads the worst setup slack at the slow corner through the spare's output
and undoes the trial, and the pairing then bounds the worst of those
slacks. The trials gave the following estimates for the pairs chosen, and
Q14 met timing on the routed result.

======  ===============  ==================  =================
Slot    Spare            Estimated slack     Detour
======  ===============  ==================  =================
0       spare_g2_ao0     +25 ps              36.5 um
1       spare_g2_ao1     +19 ps              42.7 um
2       spare_g7_ao0     +77 ps              51.6 um
3       spare_g3_ao1     +82 ps              55.0 um
4       spare_g8_ao1     +100 ps             44.1 um
5       spare_g8_ao0     +36 ps              48.4 um
6       spare_g3_ao0     +21 ps              62.6 um
======  ===============  ==================  =================

The three runs are compared below, on the same A bank (S14).

==============================  ==============  ==============  ==============
Figure                          Q11             Q13             Q14
==============================  ==============  ==============  ==============
Pairing                         cheapest first  least worst     tried in place
                                                distance
Worst pair                      slot 1, 58.4    slot 3, 55.0    slot 1, +19 ps
                                um              um              estimated
Bank setup at SS, sign-off      -6.3 ps         -15.6 ps        +2.7 ps
Bank hold at FF, sign-off       +3.2 ps         +2.8 ps         +2.6 ps
==============================  ==============  ==============  ==============

The placement estimates were optimistic by 4 to 40 ps against the routed
and extracted paths in Q11 and Q13, so the +2.7 ps of Q14 is a thin margin
that a later A layout can lose. A layout of A that keeps more slack on the
seven ``evict_n`` paths would give B room, but it would change A's signed
off databases and was not made.

7 Whole runs on the signed-off layouts
======================================

B's bank was judged whole at 0153d4f (S25) and B's top at a9b1ccc (S28),
after A's top (S27) in the same build folder. The bank passed every check.
The top passed 29 and failed one item of its slack group::

    fail min_period/func/SS: -0.021803 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss, by 0.08721 ns in all

B's bank view gives a minimum period of 1,141.8 ps, against A's 1,065.1 ps.
Timed by the router on the router's extraction of B's bank, with the
constraints that write the view, the worst path ends at ``ed_bind[0]`` with
-21.8 ps, while the sign-off command gives B's bank +2.7 ps on its own
extraction. The project's flat timing of B, on the sign-off runs' netlists
and parasitics, gave -3.9 ps at SS on the sweep's path from
``lookup_cycle[0]`` to ``ed_bind[0]`` through ``spare_g2_ao0`` in every
bank, and +7.3 ps of hold at FF.

The placement estimates of the ECO's trials gave these paths about 20 ps,
so the routed wires and the extraction took 22 to 47 ps more than the
trials saw. Every pairing that the trials allow leaves slots 0 and 1 the
two AO22 of ``spare_g2``, so no other choice of spares can recover it. The
miss stands in ``signoff/pending``. A layout of A that keeps headroom on the
seven ``evict_n`` paths is the cure, since the ECO must add one stage there.

The project's own checks passed on B's layouts except flat timing: routed
targets (8 spares in use, 1.59% of unused spares, 20.1 um), port-register
skew (bank +19.5 ps, top ``clk`` -20.1 ps, ``ring_clk`` +13.5 ps), scan
shift through every chain, the four-state reset run, and the A to B
comparison (55,497 and 219,095 instances, none added, removed, resized or
moved, and no XOR on GDS layers 1 to 19).


8 Spare cells beside the eviction terms
=======================================

Section 7 left B's top 21.8 ps short of its bank view's minimum period,
since the nearest grid groups stood 30 to 60 um from the seven ``evict_n``
drivers. The trials of S25 show the cost of that distance: for slot 0,
26.7 ps of estimated slack at 35.8 um of detour and -5.1 ps at 53.6 um,
about 1.8 ps an um. The cure was taken in A's bank layout, not in B's
script: a small group of the cells that B needs (one AO22, one inverter,
one tie-high, one tie-low) is placed at the right edge of each slot's
``evict_n`` driver after global placement (``flow/scripts/spares_b.tcl``).
A's logic and constraints are unchanged, and the groups are spares like
every other.

The first layout (Q15, not committed) placed the groups but did not hold
them. The repair after the clock tree places cells again for wire length:
it moved 570 of the bank's 730 spare cells by more than 2 um, up to
30 um, and carried three of the seven groups to the core's west edge. B's
trials then gave at best 40 ps on slot 0. The groups are now held as
firm once detailed placement has made them legal
(``flow/scripts/post_detail_place.tcl``), and the drivers, which stay
movable, ended 0.6 to 6.6 um from the AO22 chosen for them.

=====  ==============  ============  ============  =====================
Slot   Spare           From driver   To readers    Estimated slack
=====  ==============  ============  ============  =====================
0      spare_b3_ao0    0.6 um        2.7 um        +105 ps (grid: +46)
1      spare_b1_ao0    6.6 um        8.6 um        +35 ps (grid: -4)
2      spare_b2_ao0    3.3 um        6.8 um        +63 ps (grid: +22)
3      spare_b6_ao0    5.8 um        6.8 um        +174 ps (grid: +136)
4      spare_b4_ao0    4.2 um        6.1 um        +59 ps (grid: +16)
5      spare_b5_ao0    3.7 um        28.4 um       +100 ps (grid: +72)
6      spare_b0_ao0    4.1 um        5.6 um        +143 ps (grid: +98)
=====  ==============  ============  ============  =====================

The figure in brackets is the trial of the nearest grid AO22 on the same
layout. The pairing still takes any free AO22, so slots 0 and 6 took the
group beside another slot's driver, which was nearer to their readers.

Runs on the rebuilt layouts at c3cc1aa, sign-off's slack group alone:

=====  ==========  =========  =========  ==============================
Run    Level       Setup SS   Hold FF    Note
=====  ==========  =========  =========  ==============================
Q15    flb_bank    +17.4 ps   +10.2 ps   groups not held; not committed
Q16    flb_bank    +12.7 ps   +9.4 ps    groups held
Q17    flb_bank_b  +12.2 ps   +9.2 ps    view's minimum period 1,107.0 ps
                                         (A's: 1,065.7 ps)
Q18    flb_top     +77.8 ps   +7.8 ps    36 of 36 items
Q19    flb_top_b   +77.8 ps   +7.8 ps    36 of 37 items; the one failure
                                         is the pending row of the
                                         minimum period, which no longer
                                         fails and was removed
=====  ==========  =========  =========  ==============================

B's minimum period at the top went from 1,141.8 ps to 1,107.0 ps, within
the 1,120 ps clock. Both pending rows of B, the top's minimum period and
the project's flat timing of B, were removed; the whole runs that follow
judge both again.

9 Release runs
==============

B was judged whole in the release run at c04e141 (R6, R7 in
``runs/release.rst``), after A's levels in the same build folder. Both
levels gave SIGNOFF PASS with the release bars: the bank with +12.2 ps of
setup at SS and +9.2 ps of hold at FF, its frozen table unchanged from A in
every item; the top with +77.8 ps and +7.8 ps and a minimum period of its
views 13.0 ps inside the clock. The project's checks of B all passed in the
same run, flat timing with +30.2 ps of setup at SS and +7.3 ps of hold at FF
in the functional mode, where S25 and S28 had left it 3.9 ps short. The ECO
used 15 of the 28 cells beside the eviction terms (7 AO22, 7 tie-high, one
inverter) in the bank, and one grid tie-low at the top.
