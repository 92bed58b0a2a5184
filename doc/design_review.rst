#########################
AVP Slice Design Review
#########################

==========
1 Result
==========

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Cases DR-1 to DR-12 come from the review of the
first plan and cases R2-1 to R2-5 from a second review of the revised plan. Each
case failed on the plan as it then stood, and the plan was fixed as shown. The
testbench runs named below are those of the AVP Slice Specification, section 19.
The review also corrected the record output budget to 442 ps and left the strap
pitch to the derivation in section 17 of the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A grouped Subscription-Id (443) at byte 100 must have its next offset (108
       or 140) chosen within the cycle, but the action that marks it as grouped is
       registered a cycle later. The walker either skips the MSISDN inside or
       falls to one header in two or three cycles.
     - high
     - A descend bit in each match entry, compared with the unregistered code and
       vendor inside the offset loop. Levels that end on one byte close together.
     - ``walker`` run
   * - DR-2
     - Two requests enter one empty set two cycles apart, then the answer to the
       first arrives. At its read neither way is written yet, and one forwarded
       64-bit state restores only one of them. The answer misses, or a third
       request overwrites the first without a record.
     - high
     - Forwarding per way from the youngest unwritten operation that writes it,
       with four 64-bit selects in cycle 1.
     - ``collide`` run
   * - DR-3
     - Operations at cycles 0, 2, 4 and 6 read at edges 1, 3, 5 and 7. A write at
       edge 7 meets a read on a single-port macro, one at edge 8 breaks the
       6-cycle latency, and an eviction that writes its record before reading it
       loses the old record.
     - medium
     - Key reads on odd edges, key writes on even edges no later than 6, each
       record write one edge after its own read.
     - ``table`` run with the wrappers' read-write assertion, latency bench
   * - DR-4
     - Back-to-back 20-byte messages need every slot. A fixed scan slot in 16
       leaves 15 slots for 16 messages, the buffer fills after about 2,048 cycles
       and ingress falls to 93.75%.
     - medium
     - Scan in idle slots, forced once in 16 slots only while the buffer holds
       fewer than 32 beats.
     - ``table`` and ``workload`` runs
   * - DR-5
     - Four requests in one set expire together while answers to other sets start
       at cycles 2, 4 and 6. A visit retiring all four makes seven records for four
       FIFO write slots and loses three.
     - medium
     - One way per scan visit, the pointer staying on the set while expired ways
       remain, so every operation makes one record at most.
     - ``ageing`` run
   * - DR-6
     - ``fabric_rst_n`` is released just after a fabric edge and a write follows
       in the next cycle. Behind a two-flop synchroniser the slave is still in
       reset, answers OKAY and drops the write.
     - high
     - ``fabric_rst_n`` released synchronously to ``fabric_clk``, timed as an AHB
       input and used directly, with only its copy to the core synchronised.
     - ``reset_fabric`` run
   * - DR-7
     - ``core_rst_n`` falls just before the address phase of a counter read. The
       core clears the request and never acknowledges, so the data phase hangs or
       ends OKAY with wrong data.
     - high
     - The reset copies clear only the handshake flops, and a transfer still
       waiting when the core reset copy asserts ends with the two-cycle ERROR.
     - ``reset_core`` run
   * - DR-8
     - A 73-bit match entry rewritten by three 32-bit writes changes word by word.
       For 22 to 30 cycles it holds the new code with the old action, and a
       Framed-IP-Address is digested as the subscriber identifier.
     - medium
     - Code and vendor staged on the fabric side and committed with the action
       word as one entry in one core cycle.
     - ``match_update`` run
   * - DR-9
     - A RADIUS identifier reused after 256 requests, or a retransmitted Diameter
       request, takes a free way instead of its own hit. Two ways then hold one
       key and the answer pairs with the wrong request.
     - high
     - A request that hits overwrites the hit way, and the old request leaves as
       REPLACED.
     - ``collide`` run
   * - DR-10
     - The L was sized from 5,300 um2 of cells. About 8,000 flops and 42,000 gates
       give about 7,100 um2 after the scan swap, which is 57.9% at that L and
       53.8% at an L sized from the unscanned netlist, against 52%.
     - high
     - The L sized from the synthesized area plus 0.073 um2 a flop, about 34,000
       um2 (261 x 174 um) until the first synthesis, with utilization measured
       after the swap.
     - utilization script
   * - DR-11
     - The north-west arm held 65% of the cells in under a third of the free area,
       63 to 72% dense after the clock tree and repair, against about 16% in the
       south arm.
     - medium
     - The extractor moved to the west half of the south arm.
     - global placement with per-region density
   * - DR-12
     - About 200 fabric flops and about 8,000 core flops cannot form eight chains
       balanced within one flop with one domain each.
     - medium
     - Chains 0 to 6 hold the core flops, balanced within one flop, and chain 7
       holds every fabric flop.
     - scan-target script, scan shift simulation
   * - R2-1
     - The two peers of one Diameter connection send requests with the same
       hop-by-hop ID. Their keys are equal, so one request replaces the other and
       the answers pair with the wrong requests.
     - high
     - The sender direction in ``in_meta[15]``, XORed with the answer flag into
       key bit 32.
     - ``collide`` run
   * - R2-2
     - Nothing tells the decoder which protocol a message uses. A RADIUS
       Access-Request with identifier 0 and length 64 starts with the bytes 01 00
       00 40, a valid Diameter header of version 1 and length 64.
     - high
     - The protocol bit ``in_meta[16]``, never inferred from the bytes.
     - ``walker`` run
   * - R2-3
     - A fabric reset during a register write can change the crossing data while
       the core samples it, and a live core register or match entry takes a
       corrupted value.
     - high
     - Only control flops are reset. The crossing data is not reset and is held
       until the core side of the handshake has cleared.
     - ``reset_fabric`` run
   * - R2-4
     - An entry update that lands between the walker's descend compare and its
       action lookup gives one AVP the old descend bit and the new action.
     - medium
     - The walker takes no header in the cycle in which an entry loads.
     - ``match_update`` run
   * - R2-5
     - Under full load the buffer stays at 32 beats or more, so the scan gets no
       forced slot and can stop indefinitely. An expired request whose 15-bit age
       wraps then reads as new and is never retired.
     - high
     - A sweep older than 1,024 ticks takes every fourth slot at any level, and
       ``TIMEOUT`` is limited to 30,000 ticks.
     - ``ageing`` run (scan under full load, and a timestamp step of 1,100
       ticks followed by 2,400 back-to-back messages, which keeps the sweep late
       and gives it forced slots), TIMEOUT clamp in the ``ahb`` run.

==============================
2 ``UNMATCHED_DROP`` change
==============================

``CONTROL.UNMATCHED_DROP`` (AVP Slice Interface, section 7) was added after
the design was signed off, and the change got the same review. It was worked
through against the specification and the interface alone, without the RTL,
with concrete cases for the bit flipping while answers are in flight, a clear
sweep, ``COUNTER_CLEAR`` in the same write, back-pressure with a full FIFO and
the reset of either domain. Cases E-1 to E-13 are listed below with the fix
that was made and the test that covers it. Cases marked low record rules that
the text had to state. The runs and phases named below are those of the AVP
Slice Specification, section 19.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - With ``rec_ready`` low and 63 words in the FIFO, an answer takes the last
       room, samples 1 at edge 2 and returns the room at edge 3. If its FIFO
       write read the live bit at edge 4 after a write of 0 landed at edge 3,
       a request started on the returned room would put a 65th word into the
       64-word FIFO.
     - high
     - The bit is sampled once, into the decision registered at edge 2. The
       room return, the FIFO write and the count all follow that register,
       and no later edge reads ``CONTROL``.
     - ``ahb`` run, phase 3 (84 writes toggling the bit, 12 of them while the
       FIFO is held nearly full), with the FIFO overflow and room assertions
   * - E-2
     - "Lands" had no edge, so the text could not say which answer first uses
       the new bit, or whether an OKAY means that the bit is in force. The
       write lands 4.1 to 6.1 core cycles after its address phase and at
       least 12 core cycles before the OKAY.
     - medium
     - An answer whose edge 2 is the landing edge or earlier uses the old
       value. Every answer whose edge 2 comes after the end of the AHB
       transfer uses the new one.
     - ``ahb`` run, phase 3 (each miss is checked against the write window)
   * - E-3
     - The ports do not show edge 2. With 20 missing answers waiting in the
       ingress buffer, any of them can be the first one dropped. Without a
       rule a testbench rejects a legal division or accepts kept, dropped,
       kept.
     - medium
     - Concurrency row in the interface, section 10: the misses divide once,
       in table order, and every answer whose last beat is accepted after the
       write ends uses the new value.
     - ``ahb`` run, phase 3 (exactly one division point per write)
   * - E-4
     - An idle identity that holds "while the bit is 0" is wrong: after 10
       dropped misses and a write of 0, ``RECORDS`` stays 10 short of the sum.
     - medium
     - The identity is stated over the time since the last counter clear, with
       both sums and the range between them.
     - ``ahb`` run, at every phase break
   * - E-5
     - The edge at which a dropped miss is counted was not given, and
       ``COUNTER_CLEAR`` in the same write had no stated outcome.
     - medium
     - A miss is counted at the same edge kept or dropped, and every field of a
       ``CONTROL`` write acts at the landing edge.
     - ``ahb`` run, phases 7 to 9 (0x0000_000D written at the break into
       phase 8 with ``rec_ready`` held low since phase 7 and 66 records in the
       FIFO and output buffer, then a counter clear while idle), and phase 4
       (0x0000_000F written while idle)
   * - E-6
     - Two statements become false while the bit is 1: no message lost without
       a record (specification, section 9), and TIMEOUT then UNMATCHED when the
       scan retires a request before its answer.
     - medium
     - Both statements qualified with ``UNMATCHED_DROP``.
     - ``ageing`` run, phases 11 and 12 (0x0000_0009 written at the break
       into phase 11, whose 16 requests the scan retires with TIMEOUT records
       before their answers miss without a record)
   * - E-7
     - Room is reserved before the outcome is known, so an answer that will be
       dropped waits for room, and back-pressure stalls it.
     - low
     - Stated in the interface, section 10.
     - ``ahb`` run, phase 3 under back-pressure
   * - E-8
     - A write sets ``SCAN_ENABLE`` and ``UNMATCHED_DROP`` together, so a write
       of 0x0000_0008 also stops the ageing scan.
     - medium
     - Read-modify-write rule and readback values in the interface,
       section 7.
     - ``ahb`` run (0xF reads 0x9, 0x8 reads 0x8, 0xFFFF_FFF6 reads 0x0)
   * - E-9
     - A ``CONTROL`` write of 0x0000_000B during a running sweep ignores its
       ``CLEAR``, and the text did not say whether bits 0 and 3 still act.
     - low
     - Every field acts at the landing edge whether or not ``CLEAR`` starts a
       sweep.
     - ``ahb`` run, register checks before phase 0 (0x0000_000B written 100
       core cycles into a sweep, one sweep only, then a scan timeout and its
       answer dropped), and phase 6 (0x0000_000B written while idle)
   * - E-10
     - A core reset returns ``CONTROL`` to 0x0000_0001, so UNMATCHED records
       reappear after a lone core reset.
     - low
     - Stated: a core reset clears the bit, a fabric reset keeps it.
     - ``ahb`` run (bit set before its core reset, 0x0000_0001 read after)
   * - E-11
     - A fabric reset one fabric cycle after the request of a ``CONTROL`` write
       rose lets the write act whole or not at all.
     - low
     - Covered by the existing row for ``fabric_rst_n`` during a core register
       transfer; software reads ``CONTROL`` back.
     - ``reset_fabric`` run, after the case traffic (12 writes of
       0x0000_000C with the fabric reset at the request edge or one or two
       fabric cycles after it, ``CONTROL``, counters and two misses checked
       after each)
   * - E-12
     - A phase that ends with dropped misses leaves no record to wait for, so
       a testbench that waits for records writes the next phase's
       ``CONTROL`` while they are still queued.
     - medium
     - Register writes at phase breaks (``phase_writes.hex``), and the
       testbench waits until ``UNMATCHED`` reads the model's count.
     - ``ahb`` run, phases 2, 4 and 6 end with misses
   * - E-13
     - A dropped answer has no end point for the table latency. Folding the bit
       into the way select of cycle 1 would lengthen that stage.
     - low
     - The bit adds no edge. An answer misses exactly when it writes no key,
       so the drop joins the decision registered at edge 2 beside the
       key-write select, and the latency bench measures misses with the bit
       at 0.
     - latency bench on the RTL (4 cycles); setup of the record decision in
       the sign-off of run R11
