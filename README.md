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

![Routed layout, run R6](runs/r6_routed.png)

The picture shows run R6 after routing: the L with its empty north-east notch
for the reassembler, the fifteen macros along both arms, and the routing layers
M2 to M7 under the M8 and M9 supply mesh.

## Status

The block is **signed off**: run R6 ended `SIGNOFF PASS avp_slice: 28 passed`
(frozen, antenna, rebuilt, levels, faults and record had nothing to judge),
and every own check passed. R6 ran `make place` and `make route` in a
checkout of commit 39be0dc with an empty `build/`, moved to commit 3d6e426
(the two-round ECO stage and the flavour round; signoff/pending without the
setup row) before `make signoff` built the ECO, the GDS and the views
([runs/runs.rst](runs/runs.rst), sections 16 and 17). Later commits change
only documents and run records.

Figures below come from run R6 unless another source is named.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 0.94 ns, WNS >= 0 | +17.0 ps in func and capture, the walker's key loop (`u_avw/u_ring` low copy to `u_avw/key_code[0]`) | R6 sign-off | closed |
| Hold at FF (and SS, TT), all modes | >= 0 | +5.6 ps at FF, +12.4 ps at TT, +22.0 ps at SS | R6 sign-off | closed |
| Fabric clock, 500 MHz | 2.0 ns | met | R6 sign-off | closed |
| Scan shift, 100 MHz | 10 ns | setup and hold met in the shift mode | R6 sign-off | closed |
| Slew | 0.32 ns | no pin over at SS, TT or FF (worst 0.3188 ns) | R6 sign-off | closed |
| Table latency, key to hit, miss or delete write | <= 6 cycles | 4 cycles on all 6,884 key writes | `tests/latency/run.sh`, R6 | closed |
| Ingress beat rate, sustained workload | >= 100% | 100.00% | bench, R6 | closed |
| Table operations | one every 2 cycles | 2.00 cycles | bench run table, R6 | closed |
| AVP headers over a header-bound stretch | one a cycle | 100.00 per 100 cycles | bench run walker, R6 | closed |
| Cells | about 50,000 | 54,937 after synthesis with 16 match entries (15 macros included) | R6 sign-off | closed: `MATCH_ENTRIES` = 16 |
| Macros | 15, all 256x64 for the tables | 2 x 128x64, 12 x 256x64, 1 x 64x256; no 256x128 | R6 | closed |
| Starting utilization over the L | 52% | 51.86% at placement | `make check-floorplan`, R6 | closed |
| SLVT share | <= 35% of cells | 19.3% of the final cells | `scripts/check_floorplan.tcl`, R6 | closed |
| Outline | L, bounding box 3:2, NE quarter cut out | 268.920 x 179.280 um, empty notch | `scripts/check_floorplan.tcl`, R6 | closed |
| Pin edges, layers | ingress on the notch edge, records west, AHB south; M1 to M7 | all pins on their edges and layers | `scripts/check_floorplan.tcl`, R6 | closed |
| Signals on M1 to M7, power on M8 and M9 | | routing check passed | R6 sign-off | closed |
| Static IR drop | 2% per rail, 4 mW a macro | VDD 0.76%, VSS 0.67% | R6 sign-off | closed |
| Power, sustained workload | | 134.5 mW (macros at Liberty plus 4 mW each) | R6 sign-off | estimate |
| Scan | 8 chains, 7 core balanced, 1 fabric | 1,136 x 5 / 1,135 x 2 / 191; shift simulation passes on the final netlist | `scripts/scan_shift.py`, R6 | closed |
| Control outputs after reset | none unknown | none unknown in 1,200 cycles (Icarus, four-state) | `scripts/four_state.py`, R6 | closed |

Open items and weaknesses: control mutant 106 of the walker survives (the
mutant check passes at 19 of 20), with its reason in signoff/pending. The
locked IR limit adds 4 mW to each macro's Liberty power (9.9 mW taken for a
register file), where the specification takes 4 mW a macro, and the grid is
sized for that stricter reading. The flops' clock spread at SS is 82.0 ps
(66.2 ps in R4), and 69 flop clock pins exceed the flow's own 45 ps clock
slew mark at SS (worst 54.8 ps; sign-off's clocks check reads 43.1 ps at TT
against 60 ps). The extractor's chunk logic, about 0.75 ns deep, sits in
the south arm away from the walker and is the closest path after the
walker's loop. In the ECO's second round the count of changed routed nets
read 0 although 22 cells changed their footprint; the router rebuilt their
connections and lvs passed, but that count is not trusted (runs/runs.rst,
section 16.3). The hand-off views of R6 were built and read back by
`make views`; the model comparison and layout figures in
doc/integration.rst, section 6, were measured on R3's database.

## Release 1.2

Release 1.2 is the commit that adds this section. Its `make signoff` is run
R6 (stage times, verdict and own checks in [runs/runs.rst](runs/runs.rst),
section 17, and the figures in [runs/signoff.csv](runs/signoff.csv)); its
verdict is SIGNOFF PASS. `signoff run signoff/avp_slice.toml --release` on
the same database and figures ended `SIGNOFF PASS avp_slice: 29 passed`,
with the record check comparing runs/signoff.csv
([runs/r6/release.txt](runs/r6/release.txt)). The hand-off views come from `make views`
on R6's final database, and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Release 1.1

Release 1.1 (commit e3f416b) was built from run R5 (stage times, verdict and own checks in
[runs/runs.rst](runs/runs.rst), section 15, and the figures in
[runs/signoff.csv](runs/signoff.csv)). Its verdict was SIGNOFF FAIL on setup alone (-19.7 ps), so it was released not signed off. Release 1.2 supersedes it. Its hand-off views
came from `make views` on R5's final database.

## Release 1.0

Release 1.0 (commit e983647) was built from run R4 (section 13 of
runs/runs.rst). It ended SIGNOFF FAIL on setup (-167.6 ps, the match table
150 um from the walker) and on the register files' VDD drop (5.32%), and was
released not signed off. Release 1.1 superseded it.

## Building and testing

The project needs the installed tools only: `signoff` (the sign-off command,
which judges the design), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/run` installs Icarus, make and pytest when they are missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants, the model tests, the case check, the latency bench and the four-state run, beside the flow through global placement; then the early sign-off on the placed database and the floorplan and scan check (about 26 minutes here at commit 3d6e426, beside a flow run) |
| `make report` | synthesis, floorplan, power grid, scan, global placement and reports in `build/avp_slice/` |
| `make gds` | then the clock tree, routing, fill, the ECO stage on the routed database (two repair rounds, each routed and extracted, and a threshold flavour round) and the GDS |
| `make views` | the hand-off views: GDS, abstract LEF with the L, netlist and power-aware netlist, SDC of each mode, SPEF at the slow and fast corners and Liberty at SS, TT and FF, each read back by its consumer (doc/integration.rst, section 6) |
| `make signoff` | everything to GDS and the views, then the whole sign-off with `--record`, and the own checks: floorplan check on the placed and final databases, scan shift simulation, four-state run, latency bench and the routed picture (about 3.5 hours on 8 threads in run R6) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `python3 scripts/scan_shift.py DB` | shifts patterns through every scan chain of a database's netlist in Icarus |
| `python3 scripts/four_state.py` | the RTL in Icarus after both resets; no control output may be unknown |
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
