=============================
Sealane-FLB architecture plan
=============================

1 Design
--------

Sealane-FLB assigns every packet descriptor of one 400 Gb/s egress pipe to a
tool port. A flow is named by its five-tuple and its group, with both
directions of a conversation folded into one key. A flow that is known keeps
the port it is bound to. A new flow is bound to the port of its group with the
least decayed byte load. A flow whose port has gone down is moved to a port
chosen by a seeded rendezvous hash over the up ports of its group, so that
every descriptor of that flow agrees on the new port.

The block sits between the queue manager (north) and the tool MACs (south). It
is one of eight such pipes of a 3.2 Tb/s packet broker. Descriptors enter on a
352-bit valid/ready link, decisions leave on a 32-bit valid/ready link, and 64
link-status bits give the state of the tool ports. A 48-bit ring carries the
register accesses and the event log, and one level interrupt signals new log
records.

The core clock follows from the packet rate. A minimum-size Ethernet frame
occupies 84 bytes on the wire, so 400 Gb/s carries at most 595.24 Mpps. The
block takes at most two descriptors in any three cycles, at every hit rate, so
the clock is 1.5 x 595.24 MHz = 892.86 MHz (period 1.12 ns). Each decision is
returned in descriptor order 14 cycles after its descriptor was accepted,
against a limit of 15.

The flow table has four banks of 256 buckets with SLOTS slots each, so it holds
4 x 256 x SLOTS flows, 7,168 at the chosen SLOTS = 7. Each slot of a bucket is
worth 1,024 flows. SLOTS may be set from 6 to 8 after the first synthesis
(section 5.3), and the throughput does not depend on it.

Two steppings are delivered. Stepping B changes two behaviours of stepping A
by a metal-only change of the routed A database (section 12).

2 Pipeline
----------

The descriptor pipeline never stalls for table work. The schedule below counts
clock edges from the edge that accepts the descriptor, and gives the register
that each edge loads.

====  ===========================================================  ============
Edge  Register loaded                                              Level
====  ===========================================================  ============
0     descriptor input register at the north pins                  top, north
1     fold: both directions ordered into one key                   top, north
2     hash: signature ``sig[63:0]`` and base index ``base[7:0]``   top, north
3     lookup input register in each bank (``lk_``)                 bank
4     bank index, row-buffer tag compare, SRAM address             bank
5     buffered row or SRAM row, SLOTS signature compares, parity   bank
6     hit slot, binding, free mask (``rs_`` output register)       bank
7     bank results registered in the south strip                   top, south
8     hit merge, tracker and filter match, rebind select           top, south
9     pick request registered in the load unit (``pick_``)         load
10    the group's 16 counters read, ineligible ones as all ones    load
11    least counter and its index                                  load
12    winner's counter updated, pick result registered             load
13    decision register (pick result or tracker port)              top, south
14    output buffer head, ``dec_valid`` and ``dec_data`` at pins   top, south
====  ===========================================================  ============

With an empty output buffer and a ready sink, ``dec_valid`` is high after edge
14, so the latency is 14 cycles and one cycle of the 15-cycle limit is held in
reserve. Every partition port is registered on both sides of its boundary, so
edges 3, 7, 9 and 13 are the crossings. The longest crossing, between the
pins of ``u_bank0`` or ``u_bank3`` and the table control in the middle of the
south strip, is about 360 um (320 um along the row and up to 35 um within the
strip) and has a whole cycle between its registers.

The least-loaded pick is a loop of three cycles (edges 10 to 12). A pick reads
its counters at edge 10 and the winner is charged at edge 12, so every pick sees
every pick made three or more cycles earlier. The loop cannot be pipelined
further without breaking that rule.

3 Flow table
------------

3.1 Organisation
~~~~~~~~~~~~~~~~

A slot is a 64-bit signature and a 16-bit binding, 80 bits in all. A row holds
one bucket, so a row is SLOTS x 80 bits (560 at SLOTS = 7). The signatures are
held in four 256x128 SRAMs (two slots per word) and the bindings in two 256x64
SRAMs (four slots per word), so one address reads the whole row in one cycle.
The macros have no write mask, and a row is always written whole. With SLOTS
below 8 the unused slots read 0 and are never free.

The binding holds ``valid``, ``pinned``, ``port[5:0]``, ``age[6:0]`` and an even
parity bit over the 80 bits of the slot. A slot that is invalid or fails parity
is free.

Bank b reads row ``base ^ bank_hash(SEED(b), sig)``. Because the bank index is
computed from the signature alone, a flow can be moved between banks without its
key. The hash functions are given exactly in the Sealane-FLB interface
specification, section 10.

3.2 Row buffer and maintenance cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank keeps a row buffer of 8 rows. A lookup whose row is not buffered
fills a clean entry from the SRAM output at edge 5. Every write edits the
buffered copy of its row, marks it dirty, and is written back whole later. If
all 8 entries are dirty, nothing is allocated until a write-back frees one.

The row of a learned insert is held for it. At edge 8 the hit merge asserts
``mt_hold`` of the bank chosen for the insert, and that bank marks the entry its
lookup used or filled as held. A held entry is not replaced until a command is
applied to it or 9 cycles have passed. The command reaches the head of the bank
queue about 5 cycles after the hold is set, so 4 cycles remain for commands
queued ahead of it, and an insert that is never sent cannot keep the entry. A
bank takes at most two holds in any three cycles, so at most 6 entries are held
at once.

The input stage admits at most two descriptors in any three cycles, so every
bank has at least one SRAM cycle in three without a lookup. That cycle, and any
other cycle without a lookup, is a maintenance cycle. Its priority order is:
write-back of a dirty row, fill read for a queued command, the aging sweep's
read, initialization writes.

Under an all-miss stream a fill lands in two cycles of every three, and a
command edit can only be made in the third. The sweep's read therefore yields
once to a waiting command edit, which delays the sweep by one maintenance cycle
at most.

The maintenance bandwidth is derived for the worst sustained case, every
descriptor a new flow. Inserts then arrive at two in three cycles and are spread
over the four banks by rule 7 of section 4, so each bank receives 1/6 insert per
cycle. An insert whose row is still buffered from its own lookup costs one
write-back, and one that is not buffered costs a fill read and a write-back.
Every lookup allocates an entry in all four banks, so a clean row stays buffered
for about 12 cycles (8 entries at two lookups in three cycles). An insert is
applied about 11 cycles after its lookup and usually still finds its row. The
aging sweep costs at most two accesses per swept row, one row every
``AGE_PERIOD`` cycles (64 after reset).

========================================  ================  =================
Load per bank                             Accesses / cycle  Share of 1/3
========================================  ================  =================
Inserts, row buffered                     0.167             50%
Inserts, row not buffered                 0.333             100%
Aging sweep at ``AGE_PERIOD`` = 64        0.031             9%
========================================  ================  =================

With the rows buffered, an all-miss stream uses 59% of the maintenance cycles.
Where the buffer misses or the inserts crowd into fewer banks, the bank queues
fill, ``mt_ready`` falls and the tracker fills. Misses are then decided by the
hash (rule 9) and learned later, and the descriptor rate does not change.

4 Flow-table update rules
-------------------------

These rules keep every flow on one port while lookups and writes overlap. The
message protocol and the pipeline that applies it are model-checked
(Sealane-FLB table-protocol model), and the models' findings are part of the
rules below. Signatures are compared in full (64 bits) throughout.

Lookups and writes:

1. A lookup reads its candidate row in all four banks in the same cycle.
2. At edge 4 the row index is compared with the row-buffer tags. At edge 5 the
   buffered row, with any write that entered it at edges 4 and 5 forwarded, or
   else the SRAM output, is selected before the signature compares.
3. Every slot write is made to the newest copy of its row. A REBIND, REFRESH,
   REPLACE or INVALIDATE checks that its target slot still holds the expected
   signature and is dropped if not. An INSERT requires its slot to be free, and
   a COPY takes the lowest free slot not reserved in its command. Every command
   returns one reply, which says whether it was applied.

Decisions at edge 8, in this order:

4. A signature held by a tracker entry is a hit with the entry's port,
   forwarded from the pick if that is still in flight. If that port is down,
   the decision takes the rendezvous port and is flagged rebound, and nothing is
   written, because a flow is never rebound by a write while it has a tracker
   entry.
5. A table hit takes the binding's port (the lower bank if two banks hit, which
   happens only for two copies of one flow with the same port). If the port is
   down, the decision takes the rendezvous port and is flagged rebound. If a tracker entry
   is free, the hit takes it with the slot reserved, a REBIND to the rendezvous
   port is sent and a failover record is logged. If none is free, the decision is
   the same and nothing is written. A hit whose age is not zero queues a REFRESH
   when the command queue has room.
6. A miss whose signature is in the hash-decided filter takes the rendezvous
   port. It is learned with that port (an INSERT, no pick) if a free slot and a
   tracker entry are available, and otherwise not learned.
7. Any other miss with a free, unreserved slot in one of its four rows and a free
   tracker entry is learned. It takes the entry, reserves the lowest free slot of
   the bank with the fewest outstanding commands (ties broken by a rotating
   pointer), and gets the least-loaded pick. The binding is written with
   ``pinned`` equal to the descriptor's ``pin`` bit.
8. A miss that finds all four rows full, with a tracker entry free and no move
   search running, takes the rendezvous port and is flagged learn pending. It
   takes an entry without a slot, starts the move search, and its signature is
   put in the filter.
9. Any other miss takes the rendezvous port and is flagged not learned. Its
   signature is put in the filter, and it is counted and logged.
10. Whenever a port must be chosen and no port of the group is up, the decision
    is no port, with port 0, and nothing is written, reserved, charged or
    filtered.

4.1 Record of hash-decided flows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hash-decided filter is an aged filter of signature bits. It must hold
every flow that was decided by the hash for as long as the table would have
held that flow's binding, because such a flow learned later on a pick would
change port while its port is up. A false match costs a truly new flow only
its least-loaded pick, since it then takes the rendezvous port.

The filter has two arrays, each of four ways of 256 bits. Way ``w`` (0 to 3)
is addressed by signature byte ``4 + w`` (``sig[32+8w +: 8]``), so the ways
are independent of the row index and of the move search's slot bits. A put
sets the four addressed bits of the current array. A signature matches when
its four bits are set in either array.

Every ``T`` cycles the array that is not current is cleared and becomes the
current one, with

    T = (AGE_LIMIT + 1) x 256 x max(AGE_PERIOD, R)

taken from the registers at each turn, where ``R`` is the sweep's longest row
in cycles, a yield to a command edit included. A signature put at cycle ``t``
is therefore matched until at least ``t + T``. A binding idle for that long
has been aged out of the table, because the sweep needs at most ``AGE_LIMIT``
passes of 256 rows to age it out, so the filter has no false negative over
the aging window. While aging is off (``AGE_LIMIT`` or ``AGE_PERIOD`` zero)
the filter turns as at the reset values, because a filter that never turns
fills up and then takes every new flow off its pick. A hash-decided flow that
is idle for longer than that and then learned may therefore change port. A put is made by every decision of rules 8 and 9, and by a
filter match under rule 6 that is not learned, so a live flow that keeps
being decided by the hash stays in the filter.

``R`` is 64 cycles. A swept row first waits for a maintenance cycle that no
write-back or command fill takes, yields once to a waiting command edit,
reads and prepares its row, and then leaves one age record in each cycle in
which no fill lands, writing the row with the last. Under the all-miss
stream of section 3.2 a maintenance cycle comes every third cycle and fills
land in the other two. With all 8 row-buffer entries dirty, one command fill
and the yield ahead of it and SLOTS = 7 records, a row takes about
2 + 3 x 10 + 2 + 3 x 7 = 55 cycles. The longest row seen in the testbench
was 51 cycles (run ``port_down``, ``AGE_PERIOD`` = 1). ``R`` is rounded up to
64, the reset value of ``AGE_PERIOD``, so the turn at the reset values is
unchanged at 101 x 256 x 64 = 1,654,784 cycles (1.85 ms). A bank whose
command queue stays full for longer than that can hold a sweep row longer,
because the sweep's read has the lowest priority among the maintenance
accesses.

The bits are read at edge 3 from the signature, five edges ahead of the
decision, so the decision at edge 8 takes only the two 4-input ANDs and their
OR. Every put in flight between the read and the decision is added to the
read bits stage by stage with a compare of the four bytes, the last one from a
compare with the descriptor ahead made at edge 7, and a turn clears the read
bits of the array it clears. A decision therefore sees exactly the puts of
all earlier decisions. The put itself is registered at edge 8 and written
at edge 9.

With ``n`` signatures put into one array, a new signature matches it with
probability about (1 - exp(-n/256))^4, and either array about twice that.
For 64 live hash-decided flows this is 0.5%, and for 16 flows 0.003%. The
filter holds 2,048 bits, against 1,024 bits of signatures and valid bits
for the 16 entries it replaces, and no wide compare.

Tracker and reservations:

11. Every slot that a pending INSERT or REBIND will write is reserved in its
    tracker entry, and the free masks seen at edge 8 are masked by the
    reservations. While a move's COPY is open, its destination row counts as
    wholly reserved, because the bank chooses the slot.
12. An entry is freed 1 cycle after the reply to its last write is registered
    in the top, whether that write was applied or dropped. A bank registers the
    reply at the edge that writes its row buffer, and a lookup that selected the
    row before that edge is at edge 8 in the cycle after the top registers the
    reply, so the entry is released only once that lookup has been decided. Entries are taken only
    when one is free, so the tracker never overflows.

Moves and aging:

13. One move search runs at a time, for up to four attempts. Attempt k (0 to 3)
    reads slot (``sig[2:0]`` + k) mod SLOTS of the new flow's row in bank k. If
    that slot has become free, the new flow is inserted there. A valid slot whose
    flow has a tracker entry, or a reserved slot, is skipped, so a flow with an
    entry is never moved. The victim takes a tracker entry under its own
    signature and port, so its lookups are tracker matches meanwhile. If no
    entry is free for the victim, the search ends with MOVE_FAIL. The victim
    is copied into its row of the first of banks k + 1, k + 2 and k + 3
    (mod 4) with room (COPY), and only then is its old slot overwritten with
    the new flow (REPLACE, checked against the victim's signature). If the
    REPLACE is dropped, the copy stays, since a signature in two banks with
    equal bindings is one flow. After four failed attempts the new flow stays
    on its rendezvous port.
14. The aging sweep takes one row per ``AGE_PERIOD`` cycles. It increments the
    age of every valid slot, saturating at 127, and invalidates a slot whose age
    reaches ``AGE_LIMIT``, logging an age record. A slot found with bad parity is
    invalidated and logged. In stepping A pinned slots age like the others.

Every decided descriptor except a no-port decision charges its length, scaled by
its port's weight, to its port's counter. Picks charge inside the load unit, and
every other decision sends a load update.

The rendezvous hash makes rules 4, 5, 6 and 9 agree with each other: every
decision that cannot use a binding, or whose binding points at a down port,
takes the same port for the same signature and the same up ports. When a port
goes down, only the flows that were on it change port.

5 Levels and sizes
------------------

5.1 Levels
~~~~~~~~~~

The design has three levels, listed below with the requirements' cell estimates.

=============  ===============  ================================================  =========  ===========
Level          Instances        Contents                                          Cells      Utilization
=============  ===============  ================================================  =========  ===========
``flb_top``    1                admission, key unit, hit merge, tracker, filter,  17,000     strips
                                insert controller, decision stage, ring station,
                                registers, event log
``flb_bank``   ``u_bank0`` to   bank index, six SRAMs, row buffer, compares,      19,000     52%
               ``u_bank3``      command queue, aging sweep, initialization
``flb_load``   ``u_load``       64 decayed byte counters, weights, pick           18,000     57%
=============  ===============  ================================================  =========  ===========

The placed design holds 4 x 19,000 + 18,000 + 17,000 = 111,000 cells and 25
SRAMs, of which 54,000 cells are unique. Utilization is standard-cell area
(taps and spares included, fill excluded) over core area less macro area. The
partition interfaces use the prefixes ``lk_`` (lookup broadcast), ``mt_``
(maintenance commands), ``rs_`` (bank results, replies and aging reports),
``pick_`` (pick request and result), ``upd_`` (load updates) and ``cfg_``
(settings).

5.2 Derived sizes
~~~~~~~~~~~~~~~~~

The queue and buffer sizes of the top follow from the pipeline and the
maintenance rate. They are listed below.

==================  =====  ===================================================
Structure           Size   Basis
==================  =====  ===================================================
Output buffer       24     in flight from acceptance to edge 14: at most 10
Tracker             12     entry life about 11 cycles at 2 in 3 cycles
Hash filter         2,048  bits, two arrays of four ways of 256 (section 4.1)
Bank command queue  5      per bank; the top keeps at most 5 commands of a bank
                           outstanding, and ``mt_ready`` allows for its late view
Refresh queue       2      REFRESH dropped when full, retried by the next hit
Row buffer          8      rows per bank
Record queues       4      per log source, 6 sources
Event log           64     records of 64 bits
==================  =====  ===================================================

The output buffer is sized against the pipeline. At two descriptors in three
cycles, at most 10 descriptors are accepted in any 14 cycles. ``desc_ready`` is
a flop and is high only while the free entries exceed the descriptors in flight,
and ``dec_ready`` reaches the buffer through a register and a 2-entry skid
buffer. A sink that stops therefore never overflows the buffer. With at most 10
descriptors in flight, ``desc_ready`` stays high while 11 or more entries are
free, so the other 13 entries absorb short stalls of the sink at full rate.

The tracker is sized against the insert latency. A learned flow takes its entry
at edge 8, its pick result reaches the top at edge 13, its INSERT crosses to the
bank at edges 14 and 15 and is applied to the buffered row, and its reply is
back in the top about edge 18. The entry is freed 1 cycle later, so it lives
about 11 cycles when the row is still buffered. At the all-miss rate of two in
three cycles the mean occupancy is then about 7.3 of the 12 entries. A burst in which some inserts wait for a fill
read of their row can still fill the tracker. The misses refused meanwhile are decided by the hash, put in the
filter and learned with the same port once an entry is free (rule 6). The
all-miss testbench run reports the peak occupancy and the count of flows not
learned.

The bounds on an entry's life and on a move search that the interface
specification gives (section 4.2) hold while no bank's command queue is full,
so that the sender can give every bank a command. A command then finds at most
4 of its bank's commands ahead of it. Its reply is back within 112 cycles of
its send, counted in maintenance cycles of its bank, which come at least one in
three under a full lookup stream: 8 write-backs of a fully dirty row buffer, a
write-back, a fill read and an edit for itself and for each command ahead, one
yield to the sweep and 8 cycles of a sweep row in the edit stage make 32
maintenance cycles (96 cycles), and a held row (9 cycles) and the transport to
the bank and back (7 cycles) add 16. An entry other than a move's waits at most
34 cycles at the sender, since the entries ahead of it are sent one a cycle and
new ones arrive at two in three cycles, and the move search takes one cycle of
the sender a command. With its allocation at edge 8, its pick result at edge
13, its free cycle and 5 cycles for its LEARN report behind the other record
sources, it is freed at most 13 + 34 + 112 + 1 + 5 = 165 cycles after its
descriptor was accepted, given as 256. A move search makes at most 4 attempts
of at most 5 commands (READ, three COPYs and the REPLACE), each sent in the
cycle it is ready and waited for, and at most 8 more cycles an attempt in its
other states and in waiting for a free tracker compare: 9 + 4 x (5 x 113 + 8) =
2,301 cycles from the accepting edge, given as 4,096. These bounds rest on this
count, not on a machine check. The longest seen in the testbench runs were 27
cycles for an entry and 181 for a search, with the first ``learn_pending``
accept counted as the start.

5.3 Cell counts and SLOTS
~~~~~~~~~~~~~~~~~~~~~~~~~

SLOTS is set from the cell counts of synthesis at full size. The bank's count
grows with SLOTS (row buffer, compares, free masks and the row bus), and the
other levels hardly depend on it. The counts of each level at the planned
SLOTS = 8 are given below, first from the first synthesis of the complete RTL
and then from the RTL after its timing rework.

=============  =========  ================  ===============
Level          Estimate   First synthesis   After rework
=============  =========  ================  ===============
``flb_bank``   19,000     40,446            22,424
``flb_load``   18,000     22,641            22,157
``flb_top``    17,000     40,073            39,042
=============  =========  ================  ===============

The bank was then synthesized at each setting that the requirements allow.
The counts are listed below.

=======  ============  =========  ==============  =================
SLOTS    Bank cells    SRAMs      Table (flows)   Cell area (um2)
=======  ============  =========  ==============  =================
8        22,424        6          8,192           3,945
7        20,106        6          7,168           3,547
6        18,065        5          6,144           3,175
=======  ============  =========  ==============  =================

SLOTS is set to 7. At 6 the count lies 935 cells under the estimate and at 7
1,106 over it, but 6 leaves the fourth signature SRAM of every bank empty, so
the block would have 21 macros instead of 25. At 7 every SRAM that the plan
places is used (slot 6 in the low half of the fourth signature SRAM), the row
is 560 bits, and the table holds 4 x 256 x 7 = 7,168 flows. No setting fits
the bank's logic into the 95 um height of the first floorplan at 52%, so the
bank's height is derived from its area (Sealane-FLB floorplan, section 2.2).
The top's own count is 2.3 times its estimate, mostly the table control's
signature storage and compares, the record queues of the event log and one
inverter for each register that keeps its polarity through synthesis. It lies
within the 1.5 times the planned 34,000 cells that the size check allows.
The aged filter of section 4.1, which replaced the 16-entry filter after the
RTL freeze, raised the top's count at synthesis from 39,196 to 42,658 cells
(2,048 filter bits with their set and clear logic, the read multiplexers and
the turn timer), still within that limit.

6 Floorplan
-----------

The outline was planned at about 635 x 133 um (4.8:1), and is
737.532 x 153.360 um (4.81:1, section 15). From west to east it holds ``u_bank0``,
``u_bank1``, ``u_load``, ``u_bank2`` and ``u_bank3`` in one row, between a
top-level strip of 18.9 um along the north edge and one of 35.1 um along the
south edge. The south strip was planned at 19 um and widened until the table
control around the insert controller routed. The partitions are routed on M1 to M6 and
the top adds M7, which is vertical, so every east-west bus of the top runs in a
strip. The derivation of every dimension is given in the Sealane-FLB floorplan.

A bank was planned at about 144 x 95 um and is 165.672 x 98.280 um. The
256x128 SRAM measures 16.72 x 84 um and the 256x64 16.72 x 42 um, so the six
SRAMs stand in one row of five columns of 84 um, flush with the bank's east
edge, the two 256x64 stacked in one column with a row (0.27 um) between them
to keep the upper one's lowest pin clear of the lower one's obstruction. Every
SRAM has its pins facing west. Each channel between two columns is at most
12 um wide and holds the share of the row bus, the row-buffer slice, the slot
compares and the spare groups of the SRAM east of it. The bank's other logic
(lookup, command and result registers, row-buffer control and the aging
sweep) stands in one logic region of 33.4 um west of the row, beside the
bank's pins. The macros take 7,022 um2 of the bank's 15,998 um2 of core.
Lookups enter at the west part of the bank's north edge, commands enter and
results leave at the west part of its south edge, and all four banks are
placed R0.

The load unit was planned at about 50 x 95 um (69.228 x 98.280 um) and fills the centre column between the strips, with its ports on its south edge. The partitions stand with gaps of at
most 12 um, and no channel between two macros or partitions is wider than 12 um.

The north strip holds the admission logic and the key unit under the descriptor
pins, which spread over the middle 150 um of the north edge, and carries the
lookup broadcast. The south strip holds the hit merge, tracker, filter, insert
controller, decision stage, event SRAM, registers and ring station above the
decision and link-status pins. It carries the bank results, the shared command
bus (each command names its bank) and the ring.

7 Clocks, resets and modes
--------------------------

The block has two clocks and two modes. Every flop resets synchronously, because
the scan flops of ASAP7 have no asynchronous reset. The clocks are listed below.

============  ==================================================  =========  =========
Clock         Domain                                              func       shift
============  ==================================================  =========  =========
``clk``       everything but the ring path                        1.12 ns    10 ns
``ring_clk``  ring pins, ring station, event-log read side,       10 ns      10 ns
              ``irq``
============  ==================================================  =========  =========

``ring_clk`` is asynchronous to ``clk``. Every crossing goes through a
two-flop synchronizer wrapper: Gray-coded log pointers, a toggle handshake for
core-register accesses, and the reset-state and log-clear handshakes. In mode
``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz.

``rst_n`` is the core reset and ``ring_rst_n`` the ring reset. Each is
synchronized in its own domain by two flops, for assertion and release alike, so
a reset must be low at a rising edge of its clock to be seen. The partitions
receive the core reset through one more register. A reset of one domain alone
behaves as follows:

* Core reset: ``desc_ready`` and ``dec_valid`` are low from the first cycle in
  which the core logic is in reset. The banks then write every row (256 cycles),
  and ``desc_ready`` stays low until the host sets the run bit. Bindings, load
  counters, tracker, filter and the core registers (the run bit too) return to
  their reset values. Ring frames to core registers get a negative response
  while the core is in reset, and an access that is open when the core reset
  starts ends with a negative response. A sticky status bit on the ring side
  records the reset and raises ``irq`` when the interrupt is enabled.
* Ring reset: the ring station, the ring-side registers and ``irq`` return to
  their reset values, and ``ring_out_valid`` is low. The core keeps deciding.
* Either reset empties the event log through a request and acknowledge
  handshake. The side in reset holds its request high until the other side's
  acknowledge returns, and neither side uses the other's pointer while the
  handshake is open, so a short reset is never missed by the other domain.
  Each side clears its own pointer only once it sees the other side's
  acknowledge or request, so a pointer jumps only while the other side holds,
  and it drops its request a cycle after the cleared pointer stands. Register
  requests that the core discards during its reset are acknowledged only once
  the ring's acknowledge is seen, so the ring side sees the reset first.

The exact port behaviour is given in the Sealane-FLB interface specification,
section 9.

8 Clock tree
------------

``clk`` enters at the middle of the north edge. The top's tree runs a trunk
along the north strip with a tap above each partition's clock pin, and is
balanced against each partition's own insertion delay taken from its timing
view. The SRAM clock pins hang on the register tree of their bank. The decision
output registers sit behind the deepest part of the top's tree, so their skew is
checked against the 0.50 ns output budget at the first placement.

``ring_clk`` enters at the west edge and clocks only the ring path, which lies in
the south strip between the west ring pins and the east ring pins. Clock gates
are ICG cells behind the ``flb_icg`` wrapper, with their test enable on
``scan_en``. They gate the wide registers that load rarely, the row-buffer
entries and the load counters among them.

9 Power grid and IR drop
------------------------

Each partition has its own grid on M1 to M6, with its supply pins on the M6
straps. The top adds M7 straps over the whole outline, connected to every
partition pin, and its own supply pins are the M7 straps. The SRAM power pins
are strapped inside each bank.

The static IR-drop limit of 2% per rail is shared between the levels, since
their drops add. At 0.63 V the shares are as follows.

===========  ======  =========  ======================================
Level        Share   At 0.63 V  SRAM power counted
===========  ======  =========  ======================================
Partition    0.8%    5.0 mV     bank: 4 x 4 + 2 x 2.5 = 21 mW
Top          1.2%    7.6 mV     event SRAM 1 mW, all partitions' load
Total        2.0%    12.6 mV
===========  ======  =========  ======================================

The four banks' SRAMs draw 84 mW and the event SRAM 1 mW. Each bank's 21 mW
(33 mA) enters through the M6 straps above its SRAM columns, so those straps are
the densest part of the grid.

10 Scan and spares
------------------

Each partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). At the
top, core chain k (k = 0 to 3) runs from ``scan_in[k]`` through the top's west
flops, ``u_bank0``, ``u_bank1``, ``u_load`` and the centre, ``u_bank2`` and
``u_bank3`` to ``scan_out[k]``. Chain 4 holds the ring domain. A chain never
mixes the two domains. The RTL leaves ``scan_out`` tied to 0, and the chains are
stitched in layout.

A spare group is two NAND2, two NOR2, three inverters, two AO22, one tie-high,
one tie-low and two scan flops, about 1.44 um2. ASAP7 has no 2:1 multiplexer, so
one AO22 with an inverter on its select serves as one. Groups are placed after
global placement with their inputs tied, on a grid fine enough that no point of
a level's core is more than 30 um from a group, the SRAM channels included.

=============  ===================  ==========  ==============
Level          Cell area (um2)      1.5%        Groups
=============  ===================  ==========  ==============
``flb_bank``   6,658 x 52% = 3,462  52 um2      36
``flb_load``   4,750 x 57% = 2,708  41 um2      29
``flb_top``    about 3,100          47 um2      at least 33
=============  ===================  ==========  ==============

The bank's cell area is its 13,680 um2 less 7,022 um2 of macros, at 52%. The
top's is its 17,000 cells at the bank's average of 0.18 um2 a cell. In the top
the 30 um rule needs 16 groups along each strip (one every 40 um), and the area
share needs 33 in all.

11 Timing and power budgets
---------------------------

Setup is timed at SS (0.63 V, 100 C) and hold at FF and SS, with 5% OCV on cells
and nets, 35 ps setup and 8 ps hold uncertainty. A register-to-register path
has 1.12 - 0.035 = 1.085 ns before OCV. The placed trial netlist must be within
5% of the period (worst slack -56 ps or better) at SS with scan flops, clock
gates, OCV and uncertainty included. SLVT cells are at most 35% of the cells of
each level.

The port budgets apply in mode ``func``. In ``shift`` every port has 40% of the
10 ns period.

================  ===========  ============  ============  ===========
Ports             Input delay  Output delay  Clock         Left inside
================  ===========  ============  ============  ===========
``desc_*``        0.45 ns      0.45 ns       ``clk``       0.635 ns
``dec_*``         0.50 ns      0.50 ns       ``clk``       0.585 ns
``link_up``       0.56 ns                    ``clk``       0.525 ns
``ring_*``, irq   4.0 ns       4.0 ns        ``ring_clk``  5.965 ns
``scan_*``        40%          40%           both          60%
================  ===========  ============  ============  ===========

Minimum delays are 0. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded
with 10 fF. Every port has a register next to its pin, so the time left inside
is one pin-to-flop path. The partition ports are registered on both sides, so a
partition's budget at its pins is a whole cycle less the crossing wire.

The power budget is led by the SRAMs (85 mW in all, section 9). The logic's
power is taken from the workload run's activity on the routed netlist, and is an
estimate as long as the SRAM models are the kit's abstract ones.

12 Stepping B
-------------

Stepping B changes two behaviours with a metal-only script on the routed A
databases, using only spare cells. Nothing is added, moved, resized or removed,
and an XOR of the A and B GDS differs only on V1 and above.

1. A port disabled over the ring takes no new flows but keeps its bindings, and
   only link-down triggers a rebind. In A the hit merge forms ``hit_link_down``
   and ``hit_disabled`` as separate selects and ORs them in one named cell
   (``u_rebind_or``, an ``OR2x2_ASAP7_75t_R`` behind ``flb_or2``). That cell is
   the only source of the rebind select, which drives the decision, the tracker
   entry, the REBIND, the failover record and the load update at edge 8. B ties
   its ``hit_disabled`` input low from a spare tie-low cell.
2. The aging sweep skips pinned slots. In A the per-slot eviction term is built
   active-low (``evict_n``) where ``pinned`` is in reach. B gives the readers
   of ``evict_n`` the term ``evict_n`` OR ``pinned`` from one spare AO22 per
   slot, 7 AO22 at SLOTS = 7.

The bank change is made once and serves all four instances. The load unit does
not change. B has its own sign-off configurations (``flb_bank_b`` and
``flb_top_b``) with the same limits, a frozen table and its own targets. The
RTL and test changes of B are kept as a patch that the build applies to a copy.

12.1 ECO stage
~~~~~~~~~~~~~~

The build copies ``rtl/``, ``tb/`` and the design files into
``build/stepping_b`` and applies the RTL and bench patches there without
fuzz. A patch that no longer applies stops the build with its name. B's
design files take the patched bench list, with B's runs ``port_disabled``
and ``pinned_aging`` chained behind ``port_down`` and ``all_miss``, and the
bank keeps the entries of its own A list. The build fails if either list
lacks one of B's runs. The patched RTL is synthesized
for the sign-off comparison and the equivalence check only, and B's layout
starts from A's final database of each changed level.

The ECO stage reads that database, makes the connections below, destroys the
wires of every net that gained or lost a pin, and routes them again by
incremental global routing and detailed routing. The flow's final report and
GDS then run on the result as a flow variant, and the top's GDS merges B's
bank and A's load unit. Every object is found by query, so the stage runs
unchanged on a new floorplan:

* ``evict_n`` of each slot by its kept name, and ``pinned`` as the net whose
  value equals bit 14 of the binding that the row buffer picks for the slot.
  The match is made by simulating the netlist's gates from random register
  states, 480 samples, against the row-buffer registers named in the RTL. The
  nearest of the matching nets to the ``evict_n`` driver is taken.
* ``u_rebind_or`` by its name, or, where layout repair has remapped it, as the
  driver of the net that its output drove in A's synthesized netlist. Repair
  can also fold the last gate of ``hit_disabled`` into that cell. The pin to
  tie is therefore one whose low value leaves the cell's output equal to
  ``hit_link_down`` over the same samples, the pin on the synthesized
  ``hit_disabled`` net first.
* Spares as kept cells with an open output and every input on a tie-low net.
  Besides the grid's groups, A's bank places one small group (AO22,
  inverter, tie-high, tie-low) at the right edge of each slot's ``evict_n``
  driver after global placement, so that B's AO22 adds a stage but no
  detour. Each slot's eight AO22 nearest to its ``evict_n`` driver and
  readers are tried in place. A trial joins the AO22 between driver and readers,
  estimates the wires from placement and reads the worst setup slack at the
  slow corner through the AO22, and is then undone. Slots and AO22 are
  paired so that the least of those slacks is as large as any pairing
  allows, and then their sum under that bound. Each AO22 takes the nearest
  spare tie-high cell, which may serve several.

Synthesis folded ``evict`` into the readers of ``evict_n``, so in B they
must see ``evict_n`` OR ``pinned``. The AO22 forms it in one stage, with A1
on ``evict_n``, B1 on ``pinned``, and A2 and B2 on the tie-high output. Its
output replaces ``evict_n`` at every reader. Where synthesis left ``pinned``
only in inverted form, a spare inverter restores it. A NOR2 followed by an
inverter computes the same term, but on the sweep's path to ``ed_bind`` the
smallest NOR2 and inverter, with the wire out to their group and back, cost
the bank's timing view its margin at 1.12 ns. The cells used in each level
are listed below.

==========  ==================================================  ========================
Level       Connection                                          Spare cells
==========  ==================================================  ========================
flb_bank    AO22 of ``evict_n`` and ``pinned`` with A2 and B2   7 AO22, 1 to 7 TIEHI,
            tied high, to the readers of ``evict_n``, each of   0 to 7 INV
            7 slots
flb_top     ``hit_disabled`` input of ``u_rebind_or`` to the    the tie-low cell alone
            net of the nearest spare tie-low cell
==========  ==================================================  ========================

12.2 Checks of stepping B
~~~~~~~~~~~~~~~~~~~~~~~~~

B is judged by its own sign-off configurations, whose frozen table keeps A's
ports, placement, base layers, pins, pin order, outline and clock tree. The
frozen check counts the V1 vias on spare pins as changes of M1, so M1 is held
by the project's own comparison instead. That comparison XORs the A and B GDS
layer by layer and fails on any difference on GDS layers 1 to 19 (devices, V0
and M1), and compares the instances of the two final DEF files, which must
have the same names, masters, places and orientations. The equivalence check
proves each ECO netlist against the patched RTL, with B's own synthesis
stages as hints. Routed targets, port-register skew, scan shift, flat timing and the
four-state reset run are repeated on B's layouts and sources.

13 Verification and sign-off
----------------------------

The specification (this plan and the Sealane-FLB interface specification) and a reference model come
before the RTL. The flow-table protocol is model-checked in two models at the
smallest size at which requests collide, one of the messages between the top
and the banks and one of the pipeline cycle by cycle, before the bank and
insert-controller RTL is written (Sealane-FLB table-protocol model). Each counterexample
becomes a testbench case.

The top-level testbench is self-checking and is written from the specification
by someone other than the RTL's author. Its runs are listed below.

=================  ===========================================================
Run                Purpose
=================  ===========================================================
``workload``       sustained mixed traffic, throughput and power activity
``all_miss``       every descriptor a new flow at full rate
``mixed``          new and known flows at full rate
``all_hit``        known flows only at full rate
``backpressure``   ``dec_ready`` stalls of every length
``port_down``      links and enables dropping and returning under traffic
``table_full``     more flows than the table holds, move searches
``core_reset``     core reset alone in mid-traffic, access right after
``ring_reset``     ring reset alone in mid-traffic, access right after
``ring_log``       records around every cycle of the host's drain, ``irq``
``table_race``     lookups, inserts, moves and rebinds on one row
=================  ===========================================================

Every run at full rate into an always-ready sink prints ``FIGURE
cycles_per_descriptor``, and every run prints ``FIGURE latency_cycles`` (the
largest accept-to-decision latency). The sign-off limits hold these to 1.5
cycles and 15 cycles.

Each level has its own sign-off configuration, which includes the locked limits
of its name. The partitions are tested in place by the top's testbench. The
project's own scripts cover flat timing across the hierarchy, a scan shift
simulation through every chain, a four-state reset simulation, utilization,
SLVT share, spare coverage, channel widths, pin sides, the outline and the GDS
XOR of the steppings.

14 Changes from the reviewed plan
---------------------------------

This plan departs from the plan that was reviewed (Sealane-FLB design review) in
the points below. Each change follows a review finding or the table model.

========================================  ====================================
Change                                    Reason
========================================  ====================================
Decision at edge 14, not 12               every partition port registered on
                                          both sides, and the hit merge needs
                                          its own cycle
``group[1:0]`` in the folded key          a hit could return another group's
                                          port
Hash-decided filter, now the aged         a hash-decided flow changed port
filter of signature bits (section 4.1)    when it was learned; beyond the 16
                                          entries of the first filter, the
                                          table model's review found it did
                                          so again
Rebinds by the rendezvous hash, not a     repeated rebinds of one flow with
pick, written only with a free entry      the tracker full disagreed
No move and no rebind write for a flow    a move could restore the old port of
with a tracker entry                      a flow being rebound
Core-register frames answered negatively  ring accesses had no defined outcome
during a core reset                       during a core reset
Destination row reserved while a COPY     the bank chooses the slot, which the
is open                                   reservations could not name
Entry freed 1 cycle after its reply       gives the drain of rule 4 of the
                                          reviewed plan a fixed length
South strip 35.10 um, north strip         the south strip carries every bus
18.90 um                                  of the partitions and all the
                                          table control, and did not route
                                          at 19 um
Bank SRAM row flush east, one logic       five pin-side channels fixed the
region west of it                         bank at 144 um wide, so its area
                                          went into its height and the top
                                          reached only 3.91:1
Top clock tree built by the tree          the builder balances the top's
builder, without a hand-placed trunk      registers against the partitions'
                                          insertion delay from their views;
                                          a trunk was not built
========================================  ====================================

15 RTL freeze and routed outlines
---------------------------------

The RTL is frozen at commit 00d4d7c. Its last logic change was the aging
sweep's rate at 0aa8a90. The freeze commit itself only makes the simulation
checks (immediate assertions) wait until the synchronized reset has been
seen low, which gate-level simulation from a random start asked for; those
checks are not synthesized. From then on a change to the RTL is an ECO under
the rules of the requirements, with its patch in ``eco/``.

The outline of each level after routing is listed in the following table,
from the routed layouts of runs C7, C8 and G17 (Sealane-FLB run book), whose
figures come from the project's floorplan check and a sign-off run of the
slack, electrical and clocks groups. Utilization is measured on the routed
and filled layout as defined in section 5.1 (standard cells, taps and spares
over core area less macro area, fill left out). The top has no target; its
figure is its standard-cell area over the strips' area.

===========  ===================  ===================  ===========  ==========
Level        Die (um)             Core (um)            Utilization  Target
===========  ===================  ===================  ===========  ==========
flb_bank     165.672 x 98.280     164.592 x 97.200     53.6%        52%
flb_load     69.228 x 98.280      68.148 x 97.200      56.9%        57%
flb_top      737.532 x 153.360    736.452 x 152.280    22.5%        none
===========  ===================  ===================  ===========  ==========

The bank was 144.180 x 109.350 um while each of its five SRAM columns had a
channel on its pin side. That fixed its width, so its routed utilization
reached 56.5% and the top's outline 3.91 to 1 (runs S11 to S13). With the
SRAM row flush east and one logic region west of it, both lie within their
targets, and the top is 4.81 to 1. Its die area is 113,108 um2. The bank's
figure is that of the release layout (release run R3), which added the spare
groups of section 12 beside the eviction terms; it was 53.9% in C7.
