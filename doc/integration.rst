==============================
Sealane-FLB integration notes
==============================

1 Block
-------

Sealane-FLB is delivered as one hard block, ``flb_top``, for each egress pipe of
the packet broker. It measures about 635 x 133 um, is routed on M1 to M7 with
its supply pins on the M7 straps, and contains 25 SRAM macros and about 111,000
placed cells. Two steppings are delivered. Stepping B differs from A only in
metal and via layers from V1 up, so both share one placement and one set of
pins. The behaviour at the ports and registers is given in the Sealane-FLB
interface specification.

2 Clocks and resets
-------------------

The chip provides the clocks and resets listed below.

==============  ==========================  ==================================
Pin             Provide                     Notes
==============  ==========================  ==================================
``clk``         892.86 MHz (1.12 ns)        100 MHz in scan shift
``ring_clk``    100 MHz (10 ns)             asynchronous to ``clk``
``rst_n``       active low, asynchronous    synchronized inside on ``clk``
``ring_rst_n``  active low, asynchronous    synchronized inside on
                                            ``ring_clk``
``ring_id``     static station number       change only in ring reset
``scan_en``     0 in functional operation   1 in scan shift
==============  ==========================  ==================================

Both resets are sampled by synchronizers of scan flops, which have no
asynchronous clear. The clocks must therefore run while a reset is low, and each
reset must be held low for at least one rising edge of its clock (4 edges are
recommended). The two resets may be released in either order. Each domain's
reset alone has a defined effect (interface specification, section 9), so the
chip may reset the ring of one pipe without stopping its traffic.

The timing views are referenced to the block's ``clk`` pin. The chip's clock tree
must balance that pin against the block's insertion delay from the Liberty view,
to keep the descriptor and decision budgets below valid at the chip's registers.

3 Port budgets
--------------

The block's constraints assume the budgets below at its pins. The chip's logic
outside each pin must fit in the input or output delay. Every port is registered
next to its pin inside the block, and the time left is used by that one path.

==================  =================  =============  ==============  ===============
Ports               Clock              Input delay    Output delay    Minimum delay
==================  =================  =============  ==============  ===============
``desc_*``          ``clk``            0.45 ns        0.45 ns         0
``dec_*``           ``clk``            0.50 ns        0.50 ns         0
``link_up``         ``clk``            0.56 ns                        0
``ring_*``          ``ring_clk``       4.0 ns         4.0 ns          0
``irq``             ``ring_clk``                      4.0 ns          0
``scan_*``          ``clk``, ring      40% of period  40% of period   0
==================  =================  =============  ==============  ===============

In scan shift every port has 40% of the 10 ns period. Every input is assumed to
be driven by a ``BUFx4_ASAP7_75t_R`` and every output to drive 10 fF. A chip
net that drives a larger load from an output, or reaches an input through a
weaker cell, must be buffered outside the block.

``link_up`` is synchronous to ``clk``. Link status from another clock domain
must be synchronized by the chip before it reaches the pins.

4 Programming after reset
-------------------------

After both resets the host programs the block over the ring in the order below.
A core-register access that gets RESP_NACK, or no response, is repeated.

1. Read ``CSTATUS`` until bit 0 (table initialized) is 1. The banks take 256
   ``clk`` cycles after the core reset is released.
2. Write 1 to ``STATUS[0]`` to clear the record of the core reset.
3. If seeds other than the reset values are wanted, write ``SEED_LO(b)``,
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

5 Pins
------

The pins stand on the sides below, facing the queue manager (north) and the
tool MACs (south).

========  ===============================================================
Side      Pins
========  ===============================================================
North     ``clk``, ``rst_n``, ``desc_*``, over the middle 150 um
South     ``dec_*``, ``link_up``, centred
West      ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_id``, ``irq``,
          ``scan_en``, ``scan_in``
East      ``ring_out_*``, ``scan_out``
========  ===============================================================

The ring enters west and leaves east, so the pipes can be chained in a row. The
five scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 3 hold
the core domain and chain 4 the ring domain.

6 Partition abstracts
---------------------

``flb_top`` contains four instances of ``flb_bank`` and one of ``flb_load``,
each hardened on M1 to M6. The chip sees only ``flb_top``. The partition
abstracts (LEF, Liberty and netlist of ``flb_bank`` and ``flb_load``) are
delivered with the block for flat timing and for the equivalence check of the
hierarchy, and are not placed by the chip. The block's top level uses M7, which
runs vertically, so chip routing may cross the block only on the layers above
M7.

7 Power
-------

The block has one supply pair on the M7 straps. The SRAM power that the grid is
designed for is listed below.

=====================  =====  ===========  ==========
Macro                  Count  Each         Total
=====================  =====  ===========  ==========
``fakeram_256x128``    16     4 mW         64 mW
``fakeram_256x64``     8      2.5 mW       20 mW
``fakeregfile_64x64``  1      1 mW         1 mW
=====================  =====  ===========  ==========

The SRAMs draw 85 mW in all. The logic's power comes from the workload run's
activity on the routed netlist and is an estimate while the SRAM models are the
kit's abstract ones. The static IR drop inside the block is held to 2% per rail
(0.8% in each partition, 1.2% in the top's grid) from the M7 pins, so the chip's
grid must deliver nominal supply at those pins within its own budget.

8 Hand-off views
----------------

The views below are delivered for each stepping, built from the block's own
checkout.

=============  ================================================================
View           Contents
=============  ================================================================
GDS            ``flb_top`` with the partitions and SRAMs merged, A and B
LEF            ``flb_top`` abstract with pins, blockages and M7 supply straps
Liberty        ``flb_top`` timing at SS (0.63 V, 100 C) and FF
Netlist        Verilog of ``flb_top`` and the partitions, scan chains stitched
SPEF           parasitics of the top and of each partition
SDC            constraints for the modes ``func`` and ``shift``
=============  ================================================================

Each view of stepping B replaces the one of A. The SDC holds the port budgets
of section 3 and no path exceptions across the ports. Figures that rest on the
abstract SRAM models are marked as estimates in the sign-off records.
