..
   --------------------------------------------------------------------
   port_share.rst
   Partition port share after the clock tree
   --------------------------------------------------------------------

===============================
Partition port share: 15 to 25%
===============================

The partitions were first constrained with 15% of the period for the path
between each boundary pin and its own register (952 ps of input and output
delay), derived from a plain flop's clock-to-output. With the clock trees of
runs C1 to C5 built, the port paths were the only ones that failed.

1 Output ports
==============

In C3 the load unit's worst path ran from a scan flop to ``scan_out[1]``::

    147.9  clock network delay (propagated)
     91.3  weights[505]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    123.8  clock network delay (propagated), reference register
      7.6  clock reconvergence pessimism
    -12.8  slack (VIOLATED)

Every register of a partition is a scan flop, whose clock-to-output at SS is
72 to 91 ps against the 50 ps taken, and the derates act on the whole latency
of the port register and of the reference register at the mean arrival.

2 Input ports
=============

An input must also hold against a zero minimum input delay at the fast
corner. In C5, at 20% (896 ps), the bank's input ports met setup by 30.1 ps
at SS but missed hold at FF::

    182.5  clock network delay (propagated), reference register, early
    212.0  clock network delay (propagated), lk_sig_q[55], late
     -8.0  slack (VIOLATED)

Each further BUFx2 adds 12 ps at FF and takes 25 ps of setup at SS.

3 Fix and figures
=================

The share is 25% (840 ps in ``func``, 7500 ps in ``shift``), derived again in
the Sealane-FLB constraints, section 3. It is a split between the levels: the
top times the crossings through the partitions' views, and the flat timing
script through their netlists.

==========  ======================  ======================
Share       Bank, after routing     Load unit, after routing
==========  ======================  ======================
15%         -45.3 ps (C1)           -12.8 ps (C3)
20%         setup +8.5 ps, hold     setup +16.6 ps, hold
            -15.4 ps (C5)           +8.5 ps (C4, sign-off)
25%         setup +28.9 ps, hold    setup +42.7 ps, hold
            +8.0 ps (C6)            +9.6 ps (C6)
==========  ======================  ======================

The 25% figures are the flow's own, after global routing's repair, with
margins of 10 ps for setup and 8 ps for hold. The sign-off figures are in the
run table.
