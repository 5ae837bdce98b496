=====================
Sealane-FLB testbench
=====================

1 Design
--------

The testbench ``flb_tb`` (tb/flb_tb.sv) places flb_top once, as ``dut``, with
no parameter override and no reference into its hierarchy. Only the event log
skew model of section 4.1, a file of its own, is bound inside the design. The
bench drives the descriptor and link-status pins and the ring on their own
clocks, checks every decision against a reference model (tb/flb_ref_pkg.sv),
and ends with ``BENCH PASS`` only when every check of the run has held. The
first mismatch prints one ``ERROR`` line, which names the run, the phase, the
time, the cycle, the descriptor's tag and signature and the expected value,
followed by ``BENCH FAIL``.

The reference model is written from the interface specification alone. It
computes the key fold, the signature and base hashes, the bank index hash and
the rendezvous port from their published formulas, and keeps a
transaction-level model of the flow bindings, the hash-decided filter, the port
state (link_up and ENABLE) and the 64 load counters. The simulator macro models
in tb/models/ stand for the SRAMs.

The core clock period is taken from ``+period_ns`` (1.12 ns by default). The
ring clock has a period of 10 ns and starts 3.3 ns late, so that its edges
never line up with the core clock. Inputs are driven on the falling edge of
their clock and outputs are sampled on the rising edge. A watchdog ends a run
that has not finished after 4 ms of simulated time.

Both testbench files carry a ``timescale 1ns/1ps`` directive, and the RTL has
no delays, so a build without a timescale option of the simulator gives the
same runs.

2 Stimulus and figures
----------------------

Descriptors come from a source queue that offers the head at a set rate and
holds it until it is accepted. The decision sink raises ``dec_ready`` at a set
rate. Flows are drawn from a seeded generator of the package, so a seed gives
the same flows in every simulator. Each descriptor is sent in a random
direction, with random bits in the ignored upper IPv4 address bits and in the
reserved field, so that a fold error shows as a lost binding. The bench
programs the block over the ring as a station master: it waits for CSTATUS[0],
writes its settings and sets CTRL.RUN.

Every run prints the figures listed below.

====================================  ================================================================
Figure                                Meaning
====================================  ================================================================
``FIGURE latency_cycles N``           largest count of cycles from accept to the first cycle in which
                                      the decision is offered, over the quiet descriptors (below)
``FIGURE cycles_per_descriptor X``    (last accept - first accept) / (accepted - 1) over a window in
                                      which the source always offers (workload, all_miss, mixed,
                                      all_hit)
``FIGURE cycles N``                   simulated core cycles of the run
``FIGURE tracker_peak N``             largest CSTATUS[5:2] read while all_miss runs
``FIGURE learned`` and others         CNT_* registers read at the end of all_miss, table_full and
                                      table_race
====================================  ================================================================

A stall is a cycle in which ``dec_valid`` is high and ``dec_ready`` is low. A
descriptor is quiet when no stall occurred in the 40 cycles up to and
including its accept, and none occurs from its accept to the cycle before its
decision is first offered. Only a quiet decision can be held to the 15-cycle
limit, because an earlier stall can leave decisions queued ahead of it. Every
run must measure at least one quiet decision. With an always-ready sink every
decision is quiet, and the backpressure run has ready phases of 200
descriptors after each stalling phase.

3 Checks on every decision
--------------------------

The checks below hold in every run and do not depend on internal timing.

- Decisions leave in descriptor order with the descriptor's tag, bits 31:28
  are 0, exactly one kind flag is set, and rebound appears only with hit.
- A decision that is offered and not taken stays offered, unchanged.
- The port lies in the descriptor's group, and it was up and enabled when the
  descriptor was decided.
- no_port is set exactly when the group has no up port, and its port is 0.
- A hit returns a port that the flow was bound to. A hit on a flow never
  decided since the last core reset fails.
- A rebound comes from a port that was down or disabled, and goes to exactly
  the rendezvous port over the up ports of the group.
- learn_pending, not_learned and a learned decision of a flow that the filter
  holds give exactly the rendezvous port (section 7).
- A flow that the filter holds is never learn_pending, because the filter rule
  comes before the move search.
- A flow that was learned is never learned again and never decided by the hash
  (aging is kept out of reach, except in the aging phases of all_miss, the
  last phase of table_race and the paired refreshes of core_reset).
- A learned flow that the filter cannot match gets a least-loaded port within
  the tolerance of section 5.
- A decision whose port the bench can predict carries exactly that port: the
  least-loaded port when nothing else is in flight, the rendezvous port for
  learn_pending, not_learned and rebound, and the earlier port of the flow for
  a hit.
- The latency of a quiet decision is at most 15 cycles.
- ``desc_ready`` and ``dec_valid`` stay low from 5 cycles after ``rst_n`` is
  sampled low until the bench sends the write that sets RUN.
- ``desc_ready`` is low after the response of a write that clears RUN, after
  accepts at both of the two previous edges, and while 24 or more decisions are
  owed.
- ``ring_out_valid`` and ``irq`` stay low from 5 ring cycles after
  ``ring_rst_n`` is asserted until it is released, and no frame sent in that
  time is ever answered. ``irq`` is low while IRQ_EN is clear.
- Every response has op RESP_OK or RESP_NACK, a write answered RESP_OK echoes
  its data, frames for other stations leave unchanged and in order from the
  ring edge after they were sampled, ring-side registers answer after one
  fixed number of ring cycles, and no response arrives unasked.
- In the four-state simulator, ``desc_ready``, ``dec_valid``,
  ``ring_out_valid`` and ``irq`` are never unknown once reset has acted.

At the end of every run the bench waits until ``CSTATUS`` reads exactly 1
(table initialized, no move search, no tracker entry) and compares the
counters with the model since the last core reset, as listed below.

======================================  ======================================================
Counter                                 Expected
======================================  ======================================================
``CNT_DESC``                            decisions taken
``CNT_NOT_LEARNED``                     not_learned decisions whose flow the filter cannot match,
                                        plus at most those that it may match but need not hold
``CNT_LEARNED``                         learned decisions plus ``CNT_MOVE_OK``
``CNT_MOVE_OK`` plus ``CNT_MOVE_FAIL``  learn_pending decisions
``CNT_FAILOVER``                        at most the rebound decisions
``CNT_PARITY``                          0
``CNT_AGED``                            0, except in all_miss, table_race, core_reset and
                                        filter_turn
======================================  ======================================================

While the log has been cleared by no reset, ``STATUS[10:4]`` plus
``CNT_LOG_DROP`` plus the records read must equal the records made (LEARN,
NOT_LEARNED, MOVE_FAIL, FAILOVER and AGE), and ``STATUS`` must have its
unused bits 0 and bit 1 set exactly when the log holds a record. Every LOAD is
read back exactly while DECAY is 0.

A port state change is allowed for between 2 and 10 cycles after the accept
of a descriptor, the reach from the pins to edge 8. An ENABLE write is in
doubt from the cycle in which its request is sent to the cycle in which its
response returns. A decision passes if it agrees with any port state that may
have been in force in that window.

After a rebound the earlier port is still accepted for a hit once it is up
again, because a rebound decided from a tracker entry, or with no free entry,
writes no binding.

4 Runs
------

The runs are chosen by ``+test=NAME`` and optionally ``+seed=N``. With
``+then=NAME`` the same simulation goes on with a second run once the first
has ended with every check held, its end checks included. The core is reset
between the two runs (40 cycles of ``rst_n``), because a run may write the
bank seeds, which the interface allows only on an empty table, and every run
plans its rows from an empty table. The ring side is not reset. The bench
forgets the flows and placements of the first run, clears ``STATUS[0]`` and
checks that the log is empty, so the log count of section 3 is exact for the
second run too. Counters, loads and the log are checked at the end of each
run, and latency, throughput and cycle figures are printed once, over both.
The design file lists ``+test=table_full +then=hash_pinned`` as one entry,
because the sign-off command allows twelve entries. table_full is the
natural host, since both runs fill rows under equal bank seeds and check the
filter from the ports.

With the default seed the twelve runs simulate 407,236 core cycles in all, of
which table_full and hash_pinned take 57,232, mixed 58,089, all_miss 36,250
with its aging phases, and all_hit 25,044. The lone AGE records of all_miss
and the near misses of hash_pinned take 4,759 of the total, and the deep
tracker phase of table_full 24,143. The heavy loads of mixed take 29,143,
most of them in 8,833 full-length hits, because a hit adds at most 16,383 x
255 to a counter and every counter must pass 2^29. The sweep chase of all_hit
takes 13,527. On the RTL with the 16-entry filter, table_full and hash_pinned
both stop at the filter checks of section 7. In the top's bench check of the
sign-off command at four jobs on a machine shared with layout runs, the runs'
own Verilator wall times added up to 33.8 s (build excluded), of which
core_reset and table_full with hash_pinned took 5.0 s each. The simulator's
time goes mostly into the banks on every core cycle, so the cycle count is the
figure to keep down. The near-miss draws add about 0.3 s of their own. The longest
run is core_reset (60,348 cycles, of which the paired refreshes take about
15,000). The directed runs spend most of their cycles waiting for register
accesses over the ring, which is why the fill phases read the log while they
learn.

=============  ==============================================================  ==========
Run            Stimulus and run-specific checks                                Covers
=============  ==============================================================  ==========
workload       200 flows learned, then 4,000 descriptors with 20% new flows    R5
               at full rate, DECAY at its reset value of 4
all_miss       the aging window of section 6 at AGE_PERIOD = 16 and 8 on the   R5, R6
               empty table, then one lone flow in each bank at AGE_LIMIT = 1
               (section 6); then 3,000 new flows at full rate, each must be
               learned on first sight; CSTATUS polled for the tracker peak;
               CNT_DESC, CNT_LEARNED, CNT_NOT_LEARNED, records held (64) and
               CNT_LOG_DROP compared with the model; every LOAD read back;
               then AGE_LIMIT = 1 and AGE_PERIOD = 1 for 3,272 cycles, after
               which CNT_AGED must equal the flows learned
mixed          random WEIGHT per port, 300 flows learned, 3,000 descriptors    R5
               with 30% new flows at full rate; every LOAD read back
               exactly, then DECAY = 3 and the decayed counters checked,
               then DECAY = 1 for 2,560 cycles (40 decay steps), after which
               every LOAD must read 1 if the model's sum is non-zero and 0
               otherwise; then heavy loads at DECAY = 0, with WEIGHT(p) =
               240 + (p mod 16) written and read back, one flow learned on
               each port, full-length hits until every counter has taken a
               hit above 0x2100_0000, and 48 rounds of one pick in each
               group, each on the exact least-loaded port (at least one
               within 2^18 of the next port); every LOAD read back
all_hit        256 flows learned, then 3,000 descriptors that must all hit;    R5
               then the sweep chase (below)
backpressure   source at 80%, sink at 60%, 10% and 85%, each phase followed
               by 200 descriptors into a ready sink; the sink stopped until
               ``desc_ready`` falls; RUN cleared under traffic
port_down      C2 (below); 400 flows; links down, ports disabled over the      R8, C2, C4
               ring, a whole group down (no_port), links changing under
               full-rate traffic, all restored
table_full     all four bank seeds set equal so that a flow has one row        R4, R6, C1
               index in every bank; two rows filled with 28 flows each; 40
               flows beyond them, each sent once CSTATUS[1] is clear and
               flagged learn_pending on its rendezvous port, then two at once
               (learn_pending, not_learned), then the last 16 hash-decided
               flows again, oldest first, with no search running (each
               not_learned); all revisited four times; then the deep tracker
               (below); CNT_MOVE_OK 0 and CNT_MOVE_FAIL one per
               learn_pending
core_reset     core resets of 1, 3 and 600 cycles in mid-traffic; a core       R7, C5
               access during the long one must be RESP_NACK, STATUS[2] set;
               in the first cycle after each reset a descriptor is offered,
               dec_ready toggles, a link changes and a core register is read
               (RESP_NACK, or RESP_OK with its reset value); reset values,
               CORE_RESET_SEEN, irq and an empty log checked afterwards; then
               one more reset, queue moves and paired refreshes (below) on
               the empty table
ring_reset     ring resets of 1 and 30 ring cycles while full-rate traffic     R7
               goes on; frames sent during the reset never answered; an
               access in the first ring cycle after it is either ignored or
               answered correctly; IRQ_EN and STATUS back to reset, RUN kept
ring_log       reset value of every register, RW read-back, unmapped           R1, R7, C5
               addresses, W1C, frames for other stations, RESP_NACK for a
               request behind an open core access, READs of AGE_LIMIT and
               RSEED with a non-zero data field (reset value returned and
               kept), LEARN records (type, signature, port, row of the named
               bank), log full with CNT_LOG_DROP, a new record in each of the
               cycles around the host's last LOG_HI read (irq high again,
               nothing dropped), a core reset at 0 to 27 ns into an open core
               access; then the log skew resets and the open reads
               (section 4.1)
hash_pinned    equal bank seeds, three rows filled with 28 flows each; 64      R6, C1
               more flows of those rows, each decided by the hash on its
               rendezvous port; then the near misses of section 7; then
               AGE_LIMIT = 2 and AGE_PERIOD = 8, and the 64 flows sent every
               600 cycles while the idle fillers age out, each decision on
               the flow's rendezvous port, until every one is learned (within
               18 rounds); then two rounds of hits on the same port
table_race     C3 (one five-tuple in two groups), two inserts on one row with  R2, R3, C1,
               two free slots and with one, lookups 0 to 19 cycles around an   C3
               insert and a refresh of their own row, lookups and a link
               going down during move searches on a full row, and a
               hash-decided flow learned on its rendezvous port once a slot
               of its row ages out (AGE_LIMIT = 3, AGE_PERIOD = 1)
table_move     three successful move searches with default seeds, each raced   R3, R6
               by counterexample 1, the victim stream (section 4.1), then
               counterexamples 3 and 4 (below)
filter_turn    AGE_LIMIT = 2, equal bank seeds, four rows filled with 28       R4, R6
               flows each; 64 flows of those rows decided by the hash; every
               8,000 cycles the fillers of two rows hit and 32 of the 64
               flows sent again, while the fillers of the other two rows age
               out; 8 idle flows sent in the first period, 24 after the
               second turn; ends one round after the third turn (section 7)
=============  ==============================================================  ==========

filter_turn is not an entry of the design file, because it must pass the
filter's first turn, 1,654,784 cycles after the core reset (section 7). It
simulates 1,768,919 core cycles with the default seed, against the 30 s that
the sign-off command allows an entry. ``make filter-turn`` runs it through
the tools' script, which builds the bench in the simulator's two-state mode
from the design file's sources and starts every variable at all ones. The
script passes only on ``BENCH PASS`` with exit status 0, and took 97 to
109 s (94 to 106 s of simulation) on a shared machine. ``make filter-turn-b``
runs it on stepping B's patched copy with ``+stepping=b``. Both are among
the project's own checks of ``make signoff``, and A's run is a step of CI.

At DECAY = 1 a counter of value L becomes L - (L >> 1), which takes any 32-bit
value above 0 to 1 within 32 decay steps and then holds it, so the final check
of mixed does not depend on the decay phase.

The bench learns where a flow was placed from its LEARN record. Flows are
learned in batches, 24 to 27 cycles apart, so that each pick is
exact and each insert sees the one before it. The records of a batch are read
while it is still being learned, and one ``STATUS`` read covers all the
records that it counts. The record must name the flow's decided port, the row
that the index hash gives for the named bank, and the lowest slot that the
bench knows to be free. A COPY is not logged, so the bench places a moved flow
in the first later bank whose row has room. The bench takes SLOTS as 8.

In port_down the batch is sent in shuffled order, so that a rotating bank
pointer cannot fall into step with the banks aimed at. The rows of table_move
are filled the other way round. Inserts were seen to take the banks in turn,
from the bank after that of the last LEARN record, and to skip a bank whose
row is full. Each filler of table_move is therefore aimed at the bank expected
next, and a spacer (a flow whose row no case needs) takes a turn of a bank
that needs no flow. The bench does not check this order. A wrong guess costs
one flow, because every batch is planned again from the records, and a fill
that takes more than 40 batches fails the run.

The directed cases are built as follows.

============================  ===================================================
Case                          Construction and checks
============================  ===================================================
Move search                   Flows whose row in one bank is a row of a new flow
                              N are learned until all four rows of N are full.
                              The victim of attempt 0 (bank 0, slot
                              ``sig[2:0]``) has room in two later banks. N must
                              be learn_pending on its rendezvous port R, a second
                              descriptor of N a hit on R, the LEARN record must
                              name bank 0, N's row and the victim's slot, and
                              afterwards every flow, the victim and N hit on
                              their ports. ``CNT_MOVE_OK`` is 1.
Counterexample 1              The victim's destination row is left with one free
                              slot, and a contender is made whose rows in the
                              other three banks are full. It is sent behind N
                              with six new flows of the same row, 0 to 3, 4 to 7
                              and 8 to 11 cycles (by seed) in the three searches.
                              If the contender is learned it must be in that
                              row, if it is not learned it must have a
                              NOT_LEARNED record, and every flow keeps its port.
                              The run prints which way each race went.
C2                            Up to 32 flows of group 3 learned in one bank on
                              ports 48 to 59, which then go down, are hit twice
                              at full rate with AGE_PERIOD = 1, so that the
                              bank's rebinds queue and the tracker fills. New
                              flows between them show whether an entry was free.
                              Every decision of these flows must be on the
                              rendezvous port, each flow must get exactly one
                              FAILOVER record (its slot, new and old port) once
                              it is hit with an entry free, and
                              ``CNT_FAILOVER`` must equal the flow count.
Counterexample 3              Two descriptors of one new flow 0 to 39 cycles
                              apart. The first is learned on the least-loaded
                              port and the second must be a hit on that port.
Counterexample 4              The link of a decided port drops at edge 7 to 15
                              of the descriptor, for a new flow (learned) and
                              for a bound flow (hit). From edge 9 on the
                              decision must keep its port and kind. Edges 7 and
                              8 may still reach the hit merge and are held only
                              to the model.
Queue moves                   Seven move searches with the sweep off
                              (AGE_PERIOD = 0), each on a target whose four rows
                              are filled first. Five go through bank 0, and
                              spacer inserts set the count of commands sent to
                              that bank so that their REPLACEs take the five
                              places of its command queue. Two go through bank
                              1, after the rows of the first attempt's flow in
                              the later banks are filled too. The bank 0
                              targets have at least 44 ones in their signature
                              and the bank 1 targets at most 20. Each target
                              must be learn_pending on its rendezvous port,
                              its LEARN record must name the attempt's bank,
                              row and slot, CNT_MOVE_OK must count it, and
                              afterwards every flow hits on its port.
Sweep chase                   One flow for each bank 0 row is learned. With
                              AGE_LIMIT = 0 and AGE_PERIOD = 1 the 256 flows
                              are then sent in row order, four times over, each
                              row once more right after the next one, at random
                              gaps of 2 to 6 cycles. The stream drifts against
                              the sweep, so now and then it reads a row into the
                              row buffer a few rows ahead of the sweep, which
                              must then use the buffered row and not read it in
                              a second time. Every descriptor of the stream must
                              hit, and 16 new flows after it must be learned
                              and their tracker entries must clear (CSTATUS
                              idle).
Paired refreshes              Two flows of one bank 0 row are hit back to back
                              every 1.5 sweeps at AGE_PERIOD = 6 and
                              AGE_LIMIT = 3, five times. Each hit then finds
                              the sweep has passed since the last refresh, so
                              each pair queues two refreshes, and neither flow
                              may age out. Every other flow of the table does.
                              The queue moves and the pair are learned unpinned,
                              so that stepping B ages them as A does.
Deep tracker                  At the end of table_full, with AGE_PERIOD = 1,
                              the flows of one bank other than bank 0 (from
                              the LEARN records of the fill flows and of 48
                              more flows of group 1, about 26 in all) are hit
                              in 32 rounds of three waves. Each round starts
                              with an idle tracker and a flow of a full row,
                              which starts a move search. Each wave takes down
                              ports 16 to 23 or 24 to 31 in turn, so that these
                              flows are rebound again, and sends them back to
                              back, the first after 0 to 12 idle cycles. From
                              the eleventh on, a new flow of any group follows
                              every second one, eight more end the wave, and
                              every third new flow is followed by one of the
                              six before it. At least one new flow must be
                              refused an entry (not_learned with room in its
                              rows, so all 12 entries were in use), and at
                              least one move search must start. The decisions
                              are held to the rules of section 3, CSTATUS must
                              then read 1, and every flow of the phase is sent
                              once more, each learned one to hit on its port.
============================  ===================================================

The four-state check is run by the tools' reset script on ring_reset with
``+short``, which cuts the traffic of each run. A flop that is never reset
(tests/cases/xcheck_bad) makes it fail. On the frozen RTL it failed too: the
tracker's bank field (``trk_bank``) had no reset and is counted into the
insert's bank load one cycle before it is first written, so in four states
the bank choice of an insert became unknown, and the run stopped at cycle
1495 on a flow learned a second time. Since the field is reset the run
passes.

4.1 Victim stream and log skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three phases check a flow that a move search has taken as its victim, the
event log's clear handshakes when one synchronizer of a handshake lands a
cycle after the other, and a core read that the core has not answered when a
short core reset reaches its logic. They are listed below.

=============  ==========  =====================================================
Phase          Run         Stimulus and checks
=============  ==========  =====================================================
victim stream  table_move  A target is drawn on a bank 0 row that the races
                           left full, such that the victim of attempt 0 (slot
                           ``sig[2:0]`` mod 7) is bound to a port other than
                           its rendezvous port. The target's other three rows
                           are filled, and the target is sent, followed by the
                           victim back to back from 1, 3 or 4 cycles later (by
                           seed) until ``CSTATUS[1]`` reads 0, about 60
                           descriptors. The target must be learn_pending on its
                           rendezvous port, every descriptor of the victim must
                           be a hit on the victim's own port, and the LEARN
                           record must name bank 0, the row and the victim's
                           slot.
log skew       ring_log    Eight resets, each of an empty log whose pointers
                           stand at 3: three new flows are learned and their
                           LEARN records read just before it, so slot 3 holds a
                           record read earlier in the run. The five core resets
                           of the first crossing below, 1 to 3 cycles long,
                           start 0 to 4 ring cycles into a train of reads of
                           STATUS, LOG_LO and LOG_HI in turn, one every 5 ring
                           cycles until 16 ring cycles after the start, so that
                           over the five a read is sent in every ring cycle
                           after the reset. A ring reset is followed by six
                           such reads. Every STATUS read must show no record
                           and bit 1 clear, and every LOG_LO and LOG_HI read
                           must return 0. The three flows after each reset must
                           give exactly three LEARN records.
open reads     ring_log    A READ of ENABLE_LO, sent just after a read of
                           AGE_LIMIT (100), is met by core resets of 1 and 2
                           cycles from 8 to 13 clk edges after its frame is
                           driven, those from 9 to 12 reaching the core logic
                           while the read is unanswered. Each read must end with
                           RESP_NACK, or with RESP_OK and all ones where the
                           core had answered it.
=============  ==========  =====================================================

The skew model (tb/flb_log_skew.sv) is bound into flb_evlog. On the bench's
request it forces one crossing at a time to the output of its own
synchronizer one cycle of the destination clock late, and it releases the
force once the clear has ended. At every ring edge of every run it also fails
the run if the ring side's count is above 64. The crossings and the resets
that each one is held late for are listed below.

==================  ===================  ============  ================================
Crossing held late  Synchronizer         Into          Resets
==================  ===================  ============  ================================
core clear request  ``u_sync_core_req``  ``ring_clk``  five core resets, swept as above,
                                                       and the twelve open reads
write pointer       ``u_sync_wptr``      ``ring_clk``  one core reset of 2 cycles
ring clear request  ``u_sync_ring_req``  ``clk``       one ring reset of 1 ring cycle
read pointer        ``u_sync_rptr``      ``clk``       one ring reset of 3 ring cycles
==================  ===================  ============  ================================

The model reaches inside the design, so the design file's bench list does not
name it, and the sign-off bench and every netlist run take the same phases
without skew. A build for the skew lists tb/flb_log_skew.sv after
tb/flb_tb.sv, and ring_log then prints that the model is bound. The victim
stream adds 3,277 core cycles to table_move, the log skew 7,866 to ring_log
and the open reads 2,732, with the default seed.

5 Least-loaded tolerance
------------------------

The pick is checked only while DECAY is 0, so that the model's counters are
exact sums of length x WEIGHT. The model orders every add by the accept cycle
of its descriptor. For a learned descriptor accepted at cycle A the pick must
have seen

- every pick of a descriptor accepted at A - 3 or earlier, because a pick sees
  every pick made three or more cycles earlier, and
- every other add (hits, rebinds, hash decisions) of a descriptor accepted at
  A - 10 or earlier, because those updates pass edge 8, a four-entry update
  queue, and the load unit's input register, or are taken at edge 13 for
  tracker-forwarded ports.

It may also have seen every add of a descriptor accepted before A. With
``seen`` the first sum and ``possible`` the second, the chosen port c passes
when, for every other eligible port p, seen(c) < possible(p) for p below c and
seen(c) <= possible(p) for p above c. In a run of new flows only, the band is
at most one pick, since at most one descriptor is accepted in the two cycles
before A. The run prints the least margin that any pick kept to this bound.

The exact counters are also read over the ring at the end of all_miss, mixed,
all_hit, backpressure, port_down and table_full and compared with the model.

6 Aging window
--------------

The sweep visits one row every ``AGE_PERIOD`` cycles, so a flow left idle
must leave the table between (AGE_LIMIT - 1) x 256 x AGE_PERIOD and
AGE_LIMIT x 256 x AGE_PERIOD cycles after its last refresh (interface
specification, section 5). An insert sets the age to 0 as a refresh does, so
the bench times each flow from its insert.

all_miss checks this window on the empty table before its traffic starts,
once with AGE_PERIOD = 16 and once with AGE_PERIOD = 8, each with
AGE_LIMIT = 2 and 12 flows. The windows are 4,096 to 8,192 cycles and 2,048 to
4,096 cycles. A swept row costs at most a read and a write-back, so on an idle
bank one row every 8 or 16 cycles can be kept exactly, which cannot hold at
AGE_PERIOD = 1. Two periods are used because a sweep that runs at one
fixed rate fails one of them, and AGE_LIMIT = 2 gives each window a lower
bound as well as an upper one. The bench waits 64 cycles after writing the
settings, the longest that the row under way can keep the old period.

Each flow is learned alone, at a random point of the sweep. It is aimed at a
row of its own, about 21 rows from the next, in the bank after that of the last
LEARN record, so that its AGE record normally finds the log empty. With
``IRQ_EN`` set, each record is stamped with the core cycle at which ``irq`` is
first sampled high, and the bench then reads it. The four times of a flow are
bounded as listed below.

=====================  =========================================================
Time                   Bound
=====================  =========================================================
Insert, earliest       the cycle at which the descriptor was accepted
Insert, latest         the rise of ``irq`` for the flow's LEARN record
Eviction, latest       the rise of ``irq`` for the flow's AGE record
Eviction, earliest     the last cycle with ``irq`` low before that rise, less
                       the reach of a record
=====================  =========================================================

A flow fails when its latest eviction less its earliest insert is below the
lower bound of the window, or its earliest eviction less its latest insert is
above the upper bound. A record cannot be seen before it is made, so the
lower bound is held with no tolerance. The reach of a record is the only
tolerance, and it is derived below for the core period of 1.12 ns.

=================================================  ============
Stage from the sweep's invalidation to the bench   Core cycles
=================================================  ============
Report queue of the sweep                          1
``rs_m`` registers on both sides of the partition  2
Record queue, in and out                           2
Log write and write pointer                        2
One record of another source ahead                 1
Ring side sees the record (3 ring cycles)          27
``irq`` flop (1 ring cycle)                        9
``irq`` sampled by the bench (1 ring cycle)        9
Rounding of the cycle count                        1
Total                                              54
=================================================  ============

The five ring cycles are taken as 45 core cycles (50 ns at 1.12 ns, rounded
up), and the bench computes them from ``+period_ns``. A record that arrives
while an earlier one is being read has no rise of its own. Its latest
eviction is then the end of its read, which widens the flow's bounds and
never tightens them. A flow whose AGE record has not been seen by the phase's
deadline, its last LEARN plus AGE_LIMIT x 256 x AGE_PERIOD plus the reach,
fails. The AGE record must name the bank, row and slot of the flow's LEARN
record, with ``old_port`` 0 and ``port`` either 0 or the flow's port.

A phase ends once the AGE record of every flow has been read, or at its
deadline. After the two phases, all_miss learns one flow at a time at
AGE_LIMIT = 1 and AGE_PERIOD = 8 and waits for its AGE record before it
learns the next, until each bank has aged out one such flow (at most eight
flows). Each AGE record then follows a LEARN record with nothing else in the
log, and it must be read within the window of 0 to 2,048 cycles, so a log
arbiter that leaves one source waiting behind another shows as a missed
deadline.

Each phase prints the shortest and the longest stay that its bounds allow and
the sweep's cycles per row between AGE records of one bank. The rate figure
is not checked.

7 Filter of hash-decided flows
------------------------------

The model follows the aged filter of the architecture plan, section 4.1. It
keeps, for every signature put into the filter and for each of the 1,024 way
bits (way ``w`` indexed by ``sig[32+8w +: 8]``), the cycle of its last put. A
put is made by every learn_pending and not_learned decision, filter match or
not, and by no learned decision. The filter's turn period is

    T = (AGE_LIMIT + 1) x 256 x max(AGE_PERIOD, R)

with the reset values standing in while aging is off, and ``R`` = 64 cycles,
the sweep's longest row as the architecture plan, section 4.1, gives it. The
bench records every write of AGE_LIMIT and AGE_PERIOD, and a write is taken
to reach the core within 200 cycles of the bench's call.

The turn timer starts from the reset values when a core reset is released
and takes new settings only at a turn. The first turn therefore comes
101 x 256 x 64 = 1,654,784 cycles (1.85 ms) after the release, whatever
``AGE_LIMIT`` and ``AGE_PERIOD`` hold, and every later turn follows the one
before it by T of the settings in force at that turn. The bench notes the
cycle at which it first samples ``rst_n`` high, and the model places each
turn as a window of accept cycles that reaches 32 cycles to either side. The
32 cycles cover the reset synchronizer and the filter's read five edges
ahead of the decision. A write within 200 cycles of a window gives the next
turn the periods of both settings. A put stays in its array until the second
turn after it, so each decision is judged against the two sets listed below.

============  ================================================================
Set           A flow is in it when
============  ================================================================
held          its own last put is less than T cycles old, T taken with the
              smallest setting in force since the put, or the earliest
              second turn after that put is still ahead
may match     for each of its four way bits, the latest second turn after
              the bit's last put is still ahead
============  ================================================================

A flow that is held must be decided by the filter rule: never learn_pending,
and learned or not_learned only on its rendezvous port. A flow that cannot
match must not be decided by the filter: a learned decision must be a
least-loaded pick. Between the two, the turn's exact cycle and the other
flows' bits decide, and the model accepts either outcome. This loosens three
checks, each only for flows that may match and are not held:

- a learned decision on the rendezvous port is accepted without the
  least-loaded check, as a false match, and its load add is counted as an
  update rather than a pick,
- a descriptor that a run expects to be learn_pending may be not_learned on
  its rendezvous port,
- ``CNT_NOT_LEARNED`` may be higher than the count of not_learned decisions
  that cannot match, by at most the not_learned decisions of such flows.

A false match is rare in the runs. With 64 puts a new flow matches with a
probability of about 0.5% (plan, section 4.1). Only filter_turn gets past the
first turn, and in every other run each put stays in the first array.

The model first bounded the second set by 2T + 200 cycles after each bit's
last put, with T of the largest setting in force since that put. That bound
holds after the first turn but not within the first period, which runs at
the reset values. On the bench of filter_turn with that bound (and without
the bench's own check that the model still holds the flow), the first idle
flow of the first period failed at cycle 203,344 as learned on its
rendezvous port and not least loaded, although the filter had to match it.

hash_pinned also checks that a bit is never set without a put. After its 64
puts it draws new flows from the generator (at most 160,000 draws) and sends
those whose signature has exactly three of its four way bits put and the
fourth never put since the core reset, one flow for each such bit, at full
rate. Each must be learned by a least-loaded pick, so a bit that is
set without a put shows as a decision on the rendezvous port. A flow whose
rendezvous port is the least-loaded port of its group at the draw is passed
over, and so is a flow of the three full rows. The run prints how many of the
bits never put were reached.

filter_turn checks the turns themselves. It writes ``AGE_LIMIT`` = 2 before
its first flow, so that T is 3 x 256 x 64 = 49,152 cycles from the first turn
on, and an idle binding ages out within 32,768 cycles. Under equal bank seeds
it fills four rows and then makes 64 hash-decided flows in them. Each flow is
placed as listed below.

===========  ========  ========================================================
Rows         Flows     Use
===========  ========  ========================================================
two kept     16 live   fillers hit every round, so the rows stay full and the
                       flows stay not_learned, put again at each decision
two aged     16 live   fillers left idle, so the flows are learned on their
                       rendezvous port once the rows have room
two aged     8 idle    sent once at 4T after their put, inside the first period
two aged     24 idle   sent once after the second turn, one at a time
===========  ========  ========================================================

A round, every 8,000 cycles, hits the 56 fillers of the kept rows and sends
the 32 live flows with the rendezvous port expected. The run counts the cases
below and fails when a count is 0 or when fewer than 16 live flows of the aged
rows are learned. An idle flow whose rendezvous port is the least-loaded port
at the send is not counted, because it cannot tell a match from a pick.

=============================  ====================================================  ======
Figure                         Case                                                  Seed 1
=============================  ====================================================  ======
``turn_N_kept`` (N = 1 to 3)   decisions of live flows of the kept rows made by the  16
                               filter after turn N, their last put before it
``turn_freed_learned``         live flows of the aged rows learned on their          16
                               rendezvous port
``turn_first_period_held``     idle flows learned on their rendezvous port after     8
                               2T + 200 cycles, inside the first period
``turn_idle_picked``           idle flows learned by a least-loaded pick after the   23
                               second turn since their put
=============================  ====================================================  ======

The run prints the turn windows that it relies on, which are listed below
for seed 1. The bench first sampled ``rst_n`` high at cycle 294.

====  ========================  ==========================
Turn  Window (cycles)           After the release (cycles)
====  ========================  ==========================
1     1,655,046 to 1,655,110    1,654,752 to 1,654,816
2     1,704,198 to 1,704,262    1,703,904 to 1,703,968
3     1,753,350 to 1,753,414    1,753,056 to 1,753,120
====  ========================  ==========================

The run ends at cycle 1,768,919 (1.98 ms), within the 4 ms watchdog. It
passed from a start of all ones, from a random start (seed 7) and on stepping
B's copy with ``+stepping=b``. A filter that clears both arrays at every turn
(tests/cases/filter_turn_both) failed at cycle 1,659,147, in the first round
after the first turn, with a live flow learn_pending although the filter held
it. A filter that never clears an array (tests/cases/filter_turn_uncleared)
failed at cycle 1,707,386 on the first idle flow after the second turn, which
was learned on port 41 where the least-loaded port 33 was expected.

8 Stepping B
------------

Stepping B (architecture plan, section 12, and interface specification,
section 12) changes two behaviours, and the same bench covers both steppings.
``+stepping=b`` selects B's rules in the reference model, and stepping A is
the default. The model keeps the link and ENABLE state of each port apart, so
that it can judge the rules below.

==========================  ======================================  ======================================
Rule                        Stepping A                              Stepping B
==========================  ======================================  ======================================
Port of a plain hit         link up and enabled                     link up
Port down for a rebound     link down or disabled                   link down
Picks and ``E`` in R        link up and enabled                     link up and enabled
Pinned slot in the sweep    ages like the others                    never aged out
==========================  ======================================  ======================================

The model records the ``pin`` bit of the descriptor that learned each flow.
The aging phases of all_miss, the C1 phase of table_race and the queue moves
and paired refreshes of core_reset send unpinned flows only, because they need
every flow to age out, and in stepping B the final CNT_AGED of all_miss must
equal the unpinned flows learned. Other runs keep a random ``pin`` bit in both
steppings.

Two runs belong to stepping B alone, and each fails at once without
``+stepping=b``.

=============  ==============================================================
Run            Stimulus and checks
=============  ==============================================================
port_disabled  240 flows learned; two ports of each group that hold flows
               disabled over the ring; every flow hit twice on its own port
               without rebound, 120 new flows learned on enabled ports only;
               no rebound decision and no change of CNT_FAILOVER; then the
               link of one disabled port and of one enabled port goes down,
               and their flows must be rebound to the rendezvous port
               (at least one rebound); all restored
pinned_aging   48 pinned and 48 unpinned flows learned; AGE_LIMIT = 1 and
               AGE_PERIOD = 8 for two whole sweeps; CNT_AGED must equal the
               unpinned flows; every pinned flow then hits on its port, and
               every unpinned flow is learned again as a new flow
=============  ==============================================================

B's list of runs is A's list with ``+stepping=b`` added to every entry, and
with ``+test=port_down +then=port_disabled`` and ``+test=all_miss
+then=pinned_aging`` in place of port_down and all_miss, so B also has
twelve entries. It is kept as eco/stepping_b_tb.patch, a unified diff of the
design file that ``patch -p1`` applies to a copy of the project beside
B's RTL patch. The bench sources need no patch.

On the stepping A RTL, port_down fails under B's rules at its first hit on a
disabled port (rebound from a port whose link is up), port_disabled likewise,
and pinned_aging at its CNT_AGED check (every flow aged, pinned ones too).

``make bench-b`` runs B's list through the sign-off command's lock, design
and bench groups on the patched copy, into a folder of its own
(``build/bench/flb_top_b``), and is a step of CI beside A's bench. A fault in
the sweep's ``pinned`` can be shown only there, because nothing in stepping
A reads it (section 9). With ``pinned`` taken from bit 13 of the binding
(the top bit of the port) in place of bit 14, made by hand in a scratch
copy, B's list failed in two entries: all_miss at its first aging phase (an
unpinned flow held 9,666 cycles against a window of 4,096 to 8,192, since
its port is above 31) and hash_pinned at its aging phase (31 of 64
hash-decided flows learned again). pinned_aging run alone failed at its
CNT_AGED check (40 against 48). An equivalence run of ``flb_age_sweep``
alone, with and without that change, made once in the same scratch copy and
not among the project's checks, found A's two modules equal and left one
unproven point for each slot in B's.

9 Not checked
-------------

- Synchronizer skew of the event log in the sign-off bench and on netlists,
  which run the log skew phase without its model (section 4.1). The skew of
  single bits within a Gray-coded pointer is not modelled.
- Which kind a miss gets when the table has room is only checked where the
  bench knows the rows and the tracker (all_miss, table_full, table_race,
  table_move). Elsewhere learned, learn_pending and not_learned are accepted
  with their port rules.
- The least-loaded pick with DECAY on (workload) and the exact decay phase.
- The sweep rate at an ``AGE_PERIOD`` below 8, and under traffic. The aging
  phase of all_miss at AGE_PERIOD = 1 allows 12 cycles per row and checks only
  that every row is reached, because one row per cycle is out of reach for a
  read and a write-back.
- The cycle from which a new ``AGE_PERIOD`` or ``AGE_LIMIT`` is used.
- ``dec_data`` while ``dec_valid`` is low and ``ring_out_data`` while
  ``ring_out_valid`` is low, whose values the specification leaves open.
- C4 (no move of a flow with a tracker entry) is covered only where a link
  goes down during a move search in table_race. Holding a victim's tracker
  entry at the moment of the READ needs a cycle-exact hit that the ports
  cannot time.
- Whether the tracker was full at a given C2 hit is inferred from the new
  flows refused an entry around it, and the run prints their count. The
  outcome of the counterexample 1 race depends on internal timing, so a seed
  covers one side of it.
- The ``pin`` bit in stepping A. It is stored with the binding and only the
  stepping B sweep reads it, and the slot's parity is formed with whatever
  value is stored, so no port shows it. Nor does any port of A show a fault
  in the sweep's select of it (``pinned`` in ``flb_age_sweep``), which A's
  eviction term does not read; B's list shows one (section 8).
- Which tracker entry a flow or a move search's victim takes. The deep
  tracker phase of table_full fills all 12 entries while their flows are hit
  again and move searches take victim entries, but whether a given entry is
  reached at a given moment is left to the seed.
- The exact turn cycles of the filter and the exact set of false matches
  (section 7).
- Parity errors, PARITY records and a non-zero ``CNT_PARITY``, because no
  port can corrupt a stored slot.
- The interface specification's register table counts every not_learned
  decision in ``CNT_NOT_LEARNED``, while rule 9 of the architecture plan counts
  and logs only misses that are put in the filter. The bench checks rule 9.
- The saturation of a pinned slot's age at 127 in stepping B, and the order of
  records from different sources, which the specification leaves free.
- The floorplan findings R9 and R10, which belong to the layout scripts.

10 Surviving mutants
--------------------

The sign-off command's mutant check draws mutants from each level's RTL and
runs the whole bench list on each (section 4). The release run left the
survivors below. Each was then either given a test or traced through the
RTL to the reason that no port shows it. For a test, the mutant was made by
hand in a scratch copy of the RTL, and the run was seen failing on it and
passing on the RTL, from a start of zeros and from one of ones. The reasons
are argued from the RTL, and no proof of equivalence was run. The release
runs R8 to R12, on the bench with the new tests, and R13 to R17, on the
mended top with the victim stream, the log skew resets and the open reads,
left bank 0, 13, 23 and 99, load 98, top 0, 15 and 91, and at B's top only
91; their figures are in the README.

The bank's and the load unit's survivors are listed in the table below.

=====  =====  ==============================================  =================================================
Level  No.    Change                                          Outcome
=====  =====  ==============================================  =================================================
bank   0      ``init_write`` stuck at 1 as the condition of   Not shown. It differs only if a lookup or a
              the row initialization's write                  write-back reaches the bank while its rows are
                                                              initialized. Commands wait for the end of the
                                                              initialization, the sweep is off until then, and
                                                              admission opens only on ``init_done``.
bank   13     ``ed_op == MT_READ`` with bit 1 of ``ed_op``    Not shown at the top. It changes ``rs_m_bind``
              stuck at 1                                      only in the DONE reply of a REBIND, which the top
                                                              reads only for a move search's own READ and for
                                                              AGE replies. A REBIND carries its own tracker
                                                              entry, freed only by that DONE.
bank   23     ``filling[5]`` stuck at 0 in the row buffer's   Not caught. It needs a pop while a second command
              second match                                    waits, entry 5 filling in the same cycle and no
                                                              fill in the next. Flood runs of 8,000 to 12,000
                                                              descriptors met that 0 to 2 times, only for
                                                              REFRESH commands, whose wrong row is hidden by the
                                                              next refresh of the flow.
bank   29     the row buffer's tag compare for the sweep's    Caught by the sweep chase of all_hit.
              next row stuck at 0
bank   99     bit 3 of ``held_time``'s reload on a release    Equivalent from reset. ``held_time`` stays within
              stuck at 0                                      0 to 8, and bit 3 is 1 only at 8 in the cycle of
                                                              a release, which clears ``held`` in both designs
                                                              before the next hold reloads the count.
load   1, 10  a bit of the pick's quad key stuck at 0         Caught by the heavy loads of mixed.
              (bits 24 and 18 of a load)
load   2      bit 29 of a counter stuck at 0 where its        Caught by the heavy loads of mixed.
              weight is added
load   95,    ``cfg_addr_q == p`` stuck at 0 for the WEIGHT   Caught by the heavy loads of mixed, which write
       108    write of one port                               and read back every WEIGHT(p) with a value other
                                                              than the reset value.
load   98     ``a_none`` of the pick stuck at 0               Not shown at the top. A pick is valid only when a
                                                              port is eligible, so ``a_none`` is already 0
                                                              whenever the pick is read. It changes
                                                              ``pick_port`` and ``pick_none`` only in cycles
                                                              without ``pick_done``, which no reader takes.
=====  =====  ==============================================  =================================================

The top's survivors and the one of stepping B's top are listed in the table
below.

=====  =====  ==============================================  =================================================
Level  No.    Change                                          Outcome
=====  =====  ==============================================  =================================================
top    0      ``fold_pin`` of the key unit inverted           Not shown in stepping A. The pin bit is stored
                                                              with the binding, only stepping B's sweep reads
                                                              it, and the slot's parity is formed with the
                                                              stored value (section 9).
top    15     the ``MT_INSERT`` case of a bank's command      Not shown in stepping A. The case feeds only the
              unit stuck at 0 for ``new_bind``                pin bit of ``new_bind``, so an insert keeps the
                                                              free slot's old pin bit, as for mutant 0.
top    18     ``mv_index == 4'(e)`` compares entry 1 with     Caught by the deep tracker phase of table_full.
              the constant for entry 0                        The catch needs a move search to take its
                                                              victim's entry while entries 2 to 11 are in use,
                                                              which the ports cannot time. It was caught with
                                                              10 of 12 seeds in scratch runs, and with the
                                                              bench's default seed.
top    91     ``!busy`` stuck at 1 in the register bridge's   Not shown. The core-side request stays high for
              core-side request                               two or three more cycles, so one access is made
                                                              up to three times. Every core register write
                                                              loads the frame's data, no core register read
                                                              has a side effect, and the data returned is
                                                              that of the first access. The next request comes
                                                              at least 18 core cycles later.
top    101    ``trk_port`` of entry 9 loaded from the load    Caught by the deep tracker phase of table_full,
              unit's pick in every cycle                      in which a flow held in entry 9 gets a wrong
                                                              port.
top B  1      bit 92 of the insert's queued request           Caught by core_reset, whose paired refreshes now
              inverted                                        use unpinned flows. In stepping B a pinned flow
                                                              never ages out, so a lost refresh of a pinned
                                                              pair went unseen.
=====  =====  ==============================================  =================================================
