=====================================
Sealane-FLB interface specification
=====================================

1 Overview
----------

Sealane-FLB takes packet descriptors from the queue manager and returns one
decision for each, naming the tool port that the packet goes to. Every port is
registered next to its pin. Descriptors and decisions use valid/ready links on
``clk``, and a 48-bit ring on ``ring_clk`` carries register accesses, the event
log and their responses.

A port p (0 to 63) belongs to group p / 16 and has index p mod 16 in its group.
In stepping A, port p is up when ``link_up[p]`` is 1 and bit p of ``ENABLE`` is
1. Stepping B differs only as section 12 states.

2 Ports
-------

The top-level ports are listed below. The side is that of the outline.

==================  ===  =====  ============  ======  =========================================
Port                Dir  Width  Clock         Side    Meaning
==================  ===  =====  ============  ======  =========================================
``clk``             in   1                    north   core clock, 892.86 MHz
``rst_n``           in   1      async         north   core reset, active low
``desc_valid``      in   1      ``clk``       north   descriptor offered
``desc_ready``      out  1      ``clk``       north   descriptor can be taken, from a flop
``desc_data``       in   352    ``clk``       north   descriptor, section 3
``dec_valid``       out  1      ``clk``       south   decision offered, from a flop
``dec_ready``       in   1      ``clk``       south   decision can be taken
``dec_data``        out  32     ``clk``       south   decision, section 4
``link_up``         in   64     ``clk``       south   bit p is 1 while port p's link is up
``ring_clk``        in   1                    west    ring clock, 100 MHz
``ring_rst_n``      in   1      async         west    ring reset, active low
``ring_in_valid``   in   1      ``ring_clk``  west    ring frame present
``ring_in_data``    in   48     ``ring_clk``  west    ring frame, section 6
``ring_id``         in   3      static        west    this station's number
``irq``             out  1      ``ring_clk``  west    level interrupt, from a flop
``ring_out_valid``  out  1      ``ring_clk``  east    ring frame present
``ring_out_data``   out  48     ``ring_clk``  east    ring frame, section 6
``scan_en``         in   1                    west    scan shift enable
``scan_in``         in   5                    west    chains 0 to 3 core, 4 ring
``scan_out``        out  5                    east    chains 0 to 3 core, 4 ring
==================  ===  =====  ============  ======  =========================================

``scan_en`` must be 0 in functional operation. ``ring_id`` may change only while
``ring_rst_n`` is low.

3 Descriptor
------------

A descriptor is transferred at a rising edge of ``clk`` at which ``desc_valid``
and ``desc_ready`` are both 1. Its fields are listed below.

==========  ============  ==================================================
Bits        Field         Meaning
==========  ============  ==================================================
127:0       ``src_addr``  source address (IPv4: bits 31:0, the rest ignored)
255:128     ``dst_addr``  destination address (IPv4: bits 159:128)
271:256     ``src_port``  source L4 port
287:272     ``dst_port``  destination L4 port
295:288     ``protocol``  IP protocol
296         ``ipv6``      1 for IPv6, 0 for IPv4
298:297     ``group``     tool group, ports 16 x group to 16 x group + 15
312:299     ``length``    packet length in bytes
313         ``pin``       a flow learned from this descriptor is pinned
329:314     ``tag``       returned in the decision
351:330                   reserved, ignored
==========  ============  ==================================================

The two directions of a conversation give the same key (section 10.1), and so
the same flow, within one group.

4 Decision
----------

4.1 Format
~~~~~~~~~~

A decision is transferred at a rising edge of ``clk`` at which ``dec_valid`` and
``dec_ready`` are both 1. Its fields are listed below.

=====  =================  ====================================================
Bits   Field              Meaning
=====  =================  ====================================================
15:0   ``tag``            the descriptor's tag
21:16  ``port``           16 x group + index of the chosen port, 0 for no port
22     ``hit``            the flow was found bound, in the table or in flight
23     ``learned``        a new flow was given a reserved slot
24     ``learn_pending``  a new flow found its rows full and a move search
                          started
25     ``not_learned``    a new flow was decided by the hash and not learned
26     ``rebound``        the bound port was down and another was chosen
27     ``no_port``        no port of the group is up
31:28                     0
=====  =================  ====================================================

Exactly one of ``hit``, ``learned``, ``learn_pending``, ``not_learned`` and
``no_port`` is 1. ``rebound`` is 1 only with ``hit``. The flags report what is
known when the descriptor passes the hit merge, and a learned flow's insert may
still be applied after the decision leaves. The outcome of a move search is
reported only in the event log and the counters.

4.2 Choice of port
~~~~~~~~~~~~~~~~~~

The port of each decision is chosen by the first of the following cases that
applies. R is the rendezvous port of section 10.5 over the up ports of the
descriptor's group, computed from the descriptor's signature.

1. The flow has an entry in the in-flight tracker: ``hit``, and the entry's port.
   If the entry's port is known and is down: ``rebound`` and port R, and no
   binding is written. A descriptor accepted up to 5 cycles after the one that
   made a least-loaded pick gets that pick's port without a check.
2. The flow is bound in the table: ``hit``, and the bound port. If the bound
   port is down: ``rebound`` and port R, and the binding is rewritten to R when
   a tracker entry is free.
3. The flow matches the filter of hash-decided flows: port R, with ``learned``
   if a slot and an entry are free, else ``not_learned``.
4. A free slot and a tracker entry are available: ``learned``, and the up port of
   the group with the least decayed load (ties to the lower index).
5. All candidate slots are full and a move search can start: ``learn_pending``
   and port R.
6. Otherwise: ``not_learned`` and port R.

An entry is freed at most 256 cycles after the edge that accepted its
descriptor, and a move search ends at most 4,096 cycles after the edge that
accepted its ``learn_pending`` descriptor, while no bank's command queue is
full. The entry of a ``learn_pending`` decision is held until its search ends.

Whenever a port has to be chosen and no port of the group is up, the decision
is ``no_port`` with port 0. Cases 1 to 6 are the decision rules 4 to 10 of the
Sealane-FLB architecture plan, section 4, which give the table writes behind
them. A flow keeps one port as long as that port stays up and the flow is not
aged out, and a flow decided by R keeps R as long as its group's up ports do not
change.

The filter records every flow decided by R in cases 5 and 6, and again at
each decision of case 3 that is not learned. A recorded flow matches for at
least T = (``AGE_LIMIT`` + 1) x 256 x max(``AGE_PERIOD``, 64) cycles after it
was last recorded, with the settings taken when the filter turns (the reset
values while aging is off), so it is learned with R as long as the table
would have kept its binding. A new flow can match by chance, with a
probability of about 0.5% while 64 flows are recorded, and then takes R
instead of the least-loaded port.

Every decision except ``no_port`` adds ``length x WEIGHT(port)`` to the port's
load counter (section 7.3).

4.3 Flow control, latency and order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Decisions leave in descriptor order, one for each accepted descriptor. While
``dec_ready`` stays high from a time when no decision is waiting, every
decision is offered 14 cycles after the edge that accepted its descriptor,
also at the full rate. The specified limit is 15 cycles. At most 24
descriptors are accepted whose decisions are not yet taken.

``desc_ready`` is 1 in a cycle only when all the following hold, and it may
be 0 at other times as well:

* the core is out of reset and the table initialization has finished
  (``CSTATUS[0]``),
* ``CTRL.RUN`` is 1,
* descriptors were not accepted at both of the two previous edges,
* the output buffer (24 entries) has more free entries than there are
  descriptors in flight.

The block therefore accepts at most two descriptors in any three cycles, which
is one descriptor per 1.5 cycles at full rate. ``desc_data`` is sampled only at
the accepting edge, and ``desc_valid`` may fall without a transfer. Once
``dec_valid`` is 1, it stays 1 and ``dec_data`` stays unchanged until the
decision is taken. ``dec_ready`` may change in any cycle, and a sink that holds
it low for any time loses no decision.

A change of ``link_up`` is used by every descriptor that reaches the hit merge
two or more cycles after the edge that samples the change, and a descriptor
that reaches it earlier may see either value.

5 Flow table as seen from outside
---------------------------------

The table holds 4 x 256 x SLOTS flows (7,168 at SLOTS = 7). A flow is aged out
when AGE_LIMIT sweeps of its row have passed without a refresh. A sweep visits
one row every ``AGE_PERIOD`` cycles, so an idle flow leaves the table between
(AGE_LIMIT - 1) x 256 x AGE_PERIOD and AGE_LIMIT x 256 x AGE_PERIOD cycles after
its last refresh (1.82 ms to 1.84 ms at the reset values). Each row starts
``AGE_PERIOD`` cycles after the previous row started, or in the cycle after
the previous row's write if that comes later. An idle bank sweeps a row in
4 cycles, one more for each extra aged slot, so at an ``AGE_PERIOD`` below 4
the rate is one row every 4 cycles. Lookups and commands can delay a start,
but the next period is counted from the delayed start, so the delay does
not add up over many rows. A hit on a binding
whose age is not 0 requests a refresh. Refreshes are dropped when the command
queue is full and retried by the next hit. A flow that is aged out is a new flow
at its next descriptor.

When a port goes down, each flow bound to it is rebound to R at its first hit
that finds a tracker entry free, and a failover record is logged then. Until
that write is applied, its decisions already use R.

6 Ring
------

6.1 Frame
~~~~~~~~~

A ring frame is 48 bits, with the fields listed below. A frame is present in a
``ring_clk`` cycle when its valid bit is 1.

=======  ============  ========================================================
Bits     Field         Meaning
=======  ============  ========================================================
47:46    ``op``        0 READ, 1 WRITE, 2 RESP_OK, 3 RESP_NACK
45:43    ``station``   station addressed (requests) or answering (responses)
42:32    ``address``   register word address, section 7
31:0     ``data``      write data, or the response's data
=======  ============  ========================================================

6.2 Station behaviour
~~~~~~~~~~~~~~~~~~~~~

A READ or WRITE whose ``station`` equals ``ring_id`` is consumed. Every other
frame is forwarded. A frame sampled at ``ring_in`` at edge n is driven on
``ring_out`` from edge n + 1 unchanged.

The station serves one request at a time. Its response carries ``op`` RESP_OK or
RESP_NACK, ``station`` = ``ring_id`` and the request's address. The data of a
RESP_OK is the read data of a READ, or the data of the WRITE request, unmasked.
The data of a RESP_NACK has no meaning. Responses wait in a queue of two and
leave in the first cycle with no frame to forward. A response has left the
queue at the edge that drives it on ``ring_out``, so a request sampled at that
edge is served.

A request gets RESP_NACK, and is not executed, in these cases:

* it arrives while an earlier request's access is open or its response is still
  queued,
* it addresses a core register (address 0x100 or above) while the core is in
  reset as seen by the ring side,
* it is a core-register access that the core had not answered when its logic
  entered reset (see below),
* it addresses a core register while the ring side's log clear after a ring
  reset is still open (section 9.2).

A request that would get RESP_NACK is dropped without a response when the
response queue has no room for it. While an access is open, one place of the
queue is kept for that access's response. The host must therefore time out an
access that gets no response.
A core access that the core has not answered when its logic enters reset ends
with RESP_NACK. One that the core has answered ends with RESP_OK and the value
from before the reset if the ring side sees the answer before it sees the
reset, and with RESP_NACK otherwise. Every RESP_NACK leaves the registers
unchanged, except that a write open when the core's logic enters reset may or
may not have landed before the reset returned the register to its reset value.

Addresses below 0x100 are served in the ring domain, and the response is queued
in the cycle after the request is sampled and is driven on ``ring_out`` from
edge n + 2 at the earliest, for a request sampled at edge n. Addresses from
0x100 are served in the core domain through a handshake and take a few ring
cycles more. Unmapped addresses read 0, writes to them and to read-only
registers are ignored, and both get RESP_OK.

7 Registers
-----------

7.1 Map
~~~~~~~

The registers are listed below by word address. RO is read only, RW read and
write, W1C write 1 to clear. Bits not listed read 0 and ignore writes. Every
counter (``CNT_*``) saturates at 2^32 - 1 and is reset only by the core reset.

===============  ===================  ======  ======  ============  =========================================
Address          Name                 Domain  Access  Reset         Bits
===============  ===================  ======  ======  ============  =========================================
0x000            ``ID``               ring    RO      0x5F1B0001    [31:0] block identifier
0x001            ``STATUS``           ring    RO/W1C  0             [0] CORE_RESET_SEEN (W1C), [1] log not
                                                                    empty, [2] core in reset, [10:4] records
                                                                    in the log
0x002            ``IRQ_EN``           ring    RW      0             [0] interrupt enable
0x003            ``LOG_LO``           ring    RO      0             [31:0] bits 31:0 of the oldest record
0x004            ``LOG_HI``           ring    RO      0             [31:0] bits 63:32 of the oldest record,
                                                                    read removes it
0x100            ``CTRL``             core    RW      0             [0] RUN
0x101            ``CSTATUS``          core    RO      0             [0] table initialized, [1] move search
                                                                    busy, [5:2] tracker entries in use
0x102            ``ENABLE_LO``        core    RW      0xFFFFFFFF    [31:0] ports 31 to 0 enabled
0x103            ``ENABLE_HI``        core    RW      0xFFFFFFFF    [31:0] ports 63 to 32 enabled
0x104            ``AGE_LIMIT``        core    RW      100           [6:0] age limit, 0 aging off
0x105            ``AGE_PERIOD``       core    RW      64            [15:0] cycles per swept row, 0 sweep off
0x106            ``RSEED``            core    RW      0x9E3779B9    [31:0] rendezvous seed
0x108 + 2b       ``SEED_LO(b)``       core    RW      section 10.4  [31:0] bank b seed bits 31:0
0x109 + 2b       ``SEED_HI(b)``       core    RW      section 10.4  [31:0] bank b seed bits 63:32
0x120            ``CNT_LEARNED``      core    RO      0             inserts and moves applied
0x121            ``CNT_NOT_LEARNED``  core    RO      0             misses that did not match the filter,
                                                                    put in it (rule 9)
0x122            ``CNT_MOVE_OK``      core    RO      0             move searches that succeeded
0x123            ``CNT_MOVE_FAIL``    core    RO      0             move searches that failed
0x124            ``CNT_FAILOVER``     core    RO      0             rebind writes sent
0x125            ``CNT_AGED``         core    RO      0             slots aged out
0x126            ``CNT_PARITY``       core    RO      0             parity errors found
0x127            ``CNT_LOG_DROP``     core    RO      0             records dropped
0x128            ``CNT_DESC``         core    RO      0             decisions made
0x200 + p        ``WEIGHT(p)``        core    RW      1             [7:0] port p speed weight
0x240 + p        ``LOAD(p)``          core    RO      0             [31:0] port p decayed load
0x280            ``DECAY``            core    RW      4             [3:0] decay shift, 0 decay off
===============  ===================  ======  ======  ============  =========================================

``STATUS[0]`` is set in every ring cycle in which the ring side sees the core in
reset, so after a power-on reset, in either order of release, it reads 1. It
is cleared by writing 1 to it, and stays set if the core is still in reset. ``STATUS[2]`` is the core's reset state as seen by the ring
side. ``LOG_LO`` and ``LOG_HI`` read 0 when the log is empty, and a ``LOG_HI``
read of an empty log removes nothing.

7.2 Settings while traffic runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A setting may be written at any time, with the effects listed below. "After the
response" means every descriptor accepted after the write's RESP_OK has left
``ring_out``. Descriptors in flight at the write may see the old or the new
value, each one a single value. ``ENABLE`` is two registers, so a change of
ports in both halves takes effect in two steps.

==============  ===============================================================
Setting         Effect of a write
==============  ===============================================================
``CTRL.RUN``    1: ``desc_ready`` may rise. 0: no descriptor is accepted after
                the response, and those in flight are decided.
``ENABLE``      ports disabled or enabled for decisions after the response
``AGE_LIMIT``   used from the next swept row
``AGE_PERIOD``  used from the next swept row
``WEIGHT(p)``   used by every charge, a pick's own included, of descriptors
                accepted after the response
``DECAY``       used by the decay steps after the response
``RSEED``       changes R of flows decided by the hash and of rebinds. Must be
                written only while ``CTRL.RUN`` is 0.
``SEED(b)``     must be written only while ``CTRL.RUN`` is 0 and the table is
                empty (after a core reset). Learned flows are lost otherwise.
==============  ===============================================================

7.3 Load counters
~~~~~~~~~~~~~~~~~

Each port has a 32-bit counter ``LOAD(p)``, saturating at 2^32 - 1. Each cycle
one counter, in round-robin order over p = 0 to 63, decays by
``LOAD(p) >> DECAY``. In a cycle the counter of p becomes
``LOAD(p) - (LOAD(p) >> DECAY) + adds``, where the decay applies only to the
counter being decayed and ``adds`` is the sum of every charge to p in that
cycle. Two charges to one counter in one cycle (a pick's own charge and a load
update) are both added. ``WEIGHT(p)`` of 0 makes port p's charges 0.

The charge of a decision that is not a pick is added between 13 and 21 cycles
after its descriptor was accepted: the counter holds it from the edge 13
cycles after the accepting edge where the hit merge knows the port, and up to
8 cycles later where the port comes from a pick still in flight or earlier
charges wait. Port 0 is decayed at the fourth rising edge of ``clk`` after the
first one at which ``rst_n`` is sampled high, and port p at the edges
p + 64k cycles after that one.

8 Event log and interrupt
-------------------------

8.1 Records
~~~~~~~~~~~

The log holds 64 records of 64 bits in arrival order. The record format is
listed below. Fields that a type does not use are 0.

=======  ============  ========================================================
Bits     Field         Meaning
=======  ============  ========================================================
63:60    ``type``      1 LEARN, 2 AGE, 3 FAILOVER, 4 PARITY, 5 NOT_LEARNED,
                       6 MOVE_FAIL
59:58    ``bank``      bank of the slot
57:50    ``row``       row of the slot
49:47    ``slot``      slot in the row
46:41    ``port``      the flow's port (FAILOVER: the new port, MOVE_FAIL: the
                       port of its ``learn_pending`` decision)
40:35    ``old_port``  FAILOVER: the port that went down
34:32                  0
31:0     ``sig``       bits 31:0 of the flow's signature
=======  ============  ========================================================

Each record type is logged at the event listed below.

===============  ===================================================  ============
Type             Logged when                                          Slot fields
===============  ===================================================  ============
LEARN            an INSERT, or a move's REPLACE, is applied           yes
AGE              the sweep invalidates a slot for its age             yes
FAILOVER         a rebind write is sent                               yes
PARITY           the sweep or a lookup finds a slot with bad parity   yes
NOT_LEARNED      a miss that did not match the filter is decided by   no
                 the hash and put in it (rule 9)
MOVE_FAIL        a move search ends without a free slot, or without   no
                 a free tracker entry for its victim
===============  ===================================================  ============

Records of one source keep their order, and records of different sources can
enter the log in any order. The sources are each bank's sweep, the insert
controller and the hit merge. A record that finds its source queue (4 records)
or the log full is dropped and counted in ``CNT_LOG_DROP``.

8.2 Reading and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~

The host reads ``LOG_LO`` and then ``LOG_HI`` for each record. ``STATUS[10:4]``
gives the number of records the ring side sees. A record written in the core
domain becomes visible to the ring side within 3 ring cycles.

``irq`` is a level: it is 1 while ``IRQ_EN[0]`` is 1 and the log holds a record
or ``STATUS[0]`` is set. It rises with the first record of a burst and falls
after the host has removed the last record (and cleared ``STATUS[0]``). A record
that arrives while the host drains keeps ``irq`` high, and one that arrives just
after the log was emptied raises it again, so no record is left unsignalled.

9 Resets
--------

Both resets are active low and asynchronous at the pins. Each is synchronized by
two flops of its own clock, for assertion and release, so it must be low at a
rising edge of its clock to be seen and its clock must run. No port accepts a
transfer while the logic behind it is in reset.

9.1 Core reset alone
~~~~~~~~~~~~~~~~~~~~

* ``desc_ready`` and ``dec_valid`` are 0 in every cycle in which the core logic
  is in reset. Descriptors accepted before and decisions not yet taken are
  discarded without a decision.
* Bindings, load counters, tracker, filter, counters and core registers
  (``CTRL.RUN`` too) return to their reset values.
* After release the banks write every row (256 cycles), ``CSTATUS[0]`` rises,
  and ``desc_ready`` stays 0 until the host writes ``CTRL.RUN`` = 1.
* The ring side sets ``STATUS[0]``, which raises ``irq`` when enabled. Frames to
  core registers get RESP_NACK while the core is in reset as seen by the ring
  side, and a core access that the core has not answered when its logic
  enters reset ends with RESP_NACK (section 6.2). The ring side sees the
  release within 8 ring cycles and 7 ``clk`` cycles after ``rst_n`` rises,
  for a reset of any length, which is within 9 ring cycles at the nominal
  clock rates. A core-register frame in that window gets RESP_NACK or is
  executed, and one after it is executed.
* Frames to ring-side registers and frames for other stations are served and
  forwarded as usual throughout.
* The event log is emptied.

9.2 Ring reset alone
~~~~~~~~~~~~~~~~~~~~

* ``ring_out_valid`` is 0, and frames at ``ring_in`` are neither consumed nor
  forwarded, while the ring side is in reset. Frames to ring-side registers and
  frames for other stations sampled at the first edge after release are handled
  normally. Frames to core registers sampled within 8 ring cycles and 6 ``clk``
  cycles after ``ring_rst_n`` rises get RESP_NACK while the ring side's log
  clear is open, or are executed, for a reset of any length, and later ones are
  executed. That is within 9 ring cycles at the nominal clock rates.
* The ring-side registers (``IRQ_EN`` and ``STATUS[0]`` among them) and ``irq``
  return to 0. An open core access is abandoned without a response.
* The event log is emptied. Records produced while the clear is open may be
  dropped, and each one dropped is counted in ``CNT_LOG_DROP``.
* The core keeps accepting and deciding descriptors, and the core registers and
  counters keep their values.

10 Hash functions
-----------------

These formulas are exact. The testbench's reference model computes them
independently.

10.1 Key
~~~~~~~~

For IPv4 (``ipv6`` = 0) bits 127:32 of both addresses are taken as 0. The two
endpoints are ``A = {src_addr, src_port}`` and ``B = {dst_addr, dst_port}``, 144
bits each. If A <= B (unsigned) then lo = A and hi = B, else lo = B and hi = A.
The 299-bit key is::

    key[298:297] = group
    key[296]     = ipv6
    key[295:288] = protocol
    key[287:144] = lo
    key[143:0]   = hi

10.2 Generator
~~~~~~~~~~~~~~

All constants come from the splitmix64 generator, in 64-bit arithmetic modulo
2^64::

    next():
        s = s + 0x9E3779B97F4A7C15
        z = s
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9
        z = (z ^ (z >> 27)) * 0x94D049BB133111EB
        return z ^ (z >> 31)

10.3 Signature and base index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The signature matrix starts from s = 0x5EA1A7EF1B000001. For i = 0 to 63 (outer
loop) and w = 0 to 4 (inner loop), a = next(), then b = next(), and
mask(i, w) = a & b. Key bit j (0 to 298) belongs to row i when bit (j mod 64) of
mask(i, j / 64) is 1, and ``sig[i]`` is the XOR of the key bits of row i.

The base index ``base[7:0]`` is formed in the same way with 8 rows, starting
from s = 0x5EA1A7EF1B000002.

10.4 Bank index
~~~~~~~~~~~~~~~

Bank b reads row ``base ^ bank_hash(SEED(b), sig)``, where::

    t = sig ^ seed
    u = t ^ (rotl64(t, 17) & rotl64(t, 31)) ^ rotl64(t, 45)
    bank_hash = u[7:0] ^ u[15:8] ^ u[23:16] ^ ... ^ u[63:56]

The reset values of the seeds are the first four outputs of next() from
s = 0x5EA1A7EF1B0000B0, listed below.

====  ======================  ==============  ==============
Bank  ``SEED(b)``             ``SEED_HI``     ``SEED_LO``
====  ======================  ==============  ==============
0     0xE86CC11215DBC9B0      0xE86CC112      0x15DBC9B0
1     0xBAB05268E5526BD3      0xBAB05268      0xE5526BD3
2     0x0E4E7A64DBB04678      0x0E4E7A64      0xDBB04678
3     0x1B29BD17F25D8945      0x1B29BD17      0xF25D8945
====  ======================  ==============  ==============

10.5 Rendezvous port
~~~~~~~~~~~~~~~~~~~~

R is computed from the signature, the eligible mask E of the group (bit i is 1
when port 16 x group + i is up) and ``RSEED``::

    x       = sig[15:0] ^ sig[31:16] ^ sig[47:32] ^ sig[63:48]
              ^ RSEED[15:0] ^ RSEED[31:16]
    K(i)    = (i * 0x9E37) mod 2^16,  i = 0 to 15
    score_i = x ^ K(i)
    R       = 16 x group + the i with E[i] = 1 and the highest score_i

The constants K(i) are all different, so no two scores tie. When a port goes
down, only the flows whose R was that port get a new R. If E is 0, there is no
R and the decision is ``no_port``.

11 Requests that meet
---------------------

The outcome wherever two requests can meet on one slot, row, counter or register
is listed below. Where the order is free, every order gives a correct result.

===================================  ==========================================
Case                                 Outcome
===================================  ==========================================
Two descriptors of one new flow,     The first decides by section 4.2. Every
any spacing                          later one is a ``hit`` with the same port
                                     (tracker or table), or, if the first was
                                     not learned, gets the same R.
An insert and a lookup of one row    The lookup sees the row before or after
                                     the write. Either way the decision is the
                                     same, because the new flow holds a
                                     tracker entry until every lookup that
                                     read the old row has been decided.
Two new flows choosing one free      Cannot happen. A slot reserved by one
slot                                 entry is not free to another, and a row
                                     that a move is copying into is reserved
                                     whole.
A move and a rebind of one flow      Cannot both happen. A flow with a
                                     tracker entry is never moved, and a
                                     flow being moved is decided by its entry,
                                     with R and no write if its port is down.
A flow found in two banks            The lower bank's binding is used. Both
                                     copies have the same port.
A refresh and the aging sweep on     Free order. If the sweep comes first the
one slot                             refresh is dropped and the flow's next
                                     descriptor is a new flow.
An insert or rebind and the sweep    Free order. Each write checks the slot on
on one row                           the newest row copy, and a reserved slot
                                     stays free.
Two load charges to one counter in   Both are added, with that cycle's decay.
one cycle
A ring write to a setting while      Section 7.2.
traffic runs
A second ring request while one is   RESP_NACK, or dropped when the response
open                                 queue is full.
A register access during a core      RESP_NACK, unless the core answered it
reset                                before its logic entered reset and the
                                     ring side saw the answer first (section
                                     6.2).
A core-register access just after a  RESP_NACK while the ring side's log clear
ring reset                           is still open, executed after it (section
                                     9.2).
Records arriving as the host drains  Appended behind the records being read.
the log                              ``irq`` stays or goes high again.
Records from several sources         Free order between sources, production
                                     order within a source.
===================================  ==========================================

12 Stepping B
-------------

Stepping B differs from stepping A in two behaviours, and in nothing else seen
at the ports and registers:

1. A port whose ``ENABLE`` bit is 0 while its link is up keeps the flows bound
   to it. Hits on it are decided to it, without ``rebound``, without a rebind
   write and without a failover record. It still takes no new flows, because it
   is left out of the picks and of E in R. Only ``link_up`` = 0 makes a port
   down for the rebind rule.
2. The aging sweep skips pinned slots. A flow learned from a descriptor with
   ``pin`` = 1 is never aged out, and its age still counts
   up to 127.

The outcomes of each stepping for a port whose ``ENABLE`` bit is 0 while its
link is up, and for pinned slots, are listed below.

==========================================  ===============================  ===============================
Case                                        Stepping A                       Stepping B
==========================================  ===============================  ===============================
Hit on a flow bound to the disabled port    ``rebound`` to R, rebind write   ``hit`` on the bound port,
(table or tracker entry)                    and FAILOVER record when an      nothing written or logged
                                            entry is free
Same, with no port of the group enabled     ``no_port``                      ``hit`` on the bound port
New flow of the port's group                never given the disabled port:   same as A
                                            it is left out of the pick and
                                            of R
Flows on a port whose link goes down        ``rebound`` to R over the up,    same as A
                                            enabled ports
Pinned slot whose age reaches               invalidated, AGE record,         kept, age saturates at 127,
``AGE_LIMIT``                               ``CNT_AGED``                     no record
Pinned slot with a parity error             invalidated, PARITY record       same as A
==========================================  ===============================  ===============================

``ID`` reads the same value in both steppings.
