=========================
Sealane-FLB design review
=========================

1 Findings
----------

The architecture plan was reviewed against the requirements, and the reviewed
plan was then reviewed again. Every fault
reported with a failing case is listed below with its fix and the item that
covers it. R1 to R10 are the findings of the first review and C1 to C5 the cases
of the second. F1 to F5 are the findings of a review of the redrawn floorplan
(the bank's SRAM row with one logic region, and the top at about 5:1), made by
reading the plan, the floorplan document, the flow settings and a placement
picture against the requirements. Section and rule numbers refer to the current Sealane-FLB
architecture plan and interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A record written while the host's last read and acknowledge cross the
       domains left the log non-empty with the interrupt disarmed, so the log
       filled and dropped records with no interrupt.
     - high
     - ``irq`` is a level, high while enabled and the log holds a record
       (interface, section 8.2).
     - testbench run ``ring_log``
   * - R2
     - A lookup compared the stale SRAM row while a move had rewritten the slot
       in the row buffer, and returned the new flow's port for the moved flow.
     - high
     - Row-buffer tags compared at edge 4, buffered row selected before the
       compares at edge 5, writes at edges 4 and 5 forwarded (plan, rule 2).
     - testbench run ``table_race``, both table-protocol models
   * - R3
     - A move and a new flow chose the same free slot, and the moved flow was
       lost from both banks. A rebind queued for a slot was applied after a move
       had put another flow there.
     - high
     - Moves take a tracker entry under the victim's signature, destinations are
       reserved, and every write checks the slot's signature (rules 3, 11, 13).
     - testbench runs ``table_race`` and ``table_full``, message model
   * - R4
     - With the table full, each descriptor of an unlearned flow took a new
       least-loaded pick, so the flow was spread over all 16 ports.
     - high
     - Misses that cannot be learned are decided by the rendezvous hash of
       their signature (rule 9).
     - testbench run ``table_full``
   * - R5
     - After reset every insert went to bank 0, and the 12-entry tracker filled
       about 26 cycles into a burst of new flows.
     - high
     - Inserts go to the bank with the fewest outstanding commands, and entries
       are freed 1 cycle after their reply (rules 7 and 12).
     - testbench run ``all_miss`` (peak occupancy, flows not learned)
   * - R6
     - A move's outcome is known only after the decision leaves, so a flag
       saying learned or dropped would be a guess.
     - medium
     - Flags report only what is known at the hit merge, the outcome goes to
       the log and counters, one move search at a time (interface, section 4).
     - testbench run ``table_full``
   * - R7
     - A core reset of a few cycles was missed by the ring side, which then read
       stale records, and restored settings went unnoticed.
     - medium
     - Log cleared by a handshake on either reset, sticky core-reset bit raises
       ``irq``, ``desc_ready`` waits for RUN (plan, section 7).
     - testbench runs ``core_reset`` and ``ring_reset``
   * - R8
     - The disable term of the rebind select was ORed after the pick, entry and
       load update had been taken, so stepping B could not remove it by a rewire.
     - medium
     - One named OR in the hit merge is the only source of the rebind select,
       and the eviction term is active-low for one NOR2 per slot (plan,
       section 12).
     - the stepping-B trial on a routed database, open until then
   * - R9
     - The spare group named a 2:1 multiplexer, which ASAP7 does not have, so the
       group could not be built and its area was wrong.
     - medium
     - The group uses an AO22 with an inverted select as the multiplexer, about
       1.44 um2 (plan, section 10).
     - floorplan checks: spare area share and 30 um distance
   * - R10
     - The centre column left a 75 um channel between ``u_bank1`` and
       ``u_bank2`` and held the top's logic at 64% to 77%.
     - high
     - ``u_load`` fills the column, the top's logic moves to two 19 um strips,
       outline about 635 x 133 um (plan, section 6).
     - floorplan checks: channel widths and outline
   * - C1
     - A flow first decided by the hash took a new pick, and so another port,
       when it was learned later.
     - high
     - A filter of hash-decided flows. A miss that matches it is learned with
       the rendezvous port (rule 6). The first 16-entry filter lost flows
       beyond its capacity, and the aged filter of signature bits (plan,
       section 4.1) now stands: it holds every hash-decided flow for as long
       as the table would hold its binding.
     - testbench runs ``table_race`` (phase C1 aging) and ``hash_pinned``,
       message model
   * - C2
     - A hit on a down port with the tracker full was covered by no rule, and
       repeated rebinds of one flow could disagree.
     - high
     - Every rebind takes the rendezvous port over the up ports, and is written
       only when an entry is free (rules 4 and 5).
     - testbench run ``port_down``, message model
   * - C3
     - The group was not part of the key, so a hit could return a port of
       another group.
     - high
     - ``group[1:0]`` is in the folded key (interface, section 10.1).
     - testbench run ``table_race``
   * - C4
     - A move could copy back the old port of a flow whose rebind was pending.
     - high
     - A flow with a tracker entry is never moved and never rebound by a write,
       and its decisions use the hash (rules 4 and 13).
     - message model (property P5); the testbench cannot make a victim hold
       a tracker entry at the moment it is read from the ports alone
   * - C5
     - Ring accesses to core registers had no defined behaviour during a core
       reset.
     - medium
     - Such frames get RESP_NACK, and an access open when the core reset starts
       ends with RESP_NACK (interface, section 9.1).
     - testbench runs ``ring_log`` and ``core_reset``
   * - F1
     - The utilization band of 52% +-2 is held both at global placement (in
       CI) and on the routed bank. At the S11 growth of 9.1% from placement to
       routing, no core meets both ends, and a first core of 3,092 sites
       placed at 48.9%.
     - high
     - The core was set at 3,048 sites, where placement gives 50.1% and
       routing 53.9%. The hold margin of 12 ps, which adds hold buffers, was
       kept, because the bank's worst hold at FF is +2.6 ps on input ports
       with it. Both figures lie within 0.2 points of the band's ends and
       repeat exactly at a fixed thread count.
     - floorplan check on the placed bank in CI, routed targets in
       ``make signoff`` (runs P15, C7)
   * - F2
     - The top was not derived again from the new partition row, so the
       macro placement of the top stopped (the row needs 736.2 um) and the
       strips' fences stayed at the old absolute positions.
     - high
     - Top at 737.532 x 153.36 um (4.81:1, 113,108 um2), north fence over the
       whole strip, table control re-centred (Sealane-FLB floorplan,
       section 4).
     - runs P17 and G16 to G18, outline check
   * - F3
     - Every wire of the row bus from SRAM columns 1 to 4 to the logic region
       crosses column 0 on M6 or in the two thin bands. M6 alone over the
       column is about 109% used after straps and the router's reserve.
     - medium
     - Not changed. Global routing left 547 tracks of overflow, all on edges
       with free tracks nearby, and detailed routing finished with no
       violation. Keeping each SRAM's row-buffer slice in its own channel was
       not tried.
     - runs C7 and Q7, the routing check of the sign-off runs
   * - F4
     - The plan, the floorplan document, the constraints and the integration
       notes still gave the five columns, the 144 um bank, the old outline
       and a 300 um longest crossing.
     - medium
     - Plan sections 2, 6, 14 and 15, the floorplan document, the constraints
       (a 360 um crossing) and the integration notes brought to the new
       layouts.
     - reading the documents against the settings
   * - F5
     - An SRAM row pushed against the west core edge, with its pins on the
       edge and all logic east of the row, passed every rule of the
       floorplan check.
     - low
     - A pin side that opens onto the core edge must face a logic region at
       least ``FLB_MACRO_CHANNEL`` wide.
     - floorplan check, bad input ``bank_flush_west.def``

2 Watch items
-------------

Two points were not faults but are checked at the first placement:

* A row buffer eight rows deep puts each 256x128 channel at about 63% local
  density, and the channel cannot grow. The floorplan checks report it.
* The decision output registers sit behind the deepest part of the top's clock
  tree. Their skew is checked against the 0.50 ns output budget.

3 State of the covering items
-----------------------------

The state of each covering item is listed below.

===================================  ===========================================
Item                                 State
===================================  ===========================================
Testbench runs                       twelve runs, all passing on stepping A
                                     (run R5), and stepping B's twelve on
                                     B's RTL (runs R6, R7)
Message model                        full search, no error in 49,030,440
                                     states; ``make model`` passes
Pipeline model                       passes, exhaustive at its size
Floorplan checks                     channels 11.90 um between SRAMs, one
                                     33.37 um logic region, outline 4.81:1,
                                     spare share 1.62% to 1.84% within
                                     19.0 um: pass (release run, R3 to R5)
Stepping B                           bank and top signed off with the
                                     release bars (R6, R7); the ECO on the
                                     routed A databases rewires spares only,
                                     the eviction term through one AO22 a
                                     slot rather than the NOR2 first
                                     planned (plan, section 12)
===================================  ===========================================

R10's channel fix holds, and its outline is met on the redrawn floorplan
(4.81:1, F2). Every finding's covering item has run and passed, R8's by the
stepping-B runs R6 and R7.
