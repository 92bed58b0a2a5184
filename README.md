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

![Placed cells by unit, run R9](runs/r9_units.png)

The picture shows the final database of run R9, the release 1.4 layout: the L
with its empty north-east notch for the reassembler, where the legend sits,
the fifteen macros labelled along both arms, and the standard cells coloured
by unit, with the match table's cells fixed in their box beside the walker
during placement. The routed layout is [runs/r9_routed.png](runs/r9_routed.png).

## Status

Release 1.4 merges `CONTROL.UNMATCHED_DROP` (bit 3), which release 1.3 added
by an ECO, into the RTL, bench and model, covers the review cases E-5, E-6,
E-9 and E-11 with bench runs, catches control mutant 106 with the walker
run's timed stretch of short messages, and builds the block again from the
merged sources. **Release 1.4 is signed off.** Its `make signoff` from an
empty `build/` (run R9, 3 hours 27 minutes on 8 threads) ended `SIGNOFF PASS
avp_slice: 28 passed` with every own check passing, and `signoff run
signoff/avp_slice.toml --release` on the same database passed as well
(`SIGNOFF PASS avp_slice: 29 passed`, the recorded figures compared,
[runs/r9/release.txt](runs/r9/release.txt)). The run started at commit
cd42d02; while its timing ECO stage ran, its clone was moved on to commit
0cc1fe5, which removes the two setup rows of `signoff/pending` and changes
only the README and `runs/` besides, so every flow input is cd42d02's and
the sign-off command judged it at 0cc1fe5. Without that the command would
have failed the two rows, under which nothing failed any more. Run R8
(commit b936e52) had missed setup by 20.0 ps on six flops of the walker's
key loop; the timing ECO stage now gives those flops a later clock in a
third round (`flow/scripts/eco_loop.tcl`, runs/runs.rst section 22).
Release 1.4's views replace release 1.3's as the hand-off.

Figures below come from run R9 (build commit cd42d02, sign-off at 0cc1fe5;
runs/runs.rst, section 22, and `runs/r9/`), unless the source names another
run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 0.94 ns, WNS >= 0 | +4.7 ps in func and capture, `u_avw/key_vendor[15]` through the match compare to `u_avw/u_ring/low_pointer[1]`; the six loop flops that R8 missed on take their clock through a delay buffer each (BUFx4 in LVT or RVT), chosen for each flop by the timing ECO stage | R9 sign-off, slack | closed |
| Hold at FF (and SS, TT), all modes | >= 0 | +5.2 ps at FF, +13.4 ps at TT, +19.0 ps at SS | R9 sign-off, slack | closed |
| Fabric clock, 500 MHz | 2.0 ns | met | R9 sign-off, slack | closed |
| Scan shift, 100 MHz | 10 ns | setup (+101 ps at SS) and hold met in the shift mode | R9 sign-off, slack | closed |
| Slew | 0.32 ns | no pin over at SS, TT or FF (worst 0.2913 ns) | R9 sign-off, electrical | closed |
| Table latency, key to hit, miss or delete write | <= 6 cycles | 4 cycles on all 6,884 key writes of the merged RTL | `tests/latency/run.sh`, R9 | closed |
| Ingress beat rate, sustained workload | >= 100% of 16 bytes a cycle, which holds while no stretch of items takes the walker more than 3 cycles beyond the beats that it advances (specification, section 13) | 100.00% | R9 sign-off, bench | closed |
| Table operations | one every 2 cycles | 2.00 cycles | R9 sign-off, bench run table | closed |
| AVP headers over a header-bound stretch | one a cycle | 100.00 per 100 cycles | R9 sign-off, bench run walker | closed |
| `UNMATCHED_DROP` | records of missing answers dropped, every miss counted, one division per write | the `ahb`, `ageing` and `reset_fabric` runs pass with the review cases E-5, E-6, E-9 and E-11 (doc/design_review.rst, section 2); `equiv` and `rtl` prove the netlist against the RTL | R9 sign-off | closed |
| Walker entry after a short message | headers plus 3 cycles for each cut message (specification, section 6.4) | 427 cycles a repeat, held at `in_ready`; control mutant 106 caught (423) | R9 sign-off, bench and mutants | closed |
| Mutants | every mutant caught | 30 of 30, control mutants 20 of 20 | R9 sign-off, mutants | closed |
| Cells | about 50,000 | 55,301 after synthesis (15 macros included) | R9 sign-off | closed: `MATCH_ENTRIES` = 16 |
| Macros | 15, all 256x64 for the tables | 2 x 128x64, 12 x 256x64, 1 x 64x256; no 256x128 | R9 sign-off, macros | closed |
| Starting utilization over the L | 52% | 52.94% at placement | `make check-floorplan`, R9 | closed |
| SLVT share | <= 35% of cells | 25.6% of the final cells (16,257 of 63,626) | `scripts/check_floorplan.tcl`, R9 | closed |
| Outline | L, bounding box 3:2, NE quarter cut out | 268.920 x 179.280 um, empty notch | `scripts/check_floorplan.tcl`, R9 | closed |
| Pin edges, layers | ingress on the notch edge, records west, AHB south; M1 to M7 | all pins on their edges and layers | `scripts/check_floorplan.tcl`, R9 | closed |
| Signals on M1 to M7, power on M8 and M9 | | routing check passed | R9 sign-off, routing | closed |
| DRC, LVS | no violation | drc and lvs passed | R9 sign-off | closed |
| Static IR drop | 2% per rail, 4 mW a macro | VDD 0.74%, VSS 0.85% | R9 sign-off, ir | closed |
| Power, sustained workload | | 135.7 mW: macros 110.7 mW (Liberty plus 4 mW each), clock network 5.6 mW, registers 9.7 mW, combinational 9.4 mW, leakage 0.2 mW | R9 sign-off, power; `make baseline`, R9 | estimate |
| Scan | 8 chains, 7 core balanced, 1 fabric | 1,136 x 6 / 1,135 / 191; shift simulation passes on the final netlist | `scripts/scan_shift.py`, R9 | closed |
| Control outputs after reset | none unknown | none unknown in 1,200 cycles (Icarus, four-state) | `scripts/four_state.py`, R9 | closed |

The clock and power baseline for the next release, from `make baseline` on
R9's final database, is in [runs/r9/baseline.txt](runs/r9/baseline.txt):
core_clk flops arrive between 350.0 and 450.3 ps at SS and 184.0 and
234.5 ps at FF (skew 100.3 and 50.5 ps, against 83.6 ps at SS before the
six flops of the loop took a later clock), port flops within 31.5 ps at SS, 67 flop and all 17 macro
clock pins over 45 ps at SS, 640 clock buffers (125.0 um2, the six delay
buffers included), 20 clock gates (5.3 um2), no clock inverters, and 4,954
hold buffers (361.2 um2). R8's figures, before the third ECO round, are in
[runs/r8/baseline.txt](runs/r8/baseline.txt).

Open items and weaknesses:
- Setup at SS closes with +4.7 ps by useful skew on six flops of the
  walker's key loop, whose two cycles have about 16 ps together at the worst
  flop on the ECO's estimates; the paths out of the delayed flops lost 1.3 to 4.2 ps from the
  ECO's estimates to the extraction in the trials, and the flavour round won
  it back. A change that lengthens the loop has no margin to spend. The cell
  area grew by 5.7% against R7, the signal wire by 18%, and hold repair
  placed 4,954 buffers (1,565 in R5).
- The release run's sign-off command ran at commit 0cc1fe5 on a build that
  started at cd42d02 (see Status); the two commits differ in no flow input,
  but no single run went from an empty `build/` to the verdict at 0cc1fe5.
- The timing ECO stage takes 6,115 s of R9's 12,420 s: two repair rounds of
  about 23 and 18 minutes, the loop round 35 minutes (17 to choose the
  delays, 12 to route 19 nets again, since the incremental detailed
  route visits every worker) and the flavour round 18 minutes
  ([runs/r9/eco_times.txt](runs/r9/eco_times.txt)).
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
- 67 flop clock pins exceed the flow's own 45 ps clock slew mark at SS
  (worst 58.0 ps), and the macro clock pins reach 126.9 ps.
- CI takes 29 to 33 minutes, not the 20 that it aims at: the flow through
  global placement takes most of it, the two placement sessions alone
  about 24 minutes. The routability rounds below are the first place to look.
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
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants, the model tests, the case check, the latency bench and the four-state run, beside the flow through global placement; then the early sign-off on the placed database and the floorplan and scan check (in clean clones with an empty HOME, all 8 steps passed each time: 28 minutes 49 seconds at commit cd42d02 beside an 8-thread flow run, 32 minutes 38 seconds at 160d506 beside the release sign-off run) |
| `make report` | synthesis, floorplan, power grid, scan, global placement and reports in `build/avp_slice/` |
| `make gds` | then the clock tree, routing, fill, the timing ECO stage on the routed database (two repair rounds, then a round that gives the flops still missing setup a later clock, each routed and extracted, and a threshold flavour round; the seconds of each step in `eco_times.txt`) and the GDS |
| `make views` | the hand-off views: GDS, abstract LEF with the L, netlist and power-aware netlist, SDC of each mode, SPEF at the slow and fast corners and Liberty at SS, TT and FF, each read back by its consumer (doc/integration.rst, section 6) |
| `make signoff` | everything to GDS, with the RTL checks (four-state run, latency bench) beside the flow; then the sign-off command with `--record` followed by `make baseline`, the hand-off views, and the layout checks (floorplan and scan check on the placed and final databases, scan shift simulation, pictures) side by side; prints every log in order and fails if any job fails (run R9 on 8 threads: 3 hours 27 minutes, of which 23 minutes after GDS) |
| `make baseline` | clock arrivals and skew, clock transitions over 45 ps, clock and hold cells, SLVT by unit, and the workload power by part, from the final database and the sign-off run's power output, in `build/avp_slice/reports/baseline.txt` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 scripts/scan_shift.py DB` | shifts patterns through every scan chain of a database's netlist in Icarus |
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
| `scripts/` | the floorplan and scan check, the scan shift simulation and the four-state run |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and layout pictures |
