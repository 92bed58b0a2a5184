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

The views are built from the final database of the flow by ``make views``
(section 6). The figures of these notes were measured in the runs listed below
(AVP Slice Implementation Runs). Run R13 is the layout of release 1.6, the
signed-off layout whose views are handed off. It builds the RTL of commit
8275778 with the register file straps of commit 92c5e91. Its stages from the
power grid on were run at commit 18591de with that strap change, synthesis
and floorplan were taken over from run R12 at the same commit, and the
sign-off ran at commit f8b3e18, which changes no file that a flow stage reads.
Release 1.5's layout (run R11) is withdrawn, because it breaks the DRC rule
M5.W.3 at 88 register file supply stacks.

=======  ==================================================  ============================
Section  Figures                                             Measured in
=======  ==================================================  ============================
2        outline, abstract, pin spans and pin shapes         run R13
3        clock latency and skew, scan chain lengths          run R13
5        supply strap positions                              run R5
5        power and static drop                               run R13
6        view read-back, model against flat slack, density   run R13
8        table latency                                       runs R4, R11 and R13
=======  ==================================================  ============================

====================================
2 Outline, notch and abstract
====================================

2.1 Outline
-----------

The outline is an L whose north-east quarter is left to the reassembler. With the
origin at the block's south-west corner, its corners are listed below, as read
in run R13.

================================  ===================================================================================
Item                              Value
================================  ===================================================================================
bounding box                      268.920 x 179.280 um
notch (north-east quarter)        (134.460, 89.640) to (268.920, 179.280), 134.460 x 89.640 um
corners of the L                  (0, 0), (268.92, 0), (268.92, 89.64), (134.46, 89.64), (134.46, 179.28), (0, 179.28)
area of the L                     36,159.0 um2
================================  ===================================================================================

The notch belongs to the top and holds nothing of the block: no cell, wire,
pin, obstruction or supply strap. The top places the block so that:

- the reassembler lies in the notch, facing the ingress pins on the notch's
  inner vertical edge,
- the path to the DMA block leaves from the west edge, where the record pins are,
- the AHB-Lite fabric, the timestamp source, the interrupt controller, the clocks,
  the resets and the scan ports reach the south edge.

The die in the database is the bounding box, with the notch held by a placement
blockage and an obstruction on every layer (AVP Slice Specification, section
16.1). A six-corner DIEAREA was tried on a copy of the R3 database, written in
its DEF and read back by OpenROAD. The KLayout stream-out of the ``gds`` stage
carried it as a six-corner outline on the DIEAREA layer (235/0), and the
floorplan check passed on it, but that check reads only the bounding box and
the sign-off checks were not run on it. The flow therefore keeps the box, and
the L reaches the top through the OVERLAP shape of the LEF.

2.2 Abstract
------------

``avp_slice.lef`` is written by ``flow/scripts/view_lef.tcl`` from the final
database. Its contents are listed below, with the figures of run R13.

=====================  ==========================================================================
Item                   Content
=====================  ==========================================================================
``SIZE``               268.920 BY 179.280, the bounding box, ``CLASS BLOCK``, origin at (0, 0)
``OBS`` M1 to M8       the whole L, less a clearance of the layer's spacing around each pin
``OBS`` M9             the L less the VDD and VSS straps, each with 1.0 um of clearance
``OBS`` OVERLAP        one six-corner polygon, the L
pins                   one rectangle each, on its own layer and edge (section 2.3)
supply pins            the M9 straps of VDD and VSS (section 5)
=====================  ==========================================================================

The block routes signals on M1 to M7 and carries its supply mesh on M8 and M9,
so the top routes no signal and no M8 across the L. Nothing of the block lies in
the notch on any layer, so the reassembler and the top's wiring may use the
notch freely. No layer above M9 is obstructed.

The OVERLAP polygon is the last shape of the ``OBS`` section. The kit's
technology LEF leaves its OVERLAP layer in a comment, and OpenROAD then drops the
polygon with ODB-0176 (undefined layer) and skips the rest of the section, which
is why it comes last. With the kit's LEF the top therefore sees the bounding box
and the obstructions, and keeps the reassembler in the notch by its own
floorplan. A top whose technology LEF declares ``LAYER OVERLAP TYPE OVERLAP``
reads the L itself (section 6.2).

2.3 Pins by edge and layer
--------------------------

Every signal pin sits on the outline of the L, on the layer listed below. The
ingress pins are on the inner vertical edge of the notch (x = 134.460 um) and
end on it, so the reassembler reaches them from inside the notch. The positions
of single pins are in the LEF. The spans and shapes below were read in run R13.

===========================================  ====  =====  ==========================  ==============  ==============
Ports                                        Pins  Layer  Edge                        Span (um)       Pin shape (um)
===========================================  ====  =====  ==========================  ==============  ==============
``in_*``, ``in_ready``                       169   M6     notch, inner vertical edge  y 91.2-177.3    0.256 x 0.096
``rec_data``, ``rec_valid``, ``rec_ready``   258   M6     west                        y 61.1-126.9    0.069 x 0.032
``ahb_*``, ``timestamp``, ``irq``            119   M5     south                       x 134.7-159.7   0.024 x 0.084
``core_clk``, ``fabric_clk``                 2     M5     south                       x 137.0-159.9   0.024 x 0.084
resets, ``scan_*``, ``test_mode``            20    M5     south                       x 134.5-161.4   0.024 x 0.084
VDD, VSS                                     2     M9     straps over the L           see section 5   1.6 wide
===========================================  ====  =====  ==========================  ==============  ==============

The specification allows M4 as well as M6 on the vertical edges and M7 as well
as M5 on the south edge (AVP Slice Specification, section 16.4). The pin placer
of run R13 used M6 and M5 only. The ingress pins are three minimum widths tall,
because the kit's deck bars M6 shapes of an even multiple of the minimum width.
The clock pins carry ``USE CLOCK``.

================================
3 Clocks, resets and scan
================================

The clock, reset and test pins are summarized below, with the values that the
SDC of each mode gives them.

=================  ===========================  =========================================================
Pin                Kind                         Requirement at the top
=================  ===========================  =========================================================
``core_clk``       clock, 0.940 ns (func,       setup uncertainty 28 ps, hold 8 ps, driver no stronger
                   capture), 10 ns (shift)      than ``BUFx4_ASAP7_75t_R``
``fabric_clk``     clock, 2.000 ns (func,       setup uncertainty 60 ps, hold 8 ps, asynchronous to
                   capture), 10 ns (shift)      ``core_clk``
``core_rst_n``     asynchronous reset, low      may change at any time, at most 0.94 ns to its
                                                synchroniser, no hold check
``fabric_rst_n``   AHB reset, low               released on a ``fabric_clk`` edge, 1.0 ns input budget
``scan_en``        test, static                 0 in func and capture, 1 in shift
``test_mode``      test, static                 0 in func, 1 in capture and shift
``scan_in[7:0]``   scan data                    2.0 ns in shift, bits 0 to 6 on ``core_clk``, bit 7 on
                                                ``fabric_clk``
``scan_out[7:0]``  scan data                    as ``scan_in``
=================  ===========================  =========================================================

The block's budgets count from the mean clock arrival at its port registers,
and its Liberty views give the clock latency to those registers at each corner.
The top balances its own registers on the ingress, record, timestamp and AHB
paths to that latency. The tree measured in run R13 (release 1.6's layout)
is listed below. The SRAM clock figures rest on typical-only views and are
estimates.

==========================  ========  ========  ========  =======
Clock and sinks             SS mean   SS skew   FF mean   FF skew
==========================  ========  ========  ========  =======
``core_clk`` flops          367.0 ps  76.4 ps   188.7 ps  55.0 ps
``core_clk`` SRAM clocks    402.6 ps  43.8 ps   207.5 ps  30.3 ps
``fabric_clk``              158.4 ps  11.0 ps   75.8 ps   5.4 ps
==========================  ========  ========  ========  =======

The timing ECO stage gives each flop that still misses setup after two rounds
of repair a later clock through one delay buffer at its clock pin
(``loop_delay_*``), and swaps the cells on the paths into and out of it to
their SLVT twins. In run R13, 21 flops missed setup at that step, by up to
14.5 ps. Fourteen are in the extractor's ``chunk_data``, four are the walker
ring's ``low_copy[2]`` and three are in the walker's ``key_code`` and
``head_bits``. The layout therefore holds 21 such buffers (``loop_delay_0``
to ``loop_delay_20``), and 47 cells on the paths into those flops and 145 on
the paths out of them were swapped.

The only crossings between the two clocks are inside the block, and its
constraints bound them. The top adds no exception for them.

The scan chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6
hold the ``core_clk`` flops, balanced within one flop, and chain 7 holds the
``fabric_clk`` flops. In run R13 chains 0 to 5 held 1,136 flops each, chain 6
held 1,135 and chain 7 held 191. The scan flops have only an inverted output,
so a chain may invert its data, and the shift simulation takes each chain's
polarity from the netlist.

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
6. Set ``CONTROL.UNMATCHED_DROP`` if answers that miss the table are to make
   no record. ``CONTROL`` is changed by reading it and writing it back with bit
   3 changed, so that ``SCAN_ENABLE`` keeps its value. A core reset clears the
   bit, so software sets it again after each core reset.

Until the match entries are written, messages are decoded and paired with no
digest or address extracted. Either reset can later be applied alone, in
mid-traffic, with the effects given in the AVP Slice Interface, section 9.

=========
5 Power
=========

The supply pins are the M9 straps of VDD and VSS, 1.6 um wide, 26 of VDD and
27 of VSS, each net at a pitch of 10.08 um, VDD and VSS alternating every
5.04 um (commit 006ee96; read from the power-grid database of run R5). They
are listed below by their left edges. The straps east of the notch's west
edge (x = 134.460 um) end at y = 88.640 um, below the notch.

======  ======================================================  =====================
Net     Strap left edges, x (um)                                Extent in y (um)
======  ======================================================  =====================
VDD     7.84 to 128.80, every 10.08 (13 straps)                 1.071 to 178.209
VDD     138.88 to 259.84, every 10.08 (13 straps)               1.071 to 88.640
VSS     2.80 to 123.76, every 10.08 (13 straps)                 1.071 to 178.209
VSS     133.84 to 264.88, every 10.08 (14 straps)               1.071 to 88.640
======  ======================================================  =====================

The top feeds them from its bumps or continues them with its own M9 straps at
the same pitch and offset, and runs no M8 over the block. The block's M8 straps
join its M9 straps inside the L and are not pins. Every standard cell and macro
of the power-aware netlist connects to both nets.

The block's static drop is signed off at 2% per rail, measured from its M9 pins,
and designed to 1% (AVP Slice Specification, section 17). The drop of the chip's
grid up to those pins adds to the block's own, so the top's share of the chip
limit must hold it. The plan estimates 100 mW for one block, 60 mW of it in the
fifteen macros. Run R13 (release 1.6's layout) measured 135.9 mW and a static
drop of 0.84% on VDD and 0.62% on VSS. Run R4, with the mesh at 20.16 um, had
5.32% on VDD at the ingress register file ``u_ing/u_low/u_macro`` (AVP Slice
Specification, section 17.4). These power and drop figures rest on
typical-only SRAM views and are estimates.

================
6 Hand-off views
================

6.1 Files
---------

``make views`` writes the views below from the final database into
``build/avp_slice/views/``, and reads the GDS that ``make gds`` streams into
``build/avp_slice/``. None of them is committed. Section 6.2 gives their
read-back in run R13 (release 1.6's layout).

=============  ==================================  ==============================================================
View           File                                Content
=============  ==================================  ==============================================================
GDS            ``final.gds``                       layout from the final database, SRAMs as empty cells
LEF            ``avp_slice.lef``                   abstract of the L (section 2.2)
netlist        ``avp_slice.v``                     final netlist with scan chains, without taps, fill and decaps
netlist        ``avp_slice_power.v``               the same with VDD and VSS ports and every cell's supply pins
Liberty        ``avp_slice_slow.lib``              model at SS, 0.63 V, 100 C
Liberty        ``avp_slice_typical.lib``           model at TT, 0.70 V, 25 C
Liberty        ``avp_slice_fast.lib``              model at FF, 0.77 V, 0 C
SPEF           ``avp_slice_slow.spef``,            extracted parasitics; the kit has one set of rules, so both
               ``avp_slice_fast.spef``             files hold the same values
SDC            ``avp_slice_func.sdc``,             constraints of each mode, standing alone
               ``avp_slice_capture.sdc``,
               ``avp_slice_shift.sdc``
=============  ==================================  ==============================================================

Each SDC is written by OpenROAD from ``flow/avp_slice.sdc`` with its mode
selected, after the clock tree, with the parasitics and all three corners
loaded. The port budgets and clock uncertainties stand in it as numbers, and
each port delay names the register nearest the mean clock arrival at every
corner as its ``-reference_pin``. It needs no file of the flow or of the sign-off
tool, and it keeps the derates, the input drivers and the output loads.

Each Liberty model is written by ``write_timing_model`` in a session that loads
its corner alone, because with several corners loaded the fast model takes the
slow clock-to-output and hides hold misses at the top. The constraints that it
is written from have no ``set_driving_cell``, because the tool would count the
driver into every arc.

6.2 Read-back
-------------

Every view is read once by its consumer, and a view that fails to read, or
reads with a warning, fails ``make views``. The checks and their results in
run R13 are listed below.

=====================  ======================  ===========================================================================
View                   Reader                  Result in run R13
=====================  ======================  ===========================================================================
LEF                    OpenROAD                one BLOCK of 268.920 x 179.280 um with 570 pins; with the OVERLAP layer
                                               declared, an L of 6 corners and 36,159.0 um2; obstructions cover 100% of
                                               the L on M1 to M8 and 29.6% on M9; no shape in the notch; pins 169 on
                                               the notch (M6), 258 west (M6), 141 south (M5), 26 straps of VDD and 27
                                               of VSS (M9)
Liberty, 3 corners     OpenROAD                read without a warning; 782 arcs each, every LEF signal pin present,
                                               2 arcs marked as SRAM estimates
netlist, SPEF, SDC     OpenSTA (``sta``)       each mode at SS read without a warning; every loaded driver annotated
                                               (210 drivers without a load, not broken down); setup +4.80 ps and TNS
                                               0 in func and capture, as the sign-off of run R13 found, hold
                                               +18.71 ps at SS; shift setup +212.05 ps, hold +20.04 ps
power-aware netlist    OpenROAD                linked on the kit's LEFs; VDD and VSS reach all 64,143 standard cells,
                                               and the 15 macros in the file
GDS                    KLayout                 one top cell ``avp_slice`` of 268.920 x 179.280 um with 252 cells;
                                               nothing on M1 to M9 or V1 to V9 in the notch; all 570 pin labels; 15
                                               empty SRAM cells
=====================  ======================  ===========================================================================

The models' port timing is compared with the flat run in section 6.3.

6.3 Timing model against flat timing
------------------------------------

For each corner, ``make views`` compares the worst setup and hold slack at
every port of the Liberty model with that of the flat netlist and its SPEF in
OpenSTA. Both sides take the same func constraints, without input drivers and
with the port delays counted from the clock pins, because a model arc counts
from there. The model instance sits under a top with the block's own ports.

The model is the more optimistic side at every port, because each of its arcs
carries one value, without the spread between early and late that the 5%
derates give the flat run. An input loses that spread on the clock latency and
on its path to the port register, and an output's hold takes the
clock-to-output of its one arc. The differences scale with the clock latency
(about 20 ps at SS and 12 ps at FF on the ingress inputs). The margin of ``make views`` is therefore 35 ps,
10% of the SS latency of ``core_clk`` in run R3 (342.6 ps), and a model that
departs further fails the target. The differences in run R13 (model slack less
flat slack, in ps) are listed below.

=====================================  =====  ===========  ===========  ===========  ===========
Ports                                  Ports  SS setup     SS hold      FF setup     FF hold
=====================================  =====  ===========  ===========  ===========  ===========
``in_*`` inputs                        153    +17.6..23.5  +17.9..23.9  +11.0..13.6  +11.3..13.9
``timestamp``                          32     +19.0..21.3  +19.5..21.6  +11.5..12.4  +11.8..12.7
``ahb_*`` inputs, ``fabric_rst_n``     52     +12.1..22.6  +9.7..13.4   +6.7..12.5   +5.5..7.8
``rec_ready`` (SRAM arc, estimate)     1      +29.3        +20.9        +18.1        +13.1
``rec_data``, ``rec_valid``            257    +0.2..3.6    +14.5..20.5  +0.2..4.3    +5.3..10.7
``in_ready``                           1      +0.3         +20.4        +0.3         +10.4
``ahb_*`` outputs, ``irq``             35     +0.2..1.1    +8.4..10.8   +0.2..1.0    +3.8..4.9
=====================================  =====  ===========  ===========  ===========  ===========

At TT the worst differences were +22.3 ps (setup, at ``rec_ready``) and +17.5
ps (hold, at ``in_data[23]``). The widest at SS is +29.3 ps at ``rec_ready``,
inside the 35 ps margin. The 15 unread inputs and ``ahb_htrans[0]`` have no arc on either
side, and the scan ports have none in func mode. ``scan_en`` and ``test_mode``
are held by case analysis.

``core_rst_n`` is left out. Its bound is a 0.94 ns maximum delay that ignores
the clock latency, and the model turns it into a setup arc that counts the
latency, so the model shows 1,166.3 ps of slack at SS where the flat run shows
875.0 ps. The top times ``core_rst_n`` with the block's SDC, not with the
model. A top that times the ports on the models keeps 35 ps of margin at the
block's ports, or times them flat on the netlist and SPEF.

6.4 Estimates
-------------

The SRAM macros have typical Liberty views only, which stand in at every corner
with a 10% derate. These figures rest on them and are estimates:

- the setup and hold arcs of ``rec_ready`` in every Liberty model, which reach
  the output FIFO macro ``u_out/u_fifo/u_macro`` (fakeram7_64x256); each carries
  the user attribute ``sram_view : "typical only"`` and a comment naming the
  macro, and each model's header says so,
- every slack on a path that starts or ends at a macro, and the
  ``core_clk`` latency to the SRAM clock pins in section 3, whose load comes
  from the typical views,
- the power in section 5, whose macro share comes from the typical
  views.

No other port arc passes a macro: every other input is registered at the port,
and every output comes from a flop.

6.5 Layout and fill
-------------------

The GDS holds the standard cells' layouts and the routing. The kit ships the
fakeram and fakeregfile macros with LEF abstracts only, so their cells in the
GDS are empty (``fakeram_256x64`` 12 times, ``fakeregfile_128x64`` twice,
``fakeram7_64x256`` once), and the top merges their layout.

The ``gds`` stage places no metal fill. Filler and decap cells are placed in the
rows by the ``route`` stage and the timing ECO stage (``eco``), so the rows are
full. For metal fill the kit offers no rules: the platform sets no
``FILL_CONFIG`` for the flow's ``density_fill``, and its KLayout deck has no
density rule. The only density rule of the kit's technology LEF for the
block's layers is on M5, 15% to 90% in 20 um windows stepped by 10 um. In the
GDS of run R13, M5 covers 7.2% of the L, and 239 of the 283 windows that lie
inside the L are below 15% (0.3% to 33.5%). The sign-off DRC of run R13, which
drew 98 of 486 windows, passed without fill, and so did a second draw of 98
other windows (seed 5).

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
and compares every operation with the limit of 6 cycles, the original latency of
the 256x128 design. It was seen to fail with the limit set to 5 in a scratch
copy. Its results against the reference model's table run are listed below,
from run R4 at commit 9d77a84, from run R11, and from run R13, whose table run
has more RADIUS messages with Vendor-Specific attributes.

===============================  =====  =====  ========================  ========================  ========================
Operations                       Limit  Plan   Run R4                    Run R11                   Run R13
===============================  =====  =====  ========================  ========================  ========================
with a key write                 6      4      6,884, 4 cycles each      6,884, 4 cycles each      6,916, 4 cycles each
without a key write              none   none   743                       750                       757
===============================  =====  =====  ========================  ========================  ========================

The operations without a key write are answers that miss and scan visits that
find nothing expired. The bench does not separate inserts, replacements and
deletes in its count. An earlier count showed one write at 6 cycles. It was a
delete matched by key to a scan visit that carried the same key in its lookup
stage, and the bench now matches an answer's write only to message operations
of the same set.
