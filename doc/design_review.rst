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
