..
   --------------------------------------------------------------------
   clock_tree.rst
   Clock trees of the partitions: skew bound, buffers, SRAM pins
   --------------------------------------------------------------------

=======================
Partition clock trees
=======================

Runs C1 to C4 built the first clock trees of ``flb_bank`` and ``flb_load``
from the placed databases of runs P12 and P13. The tree builder took the SRAM
clock pins off their own macro tree (they leave the clock net before the tree
is built and join the nearest leaf of the register tree after it), and the
timing was repaired once the constraints had been read again with the tree
built, so that the port budgets follow the mean clock arrival.

1 Skew bound
============

Without a bound, the builder and the repair after it spent skew on timing.
In C1 the bank's tree came out of the builder with 15.6 ps of skew, and after
repair its input-port registers were clocked at 195 ps against a reference
register at the mean arrival of 231 ps. Every one of the 484 failing
endpoints was a port path::

    EP 64 mt_sig[*] -> mt_data_q[*]$_DFF_P_/D
    EP 64 lk_sig[*] -> lk_sig_q[*]$_DFF_P_/D
    EP 64 cfg_seed[*] -> seed_q[*]$_DFF_P_/D
    worst slack max -62.4

The tree is now built with ``-max_skew 25`` (ps), which holds the port
registers within the 30 ps of the constraints' port-register allowance.

2 Clock buffers
===============

The bank's tree first had 736 RVT buffers in 7 to 8 levels and 366 to 380 ps
of insertion delay at the slow corner. The top balances its own registers
against that delay, and the 5% derates scale it on every path between the
levels. Two trials on copies of the same placed database:

==============================  ===================  =========  ========
Tree settings                   Insertion (ps)       Setup      Hold
==============================  ===================  =========  ========
``-max_skew 25``                366.6 to 380.3       +12.1 ps   +8.2 ps
``-max_slew 50``                366.2 to 380.4       +14.3 ps   +8.2 ps
``-max_slew 50``, LVT buffers   270.2 to 286.4       +23.4 ps   +8.0 ps
==============================  ===================  =========  ========

The tree is built with LVT buffers (``BUFx4f`` to ``BUFx12f``). The load
unit's tree came down from 184 to 194 ps to 152 to 160 ps.

3 Unchecked
===========

The figures are from the flow's placement estimates after the tree, not from
extracted parasitics. The skew that sign-off measures is in the sign-off
record of each level.
