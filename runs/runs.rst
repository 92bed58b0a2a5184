#############################
AVP Slice Implementation Runs
#############################

=============
1 Run table
=============

Every flow run of the full design is listed below, oldest first. Slack is at the
SS corner for setup and the FF corner for hold, in the func mode, with OCV and
the specification's uncertainty. Before the clock tree the clocks are ideal, so
hold figures there only show the work left for the tree stage. Area counts the
standard cells without taps. DRC counts the detailed router's violations for
R1 and the sign-off deck's markers from R2 on. A dash means that the stage was
not reached.

===  ==========  =========  ========  ========  =========  ========  ===  ==========  =========
Run  RTL commit  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  ==========  =========  ========  ========  =========  ========  ===  ==========  =========
P1   draft       placement  -447.1    -22,802   -11.5      --        --   6,994       section 2
P2   draft       placement  -254.7    -38,586   -11.6      --        --   7,354       section 2
P3   draft       placement  -23.7     -246      -11.6      --        --   7,362       section 2
P4   522b011     placement  -6.2      -115      -11.8      --        --   7,632       section 6
R1   draft       route      -99.5     -11,700   -6.9       0         0    not read    section 7
R2   843e2ab     route      -66.9     -4,142    -9.4       0         34   8,127       section 9
R3   6ed567d     GDS        -38.6     -1,399    +3.1       0         0    8,280       section 10
R4a  e51c7c5     tree       -138.4    -24,987   +12.0      --        --   not read    section 12
R4   b15f414     GDS        -167.6    -18,546   +4.6       0         0    8,426       section 13
===  ==========  =========  ========  ========  =========  ========  ===  ==========  =========

P1 and P2 placed without setup repair. P3 is P2's netlist with ``repair_timing``
in the placement stage. The netlists of P1 to P3 came from RTL in the working
tree while the units were being written, close to commit 9ead0e0, so they
cannot be rebuilt exactly. Later runs name the commit that they were built from.

=================================
2 Placement of the first netlists
=================================

The first placed runs showed two long paths, in the walker's offset loop and in
the register read-back. Their worst paths in P2 read as follows (slow corner,
func mode).

::

  Startpoint: u_avw/key_code[24]$_DFF_P_
  Endpoint: u_avw/key_code[7]$_DFF_P_
     2  142.61  142.61 ^ u_avw/key_code[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1  117.61  260.22 v u_avw/_14524_/Y (INVx1_ASAP7_75t_R)
    11   49.49  309.71 v u_avw/u_match/place26587/Y (BUFx6f_ASAP7_75t_L)
     1   58.15  417.81 ^ u_avw/u_match/_16114_/Y (XOR2x2_ASAP7_75t_R)
     1   86.99  549.99 ^ u_avw/u_match/_16135_/Y (AND5x1_ASAP7_75t_R)
     1   40.82  670.64 ^ u_avw/u_match/_18464_/Y (OR4x2_ASAP7_75t_SL)
    35   84.05  984.94 v u_avw/place24175/Y (BUFx5_ASAP7_75t_L)
                1138.06   data arrival time
               -254.66   slack (VIOLATED)

The path is the descend decision inside the walker's one-cycle offset loop. The
registered match key fans out to the comparators of all 32 entries, the
descend bits are ORed, and the result selects the next header position and the
next key. The scan flop's inverted output adds an inverter with a large load at
the start. The loop is the specification's (the review finding DR-1 places the
descend compare inside it), so the loop itself stays.

Setup repair was added to the placement stage (P3). It sized and buffered the
fan-out tree and took the worst slack from -254.7 ps to -23.7 ps with 46 failing
endpoints, inside the 5% of the period (47 ps) that the placement target
allows. The register read-back path (``u_reg.u_core`` read index to
``core_rdata``) went from -24.5 ps to -6.8 ps in the same step.

P3's other figures are listed below.

===================================  ===============================
Figure                               P3
===================================  ===============================
die (bounding box of the L)          266.54 x 177.66 um
notch                                133.27 x 88.83 um
rows of the L                        34,561 um2
utilization over the L, after scan   51.81%
cell density, west arm / south arm   36.6% / 37.2%
standard cells placed                50,648
SLVT share of cells                  20.8%
scan chains (core 0 to 6, fabric 7)  1,196 / 1,196 / 1,195 x 5 / 196
===================================  ===============================

The placed layout of P3 is ``p3_placed.png``. Not checked in these runs: the
clock tree, routing and any corner but SS for setup.

===================================
3 Cell count and ``MATCH_ENTRIES``
===================================

The specification sets ``MATCH_ENTRIES`` after the first synthesis to the value
between 16 and 48 that comes nearest 50,000 cells. The synthesis counts, with
the fifteen macros included, are listed below.

=========================================  ======  =============  =================================
Netlist                                    Cells   Match table    Nearest 50,000
=========================================  ======  =============  =================================
first synthesis, first walker              47,388  10,523 (32)    40 entries
walker with the beat ring, commit f2ef3cc  60,175  10,525 (32)    16 entries (about 54,900 cells)
=========================================  ======  =============  =================================

The match table costs about 329 cells an entry. The walker grew by about 10,000
cells between the two netlists (the beat ring and the two header shifters that
keep one header or one beat a cycle), so the first count no longer sizes the
design. On commit f2ef3cc, 16 entries come nearest 50,000, and commit 522b011
sets the top's default to 16. The cases were regenerated to use entries 0 to 15,
and writes to indices 16, 47, 48 and 63 must be ignored. All twelve bench runs
and the mutant check pass at 16 entries. The synthesis and placement of that
netlist are run P4 (section 6).

=============================
4 Bench race under Verilator
=============================

The first whole bench run passed only the table run. The AHB run read back 0
from a register just written.

::

  3213.373 ns ERROR [ahb] SCRATCH at 004 reads 00000000, expected a5a55a5a (mask ffffffff)

A trace of the register block showed that its transfer decode saw each address
phase one cycle late, while the AHB pins showed it on time. The bench drove its
inputs with non-blocking assignments at the rising edge, and under
``--timing`` Verilator let the DUT's flops sample some of those new values at
the same edge. The bench now drives every DUT input through a 50 ps delay, so
no edge can see a value that changes at that edge. With that change eleven of
twelve runs passed. The twelfth (reset_core) expected a message offered while
the pin reset was low to survive, but the reset acts only after its
synchroniser and discards beats taken in those cycles, as the interface
specification now states. The bench waits for ``in_ready`` to fall before it
offers that message.

==========================================
5 Walker throughput on the sustained load
==========================================

The workload run measured 87.88 beats per 100 cycles against the goal of 100.
The ingress buffer held 112 to 127 of its 128 beats in 282 of 289 samples, so
the limit lay behind it. A count of the walker's cycles in the workload gave the
split below.

========================================  ======
Walker cycles in the workload             Count
========================================  ======
message start                             1,793
header taken and beat consumed            15,367
beat moved without a header               13,568
header taken, no beat consumed            4,275
no beat waiting                           1,616
========================================  ======

The 4,275 cycles that took a header but moved no beat (2.38 a message) were
never made up, because the walker passed at most one beat a cycle through a
four-beat window. Commit f2ef3cc (whose message describes the change only
loosely) gives the walker an eight-slot beat ring (``avp_avw_ring``) with a
four-beat read window, so it can pass up to three beats a cycle and two a cycle
on long skips, a skip shifter over four beats, entry into the next message
merged with the take of the last header, and a queue of extract requests
(``avp_avw_queue``) that waits for the extractor's beat stream to reach its
message.

==========================================  ======  ======
Bench figure                                Before  After
==========================================  ======  ======
workload, ``ingress_beat_rate_pct``         87.88   100.00
walker, the case before commit 67c695f      84.68   99.11
walker, the case of commit 67c695f          79.75   84.71
table, ``table_op_interval_cycles``         2.00    2.00
==========================================  ======  ======

The walker case of commit 67c695f adds short messages. After its header-dense
RADIUS section the ingress buffer stays full, its 32-entry message queue stalls
the source during the short messages that follow, and the bench's window stays
open across them. Over that window the headers divided by the sum of the larger
of beats and headers per message is 82.87%. The figure is therefore bounded by
the case, and the walker's cycles per message never exceed the larger of its
beats and headers there. The walker cost about 8,800 cells and 650 flops.
Its unplaced timing estimate after sizing is 88 ps of slack at SS.

===================================
6 Placement of commit 522b011 (P4)
===================================

P4 is the first run of a committed netlist, the walker with the beat ring and
16 match entries, made by ``bash .ci/run`` in a fresh clone. Synthesis gave
55,350 cells with the fifteen macros. Setup repair in the placement stage left
46 endpoints short, the worst by 6.2 ps, all in the walker's loop from the
registered match key through the descend compare to the remaining-length
register.

::

  Startpoint: u_avw/key_code[24]$_DFF_P_
  Endpoint: u_avw/remaining_less[6]$_DFFE_PP_
     2   67.84   67.84 ^ u_avw/key_code[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   86.05  257.15 ^ u_avw/u_match/_8365_/Y (XOR2x2_ASAP7_75t_SL)
     1   30.32  471.47 ^ u_avw/u_match/_9199_/Y (OR4x2_ASAP7_75t_SL)
     2   69.81  631.65 v u_avw/_5302_/Y (OR4x1_ASAP7_75t_SL)
    16   27.07  776.47 ^ u_avw/place26334/Y (BUFx12f_ASAP7_75t_SL)
          0.02  895.50 v u_avw/remaining_less[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                 -6.18   slack (VIOLATED)

The figures of P4 are listed below.

===================================  =======================
Figure                               P4
===================================  =======================
die (bounding box of the L)          268.06 x 178.74 um
rows of the L                        34,974 um2
utilization over the L, after scan   51.97%
cell density, west arm / south arm   38.4% / 37.2%
standard cells placed                53,973
SLVT share of cells                  22.9%
scan chains (core 0 to 6, fabric 7)  1,125 / 1,124 x 6 / 196
core setup WNS / TNS at SS           -6.2 ps / -115 ps
core hold WNS at FF, ideal clocks    -11.8 ps
fabric setup / hold                  met / -4.3 ps
===================================  =======================

The step times were: synthesis 130 s, floorplan 18 s, power grid 67 s, scan 15 s,
placement 751 s and reports 82 s, about 18 minutes. The whole CI script took
about 20 minutes and passed its seven steps. The placed layout is
``p4_placed.png``. Not checked in this run: the clock tree, routing, extracted
timing and any corner but SS for setup.

==========================================
7 First clock tree and route (R1)
==========================================

R1 took P3's placed database (a draft netlist with 32 match entries) through
the new stages ``cts``, ``route`` and ``gds``, to prove them. The clock tree
takes the fifteen SRAM clock pins off before the tree is built, estimates clock
wires on M5, and gives each SRAM its own leaf buffer on the register tree.

====================================  ==================  ===================
Point                                 Setup at SS         Hold at FF
====================================  ==================  ===================
after the clock tree and repair       -28.9 / -505 ps     +4.8 ps
global route, before repair           -224.6 ps           not read
global route, after repair            -110.9 / -13.0 ns   +2.1 ps
routed, extracted                     -99.5 / -11.7 ns    -6.9 / -67 ps
====================================  ==================  ===================

Global routing ended with no overflow (M3 at 37% at its peak) and the detailed
router with no violation, in 2,767 s on 8 threads. The worst routed paths run
from ``u_avw/key_vendor`` to ``key_code``, the walker's loop, and a placement
buffer with 84 loads on the match read-back (``match_rd_index`` to
``core_rdata``) read -225 ps at global route. Detailed routing was started
with setup unmet only to prove the stages. The insertion delay and skew at the
routed clock tree are listed below.

================================  ========  =======  ========  =======
Clock and sinks                   SS mean   SS skew  FF mean   FF skew
================================  ========  =======  ========  =======
``core_clk`` flops                337 ps    65 ps    169 ps    47 ps
``core_clk`` SRAM clock pins      392 ps    45 ps    202 ps    33 ps
``fabric_clk``                    161 ps    6 ps     77 ps     5 ps
================================  ========  =======  ========  =======

A whole sign-off run on R1 (a scratch configuration pointing at R1's files)
was stopped before it reached gatesim, mutants, routing, antenna,
power, ir and drc. Of the checks that reported, these failed: slack (setup
-99.5 ps and hold -6.2 ps in func, shift-mode hold of -56 ps from
``scan_in[0]``), electrical (270 slew misses in ``u_txt``), clocks (clock-pin
slew of 70.4 ps against 60 at TT on 10 of 8,563 pins behind a match-entry clock
gate), crossings (an unlisted crossing between the two reset synchronisers, and
the structure of the ``fabric_rst_n`` and ``irq_core`` synchronisers) and
structure (16 unread inputs). These passed: lock, placement, size, grid, design,
equiv, lvs, parasitics, corners, bench, constrained, exceptions, sdc, macros and
coverage.

Known gaps of the stages: no repair after detailed routing, no hold repair in
the shift mode, and ``scan_en`` left unbuffered at placement (the clock-tree
stage buffers it).

==================================================
8 Trial: the descend compare taken out of the loop
==================================================

The walker's one-cycle header loop (registered key, compare with every match
entry, descend, next header select) is the critical path at every stage. A
trial in a scratch tree computed the descend hit one cycle early for both
candidate keys (the step key and the descend key) and registered the one that
the descend select picks, so that the loop starts from a flop. A match entry
load then leaves the registered hit stale for one cycle, so the walker held
two cycles instead of one on each load. The figures below are from synthesis
at the flow's settings and OpenSTA at SS with no wires.

==========================================  ============  ====================================================
Version                                     Cells         Worst path in u_avw at SS, unplaced
==========================================  ============  ====================================================
commit 843e2ab                              55,350        +56.1 ps (ring pointer through take); loop +147.5 ps
both candidates compared, one skip shifter  not counted   -156 ps, take to skip shifter to compare
with a second skip shifter                  not counted   -135 ps, descend candidate
compare split in four registered parts      not counted   -9 ps
Diameter-form inputs, third protocol copy   59,762        +11.2 ps, position to skip shifter to compare
==========================================  ============  ====================================================

The bench (16 runs), the latency bench and the mutant check passed on the last
version, and a temporary shadow compare found no difference from the held
key's compare in about 25,000 Diameter takes. The loop itself fell to 220 ps
of slack, but the compare moved onto the shifter paths that form the candidate
keys, and the walker's worst path ended 45 ps worse than before, for 4,412
more cells (8%). The entry-load case had no directed test. The trial was not
taken into the design, and the RTL stays as it is. This counts as the first
attempt at the walker loop.

=====================================
9 First route of the full design (R2)
=====================================

R2 took the design of commit 843e2ab (the RTL of commit 522b011, 16 match
entries) through placement, the clock tree, routing and GDS with the stages of
that commit, and ran the whole sign-off on the result. Its first routing stage
stopped in the incremental global route that follows the repair on routed
estimates.

::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (232, 149) usage=65535 limit=3300
  Error: route.tcl, 56 GRT-0228

A usage of 65535 is a wrapped counter, not congestion: the first global route
of the same database had ended with no overflow and at most 36.5% usage on M2.
The repaired design is now routed again whole (18 s) instead of incrementally,
and the second attempt of R2 routed with no overflow. The detailed router
ended with no violation after 3,174 s for the whole stage. Slack at each step
is listed below (func mode, SS for setup and FF for hold).

=====================================  ===================  ================
Point                                  Setup WNS / TNS      Hold WNS
=====================================  ===================  ================
placement, end of setup repair         -0.9 / -0.9 ps       ideal clocks
after the clock tree and repair        -22.7 / -389 ps      +4.2 ps
global route, before repair            -82.8 / -7,260 ps    -13.8 ps
global route, after repair             -36.2 / -1,881 ps    +0.5 ps
routed, extracted                      -66.9 / -4,142 ps    -9.4 ps
=====================================  ===================  ================

The whole sign-off on R2 (a scratch configuration with the unread inputs
listed and the core reset copy named by its flop) gave the results below.
Checks that only failed because their old row in signoff/pending had nothing
left to cover are counted as passed here.

=============  ======  ===========================================================
Check          Result  Figure or cause
=============  ======  ===========================================================
slack          fail    setup -66.9 ps in func and capture at SS (228 endpoints),
                       ``u_txt/update_status[2]`` through a 102-load select buffer
                       to ``record_data[149]``; hold -7.2 ps at FF into the FIFO
                       macro; shift hold -50.8 ps from ``scan_in[0]``
electrical     fail    75 to 101 slew misses in ``u_txt`` (0.447 ns against
                       0.32 at SS), 58 ports with no buffer
gatesim        fail    every run failed at 1.41 ns: the bench took a record
                       before the reset had passed its synchroniser
rtl            fail    741 RTL registers without a partner in the netlist, 132
                       registers proved different, 236 undecided
crossings      fail    ``fabric_rst_n`` named in a [[crossing]] made the pin
                       asynchronous at all 81 of its loads
ir             fail    VDD 6.33% (44.3 mV) and VSS 2.23% at the two ingress
                       register files
drc            fail    34 M6.W.3 markers at the ingress pins (98 of 486
                       windows drawn)
others         pass    equiv, lvs (metal and vias traced; the kit has no LVS
                       deck), routing (no router violation), antenna (the kit
                       has no rule), grid, structure, placement, macros, clocks,
                       power, parasitics, corners, sdc, constrained,
                       exceptions, bench, mutants, coverage and size
=============  ======  ===========================================================

Power from the workload was 134.1 mW, of which 110.8 mW is in the macros'
Liberty views (5.9 mW a register file, 3.0 mW a RAM). The static drop adds
the 4 mW a macro of the locked limits to that, so each macro is taken at 7.0
to 9.9 mW. Routed cell area was 8,126.6 um2 and wire length 576,071 um.

Fixes that followed: the record monitor waits for the first reset (gatesim then
passed 24 of 24 runs on R2's netlists), the core copy of the fabric reset
starts from a fabric flop, port buffers and per-mode hold repair after the tree
(commit 4533fdb), a repair stage after detailed routing, and ingress pins
three minimum widths tall on M6. The register files' supply and the rtl
correspondence are open.

====================================================
10 The frozen design from a clean checkout (R3)
====================================================

R3 is the first run of ``make signoff`` on the frozen RTL. It started from a
fresh clone of commit 4533fdb, which built synthesis, the floorplan, the power
grid, scan, placement and the clock tree. The clone then moved forward to
commit cd8bd46 before its routing stage began, which adds the ECO stage, the
views and the own checks to the Makefile and routes the repaired design again
whole, and to commit 9532d4f (the bench fix for gate-level runs) before the
sign-off command ran. No stage that had already run saw a changed input, so
the stage hashes kept it. Each stage ran on 8 threads and the sign-off on 6.

Synthesis gave 7,053.5 um2 of cells with 8,066 flops, which fixed the outline
at 268.920 x 179.280 um (section 16 of the specification). Every port met a
buffer, and the chains were 1,125, 1,124 x 6 and 197 flops, with chain 7
ending on ``u_reg.u_fabric.scratch[4]``. Step times were synthesis 99 s,
floorplan 13 s, power grid 53 s, scan 15 s, placement 1,016 s, clock tree
1,841 s and routing 3,655 s.

The slack at each step is listed below (func mode; setup at SS, hold at FF).

=======================================  ===================  ================
Point                                    Setup WNS / TNS      Hold WNS
=======================================  ===================  ================
placement, estimated                     -33.0 / -1,167 ps    ideal clocks
clock tree built                         -65.8 / -4,867 ps    -48.1 ps
after setup and per-mode hold repair     -40.4 / -2,821 ps    +11.0 ps
global route, before repair              -61.9 / -7,854 ps    -7.4 ps
global route, after repair               -62.6 / -7,554 ps    0.0 ps
routed, extracted                        -41.7 / -2,465 ps    -6.8 ps
ECO repair, estimates on changed nets    -23.0 / -413 ps      +5.0 ps
ECO, routed and extracted again          -38.6 / -1,399 ps    +3.1 ps
=======================================  ===================  ================

The ECO stage repaired 197 slew misses and setup to -23.0 ps on estimates, and
hold in each mode with a 5 ps margin. Its detailed route then stopped at once.

::

  [ERROR DRT-1231] Pin u_ext/address_byte\[0\]\[5\]$_SDFFCE_PN0P_/SE does not have access point
  attempt 1 stopped with DRT-1231: 61154 signal nets to route again

The second attempt routed the whole block again from the kept guides with no
violation, but moved setup back to -38.6 ps and left 49 slew misses (the stage
took 3,015 s). The sign-off command then reported the results below, on 6
threads, with the ingress pins still two minimum widths tall and the power grid
of commit 4533fdb.

=============  ======  ===========================================================
Check          Result  Figure or cause
=============  ======  ===========================================================
slack          fail    setup -38.6 ps at SS in func and capture (146 endpoints,
                       -1.399 ns in all), ``u_avw/radius_step`` through the
                       descend shifter's 104-load select to ``key_vendor[4]``;
                       hold met in all three modes at every corner (+3.1 ps)
electrical     fail    12 slew misses at SS, 20 at TT and 48 at FF, worst
                       0.347 ns in ``u_avw/u_descend_shift``; every port buffered
ir             fail    VDD 4.65% (32.5 mV), VSS 2.22% at the ingress register
                       files
rtl            fail    741 RTL registers without a partner, 132 proved
                       different, 237 undecided
record         fail    no runs/signoff.csv (the run did not pass ``--record``)
others         pass    on every item: gatesim (24 runs on both netlists), equiv, crossings,
                       structure, lvs (metal and vias traced), drc (98 of 486
                       windows drawn), routing, antenna (no rule in the kit),
                       grid, placement, macros, clocks, power (134.3 mW),
                       parasitics, corners, sdc, constrained, exceptions,
                       bench, coverage, mutants and size
=============  ======  ===========================================================

The verdict line names fifteen more checks as failed: gatesim, equiv,
structure, crossings, placement, macros, grid, routing, antenna, power, drc,
lvs, corners, parasitics and clocks. Each failed only on its row in
``signoff/pending``, under which nothing failed any more, so the command asked
for the row to be removed (``nothing fails under the pending row
avp_slice:antenna: remove the row``). Every other item of these checks passed.
The rows were removed in commit 9ce1ebf. ``runs/r3/signoff.txt`` holds the
command's output from its first line to the verdict, unfiltered, with every
``fail`` line.

The project's own checks of ``make signoff`` all passed: the floorplan check
on the placed database (utilization 52.01% over the L, SLVT 22.6%) and on the
final one (SLVT 21.8%, 53.49% utilization, empty notch, pins, macros and
chains), the scan shift simulation through all eight chains of the final
netlist, the four-state run and the latency bench (4 cycles on 6,884 key
writes). The clock tree on the final database is listed below.

==========================  ========  =======  ========  =======
Clock and sinks             SS mean   SS skew  FF mean   FF skew
==========================  ========  =======  ========  =======
``core_clk`` flops          342.6 ps  52.4 ps  174.6 ps  44.9 ps
``core_clk`` SRAM clocks    389.7 ps  44.8 ps  201.5 ps  33.0 ps
``fabric_clk``              159.5 ps  9.0 ps   76.2 ps   4.1 ps
==========================  ========  =======  ========  =======

Excerpts of the reports are in ``runs/r3/`` (worst setup and hold paths,
congestion, ECO figures and clocks, the sign-off verdict and the own checks),
and the routed layout is ``r3_routed.png``. The M6 pin width of commit
f2d48e2 and the register files' straps of commit 233e49a came after R3 and
are not yet routed. R2's draw of DRC windows found 34 M6.W.3 markers at the
same pins, so the draw of R3 is taken to have missed them.

=============
11 RTL freeze
=============

The RTL is frozen at commit 6ed567d, the last commit that changes ``rtl/``. Its
last change started the core copy of the fabric reset from a fabric flop, which
the crossings report of run R1 called for. The trial of section 8 was not taken.
From commit c98919b on, CI runs the sign-off coverage check with the bench,
lock, design and mutant checks. The bench reaches 99.8% of the lines and 99.5%
of the branches (1,214 of 1,216 lines and 567 of 570 branches), with no
exclusion. The items not reached are listed below. Transfers end only when the
handshake is idle and the minimum reset lengths clear it, so the first cannot
be reached; no case reached the third, which also needs two extract requests
in back-to-back cycles.

============================================  ===========================================================
Item                                          Reason
============================================  ===========================================================
``avp_reg_fabric.sv`` line 157, else arm      needs a new transfer while the last handshake is unfinished
``avp_reg_fabric.sv`` lines 180-181, default  no input leads to an unused state code
``avp_avw_queue.sv`` line 112, queue full     needs the walker two messages ahead of the extractor
============================================  ===========================================================

The outline was frozen with the RTL (bounding box 268.920 x 179.280 um, see
section 16 of the specification). After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

After the freeze one RTL change was made for timing, in commit b15f414. The
descend shifter of the walker takes its selects from flops of its own (a copy
of the position's offset in its beat and a one-hot header length), where R3's
worst path ran from ``radius_step`` through the length adder to one select
buffered to 104 loads. The match table's read-back leaves the table through an
index flop and a data flop. The bench, coverage and mutant checks pass on it.

===================================
12 Trials toward closure of R3
===================================

The trials below were judged at placement or after the clock tree on the R3
database or on a first build of the closure commits (R4a, commit e51c7c5, 8
threads), before the closing run.

12.1 Clock tree for the walker's loop
-------------------------------------

R3's worst path launched at ``u_avw/radius_step`` 365.5 ps after the clock edge
and captured at ``u_avw/key_vendor[4]`` at 292.2 ps, 73 ps of skew against a
one-cycle loop. The two flops hung from different level-2 branches, and each
level of the launch branch carried more load (a level-5 buffer with 14 loads
and 34.6 fF against 12 and 18.0 fF). The tree was built again on R3's placed
database, without repair, and timed on placement parasitics at the slow
corner.

==============================================  ===========  ===========  ==========
Tree                                            Walker skew  Other skew   All flops
==============================================  ===========  ===========  ==========
stock, as in R3                                 36.9 ps      66.9 ps      69.1 ps
walker flops on a root buffer of their own      9.5 ps       84.6 ps      123.8 ps
the same, subtree latency set by delay buffers  9.5 ps       53.0 ps      63.8 ps
==============================================  ===========  ===========  ==========

With its own root the walker's 1,685 ungated flops get a compact subtree, 9.5 ps
across. The builder hung that root on a leaf and balanced the rest of the tree
against its estimate of the subtree, which left the walker 65 ps early. The
flow therefore sets each subtree (the walker's and each clock gate's) against
the mean arrival of the free flops, with BUFx4 delay buffers ahead of an early
root and a move one level up for a late one, kept only where it comes nearer.
The gated match entries remain up to 50 ps late on that database (no move
brought them nearer). In R4a the walker came out 2 ps from the target with no
delay buffer, and each match entry's gate took one buffer.

12.2 Match table beside the walker
----------------------------------

R4a placed the match table 150 um from the walker again (cell centres at 190,
31 um and 55, 100 um) and ended placement at -132.4 ps, on the loop from the
walker's key through the compare and back, with two wires of about 130 ps:

::

  u_avw/key_vendor[11]$_DFF_P_/QN                   61.9
  u_avw/_6972_/Y (INVx8_ASAP7_75t_SL)   38.4 fF    143.2
  ... u_avw/u_match compare, 8 cells ...
  u_avw/place26733/Y (BUFx24_ASAP7_75t_SL)           39.5
  u_avw/_5828_/Y (AND4x1_ASAP7_75t_SL)   37.4 fF   129.0
  ... u_avw/tag[2]$_SDFFE_PP0P_/D          -132.4 ps slack

The table has 129 nets to the register block and 71 to the rest of the walker,
so global placement draws it south. Three remedies were tried.

==============================================  ==================================================
Trial                                           Result
==============================================  ==================================================
start the table's cells beside the walker       moved away in global placement (R4a, -132.4 ps)
(region guide)
exclusive region of 1,580 um2 at the walker's   GPL-0302: the region's target density came out
east side                                       at -0.10 and its overflow stayed at 1.15; stopped
move the table's cells, in their order, into a  -328.8 ps: the walker's own cells were pushed out
box of 1,900 um2 there after global placement,  of the box, and every loop register of the walker
fixed, and place the rest again                 failed by 314 to 329 ps
==============================================  ==================================================

None was kept. The table's distance from the walker remains the main cause of
setup misses at placement, and the closing run places it as R3 did.

===========================================
13 Closing run of this release (R4)
===========================================

R4 ran ``make`` from a fresh clone of commit 60d6802 (the walker's new
descend selects, synthesis that keeps register names, the walker's clock
branch, SLVT on near-critical paths) through the clock tree. The clone moved
to commit d0206ba (the views) before routing and to commit 9d77a84 (the ECO
that keeps its repair) before ``make signoff`` built the ECO, the GDS and the
views and ran the sign-off command and the own checks. No stage that had run
saw a changed input. Each stage ran on 8 threads and the sign-off on 6.

Step times were synthesis 121 s, floorplan 14 s, power grid 53 s, scan 13 s,
placement 752 s (global placement and stitching 405 s, design repair 28 s,
setup repair 252 s), clock tree 1,532 s, routing 2,969 s, ECO 1,165 s, GDS
14 s and views 630 s. The chains were 1,136 x 5, 1,135 x 2 and 191 flops.

===========================================  ======================  ================
Point                                        Setup WNS / TNS         Hold WNS
===========================================  ======================  ================
placement, estimated                         -157.4 / -27,438 ps     ideal clocks
clock tree built and subtrees set            -213.5 / -42,007 ps     -74.1 ps
after setup, SLVT and per-mode hold repair   -172.6 / -31,334 ps     +10.8 ps
global route, before repair                  -186.3 / -32,980 ps     -9.9 ps
global route, after repair                   -143.2 / -20,148 ps     +0.1 ps
routed, extracted                            -172.3 / -20,031 ps     -5.5 ps
ECO repair on estimates                      -160.0 / -17,537 ps     +5.1 ps
ECO, routed and extracted again              -167.6 / -18,546 ps     +4.6 ps
===========================================  ======================  ================

The walker's loop through the match table set every figure. As in R4a
(section 12.2), global placement put the table by the register block, and the
worst path at placement ran from ``u_avw/key_code[10]`` through a 101 ps wire
into the compare and an 82 ps wire back to the walker. The descend shifter's
path of R3 is gone: its selects now come from flops.

The new tree needed 1,865 hold buffers, against 4,235 in R3. Apart from the
walker, each unit's flops arrived within 30 ps of each other at the clock
tree stage. The walker's own subtree spread over 67 ps, because its 48 key
flops lie beside the match table, far from the rest of the walker. The clock
arrivals on the final database are listed below.

==========================  ========  =======  ========  =======
Clock and sinks             SS mean   SS skew  FF mean   FF skew
==========================  ========  =======  ========  =======
``core_clk`` flops          407.6 ps  66.2 ps  212.1 ps  57.0 ps
``core_clk`` SRAM clocks    444.5 ps  42.8 ps  228.9 ps  32.0 ps
``fabric_clk``              162.2 ps  8.2 ps   77.3 ps   4.9 ps
==========================  ========  =======  ========  =======

The ECO's detailed route ran incrementally at the first attempt. It rerouted
232 changed nets and 3 nets whose wires ended on a macro pin at a router
worker edge. 145 cells changed only their threshold flavour and kept their
wires. The ECO repaired 29 slew misses, and no pin is over the limit after it.

The sign-off command then reported the results below (``runs/r4/signoff.txt``
holds its whole output, unfiltered). Its verdict names 24 checks as passed.

=============  ======  ===========================================================
Check          Result  Figure or cause
=============  ======  ===========================================================
slack          fail    setup -167.6 ps at SS in func and capture (246 endpoints,
                       -18.55 ns in all), ``u_avw/key_code[10]`` through the match
                       compare to ``u_avw/key_code[17]``; hold met in all three
                       modes at every corner (+4.6 ps)
ir             fail    VDD 5.32% (37.2 mV) at ``u_ing/u_low/u_macro``, where one
                       M8 VDD strap crosses the file (specification, section
                       17.4); VSS within 2%
electrical     pass    on every item; the command asked for the stale pending row
                       to be removed
rtl            pass    on every item (160 of 26,175 points rest on 20,000 random
                       cycles, the CRC and queue bits of the extractor); the
                       command asked for the stale pending row to be removed
record         pass    on its item; the run wrote ``runs/signoff.csv``, and the
                       command asked for the stale pending row to be removed
others         pass    gatesim, equiv, crossings, structure, lvs (metal and vias
                       traced), drc (windows drawn), routing, grid, placement,
                       macros, clocks, power (134.9 mW), parasitics, corners,
                       sdc, constrained, exceptions, bench, coverage, mutants,
                       goals (five of five) and size
=============  ======  ===========================================================

The three stale rows were removed after the run. The goals are met: 100.00
headers per 100 cycles over the walker's header-bound stretch, 2.00 cycles
between table operations, 100.00% of ingress beats in the sustained workload,
and the die at the frozen outline. The project's own checks all passed: the
floorplan check on the placed database (utilization 52.33%, SLVT 22.2%) and on
the final one (SLVT 22.0%, empty notch, pins, macros and chains), the scan
shift simulation through all eight chains of the final netlist, the four-state
run and the latency bench (4 cycles on 6,884 key writes). ``make views`` wrote
every view of the final database and read each back.

Against R3 the release closes the slew, RTL correspondence and record items
and halves the hold buffers, but its setup is 129 ps worse, because the match
table sits 150 um from the walker, and its VDD drop is higher. Both causes are
named above with the remedy that the next run needs. The routed layout is
``r4_routed.png``, and excerpts are in ``runs/r4/``.

===========================================
14 Trials toward closure of R4
===========================================

The trials below started from R4's scan netlist (``4_scan.odb``, the RTL of
commit b15f414) and ran the placement stage on 4 threads; setup is the
placement estimate at the slow corner. Run at 4 threads, the stock placement
repeated R4's figure to the picosecond. The centre is the mean position of
the match table's cells.

14.1 Match table beside the walker
----------------------------------

R4's table sat at x = 231, y = 30 um, in the south arm's far corner, and the
walker's key logic (the selects ahead of ``key_code``) at x = 31 to 42,
y = 113 to 116 um. The worst path ran from ``u_avw/key_code[10]`` through a
101 ps wire into the compare, an 82 ps wire back to the walker, and a 66 ps
wire into ``u_avw/key_code[21]``, whose flop the table had drawn half-way.

==============================================  ================  ==============
Trial                                           Table centre      Setup WNS / TNS
==============================================  ================  ==============
stock, as in R4                                 230.8, 29.9 um    -157.4 / -27,438 ps
timing-driven net weight up to 5 (stock 1.9)    230.8, 29.9 um    -157.4 / -27,438 ps
timing-driven net weight up to 10               194.6, 40.3 um    -128.6 / -18,494 ps
table fixed in a box at x 90 to 130, y 52 to    109.7, 71.5 um    -16.1 / -206 ps
92 um during global placement
table fixed in a box at x 40 to 80, y 60 to 98  60.3, 78.3 um     -4.1 / -15 ps
um during global placement
==============================================  ================  ==============

In the two box trials the table's cells kept the arrangement that the stock
placement gave them, mapped from its 3rd to 97th percentile into the box, and
were fixed while global placement ran from the units' start guides, then
freed for repair and legalisation. In the second box the walker settled
around the table, the extractor moved to the south arm, and the worst paths
left the table altogether: they are the walker's ring pointer update
(``u_avw/u_ring/g_low[3].low_copy[2]``, -4.1 ps) and its length counters, all
within 5 ps. The placement stage now does this in two sessions (commits
006ee96 and 3f3b0db): the first places freely and writes the table's
arrangement, the second fixes it in the second box. As in the trial, the
table's synthesis buffers that the first session's timing-driven placement
removed (373 of 5,421 cells) stay free.

14.2 Supply of the register files
---------------------------------

The preview script ``flow/scripts/ir_preview.tcl`` loads the power-grid
database with the macros' powers alone and takes every M9 strap of the net as
a source, as sign-off does. On R4's floorplan it gave 37.3 mV (5.33%) on VDD,
within 0.1 mV of sign-off's figure on R4's final layout, and 9.0 mV on VSS.
The drop lay on the M8 strap that carried each register file's 14.1 mA about
10 um to the nearest VDD M9 strap (the M9 strap over the files was a VSS
strap). With the mesh at 10.08 um each net has an M9 strap over the files,
and the preview gave 4.4 mV (0.63%) on VDD and 4.7 mV (0.67%) on VSS
(specification, section 17.4).

14.3 Subtree trim
-----------------

R4's walker subtree was 6 ps early, and its first delay buffer made it 15 ps
late. The clock tree stage now removes a first delay buffer that leaves its
subtree further from the free flops' mean than before (commit e1de6aa).
Removing the walker's buffer from R4's built tree took its key flops' mean
arrival from 523.9 to 498.6 ps, with the root driven again by the buffer
ahead of it.
