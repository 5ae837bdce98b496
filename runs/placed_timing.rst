..
   --------------------------------------------------------------------
   placed_timing.rst
   Record: placed timing of every level
   --------------------------------------------------------------------

===================================
Record P1, P4 to P14: placed timing
===================================

1 What was seen
===============

The target for the trial netlist is a worst setup slack of -56 ps or better
(5% of the period) at SS after placement, with scan flops, clock gates, OCV and
uncertainty in. The first placements missed it:

* P1, flb_load: -191.6 ps from the ``rst_n`` input (952 ps input delay) straight
  to the counters' reset, and -175.4 ps register to register on
  ``u_pick.a_quad_weight[31]``.
* P4, flb_bank: -58.3 ps. The bank's ``rst_n`` pin also drove logic directly,
  and register to register the worst was -22.8 ps on ``u_mq.read_ptr`` to
  ``ed_slot_data``.
* P5, flb_top: -31.4 ps on ``u_tctl.u_merge.same_prev`` to
  ``u_tctl.u_tracker.trk_row``, about 25 logic levels and two long-wire
  buffers of about 100 ps.

2 Fixes
=======

Each partition takes its reset into one register and fans it out from there
(b392f69, 7ec9c76). The table control's rebind check and tracker enables were
split from the allocation decision (552f0f9). The bank's command path and
selects were pipelined (7ec9c76). The flow repairs timing at placement with
both corners loaded.

3 Figures
=========

The worst setup slack at SS and hold slack at FF of each level are listed
below, before and after.

=========  ==========  =========  ==========  ===========================================
Level      Before      After      Hold (FF)   Worst path after
=========  ==========  =========  ==========  ===========================================
flb_load   -191.6 P1   +47.9 P13  +2.7        ``scan_in[2]`` to ``weights[507]``
flb_bank   -58.3 P4    +25.0 P12  +0.6        ``mt_data_q[47]`` to ``scan_out[0]``
flb_top    -31.4 P5    +26.9 P14  +1.9        ``u_ctrl.u_core_regs.cfg_seed[205]`` to ``u_tctl.u_insert.copy_row[4]``
=========  ==========  =========  ==========  ===========================================

In between, P11 (SLOTS 8, with the row hold) met the -56 ps target at the top
with 5 ps to spare; its worst path was the move search's bank-index hash of the
victim's signature (a 64-bit XOR fold mapped onto full adders). At SLOTS 7
(P12 to P14) every level meets timing with positive slack after placement. The
worst paths of the partitions run into or out of their scan ports, which have
the partition budget of 15% of the period. The bank's hold slack at FF is +0.6 ps, the smallest.

4 Not checked
=============

No level has a clock tree, so slacks use ideal clocks and the port-register
skew watch item of the design review is open. The top reads the partitions
through Liberty views written from their placed, unrouted databases, so its
figures are estimates. The SRAM views are typical-only, and their figures are
estimates too.
