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

===========  ==================  ==================  ===========  ==============
Level        Die (um)            Core (um)           Target use   Die area (um2)
===========  ==================  ==================  ===========  ==============
flb_bank     165.672 x 98.28     164.592 x 97.20     52%          16,282
flb_load     69.228 x 98.28      68.148 x 97.20      57%          6,804
flb_top      737.532 x 153.36    736.452 x 152.28    none         113,108
===========  ==================  ==================  ===========  ==============

Utilization is the standard-cell area, taps and spare cells included and fill
excluded, over the core area less the macro area. It is measured on the placed
design and must lie within 2 points of the target.

The top's outline is 4.81 to 1. The requirements ask for about 5 to 1, and
the floorplan check holds the top to 4.5 to 5.5. The die areas lie within the
goals of the locked limits (bank 16,000 to 17,200 um2, load unit 6,500 to
7,100 um2, top at most 122,000 um2).

2 Flow-table bank
-----------------

2.1 SRAM row and logic region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank contains four signature SRAMs (``fakeram_256x128``, 16.72 x 84.0 um)
and two binding SRAMs (``fakeram_256x64``, 16.72 x 42.0 um). They stand in one
row of five columns, flush with the east edge of the core. Each signature SRAM
is a column of its own, and the two binding SRAMs are stacked in the middle
column, so that the binding compares and parity sit at the centre of the row
bus. Every SRAM is placed R0, which puts its pins on its west edge.

A channel is the free core between two SRAMs of the row. It lies on the pin
side of the SRAM east of it and holds that SRAM's share of the 560-bit row
bus, its row-buffer slice, its slot compares and its spare groups. Every
channel is at most 12 um wide, because a wider one fills with logic that
does not belong to its SRAM and lengthens the row bus.

The rest of the bank's logic stands in one logic region west of the row: the
lookup registers, the command and result registers, the row-buffer control
and the aging sweep. The first column's pins face it directly. The region is
on the west because the bank's ports also sit there (section 2.4), and
because every SRAM's pins face west, so the row bus runs from the region
through the channels in one direction. The east end of the row has no
channel, and the bands above and below the row carry only the turns of the
channel buses and the cells that legalization puts there.

The row's dimensions are given in the following table.

=======================  ==========================================  ==========
Quantity                 Derivation                                  Value
=======================  ==========================================  ==========
Column pitch             16.72 + 11.88, rounded up to a site         28.62 um
Channels                 28.62 - 16.72                               11.90 um
SRAM row width           4 x 28.62 + 16.72                           131.20 um
Eastmost SRAM            rounded down to a site from the core edge   0.020 um
                                                                     short
Logic region width       164.592 - 131.20 - 0.020                    33.37 um
SRAM row position        (97.20 - 84.0) / 2, rounded down to a row   6.48 um
=======================  ==========================================  ==========

The bands are then 6.48 um below the SRAMs and 6.72 um above them (6.45 um
above the stacked column, whose two SRAMs stand a row apart).

2.2 Height and width
~~~~~~~~~~~~~~~~~~~~

The bank's height is set by the top's outline. With the north and south
strips of section 4, the top is H + 55.08 um high for a partition die height
H, and about 70,620 / (H - 1.08) + 11.0 um wide when each partition keeps
the core area derived below. The top is 5 times as wide as it is high at
H = 96 um. The core is 360 rows (97.20 um, H = 98.28 um), which
puts the top at 4.81 to 1 and keeps bands of at least 24 rows above and
below the SRAMs for the channel buses.

The width then follows from the utilization target. Utilization is checked
twice, at global placement in continuous integration and on the routed
layout, and the clock tree and hold repair add about 3.8 points between the
two. The width is therefore set so that the mean of the two cell areas
meets the target, which keeps each figure within its 2-point band. The steps
are given in the following table, from runs P15 and C7 of the run book.

==========================================  ==========================  ==========
Quantity                                    Derivation                  Value
==========================================  ==========================  ==========
Cell area at global placement               50.1% of 8,976 um2          4,497 um2
Cell area routed                            53.9% of 8,976 um2          4,838 um2
Mean                                                                    4,668 um2
Free core at 52%                            4,668 / 0.52                8,976 um2
SRAMs                                       4 x 1,404.5 + 2 x 702.2     7,022 um2
Core width                                  15,998 / 97.20              164.59 um
Sites                                       rounded up to a site        3,048
==========================================  ==========================  ==========

The core is 164.592 x 97.20 um and the die 165.672 x 98.28 um.

When the bank's netlist changes, its two cell areas are measured again and
the width is worked out anew. The height changes only with the top's strips.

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
high covers each end of each channel between two SRAMs, which keeps it free
during global placement and leaves it open to legalization and repair. The
first column's pin side opens onto the logic region and has none.

2.4 Pins
~~~~~~~~

The pin sides follow the data flow of the top, and every pin lies above or
below the logic region. The following table gives them.

=============================================  =======  =====  ===========
Ports                                          Edge     Layer  Span (um)
=============================================  =======  =====  ===========
``lk_*``, ``clk``                              north    M5     0 to 62
``mt_*``, ``rs_*``, ``cfg_*``                  south    M5     0 to 62
``rst_n``, ``scan_en``, ``scan_in``,           south    M5     0 to 62
``scan_out``
=============================================  =======  =====  ===========

The span (``FLB_PIN_SPAN``) is measured from the west die edge. It covers
the logic region, the first SRAM column and the first channel, so the ports
meet the registers of the logic region and no port wire runs along the row.

3 Load unit
-----------

The load unit contains no macro. Its height is the bank's, and its width
follows from the utilization target of 57%. The routed load unit of run S12
held 3,774 um2 of standard cells, taps and spares. That area at 57% needs
6,621 um2 of core, which at 97.20 um is 68.12 um wide, rounded up to 1,262
sites (68.148 um). Routed in run C8 it held 3,769 um2, which is 56.9%.

Every port of the load unit (``pick_*``, ``upd_*``, ``cfg_*``, clock, reset
and scan) is placed on its south edge, facing the top's south strip.

4 Top
-----

The partitions stand 20 sites (1.08 um) apart, flush with the west edge of
the core and with the top of the south strip. The top's dimensions are
derived in the following table.

=========================  ==========================================  ============
Quantity                   Derivation                                  Value
=========================  ==========================================  ============
North strip                70 rows                                     18.90 um
South strip                130 rows                                    35.10 um
Core height                18.90 + 98.28 + 35.10                       152.28 um
Partition row              4 x 165.672 + 69.228 + 4 x 1.08             736.236 um
Track offset               4 sites, for the moves onto the tracks      0.216 um
Core width                 736.236 + 0.216                             736.452 um
Die                        core and 0.54 um on each side               737.532 x
                                                                       153.36 um
Outline ratio              737.532 / 153.36                            4.81
North strip fence          core x 0 to 739 um (the whole strip)
Table control fence        core x 199 to 539 um, south strip           340 um wide
=========================  ==========================================  ============

The columns left at the two ends of the row are narrower than the rows'
halo, so they hold no row. The table control's fence stands in the middle of
the core, where every bank's results reach it in one cycle.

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

The outline was 3.91 to 1 while each bank was 144.18 um wide with five
channels of 12 um, one on the pin side of every column. That width left
added cell area only the bank's height, which set the top's. With the
logic region west of the row (section 2.1) the bank is 98.28 um high and
the top 4.81 to 1.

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
are written from the routed partition and its extracted parasitics. Each corner is written in a session
of its own, and the constraints are read without the inputs' driving cell,
which the view would otherwise count into every arc.

5 Power grid
------------

Each partition has M1 and M2 rails on every row, M5 straps (0.12 um,
4.32 um pitch) and M6 straps (0.288 um, 4.32 um pitch). The M6 straps are the
partition's supply pins. The SRAMs obstruct M1 to M4 only, so the M5 straps
run over them and connect to their M4 supply pins.

The top has the same grid in its strips and adds M7 straps (0.288 um,
4.32 um pitch) over the whole outline, which connect to the M6 pins of every
partition. The sign-off drop analysis draws each partition's current at the
middle of every M6 pin, so the drop at the top rises with the distance from a
partition's middle to the nearest M7 strap. With straps of 0.544 um at 8.64
um pitch that distance reached 3.7 um and the drop 1.30% (VSS), against the
top's share of 1.2%. At 4.32 um pitch the distance is at most 2.16 um. The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um, because the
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

A port register that the routed ECO stage clocks through an extra buffer
gets a buffer on its scan input as well, unless its chain neighbour was
delayed with it, so that the shift path keeps its hold.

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

The bank has seven more small groups, one for each slot of the aging sweep,
for stepping B (plan, section 12). Each holds one AO22, one inverter, one
tie-high and one tie-low, and is placed after global placement at the right
edge of the cell that drives the slot's ``evict_n``, on its row, before
detailed placement makes it legal, and is then held as firm. The repair
after the clock tree places cells again for wire length, which moved
most spare cells by up to 30 um and three of these groups to the core's
west edge before they were held. A grid group lies 30 to 60 um from those
drivers, and the detour through it cost the sweep's paths to ``ed_bind``
about 1.8 ps an um in the ECO's trials, which B's top could not afford. The
seven groups are named ``spare_b0`` to ``spare_b6``, are spares like the
others (inputs tied low, output open, kept from optimization), and are not
counted in the grid's share or reach.

The groups of each placed level are given in the following table. The share
is measured by the spare check on the placed design, after repair.

===========  =======  ======  ======  ==============
Level        Grid     Groups  Share   Farthest point
===========  =======  ======  ======  ==============
flb_bank     9 x 6    54      1.76%   12.4 um
flb_load     6 x 8    48      1.91%   9.0 um
flb_top      34 x 7   102     1.79%   16.0 um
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
                           side, channels between SRAMs (at most 12 um), the logic
                           region (exactly one, at least ``FLB_MACRO_CHANNEL``
                           wide), gaps between macros (at most 12 um), cells in SRAM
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
