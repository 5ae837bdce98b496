.. ----------------------------------------------------------------
.. table_model.rst
.. Flow-table protocol models and their results
.. ----------------------------------------------------------------

=====================================
Sealane-FLB flow-table protocol model
=====================================

1 Design
========

The flow-table update protocol (Sealane-FLB architecture plan, section 6) is
checked in Murphi with the Rumur model checker before the bank and
insert-controller RTL is written. Two models are kept, both at the smallest
size at which requests collide.

``formal/flb_table_msgs.m`` is the message model. Every step is one message
being sent or taken: a lookup reading its rows in all banks, the hit merge
deciding it, a pick returning, a maintenance command (INSERT, REBIND, READ,
COPY, REPLACE, INVALIDATE) entering a bank queue, a bank applying its queue
head and replying DONE, the aging sweep evicting a slot, the top taking one
reply, and a port going down. Steps that the plan leaves unordered
interleave freely, so replies of different banks arrive in any order and
every command races every lookup.

``formal/flb_table_pipe.m`` is the cycle model of one bank and the top's side
of it. One rule is one clock edge, with the next lookup (or none) and the
aging-period tick as its inputs. It holds the edge-3 register, the tag compare
and SRAM capture at edge 4, the select and compares at edge 5, the result
registers of edges 6 and 7, the hit merge at edge 8, the row buffer, the SRAM,
the command queue with its ready flop, the bus register, the DONE reply
registers, the tracker with its pick wait and drain counters, the refresh
request and the sweep.

Both models are run by ``make model`` (``formal/model.mk``), which builds the
verifiers into ``build/model/``, searches each state space in full with three
threads, and fails if either reports an error or runs longer than 2,400 s.

2 Message model
===============

The message model contains the tracker (kinds INSERT, REBIND and MOVE_VICTIM),
the hash-decided filter, the insert controller with the move search, the bank
command and reply queues, the tables and the aging sweep. Decisions follow the
order of cases of the hit merge (tracker match, table hit with rebind, miss
through the filter, free slot, move search, hash). The bank that takes an
insert is left open among the banks with a free unreserved slot, which covers
every outcome of the queue-count choice and its rotating pointer.

The sizes of the message model are listed below.

=======================  =====  ==========================================
Item                     Value  Note
=======================  =====  ==========================================
Banks                    2      move attempts k = 0, 1
Rows per bank            2      flows map to different rows per bank
Slots per row            1      so every insert to a row collides
Flows (signatures)       3      4 for the move-race runs, section 5
Ports                    2      port 1 can go down once
Tracker entries          2      3 for the move-race runs
Lookups in flight        2      read but not yet merged
Bank command queue       1      per bank
Bank reply queue         1      per bank
=======================  =====  ==========================================

The full search at these sizes ends only with the reductions of section 2.1
(figures in section 5). The shortest trace of case 1 is 21 steps long.

Flow f is placed in row f mod 2 of bank 0, and in row 1 of bank 1 for flows 0
and 3 and row 0 otherwise. Flow 2 therefore shares a row with flow 0 in bank 0
and with flow 1 in bank 1, which is the table-full case that starts a move
search. The rendezvous port of flow f is f mod 2 while both ports are up and
port 0 once port 1 is down.

2.1 Reductions
--------------

The message model is reduced in the ways listed below. Two states that a
reduction makes one differ only in the names of tracker entries or in fields
that no later step and no property reads, so every rule, property and
deadlock check of the unreduced model is kept. No depth bound and no
hash-compacted or bit-state storage is used, and the sizes are unchanged.

1. Tracker entries are a rumur ``scalarset``, and the verifier reduces by
   their symmetry (rumur's heuristic canonical form). The entries are named
   only by the ids that commands, replies, the pick queue and the move search
   carry, and no rule compares ids by order. A free entry is cleared and named
   by none of these, which the invariant "free tracker entry named nowhere"
   checks, so the free entry that a merge takes stands for any other.
2. An aged-out flow's bound port is cleared. P5 is not checked again for a
   flow once the sweep has evicted it, so its binding is dead from that step.
3. The top takes the sweep's AGED report in the step that makes it. The top
   only logs the report, and no property reads it. The report's only effect
   was to hold the bank's reply place, which delays that bank's next command
   or sweep, and those rules can wait any number of steps anyway. The sweep
   still needs a free reply place.
4. A REBIND's reply leaves its applied flag false. The top reads nothing of
   that reply but its arrival and drains the entry whatever the bank did, so
   both outcomes reply alike.
5. A draining entry forgets its kind, because only an entry waiting to send
   reads it. A draining entry that holds neither a slot nor a row also
   forgets its bank, row and slot, which only a reservation reads.
6. A lookup that hit keeps only the first bank that hit, and its free masks
   are cleared. P4 is checked on both banks when the rows are read, after
   which the merge reads only that first bank and reads the free masks only
   after a miss. The merge's bank choice 1 is then not enabled for a hit,
   whose choice 0 reaches the same state.
7. A move search's lookup count is cleared when its READ reply is taken,
   because only the open READ reads it.

Lookup positions, banks, ports, flows and rows are not symmetric. The lookups
form a queue that is merged in order, the two banks hash rows differently
and are tried in a fixed order, only port 1 can go down and port 0 is the
rendezvous port, and each flow has rows of its own. The bank queues have one
place each, so their order needs no canonical form.

3 Pipeline model
================

The pipeline model contains one bank with a one-entry row buffer and the top's
tracker, hit merge and command sender. Lookups are admitted at most two in any
three cycles. The SRAM does one access per cycle in the order of the design
specification: the lookup, then the write-back of a dirty entry, then a fill for the
command at the queue head, then a fill for the sweep. The command at the queue
head is applied in the cycle after its row is in the buffer and not filling.
The sweep ages or evicts every valid slot of its row in one buffer write.

The sizes of the pipeline model are listed below.

=======================  =====  ==========================================
Item                     Value  Note
=======================  =====  ==========================================
Banks                    1      the other banks only add lookups
Rows                     2      row 1 is reached by the sweep only
Flows                    2      both in row 0
Slots per row            2
Row-buffer entries       1      every fill can evict a live entry
Command queue            2      mt_ready low below 2 free entries
Tracker entries          2
Pick wait                1      edge 8 to insert ready, 5 in the design
Drain                    3      cycles from the top's DONE register, 1 in the design
Age limit                2      sweep steps from insert to eviction
=======================  =====  ==========================================

The drain in the model (3 cycles) is longer than the design's 1 cycle, so the
model does not show that 1 is safe. That rests on the argument of rule 12 of
the plan: the bank registers DONE at the edge that writes its row buffer. Cutting
the model's drain to 1 is open.

4 Checks
========

The properties below are checked in every reachable state or at the step
named. Rumur also reports a state with no enabled rule as a deadlock.

=====  =========  ============================================================
No.    Model      Property
=====  =========  ============================================================
P1     both       No two tracker entries reserve the same slot, and no flow
                  has two entries.
P2     both       An INSERT finds its reserved slot still free when it is
                  applied.
P3     msgs       A COPY never writes a slot that another entry holds.
P4     msgs       A flow stored in two banks has one binding, in the table and
                  in every lookup that hits both.
P5     msgs       Every decision for a flow names the port it is bound to, or
                  the rendezvous port while that port is down. A flow changes
                  port only when its port went down (cases C1, C2 and C4 of
                  the second review of the plan are reached this way).
P6     msgs       Every reply finds its tracker entry or move step waiting for
                  exactly that reply.
P7     pipe       The row selected at edge 5 equals the newest copy of that
                  row, with the writes of edges 4 and 5 in it.
P8     pipe       The newest copy of every row is in the buffer or, when the
                  entry is clean or absent, in the SRAM.
P9     pipe       A lookup never misses a stored flow at edge 8 once the
                  flow's entry has been freed, and no flow is inserted twice.
P10    pipe       The command queue never overflows behind the late ready.
P11    pipe       Every tracker entry can be freed from every reachable state.
P12    pipe       The command queue can empty from every reachable state.
=====  =========  ============================================================

The message model also checks that a free tracker entry is named by no
command, reply, pick or move step, on which its symmetry reduction rests
(section 2.1).

Decisions leave in lookup order by construction in both models (a FIFO in the
message model and a shift pipeline in the cycle model), so order is not a
separate property.

5 Results
=========

The current runs are listed below. The message model has the lookup bound
of decision 11 and the reductions of section 2.1, and every run used rumur
2025.02.02 with three threads. Memory is the verifier's largest resident
size, sampled every 10 s with ``ps`` in the runs of ``make model``.

=====================  ===========  ============  =======  =======  ===============
Run                    States       Rules fired   Time     Memory   Result
=====================  ===========  ============  =======  =======  ===============
msgs, full search      49,030,440   266,508,016   1,055 s  2.3 GiB  no error
msgs, ``make model``   49,030,440   266,508,016   1,036 s  2.3 GiB  no error
pipe, ``make model``   733,125      3,574,158     22 s     45 MiB   no error
msgs, copy rule, 1     26,773,559   121,443,105   615 s    --       P3 fails
msgs, copy rule, 2     17,627,467   75,888,254    365 s    --       P3 fails
msgs, stale reply      1,188        2,449         0 s      --       invariant fails
=====================  ===========  ============  =======  =======  ===============

Both message-model searches ran until no state was left to explore, so the
model has no error at its sizes. The figures are those of the verifier's
closing summary. ``make model`` took 1,076 s of wall time, builds included.

The copy-rule runs are the case ``model-copy-rule`` of the project's bad
inputs, run twice. It sets ``COPY_ROW_RESERVE = 0`` at the sizes of case 1
(four flows, three tracker entries, the sweep and the port failure off).
Both runs stopped on P3, after 23 and 22 steps, in traces of the same form
as case 1: the COPY is sent with an empty mask, a lookup is then merged that
reserves the only slot of the COPY's row, and the bank applies the COPY to
that slot. The threads reach the error at different counts from run to run. At the model's own
sizes the rule as first written cannot fail, because a COPY then holds both
tracker entries and no insert can reserve a slot of its row. The unreduced
model gave no error there either (1,966,220 states with the sweep and the
port failure off).

The stale-reply run is the case ``model-stale-reply``. It deletes the line
with which the top removes a reply it has taken, so the reply stays queued
and names an entry that has been freed. The verifier stopped after 7 steps
on the invariant "free tracker entry named nowhere", which the symmetry
reduction rests on.

The reductions are compared below with the model before them, on the same
machine and with three threads.

=========================  ======================  ============================
Search                     Before                  After
=========================  ======================  ============================
Sweep, port failure off    1,966,220 states, 33 s  933,944 states, 16 s
Port failure off           stopped at 40,560,000   13,473,536 states, 258 s
                           states after 600 s
Full                       stopped, see below      49,030,440 states, 1,055 s
Copy rule, case-1 sizes    no stop on P3 after     P3 after 17,627,467 to
                           1,500 s, 85,290,000     26,773,559 states, 365 to
                           states                  615 s
=========================  ======================  ============================

The unreduced copy-rule run was stopped by its time limit with about 25
million states still queued (the sum of the threads' last progress lines)
and 5.0 GiB in use, before it had reached the error.

The search of the unreduced model that was stopped after 3,442 s (two
threads, 24,860,652 states queued, 7.7 GB) was recorded as 274,100,000
states, the sum of both threads' last progress lines. Rumur's progress line
counts the states of the whole search, not of one thread, so that search had
reached about 137 million states. The time-out of the unreduced ``make
model`` at 300 s, recorded as 28,670,000 states, was counted twice in the
same way.

Earlier runs are listed below. All but the two runs of case 5 used four
threads. The message model was searched to a depth of 22 steps, and to 26
steps in the move-race runs (rule as written and corrected).

=======================  ===========  ============  ======  =================
Run                      States       Rules fired   Time    Result
=======================  ===========  ============  ======  =================
msgs, first record       11,215,904   34,684,638    117 s   no error
pipe, ``make model``     733,125      3,574,158     29 s    no error
msgs, rule as written    6,275,630    17,494,827    76 s    P3 fails, case 1
msgs, corrected          10,940,000   7,896,204     150 s   no error, stopped
pipe, rule as written    4,839        10,894        0 s     P7 fails, case 2
msgs, no chance match    4,114,465    not kept      49 s    P1 fails, case 5
msgs, chance match       14,409,393   54,142,227    166 s   P1 fails, case 5
msgs, case 5, run 1      8,856,825    33,323,467    174 s   P1 fails, case 5
msgs, case 5, run 2      11,268,930   44,403,758    233 s   P1 fails, case 5
=======================  ===========  ============  ======  =================

The two move-race runs use four flows, three tracker entries and a depth of 26
steps, with the sweep and the port failure off. The run with the corrected
rule was stopped at 150 s before it had covered depth 26, so it shows only
that no error lies within the states listed.

The first record of the message model was not repeated, and how its run
ended is not known. The same model, with and without the rule "filter
matches by chance", stops on P1 within 22 steps. With several
threads the count at which an error is found changes from run to run, as
runs 1 and 2 of case 5 show. Both ended in the trace of case 5.

6 Modelling decisions
=====================

The specification leaves the points below open. The models take the choice
given, and the RTL must make the same one.

1. A tracker entry is released only after the lookup at edge 8 in the same
   cycle has been decided, so a lookup that selected its row before the write
   still matches the entry.
2. The binding check is made when a decision's port is known (at edge 8, or
   at the pick result for a forwarded decision), against the port state of
   that cycle. A port that goes down later does not change a decision already
   taken.
3. A fill (for a lookup, a command or the sweep) sets the entry's tag at the
   edge that captures the SRAM address, and marks it filling for one cycle. A
   lookup whose tag compare sees a filling entry selects the buffer at edge 5.
4. A command or sweep write is applied only to an entry that is not filling,
   one buffer write per cycle, command first.
5. A write-back copies the entry to the SRAM and leaves it dirty when the
   entry was written in the same cycle.
6. A lookup or maintenance fill never replaces the entry that holds the row of
   the command at the queue head or the row that the sweep is waiting for.
   Without this the one-entry buffer starves maintenance behind lookups.
7. While a COPY is open, its MOVE_VICTIM entry reserves the whole destination
   row, and on DONE it reserves only the slot that the COPY used (case 1).
8. An entry that matched at edge 4 is not replaced by any fill at edge 5
   (case 2).
9. The COPY's mask is formed when the command is sent, from the slot
   reservations of that cycle.
10. REFRESH has no tracker entry. Its DONE reply is accepted and dropped by
    the top.
11. A lookup that has read the table before a move search's READ is applied
    is decided before the top takes that READ's reply (case 5). The
    reservation that the top then makes for a slot found free stands for
    the insert controller's states ``S_DIRECT_RSV``, ``S_DIRECT_HOLD`` and
    ``S_DIRECT_CHK`` in one step.

7 Counterexamples
=================

Every case below becomes a testbench test. Cases 1 and 2 are faults in the
rules of the specification as first written, and both models carry the corrected rule. Cases 3
and 4 were errors in early versions of the message model, and each still names
behaviour that the RTL must show.

Case 1: COPY lands on a slot reserved by an insert
--------------------------------------------------

Found by the message model with four flows and three tracker entries, the
aging sweep and the port failure switched off (``COPY_ROW_RESERVE = 0``). The
rule as written lets the bank choose the COPY's slot, so the top cannot
reserve it.

1. Flow 3 misses and takes entry 2, reserving bank 1 row 1 slot 0. Flow 2 and
   flow 0 read their rows.
2. Flow 2 misses and takes entry 1 (bank 0 row 0 slot 0). Flow 0 finds both
   its rows reserved and starts a move search with entry 0.
3. The inserts of flows 2 and 3 are applied, and both entries drain.
4. Attempt 0 is skipped (its victim slot is reserved). Attempt 1 reads bank 1
   row 1 slot 0 and finds flow 3, which takes a MOVE_VICTIM entry.
5. Flow 1 reads bank 0 row 1 and bank 1 row 0, both free.
6. The COPY of flow 3 to bank 0 row 1 is sent with an empty mask.
7. Flow 1 is merged, takes a free entry and reserves bank 0 row 1 slot 0.
8. Bank 0 applies the COPY to slot 0 (P3 fails). Flow 1's INSERT would be
   dropped and flow 1 would be decided by a new pick once its entry drained,
   on another port.

Fix: the MOVE_VICTIM entry reserves the whole destination row from the COPY's
send until its DONE, and then only the slot that was used (decision 7).
Lookups merged meanwhile see no free slot in that row.

Case 2: row-buffer entry replaced between tag compare and select
-----------------------------------------------------------------

Found by the pipeline model with the replacement rule as written
(``HOLD_MATCHED = 0``): clean entries may be replaced at any time.

1. Flow 0 is looked up twice. Its row 0 is in the buffer, and an INSERT and a
   sweep write leave the entry dirty.
2. A maintenance cycle writes the entry back, so it becomes clean.
3. Flow 0 is looked up again and matches the tag at edge 4.
4. The sweep is due for row 1. The next cycle carries no lookup, so its SRAM
   access fills row 1 into the only clean entry at edge 5.
5. The lookup selects the buffer at edge 5 and compares row 1 (P7 fails).

With eight entries the same happens when the matched entry is the only clean
one, and a lookup's own fill can replace it in the same way.

Fix: an entry whose tag matched at edge 4 is held for the select at edge 5
(decision 8).

Case 3: entry freed while its last lookup is at edge 8
-------------------------------------------------------

Found by an early message model, in which an entry was released before the
lookup that held it was decided. Two lookups of a new flow read the table; the
first takes an entry and its INSERT is applied and replied; the second is then
merged after the entry was freed, misses, and takes a second pick on another
port. The RTL must keep the entry visible to the edge-8 match in the cycle in
which its drain ends (decision 1).

Case 4: port goes down after a decision
---------------------------------------

Found by an early message model that checked decisions when they left the
output queue. A flow learned with a pick on port 1 was decided, port 1 went
down, and the decision then left with port 1. The design decides at edge 8
(or edge 13 for a forwarded pick), so a later link change must not alter a
decision in flight (decision 2). The testbench test drops a link in each cycle
from edge 8 to the decision output.

Case 5: stale table hit rebinds a slot taken by a move search
--------------------------------------------------------------

Found by ``make model`` at a depth of 22 steps, before and after the aged
filter, in runs of 4.1 to 14.4 million states. It was an error of the
message model, which let a lookup wait any number of steps between its read
and its merge. The trace of run 2 is given (22 steps).

1. Flow 0 reads its rows, matches the filter by chance and is learned on
   port 0 with entry 1 in bank 0 row 0 slot 0. Flow 1 is learned with
   entry 0 in bank 1 row 0 slot 0 and a pick of port 1.
2. Both INSERTs are applied. Entry 0 is freed at its DONE, while the DONE
   of entry 1 waits.
3. Flow 2 finds bank 0 row 0 and bank 1 row 0 full and starts a move search
   with entry 0. Attempt 0 is skipped, because entry 1 still reserves its
   victim slot, and attempt 1 sends a READ of bank 1 row 0 slot 0. Entry 1
   is then freed.
4. Flow 1 reads its rows and hits bank 1 row 0 slot 0 on port 1.
5. The sweep evicts flow 1 from that slot. The READ is applied and finds
   the slot free, and the top reserves it for entry 0.
6. Port 1 goes down. The lookup of step 4 is merged as a table hit on a
   down port and takes entry 1 for a REBIND of the same slot (P1 fails).

The design cannot reach step 6 after step 5. A lookup is decided exactly
three edges after its row select (edge 5), because the descriptor fields
and the bank results move through fixed registers from edge 3 to edge 8
with no stall. A READ that finds the slot free is prepared no earlier than
the cycle after the sweep's write, and the top acts on its reply two edges
after the bank registers it. The edges are listed below, with W the edge
at which the sweep writes the row.

===============================================  ==========================
Event                                            Edge
===============================================  ==========================
Row select of the stale lookup                   W - 1 at the latest
READ applied and its DONE registered in bank     W + 1 at the earliest
Merge and REBIND entry taken                     W + 2 at the latest
DONE registered in the top                       W + 2 at the earliest
``S_DIRECT_RSV`` reads the reservations          cycle up to W + 4
``S_DIRECT_CHK`` reads the reservations          cycle up to W + 6
===============================================  ==========================

The REBIND entry reserves its slot through the tracker's shadow register
from the edge at which it is taken, so ``S_DIRECT_RSV`` finds the slot
reserved and the search goes on to the next attempt. A merge at edge W + 4
or W + 5 cannot see the search's own reservation yet and may take the slot
for an INSERT. ``S_DIRECT_CHK`` finds it, and the search drops the slot two
edges later, so both entries hold the slot for two cycles and only one
INSERT is sent.

Fix: the message model holds a move search's READ reply at the top until
every lookup that had read the table when the READ was applied has been
merged (decision 11). The rule "top takes reply" waits on a count taken
when the READ is applied, like the drain count of an entry (decision 1).

8 Left out
==========

The models leave the items below out. Each is covered elsewhere or argued
here.

* Parity errors, the PARITY report and the parity counter.
* The pinned bit (stepping A ages pinned slots like others).
* REFRESH in the message model. It is a signature-checked write of the same
  form as REBIND, which is kept. The pipeline model keeps it.
* INVALIDATE is handled by the banks of the message model but never sent,
  because the move search does not remove a copy after a failed REPLACE.
* no_port: one port always stays up, so the eligible mask is never empty.
* The load unit, the pick's choice (any up port may be returned) and the
  decision flags.
* Bank choice by queue count and rotating pointer (every choice is allowed).
* The filter's capacity and its aging. The model's filter is exact and
  never forgets. The review of the model found that the first 16-entry
  filter lost the oldest hash-decided flow beyond 16, which could then be
  learned with a pick on another port while its port was up, breaking the
  port rule of P5. That filter was replaced by the aged filter of signature
  bits (Sealane-FLB architecture plan, section 4.1), which has no capacity
  limit and forgets a flow only after the table would have aged out its
  binding, the point from which P5 exempts a flow. A chance match of a new
  flow is modelled by the rule "filter matches by chance".
* A flow that has been aged out is exempt from P5 from that step on, because
  eviction ends the flow's binding by design.
* The log, the ring and resets.
* The full search of the message model ends at the sizes of section 2 only.
  With four flows (the size of case 1) the model is run only with the sweep
  and the port failure off. A stale REBIND of a slot that an open COPY may
  take needs that size and three tracker entries together with the sweep
  and the port failure, and is therefore not checked.
* The two cycles in which a move search and a merged INSERT both hold a
  slot before ``S_DIRECT_CHK`` (case 5) are not represented, so P1 is
  checked on the reservations that remain after that check.
* Liveness (P11) is checked in the pipeline model only. A depth-bounded search
  cannot prove it, because states at the bound have no explored successors.
* The pipeline model runs with two flows in one row. With three flows over two
  rows it did not finish within 300 s (26.3 million states when stopped), and
  its pick wait and drain are shortened as listed in section 3.
