###########################
AVP Slice Integration Notes
###########################

=========
1 Block
=========

``avp_slice`` is one flat hard block with 568 signal pins, two clocks and the
supply nets VDD and VSS. The probe ASIC places eight copies, one for each 100GbE
tap port. Each copy sits beside the TCP/SCTP reassembler of its port, which feeds
its ingress, and sends its records to the DMA block across the slice. Its
function, ports and registers are given in the AVP Slice Specification and the AVP
Slice Interface.

=======================
2 Placement and pins
=======================

The outline is an L whose north-east quarter is left to the reassembler. The
outline, the pin edges and the pin layers are given in the AVP Slice
Specification, sections 16.1 and 16.4. The top places the block so that:

- the reassembler lies in the notch, facing the ingress pins on the notch's
  inner vertical edge,
- the path to the DMA block leaves from the west edge, where the record pins are,
- the AHB-Lite fabric, the timestamp source, the interrupt controller, the clocks,
  the resets and the scan ports reach the south edge.

The block uses every layer from M1 to M9, so the top routes no signal across it.
The notch belongs to the top and holds nothing of the block.

=========
3 Clocks
=========

``core_clk`` (0.940 ns) and ``fabric_clk`` (2.000 ns) are asynchronous to each
other, and both run at 10 ns in scan shift. Each clock pin expects a driver no
stronger than ``BUFx4_ASAP7_75t_R``. The block's budgets count from the mean
clock arrival at its port registers, and its Liberty views give the clock latency
to those registers at each corner. The top balances its own registers on the
ingress, record, timestamp and AHB paths to that latency.

The only crossings between the two clocks are inside the block, and its
constraints bound them. The top adds no exception for them.

====================================
4 Resets and start-up sequence
====================================

Both resets are active low and synchronous inside the block, so both clocks must
run during reset. ``fabric_rst_n`` is the AHB reset and must be released
synchronously to ``fabric_clk``. ``core_rst_n`` may be asserted and released at
any time. The minimum lengths are given in the AVP Slice Specification, section
3.1. The start-up sequence is this:

1. Start both clocks with both resets low.
2. Hold each reset for at least its minimum length with its clock running.
3. Release ``fabric_rst_n`` on a ``fabric_clk`` edge and ``core_rst_n`` in any
   order. Fabric registers are accessible from the first fabric cycle after
   release. Core registers can answer ERROR for up to 5 fabric cycles after
   ``core_rst_n`` rises.
4. Wait for ``STATUS.CLEAR_BUSY`` to read 0 or for ``INT_STATUS.CLEAR_DONE``.
   ``in_ready`` rises at the same time.
5. Write the match entries (``MATCH_CODE``, ``MATCH_VENDOR``, then
   ``MATCH_WRITE`` for each), ``TIMEOUT`` and ``INT_ENABLE``.

Until the match entries are written, messages are decoded and paired with no
digest or address extracted. Either reset can later be applied alone, in
mid-traffic, with the effects given in the AVP Slice Interface, section 9.

=========
5 Power
=========

The supply pins are the M9 straps of VDD and VSS, 1.6 um wide at a 20 um pitch
for each net, along their whole length. The top feeds them from its bumps or
continues them with its own M9 straps at the same pitch and offset, and runs no
M8 over the block. The positions are in the LEF view.

The block's static drop is signed off at 2% per rail, measured from its M9 pins,
and designed to 1% (AVP Slice Specification, section 17). The drop of the chip's
grid up to those pins adds to the block's own, so the top's share of the chip
limit must hold it. The plan estimates 100 mW for one block, 60 mW of it in the
fifteen macros.

================
6 Hand-off views
================

``make views`` writes the views below from the final database into
``build/avp_slice/views/``, and ``make gds`` writes the GDS into
``build/avp_slice/``. None of them is committed. Run R3 wrote all of them
(runs/runs.rst, section 10). The flow loads the slow and fast corners
only, so the block gets those two timing views, and only the func mode's
constraints are written. A typical view and the test modes' constraints are
not yet built.

=======  =============================================  =============================================================
View     File                                           Content
=======  =============================================  =============================================================
GDS      ``final.gds``                                  layout from the final database, macros as their LEF abstracts
LEF      ``views/avp_slice.lef``                        abstract with pins and blockages
Liberty  ``views/avp_slice_slow.lib``, ``_fast.lib``    timing model of the SS and FF corners
netlist  ``views/avp_slice.v``                          final netlist with scan chains, without taps and fill
SPEF     ``views/avp_slice_slow.spef``, ``_fast.spef``  extracted parasitics (one set of rules serves both corners)
SDC      ``views/avp_slice_func.sdc``                   constraints of the func mode
=======  =============================================  =============================================================

Each corner's Liberty file is written in a session of its own, from
constraints without a driving cell, because a session with several corners
loaded puts the slow clock-to-output into the fast view, which hides hold
misses at the top. The SRAM views are typical only, so every timing arc
that passes a macro is an estimate.

=============
7 Rebank map
=============

The fifteen macros, their instances and their contents are listed below. The
instance paths are those of the RTL hierarchy, and the netlist joins them with
the separator of the synthesis tool.

===  ========================================  ====================  ==============================
No.  Instance                                  Macro                 Contents
===  ========================================  ====================  ==============================
1    ``u_ing/u_low/u_macro``                   fakeregfile_128x64    beat bits [63:0]
2    ``u_ing/u_high/u_macro``                  fakeregfile_128x64    beat bits [127:64]
3    ``u_txt/g_way[0].u_key/u_macro``          fakeram_256x64        way 0 key words
4    ``u_txt/g_way[1].u_key/u_macro``          fakeram_256x64        way 1 key words
5    ``u_txt/g_way[2].u_key/u_macro``          fakeram_256x64        way 2 key words
6    ``u_txt/g_way[3].u_key/u_macro``          fakeram_256x64        way 3 key words
7    ``u_txt/g_way[0].u_record_low/u_macro``   fakeram_256x64        way 0 request summary [63:0]
8    ``u_txt/g_way[1].u_record_low/u_macro``   fakeram_256x64        way 1 request summary [63:0]
9    ``u_txt/g_way[2].u_record_low/u_macro``   fakeram_256x64        way 2 request summary [63:0]
10   ``u_txt/g_way[3].u_record_low/u_macro``   fakeram_256x64        way 3 request summary [63:0]
11   ``u_txt/g_way[0].u_record_high/u_macro``  fakeram_256x64        way 0 request summary [127:64]
12   ``u_txt/g_way[1].u_record_high/u_macro``  fakeram_256x64        way 1 request summary [127:64]
13   ``u_txt/g_way[2].u_record_high/u_macro``  fakeram_256x64        way 2 request summary [127:64]
14   ``u_txt/g_way[3].u_record_high/u_macro``  fakeram_256x64        way 3 request summary [127:64]
15   ``u_out/u_fifo/u_macro``                  fakeram7_64x256       one record [255:0] a word
===  ========================================  ====================  ==============================

The key and record macros hold set s at address s, and the word layouts are given
in the AVP Slice Specification, section 8.3.

=========================
8 Measured table latency
=========================

The table latency runs from the edge at which a key is registered at the table
to the key macro write that records its hit, miss or delete. The latency bench
(``tests/latency/run.sh``) replays the table run, observes the table's pipeline
and compares every operation with the limit of 6 cycles. It was seen to fail
with the limit set to 5 in a scratch copy. Its result on the table run of the
commit that states RTL freeze in runs/runs.rst is listed below.

===========================================  =====  =====  ==============================
Operations                                   Limit  Plan   Measured
===========================================  =====  =====  ==============================
operations with a key write (6,884)          6      4      4 cycles on every one
operations without a key write (743)         none   none   not applicable
===========================================  =====  =====  ==============================

The operations without a key write are answers that miss and scan visits that
find nothing expired. The bench does not separate inserts, replacements and
deletes in its count. An earlier count showed one write at 6 cycles. It was a
delete matched by key to a scan visit that carried the same key in its lookup
stage, and the bench now matches an answer's write only to message operations
of the same set.
