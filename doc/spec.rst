#######################
AVP Slice Specification
#######################

========
1 Design
========

The AVP slice decodes the Diameter and RADIUS messages of one 100GbE tap port.
It builds a 128-bit summary of each message, pairs each answer with its request
in a transaction table of 256 sets by 4 ways, and emits 256-bit records. The
probe ASIC holds eight slices, each fed by the TCP/SCTP reassembler of its port.
The block, ``avp_slice``, is built on ASAP7 for 1.06 GHz with about 50,000 cells
and fifteen SRAM macros.

The block is one flat level. No part of it is hardened separately, so its own
timing is its flat timing and it has one sign-off level.

The tables were first planned on a 256x128 macro that the memory release has
withdrawn. Every table now uses 256x64 macros (section 14) and keeps the
original latency of at most 6 cycles (section 11).

A message passes the units below in order. All of them run on ``core_clk``
except the AHB-Lite side of the registers. The cell counts are the plan's
estimates.

=================  ==========  ==============================================================  ======
Unit               Instance    Function                                                        Cells
=================  ==========  ==============================================================  ======
Ingress buffer     ``u_ing``   128 beats in two 128x64 register files, 32-entry message queue   4,000
Header decoder     ``u_hdr``   Diameter and RADIUS headers, length checks                       3,000
AVP walker         ``u_avw``   one short item a cycle, nesting, vendor IDs, match table        18,000
Extractor          ``u_ext``   digest, address, command and application into the summary        6,000
Transaction table  ``u_txt``   set hash, lookup, forwarding, insert, pairing, scan, clear      10,000
Output             ``u_out``   64x256 FIFO and two-entry output buffer                          3,500
Registers          ``u_reg``   AHB-Lite slave, handshake, counters, interrupt                   3,500
=================  ==========  ==============================================================  ======

The number of match entries, ``MATCH_ENTRIES``, is a parameter of ``avp_slice``
and ``avp_avw``. It may lie between 16 and 48 and is set to the value that comes
nearest 50,000 cells after synthesis. The synthesis gave 60,175 cells at 32
entries, about 329 cells an entry, so the top's default is 16 entries, which
gives about 54,900 cells. The entries are numbered 0 to 15, and a write to an
index of 16 or above is ignored.

========
2 Clocks
========

The block has two clocks, asynchronous to each other. Their constraints are
listed below.

==============  ========  ============  =================  ================
Clock           Period    Shift period  Setup uncertainty  Hold uncertainty
==============  ========  ============  =================  ================
``core_clk``    0.940 ns  10 ns         28 ps              8 ps
``fabric_clk``  2.000 ns  10 ns         60 ps              8 ps
==============  ========  ============  =================  ================

The period applies in the func and capture modes. ``fabric_clk`` runs the
AHB-Lite slave, the fabric side of the register handshake and ``irq``, and
``core_clk`` runs everything else.

Setup is timed at SS, 0.63 V, 100 C and hold at FF, both with 5% OCV derates on
cells and nets. TT is timed as well. The SRAM views are typical only, so every
macro arc carries a 10% derate and every figure that rests on a macro arc is an
estimate.

2.1 Clock crossings
-------------------

Every signal between the domains uses one of the crossings below. Single-bit
controls pass the two-flop synchroniser wrappers (``avp_sync``,
``avp_reset_sync``). Multi-bit data is never synchronised. The handshake holds it
stable, and it is sampled only after the synchronised control has changed.

==========================================  ===============  ==========================================
Crossing                                    Direction        Scheme
==========================================  ===============  ==========================================
``core_rst_n``                              pin to core      two-flop reset synchroniser, bypassed in
                                                             ``test_mode``
fabric reset copy                           fabric to core   two-flop, bypassed in ``test_mode``
core reset copy                             core to fabric   two-flop, bypassed in ``test_mode``
request                                     fabric to core   two-flop
acknowledge                                 core to fabric   two-flop
register index, write flag, write data,     fabric to core   loaded only while request and synchronised
staged match code and vendor                                 acknowledge are both low, then held
read data                                   core to fabric   held by the core while acknowledge is high
interrupt level                             core to fabric   two-flop, then the ``irq`` flop
==========================================  ===============  ==========================================

Each crossing path is bounded by a ``set_max_delay`` of 0.94 ns that ignores
clock latency, with no hold check. One core period is well inside the two cycles
of the synchroniser that qualifies the data.

2.2 Clock tree
--------------

Both clock pins are on the south edge. The core tree reaches the whole L. The
SRAM clock pins are left off the tree while it is built and joined to the
register tree afterwards, so the macros are clocked with the flops around them
and not ahead of them. The fabric tree stays in the register region at the east
end of the south arm.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``avp_clock_gate``
wrapper, with the test enable on ``scan_en``. They gate each match entry, the
configuration registers and the wide staging and crossing registers.

The plan expects about 300 ps of insertion delay on ``core_clk``. Port budgets
count from the mean clock arrival at the port registers, so the insertion delay
does not reduce them. The port registers must stay within the sign-off skew
limit.

========
3 Resets
========

Both resets are active low. Every flop uses them as a synchronous reset, because
no ASAP7 scan flop has an asynchronous one, so both clocks must run during reset.
Only control state is reset. Datapath registers, crossing data, staged match
fields and memory contents are not.

``fabric_rst_n`` is the AHB reset. It is released synchronously to
``fabric_clk``, is timed as an AHB input and resets the fabric flops directly,
so the slave accepts a transfer in the first cycle after release.
``core_rst_n`` may change at any time. It reaches the core domain through a
two-flop synchroniser, 1 to 3 core cycles after the pin. Each domain also
receives a synchronised copy of the other's reset, which clears only its side of
the register handshake. The effect of each reset alone is listed below.

==================  =====================================================  ===========================================
Reset               Clears                                                 Leaves unchanged
==================  =====================================================  ===========================================
``core_rst_n``      core control state, core registers and counters,       fabric registers, staged match code and
                    match entry valid bits, ingress buffer, table          vendor, AHB response state apart from the
                    pipeline, FIFO and output buffer, and through its      ERROR of a waiting core access
                    copy the fabric request flop
``fabric_rst_n``    AHB slave state, ``SCRATCH``, request flop, ``irq``    core registers, counters, match entries,
                    flop, and through its copy the core acknowledge        stored requests, messages and records in
                                                                           flight
==================  =====================================================  ===========================================

After a core reset the table runs the clear sweep (section 9.3). ``in_ready``
stays 0 until the sweep ends and ``rec_valid`` is 0 while the core domain is in
reset. A core reset discards the messages in flight, the stored requests and the
records not yet transferred. What each reset shows at the ports is given in the
AVP Slice Interface, section 9.

3.1 Minimum lengths
-------------------

Each reset must stay low long enough for every synchroniser, pipeline and
handshake that it clears. Pipelines clear at the first edge of the domain reset,
because their control flops reset synchronously. The handshake takes longest,
since a reset on one side must be seen on the other side and the answer seen
back. The chain for ``core_rst_n`` is listed below in core cycles (a fabric
cycle is 2.13 core cycles).

=============================================================  ==========
Step                                                           Worst case
=============================================================  ==========
pin to core domain reset, two-flop synchroniser                3.0
core domain reset to its copy in the fabric, two fabric flops  6.4
fabric request flop cleared at the next fabric edge            2.1
cleared request seen through the core's request synchroniser   3.0
pin low to a clean handshake                                   14.5
less the earliest release through the synchroniser             1.0
required length                                                13.5
minimum length of ``core_rst_n``                               16
=============================================================  ==========

The chain for ``fabric_rst_n`` is listed below in fabric cycles. The fabric side
resets at the first edge, so nothing is subtracted for the release. The core
side sees the cleared request within 3 core cycles, before its reset copy
releases. The core copy starts from a fabric flop rather than from the pin, so
that the pin stays a synchronous input of the fabric domain alone.

=============================================================  ==========
Step                                                           Worst case
=============================================================  ==========
pin to fabric domain reset                                     0
pin to the fabric flop that starts the core copy               1.0
fabric reset copy in the core, two core flops (3 core cycles)  1.4
core acknowledge cleared at the next core edge                 0.5
cleared acknowledge seen through the fabric's synchroniser     3.0
required length                                                5.9
minimum length of ``fabric_rst_n``                             8
=============================================================  ==========

The minimums also hold with both resets low together, because each side is then
held by its own pin and by the other's copy. Both minimums leave at least 2
cycles of margin. In capture and shift modes (``test_mode`` = 1) the reset pins
drive both domain resets and both copies directly, bypassing every synchroniser.

=======
4 Modes
=======

Three modes are timed. They differ only in ``scan_en``, ``test_mode`` and the
periods, which are held by case analysis as listed below.

===========  ===========  =============  ============  ==============  ======================================
Mode         ``scan_en``  ``test_mode``  ``core_clk``  ``fabric_clk``  Use
===========  ===========  =============  ============  ==============  ======================================
``func``     0            0              0.94 ns       2.0 ns          operation
``capture``  0            1              0.94 ns       2.0 ns          scan capture, resets without
                                                                       synchronisers
``shift``    1            1              10 ns         10 ns           scan shift
===========  ===========  =============  ============  ==============  ======================================

===========================
5 Beat and message formats
===========================

5.1 Beats
---------

A message arrives as beats of 16 bytes. The fields of a beat are listed below.
The handshake and the framing rules are in the AVP Slice Interface, section 2.

==========================  =======================================================================
Signal                      Content
==========================  =======================================================================
``in_data[8i+7:8i]``        byte i of the beat, byte 0 first on the wire
``in_start``                1 on the first beat of a message
``in_end``                  1 on the last beat of a message
``in_count[4:0]``           valid bytes in the end beat, 1 to 16 (other beats are full)
``in_meta[14:0]``           connection number, taken from the first beat
``in_meta[15]``             sender direction, taken from the first beat
``in_meta[16]``             protocol, 0 Diameter and 1 RADIUS, taken from the first beat
``in_meta[31:17]``          ignored
==========================  =======================================================================

The received length of a message is 16 x (beats - 1) plus ``in_count`` of the end
beat. The protocol always comes from ``in_meta[16]`` and is never inferred from
the bytes.

5.2 Headers
-----------

Both headers are 20 bytes and big-endian. Their fields are listed below.

=====  ===================================  =====  ============================
Bytes  Diameter                             Bytes  RADIUS
=====  ===================================  =====  ============================
0      version                              0      code
1-3    message length                       1      identifier
4      flags, R (request) is 0x80           2-3    message length
5-7    command code                         4-19   authenticator
8-11   application ID
12-15  hop-by-hop ID
16-19  end-to-end ID
=====  ===================================  =====  ============================

5.3 AVPs and attributes
-----------------------

AVPs and attributes start at byte 20. Their fields are listed below, with byte
offsets from the start of the item.

=====================  ======  =======================================================
Item                   Bytes   Field
=====================  ======  =======================================================
Diameter AVP           0-3     code
Diameter AVP           4       flags, V (vendor) is 0x80
Diameter AVP           5-7     length
Diameter AVP           8-11    vendor ID, present only with V
RADIUS attribute       0       type
RADIUS attribute       1       length
Vendor-Specific (26)   2-5     vendor ID, then sub-attributes from byte 6
RADIUS sub-attribute   0       vendor-type
RADIUS sub-attribute   1       vendor-length
=====================  ======  =======================================================

A Diameter AVP has a header length (hlen) of 12 with V and 8 without, and its
vendor is 0 without V. Its padded length is its length rounded up to a multiple
of 4. The data of an AVP are its bytes from hlen up to its length, and the data
of an attribute or sub-attribute are its bytes from 2 up to its length.

==========
6 Decoding
==========

6.1 Requests and answers
------------------------

A Diameter message is a request when R is 1 and an answer otherwise. A RADIUS
message is a request for codes 1, 4, 40 and 43 and an answer for codes 2, 3, 5,
11, 41, 42, 44 and 45.

6.2 Walk
--------

With its whole lead (section 13), the walker takes one item header a cycle
while the next header starts within the beat of the current one or the two after
it. Longer steps, the step into the next message, and any item taken with
less than the whole lead can cost more cycles (section 13).
The offset of the current item, pos, starts at byte 20 with the message length as the enclosing end. Each item is looked up in the match table with a
code and a vendor:

- a Diameter AVP with its code and vendor,
- a RADIUS attribute at level 0 with its type and vendor 0,
- a sub-attribute with its vendor-type and the vendor ID of its Vendor-Specific
  attribute.

The walk then moves to pos plus the padded length (Diameter) or pos plus the
length (RADIUS), unless it enters the item. A Diameter AVP is entered when a
valid Diameter match entry with the descend bit has its code and vendor, the
depth is below 4 and its length exceeds hlen. A Vendor-Specific attribute at
level 0 is always entered, and sub-attributes never are. Entering opens a level
that ends at pos plus the length and continues at pos plus hlen (Diameter) or pos
plus 6 (Vendor-Specific). After each step every open level whose end equals the
next position closes, several in one cycle when they end on the same byte. The
depth counts the open levels, and at depth 4 a descending AVP is stepped over
whole.

Two byte shifters select the next header from the beat window, one for the
step past the item and one for entering it. The descend shifter moves by the
offset of pos within its beat and then by hlen (6, 8 or 12 bytes), and each of
its selects comes straight from flops that copy pos, the protocol and the
vendor flag for it alone. In run R3 a single select, computed through the hlen
adder and buffered to 104 loads, was the worst setup path (-38.6 ps at SS).

6.3 Malformed messages
----------------------

A message that breaks any rule below is malformed. It is dropped whole and
counted in ``MALFORMED``, and it makes no table operation and no record.

======================  =======================================================================
Scope                   Rule broken
======================  =======================================================================
framing                 ``in_start`` missing on the first beat or set on a later one, or
                        ``in_count`` of 0 or above 16 on the end beat
Diameter header         version other than 1, or length below 20, above 65,535, not a
                        multiple of 4, or unequal to the received length
Diameter AVP            length below hlen, or pos plus padded length beyond the enclosing end
RADIUS header           length below 20, above 4,096 or unequal to the received length, or a
                        code that is neither a request nor an answer
RADIUS attribute        length below 2, pos plus length beyond the enclosing end, or a
                        Vendor-Specific attribute at level 0 with length below 6
RADIUS sub-attribute    vendor-length below 2, or an end beyond its Vendor-Specific attribute
======================  =======================================================================

An item whose header does not fit before the enclosing end always breaks one of
these length rules, whatever the bytes beyond the end hold.

6.4 Entry after a short message
-------------------------------

The walker finds the start beat of the next message from the declared length of
the current one. With the walker's whole lead (section 13), once that message
has arrived and its start beat lies one or two beats ahead of the low beat, the
walker enters it in the cycle in which it takes the last header, and a start
beat further ahead is reached at two beats a cycle and entered one cycle later.
With less lead the entry can take more cycles. The cost of a whole message is
given in section 13.

A message is short when its items reach its declared length but its end beat
comes earlier. The walker then treats it like any message that it finds
malformed. It marks the message in the first cycle after the last header in
which the end beat is its low beat. In the next cycle it passes the end beat
alone and writes its verdict onto it. It enters the next message from its low
beat in the cycle after that. When the last header of the short message starts
in the end beat, the first header of the next message is taken in the fourth
cycle after that last header. The short message therefore costs its headers
plus 3 cycles.

These cycles serve the walker's own verdict. The walker enters in the cycle of
the last header only at the start beat that the declared length places, and a
short message has its next start beat elsewhere. It therefore records the
message as malformed, marks the end beat before that beat leaves for the
extractor, and takes the next start beat only once it has become the low beat. The drop itself does not
need the verdict, because the header decoder has already flagged the unequal
length on the end beat. The 3 cycles are thus the only effect of the verdict
that is seen at the ports. With the ingress buffer full they set the period at
which ``in_ready`` accepts the beats (section 19).

=============================
7 Match table and actions
=============================

The match table holds ``MATCH_ENTRIES`` entries (16) in flops. The fields of an
entry are listed below. Only the valid bits are reset. Every field but valid sits
behind a clock gate of its entry that opens only at a ``MATCH_WRITE`` of that
entry, and the valid bit runs on the free clock, so a core reset loads no field
from the fabric domain.

============  =====  ======================================================
Field         Bits   Meaning
============  =====  ======================================================
code          32     AVP code, attribute type or vendor-type
vendor        32     vendor ID, 0 for none
valid         1      entry in use, 0 after a core reset
protocol      1      0 Diameter, 1 RADIUS
descend       1      enter a matching Diameter AVP as a group
action        3      extract action
============  =====  ======================================================

An item takes the action of the lowest-numbered valid entry with its protocol,
code and vendor, or 0 when none matches. Its descend decision is the OR of the
descend bits of every valid Diameter entry with its code and vendor. The descend
compare uses the unregistered code and vendor inside the walker's one-cycle
offset loop, and the registered match supplies only the action. The actions are
listed below.

======  ================  ===========================================================================
Action  Name              Result
======  ================  ===========================================================================
0       none
1       DIGEST            digest = CRC-32 of the data, polynomial 0x04C11DB7, initial value 0, MSB
                          first, no reflection, no final XOR ("123456789" gives 0x89A1897F, empty
                          data gives 0 with the digest valid)
2       MSISDN_TBCD       address = first 4 data bytes, each nibble-swapped, address[31:24] =
                          {b0[3:0], b0[7:4]} down to address[7:0] = {b3[3:0], b3[7:4]}
3       MSISDN_ASCII      address = low nibbles of the first 8 data bytes, address[31:28] =
                          b0[3:0] down to address[3:0] = b7[3:0]
4       FRAMED_IP         address = first 4 data bytes, b0 in address[31:24], Framed-IP flag set
5-7     none
======  ================  ===========================================================================

In each message the first item in byte order with DIGEST sets the digest, and the
first item with action 2, 3 or 4 sets the address. Later ones are ignored. Bytes
beyond the end of the data read as 0. Because the CRC starts from 0, leading zero
bytes leave it unchanged, which the extractor may use to align the data.

An entry is written whole in one core cycle by ``MATCH_WRITE``, with its code and
vendor staged beforehand in ``MATCH_CODE`` and ``MATCH_VENDOR``. The walker takes
no header in that cycle. Each item therefore uses the whole old entry or the
whole new one, for its descend decision and its action alike.

The readback passes two core flops beside the table, one for the index from
``MATCH_SELECT`` and one for the selected entry, so it follows a new index two
core cycles later and an entry write one cycle later. The handshake keeps two
register accesses at least six core cycles apart, so a readback always sees a
write or a select that ended before it. The flops take the index decode and the
wires toward the register block out of the cycle of the table read, after a
read-back path of -225 ps at global route in run R1.

==============================
8 Summary, key and records
==============================

8.1 Summary
-----------

The extractor builds the 128-bit summary below for each well-formed message. A
digest or address without its valid flag reads 0.

========  ==============================================================
Bits      Field
========  ==============================================================
127:96    digest
95:64     address
63:40     command, Diameter command code or RADIUS {16'h0, code}
39:8      application, Diameter application ID or 0 for RADIUS
7         protocol, 1 for RADIUS
6         request
5         digest valid
4         address valid
3         address is Framed-IP
2:0       record status, 0 from the extractor
========  ==============================================================

8.2 Key, set index and age stamp
--------------------------------

The 48-bit key is built as listed below.

======  ============================================================
Bits    Source
======  ============================================================
47:33   ``in_meta[14:0]``, connection
32      ``in_meta[15]`` XOR answer
31:0    hop-by-hop ID, or {24'h0, identifier} for RADIUS
======  ============================================================

A request and the answer from the other peer give bit 32 the same value, while
requests from the two peers of one connection with the same hop-by-hop ID get
different keys. The set index is the XOR of the six bytes of the key (key
0x123456789ABC is in set 0x2E). The age stamp of an operation is
``timestamp[24:10]`` of its timestamp sample, so one tick is 1,024 timestamp
counts.

8.3 Stored words
----------------

Each way keeps one key word and one 128-bit request summary per set, as listed
below.

=====================  ======  ==========================================
Macro                  Bits    Content
=====================  ======  ==========================================
key, way w             63      valid
key, way w             62:15   key
key, way w             14:0    age stamp
record low, way w      63:0    request summary [63:0], status stored as 0
record high, way w     63:0    request summary [127:64]
=====================  ======  ==========================================

8.4 Records
-----------

Each record carries a status code in bits [130:128]. The codes are listed below.

====  ==========  ====================================================
Code  Status      Meaning
====  ==========  ====================================================
0     none        marks an info word in bits [2:0]
1     PAIRED      answer paired with its request
2     EVICTED     request pushed out by an insert into a full set
3     REPLACED    request overwritten by a request with the same key
4     TIMEOUT     expired request retired by an insert or the scan
5     UNMATCHED   answer with no stored request
====  ==========  ====================================================

A paired record holds both summaries as listed below.

=========  ============================================================
Bits       Content
=========  ============================================================
255:128    stored request summary, with [130:128] = 1
127:0      answer summary, with [2:0] = 1
=========  ============================================================

An unpaired record holds one summary and an info word as listed below.

=========  ==================================================================
Bits       Content
=========  ==================================================================
255:128    summary with its status in [130:128], the stored request's for
           EVICTED, REPLACED and TIMEOUT and the answer's for UNMATCHED
127:80     key of that summary
79:48      timestamp sample of the operation
47:33      age stamp of the stored request, or the operation's own for UNMATCHED
32:0       0
=========  ==================================================================

===================
9 Transaction table
===================

The table holds 256 sets of 4 ways. One operation can start in each slot, and
slots come every two cycles at a fixed phase. Each operation writes at most one
way and makes at most one record. While ``CONTROL.UNMATCHED_DROP`` is 0 no
message is lost without a record. While it is 1, an answer that misses makes no
record and is seen only in the ``UNMATCHED`` counter.

9.1 Operations
--------------

The outcome of each operation is listed below. The age of a way is the
operation's stamp minus the stored stamp, modulo 32,768, and a way is expired
when its age is at least ``TIMEOUT``. Ties between ways of equal age go to the
lowest way.

===============  ===========================================  ==============================  ===========
Operation        Condition                                    Way written                     Record
===============  ===========================================  ==============================  ===========
request          key hits way w                               w, new key, stamp and summary   REPLACED
request          miss, a way is invalid                       lowest invalid way              none
request          miss, none invalid, some expired             expired way of greatest age     TIMEOUT
request          miss, all valid, none expired                way of greatest age             EVICTED
answer           key hits way w                               w made invalid                  PAIRED
answer           miss                                         none                            UNMATCHED
scan visit       some way expired                             expired way of greatest age,    TIMEOUT
                                                              made invalid
scan visit       no way expired                               none                            none
===============  ===========================================  ==============================  ===========

An answer to an expired request that has not been retired yet is paired. While
``CONTROL.UNMATCHED_DROP`` is 1, an answer that misses writes nothing and makes
no record. Its ``UNMATCHED`` count is kept.

9.2 Slots
---------

Each slot goes to the first of these that is waiting:

1. the clear sweep,
2. a forced scan visit (section 10.2),
3. a message operation,
4. an idle scan visit.

An operation starts only when the output FIFO has room for a record from it and
from every operation in flight.

9.3 Clear sweep
---------------

The clear sweep writes every key word invalid, one set a cycle on all four key
macros, in 256 cycles. It runs after each core reset and after a write of
``CONTROL.CLEAR``. It starts once no operation is in flight, and message
operations wait for it. Stored requests are discarded without records. A
``CLEAR`` written while a sweep is pending or running starts no second one. The
end of each sweep sets ``INT_STATUS.CLEAR_DONE`` and starts a new ageing sweep.

==========
10 Ageing
==========

10.1 Scan visits
----------------

A scan visit to set s retires one expired way, the one of greatest age, as a
TIMEOUT record. The pointer moves to s + 1 unless another expired way remains in
s, so a set with k expired ways takes k visits. An ageing sweep takes the pointer
from set 0 through set 255, and the next sweep starts when it wraps.

10.2 Scan slots
---------------

The scan takes a slot in the three cases below, and never while
``CONTROL.SCAN_ENABLE`` is 0:

- idle, when no message operation is waiting,
- forced, when the last 15 slots had no scan visit and the ingress buffer holds
  fewer than 32 beats,
- forced, when the current sweep is late (it started more than 1,024 ticks ago)
  and the last 3 slots had no scan visit, at any buffer level.

The buffer condition lets back-to-back two-beat messages, which need every slot,
keep the full beat rate. A forced visit in every 16 slots at any level would fill
the 128-beat buffer within about 2,048 cycles and hold ingress at 93.75%.

10.3 Scan period under load
---------------------------

The scan rate at each load is listed below. The sweep times count one visit per
set. Extra visits to sets with several expired ways can raise a sweep to 1,024
visits, four times the figures shown.

==========================================  ================  ================  ==============
Load                                        Scan slots        Longest gap       256 visits
==========================================  ================  ================  ==============
no message waiting                          every slot        2 cycles          512 cycles
buffer below 32 beats                       1 in 16 or more   32 cycles         8,192 cycles
buffer at 32 beats or more, sweep on time   none guaranteed   until late        until late
sweep late                                  1 in 4 or more    8 cycles          2,048 cycles
==========================================  ================  ================  ==============

Under full load the buffer settles at 32 beats or more and the scan may stop
until its sweep is late. A sweep becomes late at most 1,025 ticks after it
starts, and then ends within 1,024 visits of 8 cycles, 8,192 cycles. A tick lasts
at least 1,024 cycles because ``timestamp`` advances by at most 1 a cycle, so
that is at most 8 ticks, and a sweep ends within 1,034 ticks at any load.

A late sweep under full load takes at most 1,024 slots from messages, once in
each sweep of at least 1,058,816 cycles. Back-to-back two-beat messages are
therefore accepted at the full rate except during a late sweep, and in at least
99.8% of cycles over any sweep.

An idle table visits all 256 sets from any pointer position within 2,048 cycles.

10.4 Limit of TIMEOUT
---------------------

One set can be visited first in one sweep and last in the next, so two visits to
a set are at most 2 x 1,034 = 2,068 ticks apart. A request that expires at age
``TIMEOUT`` is thus retired by age ``TIMEOUT`` + 2,068. The age is a 15-bit
difference, and a request not retired before its age reaches 32,768 reads as new
until the next wrap. ``TIMEOUT`` must therefore stay at or below 30,699 ticks.
The limit of 30,000 leaves about 700 ticks of margin.

With ``SCAN_ENABLE`` at 0, only inserts retire expired requests, and a request
older than 32,768 ticks can read as new. The bounds of this section hold while
``SCAN_ENABLE`` stays 1.

===============================
11 Table pipeline and latency
===============================

An operation moves through the table as listed below. Edge n is the n-th core
clock edge after edge 0, at which the key is registered at the table, and cycle
n follows edge n.

==========  ===================================================================================
Edge        Action
==========  ===================================================================================
edge 0      key, answer flag, summary and timestamp sample registered
cycle 0     set index, per-way forwarding vector
edge 1      all four key macros read at the set index
cycle 1     per-way forward select, four 48-bit compares with expiry, way select
edge 2      decision registered (way, hit, record kind)
edge 3      both record macros of the chosen way read
edge 4      key word and record macros of the chosen way written, record built
==========  ===================================================================================

``CONTROL.UNMATCHED_DROP`` is sampled once for each operation, at edge 2, into
the registered decision. An answer that misses with the sample at 1 is
registered as making no record, so it returns its FIFO room at edge 3 like any
operation without a record, writes no FIFO word at edge 4 and is still counted
in ``UNMATCHED``. No later edge reads the register, and the bit adds no edge to
the pipeline. An answer whose edge 2 is the edge at which a ``CONTROL`` write
lands, or an earlier one, uses the old value.

The latency from edge 0 to the key write that records the hit, miss or delete is
4 cycles in the plan. The limit is 6 cycles, so writes may move to a later even
edge no later than edge 6. The latency bench measures it (section 19).

Key reads fall on odd edges and key writes on even edges. Each record write
comes exactly one edge after the record read of the same operation. Reads and
writes therefore never meet on a single-port macro, an eviction reads the old
record before it is overwritten, and a later operation reads the new record
without forwarding. The clear sweep writes at every edge but runs alone.

Operations on one set never stall. In cycle 0 the new set index is compared with
every operation in flight whose key write lands after the new key read, and the
registered vector names, for each way, the youngest such operation that writes
it. Cycle 1 then selects between that operation's 64-bit word and the macro's,
separately for each way. With writes at edge 4 only the operation two cycles
ahead is forwarded, and with writes at edge 6 the two operations ahead. Every
operation thus sees all earlier writes at any distance, exactly as if the
operations ran one at a time.

================
12 Output FIFO
================

Records enter a 64-word single-port FIFO (``fakeram7_64x256``), written in one
cycle of each pair and read in the other. They leave through a two-entry output
buffer whose flops drive ``rec_valid`` and ``rec_data``. Records leave in the
order the table made them. The table makes at most one record every two cycles,
which matches the write rate of the FIFO. The room rule of section 9.2 keeps the
FIFO from overflowing, so back-pressure on ``rec_ready`` stalls the table and
then the ingress, and loses nothing.

=============
13 Throughput
=============

The rate of each stage is listed below.

==========  ==============================================================
Stage       Rate
==========  ==============================================================
ingress     one 16-byte beat a cycle, under the condition below
walker      the item costs below, plus one cycle per match entry load
table       one operation every two cycles, scan visits included
records     one every two cycles sustained, one a cycle from the buffer
==========  ==============================================================

The walker moves its low beat by at most two beats a cycle, three when it enters
a message, and reads a header once the beat that holds its twelfth byte, or the
end beat of its message, is in its window. The beats that it has passed wait in
the same 8-beat ring for the extractor, which takes one of them in each cycle
that begins with one. The backlog b is the number of passed beats that the
extractor has not yet taken, and the walker's lead over the extractor is
min(4, 5 - b) beats. The cost of an item that the walker steps past, in cycles
from its take to the next take, is max(1, ceil(d / 2), e - lead) with the lead
at its take. For a Diameter AVP with its header at offset o in its beat and
padded length P:

- inside a message, d = floor((o + P) / 16) is the number of beats from the beat
  of its header to the beat of the next header, and e, the number to the beat
  that holds the next header's twelfth byte, is floor((o + P + 11) / 16) or the
  number to the end beat of the message, whichever is smaller,
- as the last item of a message, counted to the first take of the next message,
  d = s and e = s + 1, where s = ceil((o + P) / 16) is the number of beats to the
  start beat of the next message, whose first header lies in the beat after it.

A RADIUS attribute steps the same way with its length in place of P. Over an
item that costs m cycles and moves the low beat D beats, d inside a message and
s + 1 for the last item, the backlog becomes max(0, b + D - m), or
max(0, D - m + 1) when it was 0 and D is not. Items that the walker enters
(section 6.2) are not covered by this rule.

The lead is whole, 4 beats, while the backlog is at most 1, as after a run of
one-cycle items. With the whole lead an item costs the least that it can:

- inside a message: max(1, ceil(d / 2), e - 4),
- as the last item of a message: 1 when s is at most 2, and
  max(ceil(s / 2), s - 3) otherwise,
- a message without items costs one cycle.

For a last AVP with its header at offset 4, an AVP of up to 28 bytes costs one
cycle, 32 to 60 bytes two, 64 to 92 three, 96 to 108 four, 128 to 140 six and
192 to 204 ten.

A step of more than one beat a cycle spends lead, and items that cost more
cycles than the beats that they move rebuild it, one beat for each cycle more.
Without lead an item costs max(1, e), one cycle for each beat up to the beat of
the next header's twelfth byte. A 128-byte AVP at offset 4 taken with the whole
lead costs 4 cycles and leaves a backlog of 5, so the item after it has no lead:
a message of 40 AVPs of 8 bytes, four of 128 and one of 8 costs 4 cycles for the
first 128-byte AVP, 8 for each of the other three and 2 for the last AVP, 70 in
all, where the costs with the whole lead sum to 57. A message without items that
follows a long step or another message without items can also cost more than
one cycle; its cost without the whole lead is not given here.

A well-formed message has at least 20 bytes and so spans at least two beats. One
table operation every two cycles therefore keeps up with the full beat rate. The
ingress accepts a beat every cycle when the table has its slots, with the
exception of late sweeps given in section 10.3, and the walker keeps up: over
every stretch of consecutive items, the walker's cycles, counted with the
costs of the whole lead, may exceed the beats that the stretch advances by at
most 3. A run of one-cycle items may therefore hold at most three more headers
than the beats that it advances. The sustained rate of 16 bytes a cycle holds
under this condition. Denser runs can cost ingress cycles, even in messages that
have fewer item headers than beats.

===============================
14 Memories and rebank map
===============================

The fifteen macros and their contents are listed below. Macro instance names are
given in the AVP Slice Integration Notes, section 7.

===  ======  ====================  =============  ============================================
No.  Unit    Macro                 Size (um)      Contents
===  ======  ====================  =============  ============================================
1    ing     fakeregfile_128x64    8.36 x 33.6    beat bits [63:0], one beat an address
2    ing     fakeregfile_128x64    8.36 x 33.6    beat bits [127:64]
3    txt     fakeram_256x64        16.72 x 42.0   way 0 key word, bits [63:0], set s at s
4    txt     fakeram_256x64        16.72 x 42.0   way 1 key word
5    txt     fakeram_256x64        16.72 x 42.0   way 2 key word
6    txt     fakeram_256x64        16.72 x 42.0   way 3 key word
7    txt     fakeram_256x64        16.72 x 42.0   way 0 request summary [63:0]
8    txt     fakeram_256x64        16.72 x 42.0   way 1 request summary [63:0]
9    txt     fakeram_256x64        16.72 x 42.0   way 2 request summary [63:0]
10   txt     fakeram_256x64        16.72 x 42.0   way 3 request summary [63:0]
11   txt     fakeram_256x64        16.72 x 42.0   way 0 request summary [127:64]
12   txt     fakeram_256x64        16.72 x 42.0   way 1 request summary [127:64]
13   txt     fakeram_256x64        16.72 x 42.0   way 2 request summary [127:64]
14   txt     fakeram_256x64        16.72 x 42.0   way 3 request summary [127:64]
15   out     fakeram7_64x256       33.25 x 46.8   one record [255:0] a word
===  ======  ====================  =============  ============================================

The macros cover 10,544.8 um2. The plan had put two ways in each 128-bit row of a
key macro and the records in four more macros. Each way now has one key macro
and two record macros of its own, so the four key words of a set are read at
once from separate macros. The withdrawn ``fakeram_256x128`` is used nowhere.

Every macro is instantiated through a wrapper (``avp_rf_128x64``,
``avp_ram_256x64``, ``avp_ram_64x256``) and simulated with a behavioural model
written by the project, because the kit ships stubs or models with wrong ports
for some of them. In their typical views the macros have 218 ps of
clock-to-output (240 ps with the derate) and 50 ps of setup (55 ps). Their inputs
need about 50 ps of hold at every corner, which hold repair must supply.

==================
15 Timing budgets
==================

The block is implemented as one flat level with no hardened partition, so its
own timing is its flat timing and no timing view of a lower level enters it.
Register-to-register paths have 912 ps at SS, the period less 28 ps of
uncertainty. Port budgets are delays outside the block, counted from the mean
clock arrival at the port registers, with minimum delays of 0. The ports are
listed in the AVP Slice Interface, section 1, and the time left inside the block
at each is listed below.

=========================================  ===============  =============================
Ports                                      Outside          Inside
=========================================  ===============  =============================
``in_*``, ``in_ready``                     330 ps           582 ps
``timestamp``                              420 ps           492 ps
``rec_*``, ``rec_ready``                   470 ps           442 ps
``ahb_*``, ``fabric_rst_n``, ``irq``       1.0 ns           940 ps
``scan_in``, ``scan_out``                  2.0 ns (shift)   7,972 ps core, 7,940 ps fabric
``core_rst_n``                             asynchronous     0.94 ns to its synchroniser,
                                                            no hold check
=========================================  ===============  =============================

The plan's estimates of the known critical paths at SS are listed below. A scan
flop has about 93 ps of clock-to-output at SS.

=================================================================  ==================  =======
Path                                                               Estimate            Budget
=================================================================  ==================  =======
key macro, forward select, 48-bit compare, way select, flop        760 ps              912 ps
walker offset loop, length select, 24-bit add, descend compare     660 ps              912 ps
match compares and priority pick, after the header select          450 ps              912 ps
farthest record macro to FIFO write data, about 160 um             500 ps, one more    912 ps
                                                                   stage if needed
ingress pin to flop                                                small               582 ps
flop to record pin                                                 200 ps              442 ps
=================================================================  ==================  =======

A path that misses by more than about 5% at placement is cut in the RTL, not in
the flow. At most 35% of the cells may be SLVT.

=============
16 Floorplan
=============

16.1 Size
---------

The outline is an L, a bounding box of 3:2 with the north-east quarter cut out
for the reassembler. Its area follows from 52% utilization, counting standard
cells after the scan swap (taps included) and macros over the area of the L. The
sizes below are the plan's, derived from the planned area. The first synthesis
recomputes them from its own area plus 0.073 um2 a flop for the scan swap.

===============================  =====================================  ===============
Quantity                         Derivation                             Plan
===============================  =====================================  ===============
cells after the scan swap        synthesized area + 0.073 um2 a flop    7,100 um2
macros                           section 14                             10,545 um2
area of the L                    (7,100 + 10,545) / 0.52                34,000 um2
bounding box                     L / 0.75, at 3:2                       261 x 174 um
notch                            half of each side                      130.5 x 87 um
depth of each arm                half the height                        87 um
===============================  =====================================  ===============

Each arm is 87 um deep, which holds one row of 42-um macros and leaves 45 um for
logic. The floorplan script rounds the sizes to the row and track grid.

With the origin at the south-west corner, the corners of the L are (0, 0),
(261, 0), (261, 87), (130.5, 87), (130.5, 174) and (0, 174). The notch holds no
cell, wire, pin or supply strap. If the tools cannot carry a polygon die from
floorplan to GDS, the die is the bounding box with the notch blocked on every
layer, and the floorplan check proves the notch empty.

The outline was frozen with the RTL. The frozen netlist has 7,053.5 um2 of
cells with 8,066 flops, so the scan swap adds 588.8 um2, and the floorplan
script gives the outline below.

================================  =======================================================================================
Frozen outline                    Value
================================  =======================================================================================
bounding box                      268.920 x 179.280 um (3:2)
notch (north-east quarter)        134.460 x 89.640 um
area of the L                     36,159.0 um2
rows of the L, inside the margin  35,195.5 um2
corners of the L                  (0, 0), (268.92, 0), (268.92, 89.64), (134.46, 89.64), (134.46, 179.28) and (0, 179.28)
================================  =======================================================================================

16.2 Regions
------------

The floorplan places the units along the data flow, in the regions listed below.

==============================  =============================================================
Region                          Contents
==============================  =============================================================
north-west arm, east end        ingress pins on the notch edge, both register files, ``u_ing``
north-west arm, rest            ``u_hdr``, ``u_avw`` with the match table, record macros of
                                ways 2 and 3 along the north edge
south arm, under the notch      the four key macros in a row along the notch, the compare,
                                forwarding and ``u_txt`` control in and below their channels
south arm, west half            record macros of ways 0 and 1 along the south edge, the FIFO
                                at the south-west corner, ``u_ext`` and ``u_out`` between
                                them and the walker
south arm, east end             ``u_reg`` with the AHB slave and counters, the ageing scan,
                                the AHB, timestamp and interrupt pins
==============================  =============================================================

At global placement no region may exceed 50% standard-cell density, so that the
8 to 24% that the clock tree and repair add keeps it under 65%.

16.3 Macros
-----------

Macros are placed in N or FN orientation only, with their pins facing the logic
they serve. A fakeram or fakeregfile has all its signal pins on its west edge in
N and on its east edge in FN. The placements are these:

- key macros in two mirrored pairs, way 0 (FN) facing way 1 (N) and way 2 (FN)
  facing way 3 (N), each pair across one compare channel,
- record macros of one way facing each other across one channel, low in FN and
  high in N,
- register files in N, pins west toward the decoder,
- FIFO in FN, pins east toward ``u_out``.

The record macro channel is the smaller of 10 um and a third of the width that
the west arm leaves after the FIFO, four record macros and three halo gaps. At
the frozen outline it is 8.56 um, and 8.55 to 8.61 um once each macro is snapped
to the site grid. The key macro channel is the smaller of 20 um and half of the
width that the row under the notch leaves after four key macros and three halo
gaps, which is 20 um at the frozen outline. Each macro has a 2-um halo free of
cells, to leave room for the hold buffers at the macro inputs.
The register files are aligned so that two M8 straps of each supply net cross
them (section 17). Macros block M1 to M4 only, so signals cross them on M5 to M7.

16.4 Pins and layers
--------------------

The pin edges are listed below. Pins lie on the layers whose tracks cross their
edge.

==============================================  =====  ==================================  ========
Ports                                           Pins   Edge                                Layers
==============================================  =====  ==================================  ========
``in_*``, ``in_ready``                          169    inner vertical edge of the notch,   M4, M6
                                                       facing the reassembler
``rec_*``                                       258    west edge, toward the DMA block     M4, M6
``ahb_*``, ``timestamp``, ``irq``               119    south edge, east half               M5, M7
clocks, resets, ``scan_*``, ``test_mode``       22     south edge                          M5, M7
==============================================  =====  ==================================  ========

Signals and clocks route on M1 to M7. M8 and M9 carry only the supply mesh.

===============
17 Power grid
===============

The supply nets are VDD and VSS, 0.70 V at TT, where static drop is judged. The
limit is 2% per rail, 14 mV, with 4 mW taken in each macro. In the chip the drop
of the top's grid up to the block pins adds to the block's own, so the block is
designed to half the limit, 7 mV, while its sign-off still measures against 2%.

17.1 Structure
--------------

The grid has these parts:

- cell rails on M1 with M2 followpins over them, 18 nm wide, one rail of each
  net for every two rows (0.54 um),
- a mesh of M8 horizontal and M9 vertical straps, 1.6 um wide, VDD and VSS
  alternating, each net at a 10.08 um pitch,
- M7 gather straps, 0.16 um wide, each net at a 5.04 um pitch, joined to the
  rails below and to the M8 straps above,
- over each 256x64 RAM and the 64x256 FIFO, its M4 supply stripes joined to
  the M7 straps that cross it,
- over each 128x64 register file, M7 straps of its own in place of the gather
  straps, 0.544 um wide at a 2.52 um pitch (three of VDD and four of VSS over
  its 8.36 um), joined to its M4 stripes and to the M8 straps,
  the first centred 0.44 um from its west edge so that all seven lie whole
  over the stripes (0.048 to 8.312 um),
- block supply pins on the M9 straps.

No strap enters the notch. The via arrays between M2 and M7 and between M8
and M9 use a wider cut pitch than the grid generator's own (0.078 and
0.114 um), which keeps them at the spacing of the DRC deck.

The deck bars an M4 to M7 shape whose width across the layer's direction is
an even multiple of the minimum width, up to 20 of them (rules M4.W.3 to
M7.W.3). A stack under a register file strap has seven cuts and a 0.492 um M5
pad. A strap that ends past the stripes gets five cuts and a 0.336 um pad,
14 minimum widths, so the straps are placed within the stripes. The floorplan
check (``make check-floorplan``) holds the pads of every supply stack on M4
to M7 to this rule on the placed database, where the grid is complete.

17.2 Load
---------

Sign-off takes each macro at its Liberty power plus the 4 mW that the limits
file adds to it, 9.9 mW for a register file and 7.0 mW for a RAM. This is a
stricter reading than 4 mW for each macro and the grid is sized for it. A
register file then draws 14.1 mA at 0.70 V from an area of 8.36 x 33.6 um,
the densest load in the block. The standard cells draw about 25 mW over the
rest of the block. Run R13 measured 135.9 mW for the whole block on the
sign-off workload, of which 110.7 mW is in the macros with the added 4 mW
each and 25.2 mW in the standard cells (clock network 5.6 mW, registers
9.7 mW, combinational logic 9.7 mW, leakage 0.2 mW).

17.3 Pitch
----------

A rail fed from both ends by straps a pitch P apart drops i r P\ :sup:`2` / 8 at
its middle. The pitch was set for cells that draw 2.4 uA/um2 on average, and
twice that, 4.9 uA/um2, in the densest region. Run R13's 25.2 mW over the
35,196 um2 of rows is 1.0 uA/um2, so the figures below hold with margin. At
4.9 uA/um2 a rail that serves 0.54 um of height carries 2.6 uA per um of its
length. M1 and M2 in parallel give 27.9 ohm/um
(70.4 and 46.2 ohm/um, the platform's wire figures). At the 5.04 um pitch of
the gather straps a rail drops 0.2 mV, and each gather strap then carries the
rails' current a quarter of the mesh pitch to the nearest M8 strap of its net.
A mesh pitch of 20.16 um keeps that distance to 5 um for the cells; the
register files set the 10.08 um pitch (section 17.4).

17.4 Register file feed
-----------------------

A register file's current rises through the M7 straps that cross it to the M8
straps of its net, and along M8 to the nearest M9 strap of that net, where the
block's supply enters. Signoff takes 0.40 ohm a square on M7, M8 and M9, so a
1.6 um M8 strap has 0.25 ohm/um.

The register files stand side by side at x = 122.6 to 131.0 um, at the
notch's west edge, where no M9 strap continues east. At a mesh pitch of
20.16 um the M9 strap over them was a VSS strap, and the nearest VDD M9 strap
stood 10 um to the west. A file's 14.1 mA then ran about 10 um along one
M8 VDD strap, 2.5 ohm, which gives 35 mV by itself. Run R4 measured 37.2 mV
(5.32%) on VDD at ``u_ing/u_low/u_macro`` and 9.0 mV on VSS. The own M7
straps over the file were not the cause: three of 0.544 um carry the current
to the M8 straps with a few mV.

At 10.08 um each net has an M9 strap every 10.08 um, and the file's 8.36 um
width is crossed by one M9 strap of each net, so the M8 run from the file to
an M9 strap of its net is at most a few um. A preview of the power-grid
database of each pitch (``flow/scripts/ir_preview.tcl``: the macros' loads
only, sources on every M9 strap of the net, sign-off's sheet resistances) on
run R4's floorplan gave these drops:

===========  ================  ================
Mesh pitch   VDD               VSS
===========  ================  ================
20.16 um     37.3 mV (5.33%)   9.0 mV (1.28%)
10.08 um     4.4 mV (0.63%)    4.7 mV (0.67%)
===========  ================  ================

At 20.16 um the preview is within 0.1 mV of sign-off's 37.2 mV on run R4's
final layout, so the macros set the worst drop and the cells add little to it
there. On run R5's final layout, with the 10.08 um mesh and every cell's
load, sign-off measured 5.3 mV (0.76%) on VDD and 4.7 mV (0.67%) on VSS
(runs/runs.rst, section 15).

=========
18 Test
=========

Scan uses mux-D flops, swapped in by an OpenDB script after the floorplan because
``scan_replace`` fails on ASAP7, and stitched by location after global
placement. There are eight chains, from ``scan_in[n]`` to ``scan_out[n]``:

- chains 0 to 6 hold every ``core_clk`` flop, balanced within one flop (about
  1,150 flops each in the plan),
- chain 7 holds every ``fabric_clk`` flop (about 200).

No chain crosses a domain, so no lockup latch is needed. No chain ends on the
first stage of a synchroniser. The scan flops have only an inverted output, so a
chain may invert its data, and the shift simulation takes each chain's polarity
from the netlist. In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0.

Shift runs at 100 MHz on both clocks with ``scan_en`` = 1 and ``test_mode`` = 1,
and capture at the functional periods with ``test_mode`` = 1 (section 4).
``scan_en`` drives the test enable of every clock gate, so gated flops shift.
``scan_in`` and ``scan_out`` have 2.0 ns outside the block in shift, bits 0 to 6
against ``core_clk`` and bit 7 against ``fabric_clk``.

================
19 Verification
================

This specification and a Python reference model (``model/``) come before the
RTL. The model is bit-exact at the ports. It generates every case in
``tests/cases/NAME/``, with its stimulus, expected records and expected counters.
The self-checking SystemVerilog testbench (``tb/``) is written from this
specification, replays the cases and checks the protocol at every port. Its runs
are listed below. Each ends with ``BENCH PASS`` or ``BENCH FAIL``, figures are
printed as ``FIGURE name value``, and all runs together take under 40 s.

=================  ========================================================================  =================================
Run                Content                                                                   Figure
=================  ========================================================================  =================================
``workload``       sustained mix of Diameter CCR/CCA and ULR/ULA with grouped AVPs and       ``ingress_beat_rate_pct``, at
                   RADIUS Access and Accounting with VSAs, 20,000 cycles or more, gives      least 100
                   the activity for power
``walker``         many small items, nesting that closes several levels on one byte          ``walker_header_rate_pct``, at
                   (Subscription-Id 443 with 444 and 450, 456 > 446 > 421), VSAs, a RADIUS   least 100
                   header that reads as a Diameter header, match writes to indices 16,
                   47, 48 and 63 that are ignored, then a header-bound stretch in a phase
                   of its own, and a stretch of short messages in another
``table``          back-to-back 20-byte messages for 10,000 cycles or more, every match      ``table_op_interval_cycles``, 2,
                   entry tried with an item of its own protocol and one of the other, and    and ``ingress_beat_rate_pct``
                   each RADIUS item once more behind a sub-attribute of its own
                   Vendor-Specific attribute, or behind a whole Vendor-Specific attribute
                   when its vendor is 0
``collide``        same-set operations at distances 2, 4, 6 and more, retransmission,
                   RADIUS identifier reuse, eviction then the evicted key's answer, both
                   peers with one hop-by-hop ID
``backpressure``   random ``in_valid`` gaps, ``rec_ready`` low for long stretches, FIFO
                   full, no loss or duplicate
``malformed``      every rule of section 6.3 among good messages, and a Diameter message
                   cut short behind the header of its last AVP between header-dense answers
``ahb``            every register, reset values, access types, unmapped addresses, wrong
                   size, counters against the model, ``irq``, and ``UNMATCHED_DROP``
                   read back, written at phase breaks with ``CLEAR`` and
                   ``COUNTER_CLEAR``, toggled 84 times in mid-traffic, some of them
                   with the FIFO held nearly full, written with ``COUNTER_CLEAR`` on a
                   full FIFO with ``rec_ready`` low (phases 7 to 9), and written with
                   ``CLEAR`` during a clear sweep
``match_update``   repeated entry rewrites under matching traffic
``ageing``         timeouts by scan and by insert, four expired ways in one set during
                   back-to-back answers, a late sweep under full load, requests retired
                   by the scan with ``UNMATCHED_DROP`` at 1 whose answers then miss
                   without a record (phases 11 and 12)
``reset_core``     core reset alone, in mid-traffic, first access after release, at every
                   core-cycle offset across a register handshake
``reset_fabric``   fabric reset alone, in mid-traffic, a write in the first cycle after
                   release read back, a reset during a match write handshake, and
                   during a ``CONTROL`` write that sets ``UNMATCHED_DROP``
``reset_all``      both resets at their minimum lengths, together, from a random start
                   state and at each cycle of a crossing transfer
=================  ========================================================================  =================================

The walker figure is taken over a header-bound stretch, in which the walker
sets the pace and neither the ingress nor the table does. The stretch repeats
one pair of requests 24 times without idle cycles, and their answers follow it.
The first is a Diameter CCR of minimum-size AVPs (8 bytes, or 12 with V) with
grouped AVPs nested to four levels. Its groups close together and one by one,
and it holds a descending AVP at depth 4 and empty groups. The second is a
RADIUS Accounting-Request of Vendor-Specific attributes that hold from none to
124 minimum sub-attributes (2 bytes), among minimum attributes. Every repeat has
the same lengths and items, 86 beats and 417 headers.

A header is taken in the cycle in which the walker takes an item of section 6.2.
The items are every Diameter AVP at any depth, grouped and descending AVPs
included, every RADIUS attribute at level 0, Vendor-Specific attributes included,
and every sub-attribute. Message headers are not items, and the contents of an
AVP that is not entered are not taken.

``walker_header_rate_pct`` is 100 times the headers of whole repeats over their
core cycles. The cycles are counted from the cycle in which the walker takes the
first header of the first repeat to the cycle in which it takes the first header
of the repeat after the last one. Messages are combined by adding their headers
and all the cycles between them, so that each entry into the next message counts
once, with any cycle that it loses. With one header a cycle the cycles equal the
headers, as they do from the first take to the last take inclusive, and the
figure is 100.00.

The testbench does not see the walker, so it measures at the ingress port. While
the ingress buffer is full, a beat is accepted only after the walker has passed
one, so identical repeats are accepted at the walker's period. The testbench
uses the repeats whose last beat had to wait for ``in_ready``, at least nine in a
row, and counts the cycles between the edges that accept the last beats of the
first and the last of them. ``stretch.hex`` of the case gives the first beat of
the stretch, the beats and messages of a repeat and the number of repeats, and
four more lines in the same order give the stretch of short messages. The
testbench counts the headers of a repeat with its own walk and fails when the
repeats differ.

The stretch of short messages holds the entry of section 6.4 to its cycle. It
repeats the same two requests 12 times, each followed by a message cut short in
the beat of its last header. The Diameter one declares 160 bytes and ends after
48, in the beat that starts the Session-Id AVP that reaches byte 160. The RADIUS
one declares 126 bytes and ends after 32, in the beat that starts the Class
attribute that reaches byte 126. A repeat has 91 beats, 421 headers and 2 short
messages. The testbench measures the repeats as above and fails unless every
repeat takes exactly its headers plus the cost of section 6.4 for each short
message, which is 427 cycles. It counts the headers of a short message with its
own walk, which follows the declared length while every header visited lies in
the received bytes.

A separate latency bench (``tests/latency/``) looks inside the table and prints
``table_latency_cycles``, which must not exceed 6. The macro wrappers assert that
read and write are never enabled together.

The case files of each directory are plain hex text, one item a line, and start
with a comment line that names their generator. They are listed below. Only the
``ahb`` and ``ageing`` cases have ``phase_writes.hex``, and only ``ahb`` has
``drops.hex``.

====================  ====================================================================================
File                  Line format
====================  ====================================================================================
``counts.hex``        4 lines: beats, expected records, phases, register writes
``config.hex``        register write before traffic, {address[11:0], data[31:0]}
``beats.hex``         176 bits: [175:168] idle cycles before the beat, [167] start, [166] end, [165] phase
                      break, [164:160] ``in_count``, [159:128] ``in_meta``, [127:0] ``in_data``
``phases.hex``        48 bits: [47:32] settle cycles after the timestamp is driven, [31:0] timestamp
``records.hex``       260 bits: [259:256] class, 0 for a fixed order among class-0 records and 1 for a
                      free order (scan timeouts), [255:0] record
``counters.hex``      9 lines: expected counters from ``MESSAGES`` to ``RECORDS`` in address order
``phase_writes.hex``  64 bits: register write tied to a phase, {phase[15:0], kind[3:0], address[11:0],
                      data[31:0]}
``drops.hex``         32 bits, one line for each line of ``records.hex``: [31] set for an UNMATCHED
                      record of a phase with a kind-1 write, [30:0] index in ``beats.hex`` of the end
                      beat of its answer
====================  ====================================================================================

A write of kind 0 is made at the break into its phase. Kind 1 makes the
testbench toggle ``CONTROL.UNMATCHED_DROP`` in mid-traffic during the phase,
and ``drops.hex`` then lets it check the one division of the misses that the
AVP Slice Interface, section 10, allows. Before a write at a phase break and
before the final counter read, the testbench waits until ``UNMATCHED`` reads
the model's count, since a dropped answer leaves no record to wait for.

A write of kind 2 is held, and is made at the break into its phase. The
testbench holds ``rec_ready`` low from the break into the phase before, whose
last answer makes its 66th record, so the FIFO (64) and the output buffer (2)
fill and the table starts nothing. The write is made once every operation of
that phase has run, and the port is released when the source waits behind the
full FIFO. ``RECORDS`` counts records taken at the port, so after a
``COUNTER_CLEAR`` in a held write it also counts the 66 held records.

At a phase break the testbench waits until every expected record so far has
arrived, drives the phase's timestamp and waits its settle cycles. A settle of
2,100 cycles or more lets an idle scan finish a whole sweep (section 10.3), and
the model then retires every expired request at the start of the phase.

The project's own scripts cover the scan shift simulation through every chain, a
four-state Icarus run in which no control output is unknown after reset, the
floorplan and scan targets (utilization after the scan swap, per-region density,
keep-outs, pin edges, macro orientation, chain lengths, routing layers, an empty
notch) and the SLVT share. The design review and the cases that each run covers
are in the AVP Slice Design Review.
