..
   --------------------------------------------------------------------
   integration.rst
   Chip integration of the block and its views
   --------------------------------------------------------------------

=============================
Sealane-FLB integration notes
=============================

1 Block
-------

Sealane-FLB is delivered as one hard block, ``flb_top``, for each egress pipe of
the packet broker. It contains four flow-table banks (``flb_bank``), the load
unit (``flb_load``) and 25 SRAM macros. The partitions are routed on M1 to M6
and the top adds M7, which runs vertically, so chip routing may cross the block
on M8 and above only. The behaviour at the ports and registers is given in the
Sealane-FLB interface specification.

The block is 737.532 x 153.360 um (113,108 um2, 4.81 to 1). Its banks are
165.672 x 98.280 um and its load unit 69.228 x 98.280 um, in one row between
a north and a south strip (Sealane-FLB floorplan, section 4). The position of
every pin is read from the block's LEF abstract in the hand-off (section 8).
The pin map ``flb_top_pins.txt`` of each hand-off folder states the outline
in its second line and the side, layer and position of every pin below it.

Two steppings are delivered. Stepping B is made from A by a metal-only ECO, so
both have one placement, one outline and one set of pins (section 9).

2 Pins
------

Each port stands on the side listed below, facing the queue manager (north),
the tool MACs (south) and the neighbouring pipes of the ring (west and east).
The layers are those of the pin map of run H1.

=======  ===============================================================  =====
Side     Ports                                                            Layer
=======  ===============================================================  =====
North    ``clk``, ``rst_n``, ``desc_valid``, ``desc_ready``,              M5
         ``desc_data``
South    ``dec_valid``, ``dec_ready``, ``dec_data``, ``link_up``          M5
West     ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,                 M4
         ``ring_in_data``, ``ring_id``, ``irq``, ``scan_en``,
         ``scan_in``
East     ``ring_out_valid``, ``ring_out_data``, ``scan_out``              M4
=======  ===============================================================  =====

The descriptor, clock and reset pins lie within the middle 150 um of the north
edge, and the decision and link-status pins within the middle 300 um of the
south edge. The ring enters west and leaves east, so the pipes can be chained
in a row. The supply pins ``VDD`` and ``VSS`` are the M7 straps (section 7).

Descriptor bits 351 to 330 are reserved and never read. ``ring_id`` is static
and may change only while the ring side is in reset.

3 Clocks and port budgets
-------------------------

3.1 Clocks
~~~~~~~~~~

The chip provides the two clocks below. They are asynchronous to each other,
and every crossing between them lies inside the block.

==============  ==========  ========  =======  ==========================================
Clock           Frequency   func      shift    Domain
==============  ==========  ========  =======  ==========================================
``clk``         892.86 MHz  1.12 ns   10 ns    everything but the ring path
``ring_clk``    100 MHz     10 ns     10 ns    ring pins, ring station, event-log read
                                               side, ``irq``
==============  ==========  ========  =======  ==========================================

The constraints hold 35 ps of setup and 8 ps of hold uncertainty, and derate
cells and nets by 5% early and late. The event SRAM has a typical view only
and takes 10%.

Each clock pin drives the block's own tree. The Liberty views carry its
insertion delay as the clock-tree path of the clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's tree
must balance against its own registers. The two paths are the earliest and
the latest arrival at the block's registers, and the port budgets below count
from the mean arrival, which lies between them. The block must be timed with
propagated clocks once the chip's tree is built. With an ideal clock the timer
takes the clock-tree path out of every arc of the view, so that the arcs count
from the block's registers. In run H1 this shortened ``clk`` to ``dec_valid``
at the slow corner from 667 ps to 259 ps.

3.2 Port budgets
~~~~~~~~~~~~~~~~

The block's constraints assume the budgets below in mode ``func``. Each is the
time that the chip's logic outside the pin may take, counted from the clock's
mean arrival at the block's registers. Every port has a register next to its
pin inside the block, and the time left inside is that one path.

=======================  ============  ===========  ============  ===========
Ports                    Clock         Input delay  Output delay  Left inside
=======================  ============  ===========  ============  ===========
``desc_*``               ``clk``       0.45 ns      0.45 ns       0.635 ns
``dec_*``                ``clk``       0.50 ns      0.50 ns       0.585 ns
``link_up``              ``clk``       0.56 ns                    0.525 ns
``ring_*``, ``irq``      ``ring_clk``  4.0 ns       4.0 ns        5.965 ns
``scan_*`` of chains     ``clk``       0.448 ns     0.448 ns      0.637 ns
0 to 3, ``scan_en``
``scan_*`` of chain 4    ``ring_clk``  4.0 ns       4.0 ns        5.965 ns
=======================  ============  ===========  ============  ===========

In mode ``shift`` every port has 40% of the 10 ns period. Minimum delays are 0
in both modes. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``
and every output to drive 10 fF. A chip net that drives a larger load from an
output, or reaches an input through a weaker cell, must be buffered outside
the block.

``rst_n`` is bounded to 1.12 ns from the pin to its synchronizer, and its hold
is not timed. ``link_up`` is synchronous to ``clk``, so link status from
another clock domain must be synchronized by the chip before it reaches the
pins.

4 Resets
--------

Both resets are active low and asynchronous at the pins. Each enters a
two-flop synchronizer of its own clock, for assertion and release alike, and
every flop of the block resets synchronously, because the scan flops of ASAP7
have no asynchronous clear. The chip must therefore keep a clock running while
its reset is low, and a reset must be low at a rising edge of its clock to be
seen. The partitions receive the core reset through one more register.

==============  ============  =====================================================
Reset           Clock         Returns to reset values
==============  ============  =====================================================
``rst_n``       ``clk``       bindings, load counters, tracker, filter, counters,
                              core registers (``CTRL.RUN`` too), event log
``ring_rst_n``  ``ring_clk``  ring station, ring-side registers, ``irq``, event log
==============  ============  =====================================================

The two resets may be released in either order, and each has a defined effect
alone (interface specification, section 9), so the chip may reset the ring of
one pipe without stopping its traffic. After a power-on reset, in either order
of release, ``STATUS[0]`` reads 1 and records the core reset.
After the core reset the banks write every row, which takes 256 ``clk``
cycles, and ``desc_ready`` stays low until the host sets the run bit.

5 Programming after reset
-------------------------

After both resets the host programs the block over the ring in the order below.
A core-register access that gets RESP_NACK, or no response, is repeated.

1. Read ``CSTATUS`` until bit 0 (table initialized) is 1.
2. Write 1 to ``STATUS[0]`` to clear the record of the core reset.
3. If seeds other than the reset values are wanted, write ``SEED_LO(b)`` and
   ``SEED_HI(b)`` for every bank and ``RSEED``. This is allowed only while
   ``CTRL.RUN`` is 0.
4. Write ``ENABLE_LO``, ``ENABLE_HI``, ``WEIGHT(p)``, ``DECAY``,
   ``AGE_LIMIT`` and ``AGE_PERIOD`` where the reset values do not fit.
5. Write 1 to ``IRQ_EN``.
6. Write 1 to ``CTRL.RUN``. ``desc_ready`` rises after the response.

After a core reset alone, ``irq`` rises with ``STATUS[0]`` and the host repeats
steps 1 to 6, because every core register is back at its reset value and the
table is empty. After a ring reset alone, the host repeats step 5. The event log
is empty after either reset, and ``CNT_LOG_DROP`` shows the records lost to a
ring reset.

6 Scan
------

The block has five scan chains. They shift with ``scan_en`` at 1 and both
clocks at 100 MHz (mode ``shift``), and ``scan_en`` must be 0 in functional
operation. The chains are listed below.

=======  ============  =======================  ===================================
Chain    Clock         Ports                    Path
=======  ============  =======================  ===================================
0 to 3   ``clk``       ``scan_in[k]``,          the top's west flops, ``u_bank0``,
                       ``scan_out[k]``          ``u_bank1``, ``u_load`` and the
                                                centre, ``u_bank2``, ``u_bank3``
4        ``ring_clk``  ``scan_in[4]``,          the ring domain of the top
                       ``scan_out[4]``
=======  ============  =======================  ===================================

No chain holds flops of both clocks, so the chains need no lockup latches. The
scan flops have an inverted output only, so every stage inverts. The hand-off
holds each level's chain list in ``scan/``, one header line a chain (ports,
clock and length) followed by its flops in shift order. In the top's list a
partition's segment stands as one line from its scan input to its scan
output, and its flops are in that partition's own list. Chain lengths follow
the layout and are read there. No test patterns are delivered.

7 Power
-------

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are
the M7 straps over the whole outline, 0.288 um wide, one pair every 4.32 um
with 0.192 um between ``VDD`` and ``VSS``. The chip's M8 straps must meet
enough of them to stay within the chip's own drop budget, since each strap is
narrow. Each partition has M1 and M2 rails and
M5 and M6 straps, and the top joins every partition's M6 straps to its M7
straps (Sealane-FLB floorplan, section 5). The chip's grid connects to the
block from M8.

The static IR drop inside the block is held to 2% of the supply per rail,
shared between the levels as listed below (Sealane-FLB architecture plan,
section 9), so the chip's grid must deliver the nominal supply at the M7 pins
within its own budget. The measured drops are those of the release runs R3,
R4 and R5, in which the top's drop counts the partitions' power; B's runs
R6 and R7 gave the same figures.

==============  ======  =========  ===========================
Level           Share   At 0.63 V  Measured, runs R3 to R5
==============  ======  =========  ===========================
``flb_bank``    0.8%    5.0 mV     0.42%
``flb_load``    0.8%    5.0 mV     0.26%
``flb_top``     1.2%    7.6 mV     0.58%
Total           2.0%    12.6 mV
==============  ======  =========  ===========================

The grid is designed for the SRAM power listed below.

=====================  =====  ===========  ==========
Macro                  Count  Each         Total
=====================  =====  ===========  ==========
``fakeram_256x128``    16     4 mW         64 mW
``fakeram_256x64``     8      2.5 mW       20 mW
``fakeregfile_64x64``  1      1 mW         1 mW
=====================  =====  ===========  ==========

The logic's power comes from the workload run's activity on the routed netlist
at the typical corner. In runs R3, R4 and R5 the bank drew 42.2 mW and
the load unit 6.2 mW, and the top 201.2 mW with each partition counted at its
own run's figure. These are estimates while the SRAM models are the kit's
abstract ones.

8 Hand-off views
----------------

8.1 Contents
~~~~~~~~~~~~

``make handoff`` writes the views of stepping A into ``build/handoff/A``, and
those of stepping B into ``build/handoff/B``. It takes the routed levels as they are built, writes the timing
views that are not current (the top's own included), and stops with an error
if any input is missing. The folders are listed below, for every level
(``flb_top``, ``flb_bank`` and ``flb_load``).

=========================  ==========================================================
File                       Contents
=========================  ==========================================================
``gds/LEVEL.gds``          layout, the top's with the partitions and SRAMs merged
``netlist/LEVEL.v``        final Verilog netlist, scan chains stitched
``lef/LEVEL.lef``          abstract with pins, supply straps and obstructions
``lib/LEVEL_C.lib``        timing view at corner C (slow, typical, fast)
``spef/LEVEL_C.spef``      parasitics of the level's own nets at corner C
``sdc/LEVEL.M.sdc``        constraints of mode M (func, shift)
``scan/LEVEL_chains.txt``  scan chains in shift order
``flb_top_pins.txt``       pin map of the top, generated from its LEF
``views_check.txt``        each view as read back, with one arc a corner
``manifest.txt``           size and SHA-256 sum of every file, and the source commit
=========================  ==========================================================

The corners are those of the kit's libraries, as the Liberty views state them.

========  ========  =======  ===========
Corner    Process   Supply   Temperature
========  ========  =======  ===========
slow      SS        0.63 V   100 C
typical   TT        0.70 V   25 C
fast      FF        0.77 V   0 C
========  ========  =======  ===========

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
the same parasitics, and the manifest gives them the same checksum. The top's SPEF
covers its own nets, and each partition's SPEF applies to every instance of it.
A GDS file carries the time it was streamed, so its checksum changes with every
stream of the same layout, while the other files repeat to the byte at a fixed
thread count (run H1).

8.2 How the views are written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view is written from the routed database of its level with the
parasitics of its final extraction and propagated clocks, one corner a
session, because a session with several corners mixes their delays. The
constraints are read without the inputs' driving cells, which the view would
otherwise count into every arc, and the clock's insertion inside the level is
kept in the view. The top's views read its partitions' views of the same
stepping. The SRAMs have a typical view only, which every corner reads, so
every view that contains them rests on estimates.

The SDC files are the block's own constraints. They take each port's
reference register from the sign-off command's helper (``at_mean_arrival``),
so a chip flow without that helper must give each clock's ``-reference_pin``
itself. Each LEF abstract obstructs every routing layer of its level over the
whole outline (M1 to M7 for the top, M1 to M6 for the partitions), and lists
the threshold-voltage layers as obstructions too.

8.3 Checks of the views
~~~~~~~~~~~~~~~~~~~~~~~

Before the manifest is written, every view is read back in OpenROAD, one
level and one corner a session. The LEF must hold the level's block with its
supply pins, the Liberty view the same signal pins as the LEF, and one
clock-to-output arc (``clk`` to ``dec_valid``, ``rs_hit`` and ``pick_done``)
must be timed with a propagated clock. The result of each session stands in
``views_check.txt``, and a view that does not read back removes the
stepping's folder. The checks of run H1 are recorded in the run book. No view
has been compared with a flat timing run of the same layout.

9 Stepping B
------------

Stepping B changes two behaviours with a metal-only script on the routed A
databases, using only spare cells (Sealane-FLB architecture plan, section 12).
The outcome at the ports and registers is given in the interface
specification, section 12.

1. A port whose ``ENABLE`` bit is 0 while its link is up keeps the flows bound
   to it and takes no new flows. Only ``link_up`` = 0 makes a port down for
   the rebind rule.
2. The aging sweep skips pinned slots, so a flow learned with ``pin`` = 1 is
   never aged out.

The bank change is made once and serves all four instances, and the load unit
does not change. Besides its grid of spare groups, A's bank holds one small
group (AO22, inverter, tie-high, tie-low) beside the driver of each slot's
``evict_n``, placed for this change; in A these cells are unused spares. B therefore has the pins, outline, placement and LEF of A,
and its GDS differs from A's only on V1 and above. Its netlists, SPEF and
Liberty views are written again from its own routed databases, and each view
of B replaces the one of A. ``ID`` reads the same value in both steppings.

10 Known limits
---------------

The limits known at this time are listed below for each stepping, with the
run that shows them.

========  ===================================================  ======================
Stepping  Limit                                                Source
========  ===================================================  ======================
A, B      The DRC of the top ran on 237 of its 1,184           runs R5, R7
          windows, as the sign-off command samples a large
          die.
A, B      The bank's hold at FF is +9.4 ps (B: +9.2 ps),       runs R3, R6
          little more than the 4 to 6 ps that flat timing
          can lose inside a block (flat timing gave +7.3 ps
          at the top), and its setup at SS +12.7 ps (B:
          +12.2 ps).
A, B      Timing and power that rest on the SRAMs are          architecture plan,
          estimates, because the kit's SRAM models are         section 11
          abstract and typical only.
A, B      The top's timing view leaves out path exceptions     run H1
          that name ``-to`` or ``-through``, so its arcs
          may be tighter than the block.
A, B      A hash-decided flow idle for longer than the         architecture plan,
          filter's turn period is treated as new, and so may   section 4.1
          change port when it is learned; with aging off
          the filter turns as at the reset values.
B         Each slot's sweep path to ``ed_bind`` carries one    run Q17,
          more cell, the spare AO22 beside its ``evict_n``     runs/stepping_b.rst
          driver. B's bank view gives a minimum period of      section 8
          1,107.0 ps against A's 1,065.7 ps, 13 ps inside
          the 1.12 ns clock.
========  ===================================================  ======================
