..
   --------------------------------------------------------------------
   all_miss.rst
   Record: tracker full under all-miss traffic
   --------------------------------------------------------------------

=======================================
Record: all-miss run and the row hold
=======================================

1 What was seen
===============

The testbench run ``all_miss`` offers new flows at the full rate of two in
three cycles to an empty table. Every flow must be learned (design review,
finding R5). It failed on the 20th descriptor::

    ERROR all_miss (start): t=907.760 ns cycle 810: tag 046c: not_learned expected learned
    BENCH FAIL

2 Cause
=======

A learned flow holds a tracker entry from edge 8 until its INSERT has been
applied. The entries lived 12 to 22 cycles against the 18 that 12 entries allow
at this rate. Two things made them long. The bank took up to 17 cycles to
apply a command, and the INSERT reached the bank about 10 cycles after the
lookup had read the row, by which time all-miss traffic had usually replaced
that row in the bank's eight-entry row buffer, so each insert waited for a
fill read and a write-back.

3 Fix
=====

The INSERT now leaves the top in the cycle the pick result arrives, and an
entry is freed one cycle after its reply (552f0f9). The bank applies one
command per cycle and replies three cycles after the command's input register
on a buffered row (7ec9c76). The hit merge now tells the chosen bank at edge 8
to hold the row that the lookup used, and the aging sweep's read yields once
to a waiting command (7e29323).

The run's figures before and after are listed below.

=========================  ===============  ===============
Figure                     Before           After
=========================  ===============  ===============
Result                     BENCH FAIL       BENCH PASS
Flows learned              19 of 20 seen    3,000 of 3,000
Tracker peak               12 of 12         9 of 12
cycles_per_descriptor      not reached      1.4998
latency_cycles             not reached      14
=========================  ===============  ===============

4 Not checked
=============

The tracker's one-cycle drain rests on the argument of rule 12 of the plan.
The protocol model was run with a drain of three cycles and does not show that
one cycle is safe.
