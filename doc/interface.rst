###################
AVP Slice Interface
###################

=======
1 Ports
=======

The ports of ``avp_slice`` are listed below. Every input other than the resets
and the AHB-Lite inputs is registered at the port before any logic, and every
output comes from a flop. The AHB-Lite address phase is decoded before its
first flops, because a zero-wait slave must answer in the data phase from
flops loaded at the end of the address phase. The decode lies within the
1.0 ns input budget.

Budgets are the maximum delays outside the block, counted from the mean clock
arrival at the port registers, with minimum delays of 0. Every input is driven by
a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The pin edges are given in
the AVP Slice Specification, section 16.4.

===================  ====  =====  ==============  ======================================  =======
Port                 Dir   Width  Clock           Budget                                  Drive
===================  ====  =====  ==============  ======================================  =======
``core_clk``         in    1      none            period 0.940 ns                         BUFx4
``fabric_clk``       in    1      none            period 2.000 ns                         BUFx4
``core_rst_n``       in    1      asynchronous    0.94 ns to its synchroniser, no hold    BUFx4
``fabric_rst_n``     in    1      ``fabric_clk``  input 1.0 ns                            BUFx4
``in_valid``         in    1      ``core_clk``    input 330 ps                            BUFx4
``in_ready``         out   1      ``core_clk``    output 330 ps                           4 fF
``in_data``          in    128    ``core_clk``    input 330 ps                            BUFx4
``in_start``         in    1      ``core_clk``    input 330 ps                            BUFx4
``in_end``           in    1      ``core_clk``    input 330 ps                            BUFx4
``in_count``         in    5      ``core_clk``    input 330 ps                            BUFx4
``in_meta``          in    32     ``core_clk``    input 330 ps                            BUFx4
``rec_valid``        out   1      ``core_clk``    output 470 ps                           4 fF
``rec_ready``        in    1      ``core_clk``    input 470 ps                            BUFx4
``rec_data``         out   256    ``core_clk``    output 470 ps                           4 fF
``timestamp``        in    32     ``core_clk``    input 420 ps                            BUFx4
``ahb_hsel``         in    1      ``fabric_clk``  input 1.0 ns                            BUFx4
``ahb_haddr``        in    12     ``fabric_clk``  input 1.0 ns                            BUFx4
``ahb_htrans``       in    2      ``fabric_clk``  input 1.0 ns                            BUFx4
``ahb_hwrite``       in    1      ``fabric_clk``  input 1.0 ns                            BUFx4
``ahb_hsize``        in    3      ``fabric_clk``  input 1.0 ns                            BUFx4
``ahb_hwdata``       in    32     ``fabric_clk``  input 1.0 ns                            BUFx4
``ahb_hready``       in    1      ``fabric_clk``  input 1.0 ns                            BUFx4
``ahb_hreadyout``    out   1      ``fabric_clk``  output 1.0 ns                           4 fF
``ahb_hresp``        out   1      ``fabric_clk``  output 1.0 ns                           4 fF
``ahb_hrdata``       out   32     ``fabric_clk``  output 1.0 ns                           4 fF
``irq``              out   1      ``fabric_clk``  output 1.0 ns                           4 fF
``scan_en``          in    1      none            constant in each mode                   BUFx4
``test_mode``        in    1      none            constant in each mode                   BUFx4
``scan_in``          in    8      see below       input 2.0 ns in shift                   BUFx4
``scan_out``         out   8      see below       output 2.0 ns in shift                  4 fF
===================  ====  =====  ==============  ======================================  =======

``scan_in[6:0]`` and ``scan_out[6:0]`` are timed against ``core_clk`` and
``scan_in[7]`` and ``scan_out[7]`` against ``fabric_clk``, because chain 7 holds
the fabric flops. ``scan_en`` and ``test_mode`` are 0 and 0 in func, 0 and 1 in
capture, and 1 and 1 in shift.

=======================
2 Ingress beat protocol
=======================

A beat transfers at a ``core_clk`` edge at which ``in_valid`` and ``in_ready``
are both 1. ``in_ready`` comes from a flop and does not depend on ``in_valid``.
The source may hold, change or withdraw a beat that has not transferred, and a
message may have idle cycles between its beats. The beat fields are given in the
AVP Slice Specification, section 5.1.

Messages are framed by ``in_end``. The first beat after a core reset or after an
end beat starts a message and must carry ``in_start`` = 1, and no other beat may.
``in_meta`` is taken from the first beat. ``in_count`` is taken from the end beat,
where it must lie between 1 and 16, and bytes above it are ignored. A message that
breaks these rules is dropped as malformed. A message cut by a core reset and
continued after it is therefore dropped, because its next beat lacks
``in_start``.

``in_ready`` is 0 during a core reset, while a clear sweep is pending or running,
and while the buffer (128 beats) or its message queue (32 messages) cannot take
another beat. The source must not rely on ``in_ready`` being 1 in any cycle.
While the walker and the table keep up, a beat is accepted every cycle.

======================
3 Record port protocol
======================

A record transfers at a ``core_clk`` edge at which ``rec_valid`` and
``rec_ready`` are both 1. ``rec_valid`` and ``rec_data`` come from flops. Once
``rec_valid`` is 1, it stays 1 and ``rec_data`` stays unchanged until the record
transfers. A core reset is the one exception: it clears ``rec_valid`` and the
waiting record is lost. The data flops have no reset, so ``rec_data`` is
undefined while ``rec_valid`` is 0, and unknown in simulation until the first
record. ``rec_ready`` may change in any cycle. Record layouts are
given in the AVP Slice Specification, section 8.4.

Records leave in the order the table made them, the scan's TIMEOUT records
included, because one FIFO carries every record. Only the slot that a scan
visit takes among the message operations is free (section 10). The port can transfer a record every cycle while the output
buffer holds two, and one every two cycles sustained. With ``rec_ready`` held at
0, the 64-record FIFO and the two-entry output buffer fill, the table then starts
no operation, the ingress buffer fills and ``in_ready`` falls. No record is lost
or repeated.

===========
4 Timestamp
===========

``timestamp`` is a free-running count that advances by at most 1 a core cycle and
wraps at 2\ :sup:`32`. It is sampled every core cycle. Each table operation uses
one sample, taken a fixed number of core cycles (at most 3) before the operation
starts, for its age stamp and its info word.

=================
5 AHB-Lite slave
=================

The slave follows AHB-Lite with a 12-bit byte address and word access only. A
transfer starts with an address phase at a ``fabric_clk`` edge at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1. IDLE and BUSY get a
zero-wait OKAY, and SEQ is handled as NONSEQ. The response to each transfer is
listed below.

=============================================================  ==================================================
Transfer                                                       Response
=============================================================  ==================================================
``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0        two-cycle ERROR, no effect
fabric register or unmapped address                            OKAY without wait states
core register, core domain running                             OKAY after wait states, within 20 fabric cycles
                                                               of the address phase, at the clock periods of
                                                               the AVP Slice Specification, section 2
core register, core domain in reset at the address phase       two-cycle ERROR, no effect
core register, core reset asserted while the transfer waits    two-cycle ERROR within 20 fabric cycles of the
                                                               address phase
=============================================================  ==================================================

An ERROR holds ``ahb_hreadyout`` at 0 and ``ahb_hresp`` at 1 for one cycle, then
both at 1 for one cycle. A core register access holds ``ahb_hreadyout`` at 0
while its request crosses to the core and the acknowledge returns, and ends only
when the handshake is idle again. ``ahb_hrdata`` is valid in the cycle in which a
read ends with OKAY.

A write that ends with ERROR because of a core reset may have reached the core
before the reset. The core reset then clears everything it could have changed,
except the fields of a match entry other than valid, which hold the whole old or
the whole new entry.

==============
6 Register map
==============

The registers are listed below. Fabric registers are reset by ``fabric_rst_n``
and core registers by ``core_rst_n``. Unmapped word addresses read 0 and ignore
writes. A write to a read-only register is ignored.

=========  =====================  ======  ======  ============  ==================================================
Address    Name                   Domain  Access  Reset         Content
=========  =====================  ======  ======  ============  ==================================================
0x000      ``ID``                 fabric  RO      0x4156_5031   block identifier ("AVP1")
0x004      ``SCRATCH``            fabric  RW      0x0000_0000   32 bits, no function
0x010      ``MATCH_CODE``         fabric  RW      not reset     staged code
0x014      ``MATCH_VENDOR``       fabric  RW      not reset     staged vendor
0x020      ``CONTROL``            core    RW      0x0000_0001   scan enable, clear, counter clear, unmatched drop
0x024      ``STATUS``             core    RO      0x0000_0001   clear sweep busy, ingress level
0x028      ``TIMEOUT``            core    RW      0x0000_1000   expiry age in ticks, 4,096
0x02C      ``INT_STATUS``         core    RW1C    0x0000_0000   interrupt events
0x030      ``INT_ENABLE``         core    RW      0x0000_0000   interrupt enables
0x040      ``MATCH_WRITE``        core    WO      reads 0       commits one match entry
0x044      ``MATCH_SELECT``       core    RW      0x0000_0000   index for readback
0x048      ``MATCH_READ_CODE``    core    RO      see below     code of the selected entry
0x04C      ``MATCH_READ_VENDOR``  core    RO      see below     vendor of the selected entry
0x050      ``MATCH_READ_CTRL``    core    RO      see below     control fields of the selected entry
0x080      ``MESSAGES``           core    RO      0x0000_0000   counter
0x084      ``MALFORMED``          core    RO      0x0000_0000   counter
0x088      ``REQUESTS``           core    RO      0x0000_0000   counter
0x08C      ``ANSWERS``            core    RO      0x0000_0000   counter
0x090      ``PAIRED``             core    RO      0x0000_0000   counter
0x094      ``UNMATCHED``          core    RO      0x0000_0000   counter
0x098      ``EVICTED``            core    RO      0x0000_0000   counter
0x09C      ``TIMEOUTS``           core    RO      0x0000_0000   counter
0x0A0      ``RECORDS``            core    RO      0x0000_0000   counter
=========  =====================  ======  ======  ============  ==================================================

Once the clear sweep after a core reset has ended, ``INT_STATUS`` reads
0x0000_0008 and ``STATUS`` reads 0x0000_0000 with an empty buffer.

=================
7 Register fields
=================

The fields of the core registers are listed below. Bits not listed read 0 and
ignore writes.

========================  =======  ==================  ======  =====  ========================================================
Register                  Bits     Field               Access  Reset  Meaning
========================  =======  ==================  ======  =====  ========================================================
``CONTROL``               0        ``SCAN_ENABLE``     RW      1      ageing scan runs
``CONTROL``               1        ``CLEAR``           W1      0      writing 1 starts a clear sweep, reads 0
``CONTROL``               2        ``COUNTER_CLEAR``   W1      0      writing 1 zeroes every counter, reads 0
``CONTROL``               3        ``UNMATCHED_DROP``  RW      0      an answer that misses makes no record
``STATUS``                0        ``CLEAR_BUSY``      RO      1      a clear sweep is pending or running
``STATUS``                15:8     ``LEVEL``           RO      0      beats in the ingress buffer, 0 to 128
``TIMEOUT``               14:0     ``TICKS``           RW      4096   expiry age, a write of a 32-bit value above 30,000
                                                                      stores 30,000
``INT_STATUS``            0        ``MALFORMED``       RW1C    0      a malformed message was dropped
``INT_STATUS``            1        ``TIMEOUT``         RW1C    0      a TIMEOUT record was made
``INT_STATUS``            2        ``EVICTED``         RW1C    0      an EVICTED or REPLACED record was made
``INT_STATUS``            3        ``CLEAR_DONE``      RW1C    0      a clear sweep ended
``INT_ENABLE``            3:0      as ``INT_STATUS``   RW      0      enables of the ``INT_STATUS`` bits
``MATCH_WRITE``           21:16    ``INDEX``           WO             entry to write, ignored from ``MATCH_ENTRIES`` (16) up
``MATCH_WRITE``           8        ``VALID``           WO             entry in use
``MATCH_WRITE``           7        ``PROTOCOL``        WO             0 Diameter, 1 RADIUS
``MATCH_WRITE``           6        ``DESCEND``         WO             enter a matching Diameter AVP
``MATCH_WRITE``           2:0      ``ACTION``          WO             extract action
``MATCH_SELECT``          5:0      ``INDEX``           RW      0      entry shown by the three readback registers
``MATCH_READ_CODE``       31:0     ``CODE``            RO             code of the selected entry
``MATCH_READ_VENDOR``     31:0     ``VENDOR``          RO             vendor of the selected entry
``MATCH_READ_CTRL``       8        ``VALID``           RO      0      valid bit of the selected entry
``MATCH_READ_CTRL``       7, 6     ``PROTOCOL``,       RO             protocol and descend bits of the selected entry
                                   ``DESCEND``
``MATCH_READ_CTRL``       2:0      ``ACTION``          RO             action of the selected entry
========================  =======  ==================  ======  =====  ========================================================

A write of ``CONTROL`` sets ``SCAN_ENABLE`` and ``UNMATCHED_DROP`` together,
and every field acts at the core edge at which the write lands, whether or not
its ``CLEAR`` starts a sweep. To change one of the two RW bits, software reads
``CONTROL`` and writes it back with only that bit changed. This is safe because
``CLEAR`` and ``COUNTER_CLEAR`` read 0. A write of 0x0000_000F reads back as
0x0000_0009. ``UNMATCHED_DROP`` is cleared by a core reset and kept by a fabric
reset.

A ``MATCH_WRITE`` commits the staged ``MATCH_CODE`` and ``MATCH_VENDOR`` with its
own fields as one entry. The actions and the match rules are given in the AVP
Slice Specification, section 7. The readback registers read 0 when
``MATCH_SELECT`` is ``MATCH_ENTRIES`` (16) or above. The code, vendor, protocol,
descend and action of an entry are undefined until it is first written.

==========================
8 Counters and interrupt
==========================

Each counter counts the event listed below. Counters are 32 bits wide, wrap, and
are cleared by the core reset and by ``COUNTER_CLEAR``. Each rises by at most 1 a
cycle.

===============  ==========================================================
Counter          Event
===============  ==========================================================
``MESSAGES``     a well-formed message reached the table
``MALFORMED``    a malformed message was dropped
``REQUESTS``     a request operation ran
``ANSWERS``      an answer operation ran
``PAIRED``       a PAIRED record was made
``UNMATCHED``    an answer missed, with its UNMATCHED record kept or dropped
``EVICTED``      an EVICTED or REPLACED record was made
``TIMEOUTS``     a TIMEOUT record was made, by an insert or by the scan
``RECORDS``      a record transferred at the record port
===============  ==========================================================

A miss is counted at the same edge whether its UNMATCHED record is kept or
dropped.

When the counters were last cleared by a core reset or by a ``COUNTER_CLEAR``
written while the block was idle, the idle block has ``MESSAGES`` equal to
``REQUESTS`` plus ``ANSWERS``, and ``RECORDS`` equal to the sum of ``PAIRED``,
``UNMATCHED``, ``EVICTED`` and ``TIMEOUTS`` if ``UNMATCHED_DROP`` has been 0
since the clear, and to the sum of ``PAIRED``, ``EVICTED`` and ``TIMEOUTS`` if it
has been 1 since. After a change of the bit in that time, ``RECORDS`` lies
between the two sums.

The events set the ``INT_STATUS`` bits of section 7, and writing 1 clears them.
``irq`` is 1 while any ``INT_STATUS`` bit is 1 with its ``INT_ENABLE`` bit. It is
synchronised into the fabric domain and driven from a flop. It follows a change of that value
within 8 fabric cycles (16 ns).

=======================
9 Resets at the ports
=======================

The ports behave as listed below during and after each reset. The minimum reset
lengths are given in the AVP Slice Specification, section 3.1, and the start-up
order in the AVP Slice Integration Notes, section 4.

=====================  =======================  ================================  ===================  ==========================
Port                   During ``core_rst_n``    After ``core_rst_n`` rises        During               After ``fabric_rst_n``
                                                                                  ``fabric_rst_n``     rises
=====================  =======================  ================================  ===================  ==========================
``in_ready``           0                        0 until the clear sweep ends, at  unaffected           unaffected
                                                most 270 core cycles later
``rec_valid``          0, waiting records lost  1 at the first new record         unaffected           unaffected
AHB, fabric registers  normal                   normal                            no transfer,         transfer accepted in the
                                                                                  ``ahb_hreadyout``    first cycle
                                                                                  1, OKAY
AHB, core registers    ERROR                    ERROR or OKAY for 5 fabric        no transfer          transfer accepted in the
                                                cycles, then normal. An access                         first cycle, normal wait
                                                that ends with OKAY acts
                                                normally
``irq``                falls within 8 fabric    follows ``INT_STATUS`` and        0                    follows within 8 fabric
                       cycles                   ``INT_ENABLE``                                         cycles
=====================  =======================  ================================  ===================  ==========================

Each reset alone leaves the other domain running. A core reset keeps the fabric
registers, and a fabric reset keeps every core register, match entry, stored
request and message in flight.

========================
10 Concurrent requests
========================

Requests that can meet on one address or resource, and the outcome of each
meeting, are listed below. Where the order is free, either order is correct and
the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Table operations on one set, 2 cycles apart
     - The later operation sees the earlier one's key write through per-way
       forwarding and its record write in the record macro. The results are those
       of the two operations run one at a time in slot order. Neither stalls.
   * - Table operations on one set, 4 cycles apart
     - The later operation reads the earlier one's writes from the macros
       (forwarded instead if the key write moves to edge 6). Same results as in
       slot order.
   * - Table operations on one set, 6 cycles or more apart
     - The later operation reads the earlier one's writes from the macros. Same
       results as in slot order.
   * - Scan visit and a message operation on one set
     - Both follow the same rules in slot order. The slot order depends on timing
       that the ports do not fix, so it is free. An answer to an expired request
       that is not yet retired gives PAIRED if it comes first, and TIMEOUT then
       UNMATCHED if the scan comes first (TIMEOUT alone while
       ``UNMATCHED_DROP`` is 1). A request into a full set with an
       expired way gives the same TIMEOUT record in either order. Records
       leave in slot order, the scan's TIMEOUT records included.
   * - FIFO write and FIFO read
     - They never meet, because the FIFO is written in one cycle of each pair and
       read in the other. A record is readable in the first read cycle after its
       write. The table starts no operation without room for its record, so no
       entry is overwritten.
   * - Counter increment and ``COUNTER_CLEAR`` in one core cycle
     - The counter reads 0 afterwards. That event is not counted.
   * - Counter read and counter increment
     - The order is free. The read returns the value before or after the
       increment.
   * - ``INT_STATUS`` event and a write of 1 to the same bit in one core cycle
     - The bit stays 1. Other bits are cleared or set independently.
   * - ``MATCH_WRITE`` and an item in the walker
     - The entry loads in one core cycle, in which the walker takes no header.
       Each item uses the whole old or the whole new entry for its descend
       decision and its action. Which items see the new entry is free.
   * - ``MATCH_CODE`` or ``MATCH_VENDOR`` write and a ``MATCH_WRITE``
     - They cannot overlap. The slave takes one transfer at a time, and a
       ``MATCH_WRITE`` ends only after its handshake is idle again.
   * - ``MATCH_WRITE`` and a readback of the same index
     - A readback that starts after the write has ended returns the new entry.
   * - ``TIMEOUT`` write and table operations
     - Operations that start after the write lands use the new value. Which
       operations those are is free.
   * - ``UNMATCHED_DROP`` write and answers
     - Each answer takes the bit at edge 2 of its operation, in table order, so
       the answers that miss divide once into those that use the old value and
       those that use the new one. Every answer whose edge 2 comes after the end
       of the AHB write uses the new value, and every answer whose last beat is
       accepted after that end does too. Where the division falls among answers
       in the table during the transfer is free. UNMATCHED records already made
       leave as usual.
   * - ``UNMATCHED_DROP`` written with ``CLEAR`` or ``COUNTER_CLEAR``
     - Every field acts at the edge at which the write lands. Operations in
       flight complete, and those whose edge 2 follows that edge use the new
       bit. A counter event at the landing edge is not counted.
   * - ``SCAN_ENABLE`` cleared and the scan
     - No scan visit starts after the write lands. A visit in flight completes.
   * - ``CLEAR`` and traffic
     - Operations already started complete and their records leave. The sweep
       then runs with ``in_ready`` at 0 and discards every stored request without
       a record. Which messages reach the table before the sweep is free.
   * - ``fabric_rst_n`` during a core register transfer
     - The transfer is abandoned. A write reaches the core whole or not at all,
       and nothing else in the core changes. The next transfer after release
       starts from an idle handshake.
   * - ``core_rst_n`` during a core register transfer
     - The transfer ends with ERROR (section 5). Fabric registers keep their
       values.
   * - Both resets during a core register transfer
     - The transfer is abandoned, and both sides of the handshake are idle when
       the longer reset ends.
   * - ``core_rst_n`` during a beat or record transfer
     - A beat transfers only at an edge at which ``in_ready`` was 1. The message
       cut by the reset is discarded, and so are the records not yet transferred
       (section 9). The reset acts 1 to 3 core cycles after the pin falls, so
       beats taken in that window are discarded with the cut traffic.
