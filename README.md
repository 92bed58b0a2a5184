# avp_slice

`avp_slice` is the Diameter/RADIUS AVP decoder and transaction matcher of one
100GbE tap port of a mobile-core probe ASIC. It takes reassembled messages on a
128-bit stream, decodes their headers and AVPs (grouped AVPs to four levels,
vendor IDs, RADIUS Vendor-Specific sub-attributes), builds a 128-bit summary of
each message, pairs answers with requests in a 256-set, 4-way transaction table
with an ageing scan, and emits 256-bit records. It is built on ASAP7 for
1.06 GHz (0.94 ns) with fifteen SRAM macros, every table on the 256x64 shape.
The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the chip integration notes are in
[doc/integration.rst](doc/integration.rst).

![Placed cells by unit, run R13](runs/r13_units.png)

The picture shows the final database of run R13, the release 1.6 layout: the L
with its empty north-east notch for the reassembler, where the legend sits,
the fifteen macros labelled along both arms, and the standard cells coloured
by unit, with the match table's cells fixed in their box beside the walker
during placement. The routed layout is [runs/r13_routed.png](runs/r13_routed.png).

## Status

Release 1.6 places the M7 straps over each register file so that all seven
lie whole over its M4 supply stripes. In release 1.5 the last strap of each
file ended past the stripes, and its 88 supply stacks had a 0.336 um M5 pad,
an even multiple of the minimum width, which the DRC deck's rule M5.W.3
bars. Sign-off's drc had passed on that layout, because its deck runs on 98
of the die's 486 windows and that draw held none of those places. The
floorplan check now holds every supply stack's pads on M4 to M7 to that
rule, in CI on the placed database, and the layout checks measure the gaps
at the short ends of the supply stack pads, which the deck does not
(runs/runs.rst, section 25). The bench also steps onto RADIUS items inside
and right after a Vendor-Specific attribute, so that the walker's vendor for
them decides a match, and sign-off plants the undriven vendor select as a
fault that the bench must catch. The RTL is that of release 1.5.

**Release 1.6 is signed off.** Its `make signoff` (run R13, commit f8b3e18,
flow stages built from the power grid on in the same clone with the strap
change of 92c5e91) ended `SIGNOFF PASS avp_slice: 29 passed` with every own
check passing, and `signoff run signoff/avp_slice.toml --release` on the
same database passed as well (`SIGNOFF PASS avp_slice: 30 passed`, the
recorded figures and the planted fault included,
[runs/r13/release.txt](runs/r13/release.txt)). Release 1.5's layout breaks
M5.W.3 and is withdrawn as a hand-off; release 1.6's views replace it.

Figures below come from run R13 (flow stages built with the strap change of
92c5e91, sign-off at f8b3e18; runs/runs.rst, section 25, and `runs/r13/`),
unless the source names another run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 0.94 ns, WNS >= 0 | +4.8 ps in func and capture, `u_avw/radius_step` to `u_avw/head_bits[53]`, after the ECO stage's loop round gave 21 flops a later clock | R13 sign-off, slack | closed |
| Hold at FF (and SS, TT), all modes | >= 0 | +5.0 ps at FF, +10.0 ps at TT, +18.7 ps at SS | R13 sign-off, slack | closed |
| Fabric clock, 500 MHz | 2.0 ns | met | R13 sign-off, slack | closed |
| Scan shift, 100 MHz | 10 ns | setup (+171.7 ps at SS) and hold met in the shift mode | R13 sign-off, slack | closed |
| Slew | 0.32 ns | no pin over at SS, TT or FF (worst 0.2872 ns) | R13 sign-off, electrical | closed |
| Table latency, key to hit, miss or delete write | <= 6 cycles | 4 cycles on all 6,916 key writes | `tests/latency/run.sh`, R13 | closed |
| Ingress beat rate, sustained workload | >= 100% of 16 bytes a cycle, which holds while no stretch of items takes the walker, at its costs with the whole lead, more than 3 cycles beyond the beats that it advances (specification, section 13) | 100.00% | R13 sign-off, bench | closed |
| Table operations | one every 2 cycles | 2.00 cycles | R13 sign-off, bench run table | closed |
| AVP headers over a header-bound stretch | one a cycle | 100.00 per 100 cycles | R13 sign-off, bench run walker | closed |
| Match entries through a core reset | only the valid bits cleared (specification, section 7) | every entry reads its own code, vendor and control with VALID 0 after a 16-cycle core reset with `MATCH_CODE` and `MATCH_VENDOR` written inside it | R13 sign-off, bench run `reset_core` | closed |
| `UNMATCHED_DROP` | records of missing answers dropped, every miss counted, one division per write | the `ahb`, `ageing` and `reset_fabric` runs pass with the review cases E-5, E-6, E-9 and E-11 (doc/design_review.rst, section 2); `equiv` and `rtl` prove the netlist against the RTL | R13 sign-off | closed |
| Walker entry after a short message | headers plus 3 cycles for each cut message (specification, section 6.4) | 427 cycles a repeat, held at `in_ready`; control mutant 106 caught | R13 sign-off, bench and mutants | closed |
| Mutants | every mutant caught | 30 of 30 (one of them by hanging the bench), control mutants 20 of 20; the planted fault `vsa_vendor_undriven` caught by the `table` run | R13 sign-off, mutants and faults | closed |
| Cells | about 50,000 | 55,392 after synthesis (15 macros included) | R13 sign-off | closed: `MATCH_ENTRIES` = 16 |
| Macros | 15, all 256x64 for the tables | 2 x 128x64, 12 x 256x64, 1 x 64x256; no 256x128 | R13 sign-off, macros | closed |
| Starting utilization over the L | 52% | 52.98% at placement | `make check-floorplan`, R13 | closed |
| SLVT share | <= 35% of cells | 26.3% of the final cells (16,825 of 63,980) | `scripts/check_floorplan.tcl`, R13 | closed |
| Outline | L, bounding box 3:2, NE quarter cut out | 268.920 x 179.280 um, empty notch | `scripts/check_floorplan.tcl`, R13 | closed |
| Pin edges, layers | ingress on the notch edge, records west, AHB south; M1 to M7 | all pins on their edges and layers | `scripts/check_floorplan.tcl`, R13 | closed |
| Signals on M1 to M7, power on M8 and M9 | | routing check passed | R13 sign-off, routing | closed |
| DRC, LVS | no violation | drc passed on 98 of 486 windows (no marker beyond the stock rules), lvs passed; every supply stack pad clear of M5.W.3 to M7.W.3 on the whole die; pad ends at least 72.0 nm from any shape on M5 and M6 | R13 sign-off; `scripts/check_floorplan.tcl` and `scripts/pad_gaps.py`, R13 | closed, see open items |
| Static IR drop | 2% per rail, 4 mW a macro | VDD 0.84%, VSS 0.62% | R13 sign-off, ir | closed |
| Power, sustained workload | | 135.9 mW: macros 110.7 mW (Liberty plus 4 mW each), clock network 5.6 mW, registers 9.7 mW, combinational 9.7 mW, leakage 0.2 mW | R13 sign-off, power; `make baseline`, R13 | estimate |
| Scan | 8 chains, 7 core balanced, 1 fabric | 1,136 x 6 / 1,135 / 191; shift simulation passes on the final netlist | `scripts/scan_shift.py`, R13 | closed |
| Control outputs after reset | none unknown | none unknown in 1,200 cycles (Icarus, four-state) | `scripts/four_state.py`, R13 | closed |

The clock and power baseline for the next release, from `make baseline` on
R13's final database, is in [runs/r13/baseline.txt](runs/r13/baseline.txt):
core_clk flops arrive between 344.2 and 420.6 ps at SS and 180.0 and
235.8 ps at FF (skew 76.4 and 55.8 ps), port flops within 33.9 ps at SS,
12 flop and all 17 macro clock pins over 45 ps at SS, 655 clock buffers
(126.2 um2), 20 clock gates (5.3 um2), no clock inverters, and 5,102 hold
buffers (371.9 um2). R11's figures are in
[runs/r11/baseline.txt](runs/r11/baseline.txt).

Open items and weaknesses:
- Setup at SS closes with +4.8 ps. The second repair round left -14.5 ps
  into 21 flops, which the loop round gave a later clock, and the threshold
  flavour round took the routed -0.5 ps up by swapping 92 cells to SLVT.
  Hold repair placed 5,102 buffers (1,565 in R5). Hold at FF closes with
  +5.0 ps, at the flow's own 5 ps repair margin.
- Sign-off's drc runs the deck on 98 of the die's 486 windows, drawn mostly
  where signal wires are dense, so a fault in the register file column can
  pass it, as release 1.5's did. Beyond the supply stack pads that the
  floorplan check and `scripts/pad_gaps.py` cover, no part of the die
  outside the drawn windows is checked against the deck. R13's final GDS
  also passed drc with the draw of `--seed 5`, whose windows hold the first
  of release 1.5's places, (130.950, 98.379) um, where the deck now finds
  only the stock M5.W.2 markers of the seven-cut pads
  ([runs/r13/drc_seed5.txt](runs/r13/drc_seed5.txt)).
- The 616 register file stacks have 0.492 um M5 pads, over the 0.480 um of
  M5.W.2. The sign-off command counts that rule among those that stock
  blocks break; six cuts (0.414 um) would meet M5.W.2 and M5.W.3 both and
  were not tried.
- R13 took synthesis and floorplan over from run R12 by their input hashes;
  R12 had built them from an empty `build/` at 18591de, with the same RTL
  and settings. No single run went from an empty `build/` to the verdict at
  f8b3e18.
- The `design` check does not flag an undriven signal: the removed
  `vsa_stays` assignment passed it, and Verilator's bench reads the wire
  as 0.
- Tie cells are split only in the third round of the timing ECO stage, on
  the routed database, where 163 new tie cells and 166 nets are placed and
  routed again. Until then a tie net can reach across the die, and the
  flow's own slew figures report it from the first ECO round on.
- The timing ECO stage took 7,624 s in R13: two repair rounds of 36 and
  21 minutes, the loop and tie round 47 minutes (26 of them to choose the
  21 flops' clock delays, 13 to route again, since the incremental detailed
  route visits every worker) and the flavour round 15 minutes
  ([runs/r13/eco_times.txt](runs/r13/eco_times.txt)).
- The walker cost rule of specification section 13 (item costs from the
  lead that the extractor's backlog leaves) comes from the RTL's window and
  ring. It was checked against a simulation of repeated Diameter and RADIUS
  streams whose bench and scripts are not part of the repository
  ([runs/runs.rst](runs/runs.rst), section 24); no bench run measures it.
  Items that the walker enters, and messages without items taken with less
  than the whole lead, are outside the rule.
- Two hand mutations of the fabric reset path pass every run: clearing the
  whole crossing register on a fabric reset turns a cut `CONTROL` write into
  no write, which the E-11 check accepts as one of its two outcomes, and
  gating only the `COUNTER_CLEAR` pulse with the core's copy of the fabric
  reset shows at no delay that the bench's clock ratio gives.
- The specification states the walker's entry after a message cut short in
  its last header's beat, but not the timing when an end beat arrives while
  the walker still holds items; no bench check times that case.
- `rtl` rests 160 of 26,178 points on random cycles (the CRC).
- The locked IR limit adds 4 mW to each macro's Liberty power (9.9 mW taken
  for a register file), where the specification takes 4 mW a macro, and the
  grid is sized for that stricter reading.
- 12 flop clock pins exceed the flow's own 45 ps clock slew mark at SS
  (worst 48.0 ps), and the macro clock pins reach 124.4 ps.
- CI misses the 20 minutes that it aims at: 41 minutes at ed7a9eb on an
  otherwise idle machine (18 at 80074ec), and 34 at f8b3e18 beside a flow
  run. The flow through global placement takes most of it (2,373 s at
  ed7a9eb, placement alone 2,005 s, against 1,045 s at 80074ec); the cause
  of the slower placement was not looked into. The routability rounds
  below are the first place to look.
- The placer's routability mode ran four congestion rounds and reverted to
  its snapshot three times in each placement session of R8, inflating at
  most 1.6 um2 of cells (0.01%); its final inflation was 0. It costs time
  and gains nothing on this design, and was left as it is.

## Releases

Each release is rebuilt by checking out its commit and running `make signoff`
from an empty `build/`. Runs and their records are in
[runs/runs.rst](runs/runs.rst), and the recorded sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

| Release | Commit | Run | Verdict | Content |
|---|---|---|---|---|
| 1.6 | f8b3e18 (stages from the power grid on built in the same clone with 92c5e91's strap change, synthesis and floorplan at 18591de) | R13, section 25 | SIGNOFF PASS, 29 passed; `--release` PASS, 30 passed | register file straps whole over their M4 stripes, supply stack check in CI, pad gap measurement, bench items and a planted fault for the RADIUS skip vendor |
| 1.5 | 4df7dd5 (stages through routing built at 8275778) | R11, section 23.1 | SIGNOFF PASS, 28 passed; `--release` PASS, 29 passed; withdrawn, since its layout breaks M5.W.3 at 88 supply stacks that drc's windows did not draw (section 25) | match entries keep their fields through a core reset, tie loads split in the timing ECO stage; R10 at 8275778 failed on one tie net's slew, section 23 |
| 1.4 | 0cc1fe5 (build at cd42d02) | R9, section 22.1 | SIGNOFF PASS, 28 passed; `--release` PASS, 29 passed | `UNMATCHED_DROP` merged into the RTL, review cases and mutant 106 covered, whole flow rebuilt with a third timing ECO round; R8 at b936e52 failed on setup (-20.0 ps), section 21 |
| 1.3 | 9e88a3a | R7, sections 18 and 19 | SIGNOFF PASS avp_slice-eco, 28 passed; `--release` PASS, 29 passed | `UNMATCHED_DROP` as an ECO on release 1.2's routed database |
| 1.2 | 29d5a56 | R6, section 17 | SIGNOFF PASS, 28 passed; `--release` PASS, 29 passed | the first signed-off layout |
| 1.1 | e3f416b | R5, section 15 | SIGNOFF FAIL on setup (-19.7 ps); released not signed off | match table beside the walker, 10.08 um mesh |
| 1.0 | e983647 | R4, section 13 | SIGNOFF FAIL on setup (-167.6 ps) and VDD drop (5.32%); released not signed off | first full layout |

Release 1.3's `make signoff` builds release 1.2 and the ECO and signs off
both configurations; its release check is in
[runs/r7/release_eco.txt](runs/r7/release_eco.txt) and release 1.2's in
[runs/r6/release.txt](runs/r6/release.txt). A clean checkout of 9e88a3a
without the locked files beside it reproduced release 1.3 from an empty
`build/` in one go (SIGNOFF PASS for both configurations, lock not
applicable).

## Building and testing

The project needs the installed tools only: `signoff` (the sign-off command,
which judges the design), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/run` installs Icarus, make, pytest and the KLayout module when they are missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants, the model tests, the case check, the latency bench and the four-state run, beside the flow through global placement; then the early sign-off on the placed database and the floorplan and scan check, with the supply stack pads (in a clean clone with an empty HOME, all 8 steps passed in 18 minutes at commit 80074ec and in 41 minutes at ed7a9eb, each on an otherwise idle machine, and in 34 minutes at f8b3e18 beside a flow run on 8 threads) |
| `make report` | synthesis, floorplan, power grid, scan, global placement and reports in `build/avp_slice/` |
| `make gds` | then the clock tree, routing, fill, the timing ECO stage on the routed database (two repair rounds, then a round that gives each tie load a tie cell of its own and the flops still missing setup a later clock, each routed and extracted, and a threshold flavour round; the seconds of each step in `eco_times.txt`) and the GDS |
| `make views` | the hand-off views: GDS, abstract LEF with the L, netlist and power-aware netlist, SDC of each mode, SPEF at the slow and fast corners and Liberty at SS, TT and FF, each read back by its consumer (doc/integration.rst, section 6) |
| `make signoff` | everything to GDS, with the RTL checks (four-state run, latency bench) beside the flow; then the sign-off command with `--record` followed by `make baseline`, the hand-off views, and the layout checks (floorplan and scan check on the placed and final databases, scan shift simulation, gaps at the supply stack pads' short edges, pictures) side by side; prints every log in order and fails if any job fails (on 8 threads: run R10 took 2 hours 30 minutes to GDS from an empty `build/`; run R13 took 3 hours 35 minutes from the power grid to GDS, 2 hours 7 minutes of it in the ECO stage, and 23 minutes more for the sign-off command and the checks) |
| `make baseline` | clock arrivals and skew, clock transitions over 45 ps, clock and hold cells, SLVT by unit, and the workload power by part, from the final database and the sign-off run's power output, in `build/avp_slice/reports/baseline.txt` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and the pads of the supply stacks on M4 to M7 to the deck's width rule (specification, section 17.1) |
| `python3 scripts/scan_shift.py DB` | shifts patterns through every scan chain of a database's netlist in Icarus |
| `python3 scripts/pad_gaps.py GDS` | gaps from the short edges of the supply stack pads on M5 and M6 to every other shape, in any direction, against 40 nm |
| `python3 scripts/four_state.py [--design FILE]` | the RTL in Icarus after both resets; no control output may be unknown |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `signoff run signoff/avp_slice.toml --only design,bench` | the bench on the RTL |

`build/` is a scratch folder and is never committed. A flow stage reruns only
when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the three macro types |
| `tb/` | self-checking top-level bench |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated bench cases; `tests/latency/` the table latency bench |
| `flow/` | constraints by mode, ORFS settings and the flow's own Tcl stages |
| `scripts/` | the floorplan and scan check, the scan shift simulation, the four-state run and the pad gap measurement |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and layout pictures |
