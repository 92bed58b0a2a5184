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

![Placed cells by unit, run R8](runs/r8_units.png)

The picture shows the final database of run R8, the release 1.4 build: the L
with its empty north-east notch for the reassembler, where the legend sits,
the fifteen macros labelled along both arms, and the standard cells coloured
by unit, with the match table's cells fixed in their box beside the walker
during placement. The routed layout is [runs/r8_routed.png](runs/r8_routed.png).

## Status

Release 1.4 merges `CONTROL.UNMATCHED_DROP` (bit 3), which release 1.3 added
by an ECO, into the RTL, bench and model, covers the review cases E-5, E-6,
E-9 and E-11 with bench runs, catches control mutant 106 with the walker
run's timed stretch of short messages, and builds the block again from the
merged sources. **Release 1.4 is not signed off.** Its one `make signoff`
from an empty `build/` (run R8, commit b936e52, 2 hours 50 minutes on 8
threads) ended `SIGNOFF FAIL avp_slice (not signed off): 27 passed; failed:
slack`: setup at SS misses by 20.0 ps in the func and capture modes, on six
endpoints of the walker's key loop. Every other sign-off check and every own
check passed. The setup miss is listed in [signoff/pending](signoff/pending)
as the first of up to three attempts, with its cause and the next attempts in
[runs/runs.rst](runs/runs.rst), section 21. `signoff run --release` was not
run. Release 1.3 (commit 9e88a3a, run R7) stays the signed-off release, and
its views are the hand-off.

Figures below come from run R8 at commit b936e52 (runs/runs.rst, section 21,
and `runs/r8/`), unless the source names another run.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 0.94 ns, WNS >= 0 | -20.0 ps in func and capture, 6 of 17,595 endpoints, -103.5 ps in all: `u_avw/key_vendor[15]` through the match compare to `u_avw/u_ring/g_low[3].low_copy[2]` | R8 sign-off, slack | open (signoff/pending) |
| Hold at FF (and SS, TT), all modes | >= 0 | +5.1 ps at FF, +13.4 ps at TT, +19.0 ps at SS | R8 sign-off, slack | closed |
| Fabric clock, 500 MHz | 2.0 ns | met | R8 sign-off, slack | closed |
| Scan shift, 100 MHz | 10 ns | setup (+101 ps at SS) and hold met in the shift mode | R8 sign-off, slack | closed |
| Slew | 0.32 ns | no pin over at SS, TT or FF (worst 0.2913 ns) | R8 sign-off, electrical | closed |
| Table latency, key to hit, miss or delete write | <= 6 cycles | 4 cycles on all 6,884 key writes of the merged RTL | `tests/latency/run.sh`, R8 | closed |
| Ingress beat rate, sustained workload | >= 100% | 100.00% | R8 sign-off, bench | closed |
| Table operations | one every 2 cycles | 2.00 cycles | R8 sign-off, bench run table | closed |
| AVP headers over a header-bound stretch | one a cycle | 100.00 per 100 cycles | R8 sign-off, bench run walker | closed |
| `UNMATCHED_DROP` | records of missing answers dropped, every miss counted, one division per write | the `ahb`, `ageing` and `reset_fabric` runs pass with the review cases E-5, E-6, E-9 and E-11 (doc/design_review.rst, section 2); `equiv` and `rtl` prove the netlist against the RTL | R8 sign-off | closed |
| Walker entry after a short message | headers plus 3 cycles for each cut message (specification, section 6.4) | 427 cycles a repeat, held at `in_ready`; control mutant 106 caught (423) | R8 sign-off, bench and mutants | closed |
| Mutants | every mutant caught | 30 of 30, control mutants 20 of 20 | R8 sign-off, mutants | closed |
| Cells | about 50,000 | 55,301 after synthesis (15 macros included) | R8 sign-off | closed: `MATCH_ENTRIES` = 16 |
| Macros | 15, all 256x64 for the tables | 2 x 128x64, 12 x 256x64, 1 x 64x256; no 256x128 | R8 sign-off, macros | closed |
| Starting utilization over the L | 52% | 52.94% at placement | `make check-floorplan`, R8 | closed |
| SLVT share | <= 35% of cells | 25.3% of the final cells (16,103 of 63,618) | `scripts/check_floorplan.tcl`, R8 | closed |
| Outline | L, bounding box 3:2, NE quarter cut out | 268.920 x 179.280 um, empty notch | `scripts/check_floorplan.tcl`, R8 | closed |
| Pin edges, layers | ingress on the notch edge, records west, AHB south; M1 to M7 | all pins on their edges and layers | `scripts/check_floorplan.tcl`, R8 | closed |
| Signals on M1 to M7, power on M8 and M9 | | routing check passed | R8 sign-off, routing | closed |
| DRC, LVS | no violation | drc and lvs passed | R8 sign-off | closed |
| Static IR drop | 2% per rail, 4 mW a macro | VDD 0.74%, VSS 0.85% | R8 sign-off, ir | closed |
| Power, sustained workload | | 135.6 mW: macros 110.7 mW (Liberty plus 4 mW each), clock network 5.6 mW, registers 9.7 mW, combinational 9.4 mW, leakage 0.2 mW | R8 sign-off, power; `make baseline` at abb01ae | estimate |
| Scan | 8 chains, 7 core balanced, 1 fabric | 1,136 x 6 / 1,135 / 191; shift simulation passes on the final netlist | `scripts/scan_shift.py`, R8 | closed |
| Control outputs after reset | none unknown | none unknown in 1,200 cycles (Icarus, four-state) | `scripts/four_state.py`, R8 | closed |

The clock and power baseline for the next release, from `make baseline` on
R8's final database (run at commit abb01ae, which adds only the baseline
scripts; all stages unchanged), is in [runs/r8/baseline.txt](runs/r8/baseline.txt):
core_clk flops arrive between 350.1 and 433.7 ps at SS and 184.1 and
234.6 ps at FF (skew 83.6 and 50.6 ps), port flops within 31.6 ps at SS, 67
flop and all 17 macro clock pins over 45 ps at SS, 634 clock buffers
(124.4 um2), 20 clock gates (5.3 um2), no clock inverters, and 4,952 hold
buffers (361.0 um2).

Open items and weaknesses:
- Setup at SS misses by 20.0 ps (above). The loop's next stage has +14.4 ps,
  so the two cycles lack 5.6 ps together and no skew alone closes them; the
  timing ECO stage stopped at -16.6 ps on estimates. Against R7 the cell
  area grew by 5.7%, the signal wire by 18%, and hold repair placed 4,952
  buffers (1,565 in R5). A timing study on R8's final database
  ([runs/r8/loop_study.txt](runs/r8/loop_study.txt)) finds that 30 SLVT
  swaps on the paths out of the five worst failing flops and a clock about
  21 to 24 ps later at them would meet both sides for those five. A trial of that as a third
  round of the timing ECO stage on a copy of R8's database (R8E,
  `flow/scripts/eco_loop.tcl`, not yet run by `make`) reached -13.8 ps
  routed and extracted: its set of flops left out `low_pointer[2]`, the
  sixth failing endpoint, and four `key_code` paths out of the delayed flops
  fell to -0.3 to -1.7 ps. The sign-off command was not run on the trial.
  That and two other attempts are listed in runs/runs.rst, sections 21 and
  21.1.
- Release 1.4 is not signed off and `signoff run --release` was not run.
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
  (worst 58.1 ps), and the macro clock pins reach 126.9 ps.
- Sections 3, 5, 6 and 8 of doc/integration.rst keep run R7's figures, the
  layout of the signed-off release 1.3; section 2 is from R8.
- CI takes about 31 minutes, not the 20 that it aims at: the flow through
  global placement takes about 29 of them, the two placement sessions alone
  about 24. The routability rounds below are the first place to look.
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
| 1.4 | b936e52 (build) | R8, section 21 | SIGNOFF FAIL on setup (-20.0 ps); not released | `UNMATCHED_DROP` merged into the RTL, review cases and mutant 106 covered, whole flow rebuilt |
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
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants, the model tests, the case check, the latency bench and the four-state run, beside the flow through global placement; then the early sign-off on the placed database and the floorplan and scan check (28 minutes 49 seconds here at commit cd42d02 in a clean clone with an empty HOME, all 8 steps passed, beside an 8-thread flow run; 30 minutes 42 seconds at 96f1288) |
| `make report` | synthesis, floorplan, power grid, scan, global placement and reports in `build/avp_slice/` |
| `make gds` | then the clock tree, routing, fill, the timing ECO stage on the routed database (two repair rounds, then a round that gives the flops still missing setup a later clock, each routed and extracted, and a threshold flavour round; the seconds of each step in `eco_times.txt`) and the GDS |
| `make views` | the hand-off views: GDS, abstract LEF with the L, netlist and power-aware netlist, SDC of each mode, SPEF at the slow and fast corners and Liberty at SS, TT and FF, each read back by its consumer (doc/integration.rst, section 6) |
| `make signoff` | everything to GDS, with the RTL checks (four-state run, latency bench) beside the flow; then the sign-off command with `--record` followed by `make baseline`, the hand-off views, and the layout checks (floorplan and scan check on the placed and final databases, scan shift simulation, pictures) side by side; prints every log in order and fails if any job fails (run R8 on 8 threads: 2 hours 50 minutes, of which 25 minutes after GDS) |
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
