..
   --------------------------------------------------------------------
   bank_outline.rst
   Record: the bank did not fit its outline
   --------------------------------------------------------------------

==========================================
Record P2, P3: bank outline and bank size
==========================================

1 What was seen
===============

The first bank netlist (RTL c01ffc9 before its rework, 40,446 cells against
the plan's 19,000) was floorplanned in the plan's outline of about 144 x 95 um.
Global placement stopped at once::

    GPL-0301 Utilization 127.968 % exceeds 100%

A trial with the core raised to 148.5 um, set on the command line only (P3),
placed at 52.7% and reached -119.8 ps at SS, worst path ``u_rowbuf.tag[1]`` to
``ed_bind[112]``.

2 Cause
=======

The row buffer had two 640-bit eight-way selects (the lookup's and a shared
maintenance read port), the command queue held eight full commands with both
signatures, and the edge-5 select register drove 621 loads. The 12 um channel
limit fixes the bank's width at five SRAM columns and five channels, so no
extra area can come from the width.

3 Fix
=====

The bank's RTL was reworked (commit 7ec9c76): selects copied per slot, a
parity-ok bit per slot kept in the row buffer, a five-entry command queue, the
queue head's row match registered a cycle early. The bank's height was then
derived from the synthesized area for 52% utilization (``doc/floorplan.rst``,
section 2.2) and the top's outline follows from it.

The sizes before and after are listed below.

=====================  ==================  ==================  ==================  ==================
Figure                 P2 (c01ffc9 first)  P6 (7ec9c76)        P9 (7e29323)        P12 (b8bddc7)
=====================  ==================  ==================  ==================  ==================
SLOTS                  8                   8                   8                   7
Bank cells             40,446              21,682              22,424              20,100
Bank outline (um)      144 x 95            144.2 x 114.5       144.2 x 114.5       144.2 x 109.4
Utilization            128% (no fit)       51.9%               52.6%               51.9%
Top outline ratio      (plan 4.8:1)        4.17:1              4.17:1              4.33:1
=====================  ==================  ==================  ==================  ==================

4 Open
======

SLOTS was then set to 7 (b8bddc7), the setting nearest the bank's estimate that
keeps all six SRAMs (Sealane-FLB architecture plan, section 5.3), and the
floorplan was derived again: the bank is 109.35 um high. The top's outline is
4.33:1 against the requirement's "about 5:1", and the floorplan check fails it.
Closing it needs a bank of about 19,000 cells at a smaller register count,
which no run has reached.
