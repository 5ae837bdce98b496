..
   --------------------------------------------------------------------
   floorplan.rst
   Outlines, macro rows, grid, scan and spares
   --------------------------------------------------------------------

=====================
Sealane-FLB floorplan
=====================

1 Outline
---------

Sealane-FLB is laid out in three levels. The top (``flb_top``) holds four
flow-table banks (``flb_bank``, ``u_bank0`` to ``u_bank3``) and the load unit
(``flb_load``, ``u_load``) as hardened partitions, in one row from west to east
in the order ``u_bank0``, ``u_bank1``, ``u_load``, ``u_bank2``, ``u_bank3``.
A strip of top-level logic runs along the whole north edge (18.90 um, the key
unit) and a wider one along the whole south edge (35.10 um, the rest of the
top). The partitions route on M1 to M6, and the top adds M7,
which is vertical, so every east-west top-level bus runs in a strip.

Every size below is a whole number of placement sites (0.054 um) and rows
(0.27 um). Each partition has a margin of 10 sites and 2 rows between its die
and its core.

The outline of each level is given in the following table.

===========  ==================  ==================  ===========
Level        Die (um)            Core (um)           Target use
===========  ==================  ==================  ===========
flb_bank     144.18 x 109.35     143.10 x 108.27     52%
flb_load     60.156 x 109.35     59.076 x 108.27     57%
flb_top      642.492 x 164.43    641.412 x 163.35    none
===========  ==================  ==================  ===========

Utilization is the standard-cell area, taps and spare cells included and fill
excluded, over the core area less the macro area. It is measured on the placed
design and must lie within 2 points of the target.

The top's outline is 3.91 to 1. The requirements ask for about 5 to 1, and
the floorplan check holds the top to 4.5 to 5.5, so this outline misses the
requirement. Section 4 gives the cause.

2 Flow-table bank
-----------------

2.1 SRAM row
~~~~~~~~~~~~

The bank contains four signature SRAMs (``fakeram_256x128``, 16.72 x 84.0 um)
and two binding SRAMs (``fakeram_256x64``, 16.72 x 42.0 um). They stand in one
row of five columns. Each signature SRAM is a column of its own, and the two
binding SRAMs are stacked in the middle column, so that the binding compares
and parity sit at the centre of the row bus. Every SRAM is placed R0, which
puts its pins on its west edge.

Each column is preceded by a channel on its pin side. The channel holds that
SRAM's share of the 640-bit row bus, its row-buffer slice, its slot compares
and its spare groups. The channel limit of 12 um sets the column pitch, so the
bank's width is fixed and any further area must come from its height.

=======================  ==========================================  ==========
Quantity                 Derivation                                  Value
=======================  ==========================================  ==========
Column pitch             16.72 + 11.88, rounded up to a site         28.62 um
First channel            220 sites, core edge to SRAM                11.88 um
Other channels           28.62 - 16.72                               11.90 um
Core width               5 x 28.62                                   143.10 um
Core height              see 2.2                                     108.27 um
SRAM row position        (108.27 - 84.0) / 2, rounded down to a row  12.15 um
=======================  ==========================================  ==========

The eastmost SRAM ends 0.02 um short of the core edge, so the bank has no
channel on its east side.

2.2 Height
~~~~~~~~~~

The height follows from the utilization target and the synthesized netlist.
The netlist (SLOTS = 7) has 20,106 cells and 3,547 um2 of standard cells,
6,813 of them registers. The steps from that area to the core height are given in the
following table. The growth by buffers, ties and repair is taken from the
placed design, where utilization is measured.

==========================================  ==========================  ==========
Quantity                                    Derivation                  Value
==========================================  ==========================  ==========
Standard cells after synthesis                                          3,547 um2
Scan flops in place of plain flops          6,813 x 0.0729 um2          497 um2
Buffers, ties and repair                    4.4%, as placed at SLOTS 8  156 um2
Taps at 401 rows                            3,473 x 0.0292 um2          101 um2
Spare groups                                60 x 1.443 um2              87 um2
**Cell area**                                                           4,388 um2
Free core at 52%                            4,388 / 0.52                8,438 um2
SRAMs                                       4 x 1,404.5 + 2 x 702.2     7,022 um2
Core height                                 15,460 / 143.10             108.04 um
Rows                                        rounded up                  401
==========================================  ==========================  ==========

The core is 401 rows (108.27 um) high, and the die 109.35 um. The bands above
and below the SRAM row are then 12.12 um and 12.15 um high. The lookup
registers sit in the north band and the command and result registers in the
south band.

When the bank's netlist changes, the table is worked again from its new area,
the core height is rounded up to whole rows, and the load unit and the top
follow the new height (sections 3 and 4).

The same height is used by the load unit, so that every partition fills the
row between the two strips of the top.

2.3 Keep-outs
~~~~~~~~~~~~~

Rows are cut 1.08 um beside and 0.54 um above and below each SRAM. Every cut
row gets a tap cell at each end, so the short channel rows meet the tap
distance without extra taps.

The global placer does not see the cut rows, so a hard placement blockage
covers each SRAM and its keep-out. The placer's bins are still wider than a
keep-out, and it leaves some cells across the edge of one (500 on the present
netlist). Right after global placement, each of them is moved to the nearest
side of its keep-out that is free, ahead of the scan stitching and the spare
groups, which are laid out by location. The placer also packs the two ends of each channel,
where the row bus turns into the bands. A soft placement blockage eight rows
high covers each end of each channel, which keeps it free during global
placement and leaves it open to legalization and repair.

2.4 Pins
~~~~~~~~

The pin sides follow the data flow of the top. The following table gives them.

=============================================  =======  =====
Ports                                          Edge     Layer
=============================================  =======  =====
``lk_*``, ``clk``                              north    M5
``mt_*``, ``rs_*``, ``cfg_*``                  south    M5
``rst_n``, ``scan_en``, ``scan_in``,           south    M5
``scan_out``
=============================================  =======  =====

3 Load unit
-----------

The load unit contains no macro. Its height is the bank's, and its width
follows from the utilization target of 57%. Its netlist has 22,157 cells and
3,115 um2 of standard cells, 3,286 of them registers. Its placement at a core
height of 113.40 um, with scan flops, spare groups, the repair of placement
and the taps, held 3,644 um2 of cells. That area at 57% needs 6,393 um2 of
core, which at 108.27 um is 59.05 um wide. The core is 1,094 sites
(59.076 um) wide.

Every port of the load unit (``pick_*``, ``upd_*``, ``cfg_*``, clock, reset
and scan) is placed on its south edge, facing the top's south strip.

4 Top
-----

The partitions stand 20 sites (1.08 um) apart, flush with the west edge of
the core and with the top of the south strip. The north strip is 70 rows
(18.90 um) high and the south strip 130 rows (35.10 um), and the partitions'
die is 109.35 um, so the core is 18.90 + 109.35 + 35.10 = 163.35 um high. The
core width is 4 x 144.18 + 60.156 + 4 x 1.08 = 641.196 um and 4 sites
(0.216 um) more, because each partition is moved east by 0.036 um onto the
top's routing tracks when it is placed. The core is therefore 641.412 um wide
and the die 642.492 x 164.43 um. The columns left at the two ends of the row
(0.036 and 0.060 um) are narrower than the rows' halo, so they hold no row.

The strips were first planned at about 19 um each. With the key unit's
registers and their input logic fenced into the north strip, every other
cell of the top (about 7,000 um2) stands in the south strip, under all the
east-west buses of the partitions (the lookup broadcast runs north, the
maintenance commands, results, reports and settings of four banks and the
pick and update buses of the load unit run south). At 18.90 um that strip
was 60% full and global routing left 600,000 tracks of overflow; unfenced,
the placer spread the south strip's logic into the north strip and 6,200
nets crossed the partitions on M7, with 290,000 tracks of overflow. The
south strip was therefore raised to 35.10 um, the descriptor pins spread
over 600 um of the north edge, and the routing reserve lowered to 10% of
each layer, which left 168 tracks of overflow, all in gcells of no capacity
at the partitions' north-edge pins. The runs are recorded in the run book.

Once the key unit was fenced into the north strip and the table control into
the middle of the south strip, the descriptor pins went back to the middle
150 um of the north edge. Global routing then left 182 tracks of overflow
against 135 with the 600 um spread (S6), all on edges with free tracks, and
setup after its repair was +53 ps against +39 ps (run T1).

The outline is 3.91 to 1, against the requirements' 5 to 1. Its height is
set by the bank (109.35 um, held by the channel rule at 144 um wide and grown
with its netlist from the planned 19,000 cells to over 20,000) and by the
south strip's routing. At that height a 5 to 1 outline would need a core
about 820 um wide, which the one row of partitions does not fill. The miss
stands until the bank's area falls, the top's buses narrow or the plan's
outline changes.

The gaps between partitions are narrower than a spare group and carry
top-level wires only. A hard placement blockage over each gap, and over the
two end columns of the row, keeps them free of cells. Before the core was
trimmed, a column of 2 um east of the last bank held rows and a few buffers
over 60 um from the nearest spare group.

The event SRAM (``fakeregfile_64x64``, 8.36 x 28.0 um) stands upright and
mirrored (MY) at the south edge of the south strip, 21.6 um from the west
core edge, with its pins facing east into the strip. Placed on its side
(R270), its M4 pins ran across M4's direction and left 400 spacing faults
after detailed routing. Its pin side opens onto the strip's logic, which runs on to
the east end of the die, so it has no channel in the sense of the bank's SRAM
rows, and the floorplan check holds only the partitions' SRAMs to the 12 um
rule.

The top's pins are placed as given in the following table.

========================================================  =======  ==================
Ports                                                     Edge     Span
========================================================  =======  ==================
``desc_*``, ``clk``, ``rst_n``                            north    middle 150 um
``dec_*``, ``link_up``                                    south    middle 300 um
``ring_in_*``, ``ring_id``, ``ring_clk``, ``ring_rst_n``   west     whole edge
``irq``, ``scan_in``, ``scan_en``                         west     whole edge
``ring_out_*``, ``scan_out``                              east     whole edge
========================================================  =======  ==================

The top reads each partition from its views in ``build/LEVEL/views``: a LEF
abstract and one Liberty file for each corner (slow, typical and fast). They
are written from the placed, unrouted partition with ideal clocks, so every
figure that rests on them is an estimate. Each corner is written in a session
of its own, and the constraints are read without the inputs' driving cell,
which the view would otherwise count into every arc.

5 Power grid
------------

Each partition has M1 and M2 rails on every row, M5 straps (0.12 um,
4.32 um pitch) and M6 straps (0.288 um, 4.32 um pitch). The M6 straps are the
partition's supply pins. The SRAMs obstruct M1 to M4 only, so the M5 straps
run over them and connect to their M4 supply pins.

The top has the same grid in its strips and adds M7 straps (0.544 um,
8.64 um pitch) over the whole outline, which connect to the M6 pins of every
partition. The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um, because the
default via arrays break the V6 spacing rule. The event SRAM's M4 supply
pins run east-west and are connected from the M5 straps, as in the banks.

6 Scan
------

After the floorplan, every ``DFFHQN`` flop is replaced in place by the
``SDFH`` flop of the same drive, which keeps its name and its data polarity
(both have only ``QN``). Its ``SE`` pin is connected to ``scan_en``.

After global placement the flops are stitched by location. Each partition has
four chains on ``clk``. The flops are cut into four slices of equal count from
west to east. Each chain climbs the west half of its slice and comes back down
the east half, so that it starts and ends near the south edge, where the scan
ports are. At the top, chains 0 to 3 run on ``clk`` from west to east through
the top's flops and the partitions' chains of the same number, and chain 4
holds the ``ring_clk`` flops. A chain never holds flops of two clocks. The
first stage of a synchronizer never ends a chain and never stands just before
a partition's scan input, because its output may feed only its second stage
and the next flop's scan input. Such a stage is moved ahead of the nearest
plain flop before it.

The chains are written to ``scan_chains.txt`` in the results of the run, one
line for each chain followed by its elements in shift order.

7 Spare groups
--------------

A spare group contains two NAND2, two NOR2, three inverters, two AO22, one
tie-high, one tie-low and two scan flops. Each master is the smallest of its
function in the RVT library, and the group is 1.443 um2. One AO22, with an
inverter on its select, serves as the 2:1 mux that the library lacks. Every
input of the group is tied to its own tie-low cell, and the cells are kept
from optimization. The group's supply pins are connected when it is placed,
because the grid's connections were made before the group existed.

The groups are placed after global placement on a grid whose cells have a
diagonal of at most 1.2 x 30 um, and whose count gives at least 1.8% of the
cell area. The margin over the required 1.5% covers the growth of the cell
area by the clock tree and repair. A grid point whose group would reach into
an SRAM or its keep-out is moved sideways into the nearest channel. At the
top, grid points on a partition are dropped, because each partition is
covered by its own groups, and the coverage is measured over the core less the
partitions and the blocked gaps.

The groups of each placed level are given in the following table. The share
is measured by the spare check on the placed design, after repair.

===========  =======  ======  ======  ==============
Level        Grid     Groups  Share   Farthest point
===========  =======  ======  ======  ==============
flb_bank     9 x 7    63      1.95%   12.2 um
flb_load     5 x 9    45      1.80%   9.2 um
flb_top      42 x 10  100     1.70%   16.7 um
===========  =======  ======  ======  ==============

8 Checks
--------

The placed DEF of each level is held to these targets by the project's own
scripts, which run in OpenROAD's Python. Each prints a table of figures,
limits and results, and ends with a non-zero status on any miss or on an input
that it cannot read.

=========================  ==========================================================
Script                     Figures
=========================  ==========================================================
``check_floorplan.py``     utilization, SLVT share (at most 35% of the cells), outline
                           ratio (4.5 to 5.5 at the top), macro orientation, SRAM pin
                           side, channel widths (at most 12 um), cells in SRAM
                           keep-outs, pin sides, routing and supply layers
``check_spares.py``        group count and content, tied inputs, area share (at least
                           1.5%), farthest point of the core (at most 30 um)
``check_scan.py``          flops without scan, complete chains, clocks of each chain,
                           chain ends on synchronizers, scan flops off every chain
=========================  ==========================================================

A check is run as
``openroad -python -exit scripts/check_floorplan.py --level flb_bank --def
PLACED.def``. The settings of the level are read from its ``config.mk``.
``make targets TARGET_LEVEL=LEVEL TARGET_DEF=PLACED.def`` runs all three and
fails when one fails. ``make -f tests/cases/Makefile`` runs each check on a
small bad input in ``tests/cases`` and passes only when the check ends with a
non-zero status and its table marks the expected figure as failed.
