..
   --------------------------------------------------------------------
   constraints.rst
   Timing constraints of every level and mode
   --------------------------------------------------------------------

=========================
Sealane-FLB constraints
=========================

1 Clocks and modes
==================

Sealane-FLB is timed in two modes, each with its own SDC file per level
(``constraints/LEVEL.MODE.sdc``). Times are in ps and capacitances in fF,
the units of the ASAP7 Liberty files. The clocks of each mode are listed
below.

=========  ===========  ==============  ===============  =====================
Clock      Levels       ``func`` (ps)   ``shift`` (ps)   Relation
=========  ===========  ==============  ===============  =====================
clk        all          1120            10000            core
ring_clk   top          10000           10000            asynchronous to clk
=========  ===========  ==============  ===============  =====================

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case
analysis. Every clock has 35 ps of setup and 8 ps of hold uncertainty.
Cells and nets are derated by 5% early and late. The SRAMs
(fakeram_256x128, fakeram_256x64 and fakeregfile_64x64) have a typical view
only, so their cells are derated by 10% each way.

Every input is driven by BUFx4_ASAP7_75t_R and every output is loaded with
10 fF. Port delays count from the mean clock arrival at the registers,
which the sign-off procedure ``at_mean_arrival`` gives once the clock tree is
built. Minimum port delays are 0 throughout.

2 Top-level ports
=================

The top's port budgets are the specification's. They are listed below for
``func``. In ``shift`` every port has 40% of the 10 ns period (4000 ps)
against its own clock.

=============================================  =========  ==========  ===========
Ports                                          Clock      Input (ps)  Output (ps)
=============================================  =========  ==========  ===========
desc_valid, desc_data, desc_ready              clk        450         450
dec_ready, dec_valid, dec_data                 clk        500         500
link_up                                        clk        560
ring_rst_n, ring_in_valid, ring_in_data,       ring_clk   4000        4000
ring_id, ring_out_valid, ring_out_data, irq
scan_en, scan_in[3:0], scan_out[3:0]           clk        448         448
scan_in[4], scan_out[4]                        ring_clk   4000        4000
rst_n                                          clk        bounded     see section 4
=============================================  =========  ==========  ===========

3 Partition ports
=================

Every port of flb_bank and flb_load is registered on both sides of the
boundary. The longest crossing, between an outer bank's pins and the table
control in the middle of the south strip, is about 360 um of routing between
those two registers and takes a full cycle. The partition therefore keeps only the short path between its
pin and its own register, and the rest of the period is given to the top.

Each level's own timing subtracts the setup uncertainty and the skew of its
port registers from the mean clock arrival, so both belong to the
partition's share. The share is derived below for the slow corner from the
bank's and the load unit's clock-tree and routed databases. Every register
of a partition is a scan flop (SDFHx1). The port budgets are timed against a
reference register at the mean arrival, and the 5% derates apply to the
whole latency of both that register and the port register with no
reconvergence credit between them. At the bank's 360 ps of latency at SS
this costs 36 ps on every port path. An input must also be held against a
zero minimum input delay at the fast corner, where the same variation, the
hold uncertainty and the hold time need about 42 ps of delay, which takes
about 90 ps at SS.

=====================================================  ============  =============
Inside the partition                                   Input (ps)    Output (ps)
=====================================================  ============  =============
Register clock-to-output (SDFHx1, SS)                                85
Port buffer or output inverter at 10 fF, repaired      30            30
Setup of the input register                            28
Hold padding at the input register                     90
5% late derate on the above                            7             6
Clock variation against the reference register         36            36
Setup uncertainty                                      35            35
Skew of a port register from the mean arrival          30            30
Margin for wire and repair                             24            58
**Partition share**                                    **280**       **280**
=====================================================  ============  =============

The share is 280 ps of the 1120 ps period, which is 25%, so each boundary
port has an input or output delay of 75% of the period: 840 ps in ``func``
and 7500 ps in ``shift``. The same share holds in ``shift`` because the
scan chains cross the boundary in the same way.

The share was first set at 15%, with 50 ps for the clock-to-output of a
plain flop and no clock variation. With the clock tree built, the load
unit's output ports missed by up to 13 ps and the bank's input ports, behind
four hold buffers, by 45 ps. At 20% the bank's input ports met setup by
30 ps at SS but still missed hold at FF by 8 ps (``lk_sig_q[55]``), and
each further hold buffer took 25 ps of setup at SS.

The top is left the remainder of the cycle for the crossing itself, as shown
below.

=====================================================  ===========
Top side of a 360 um crossing                           Time (ps)
=====================================================  ===========
Period                                                  1120
Setup uncertainty                                       -35
Partition share                                         -280
**Left to the top**                                     **805**
Clock-to-output or setup of the top's register          85
360 um of buffered M4 and M5 wire (estimate)           360
Slack left on the longest crossing                      360
=====================================================  ===========

These budgets are held by the ``[[timing.port]]`` entries of each
partition's sign-off configuration. A partition input that fans out
widely, such as ``rst_n`` to every register, must be registered at the pin
to stay within the share.

4 Exceptions
============

Every exception has its reason in a comment above it in the SDC file. They
are listed below. No path is made false for setup, and no clock group is
set.

=====================================  =======  ===========================================
Exception                              Modes    Reason
=====================================  =======  ===========================================
``set_case_analysis`` on scan_en       both     Selects the functional or the shift path.
``set_max_delay 1120`` from rst_n      both     The pin is asynchronous and enters a
                                                two-flop synchronizer. A zero input
                                                delay gives the bound its start.
``set_false_path -hold`` from rst_n    both     Hold is not defined for that input.
``set_max_delay 1120`` between clk     both     Crossings pass synchronizers, Gray pointers
and ring_clk, each way                          or data held behind a synchronized
                                                handshake, so their bits must arrive within
                                                one core period.
``set_false_path -hold`` between clk   both     Hold is not defined between unrelated
and ring_clk, each way                          clocks. The bound above stays.
=====================================  =======  ===========================================

The bounds use ``-ignore_clock_latency``, so they hold for the data path
alone whatever the two trees insert.

5 Timing views
==============

Every SDC file leaves out its driving cells when the Tcl variable
``timing_views`` is 1. It is set only while the timing views of a level
are written (the partitions' views for the top, and the top's own for the
hand-off), because the abstract would otherwise count the driver into
every arc.
