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

![Routed layout, run R4](runs/r4_routed.png)

The picture shows run R4 after routing: the L with its empty north-east notch
for the reassembler, the fifteen macros along both arms, and the routing layers
M2 to M7 under the M8 and M9 supply mesh.

## Status

The block is **not signed off**. Release 1.0 is built from the run R4, which
ran `make signoff` from a clean clone of commit 60d6802, moved to d0206ba before
routing and to 9d77a84 before the ECO stage ([runs/runs.rst](runs/runs.rst),
section 13). Later commits change only documents, run records and
signoff/pending. The run ended SIGNOFF FAIL with two open misses, which stand
in [signoff/pending](signoff/pending) with their figures and causes:

- setup slack, -167.6 ps at SS: global placement puts the match table by the
  register block, 150 um from the walker, and the walker's one-cycle loop
  through the match compare crosses that distance twice. Three different
  attempts at the loop and three placements of the table have not closed it
  (runs/runs.rst, sections 8, 12 and 13).
- static IR drop on VDD, 5.32% at one ingress register file, which only one M8
  VDD strap crosses (specification, section 17.4).

Every other check passed, among them hold in all modes, slew, gatesim,
equivalence, the RTL-to-netlist proof, crossings, DRC on the windows drawn,
routing, clocks and the five goals. All own checks passed. Figures below come
from run R4 at commit 9d77a84 unless another source is named.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 0.94 ns, WNS >= 0 | -167.6 ps, 246 endpoints, walker loop through the match table | R4 sign-off | open |
| Hold at FF (and SS, TT), all modes | >= 0 | +4.6 ps worst | R4 sign-off | closed |
| Fabric clock, 500 MHz | 2.0 ns | met | R4 sign-off | closed |
| Scan shift, 100 MHz | 10 ns | setup and hold met in the shift mode | R4 sign-off | closed |
| Slew | 0.32 ns | no pin over at SS, TT or FF | R4 sign-off | closed |
| Table latency, key to hit, miss or delete write | <= 6 cycles | 4 cycles on all 6,884 key writes | `tests/latency/run.sh`, R4 | closed |
| Ingress beat rate, sustained workload | >= 100% | 100.00% | bench, R4 | closed |
| Table operations | one every 2 cycles | 2.00 cycles | bench run table, R4 | closed |
| AVP headers over a header-bound stretch | one a cycle | 100.00 per 100 cycles (8,757 in 8,757) | bench run walker, R4 | closed |
| Cells | about 50,000 | 54,937 after synthesis with 16 match entries (15 macros included) | R4 | closed: `MATCH_ENTRIES` = 16 |
| Macros | 15, all 256x64 for the tables | 2 x 128x64, 12 x 256x64, 1 x 64x256; no 256x128 | R4 | closed |
| Starting utilization over the L | 52% | 52.33% at placement | `make check-floorplan`, R4 | closed |
| SLVT share | <= 35% of cells | 22.0% of the final cells | `scripts/check_floorplan.tcl`, R4 | closed |
| Outline | L, bounding box 3:2, NE quarter cut out | 268.920 x 179.280 um, empty notch | `scripts/check_floorplan.tcl`, R4 | closed |
| Pin edges, layers | ingress on the notch edge, records west, AHB south; M1 to M7 | all pins on their edges and layers | `scripts/check_floorplan.tcl`, R4 | closed |
| Signals on M1 to M7, power on M8 and M9 | | routing check passed | R4 sign-off | closed |
| Static IR drop | 2% per rail, 4 mW a macro | VDD 5.32% at `u_ing/u_low`, VSS within 2% | R4 sign-off | open |
| Scan | 8 chains, 7 core balanced, 1 fabric | 1,136 x 5 / 1,135 x 2 / 191; shift simulation passes on the final netlist | `scripts/scan_shift.py`, R4 | closed |
| Control outputs after reset | none unknown | none unknown in 1,200 cycles (Icarus, four-state) | `scripts/four_state.py`, R4 | closed |

Open items besides the table: control mutant 106 of the walker survives, with
its reason in signoff/pending. The locked IR limit adds 4 mW to each macro's
Liberty power (9.9 mW taken for a register file), where the specification takes
4 mW a macro, and the grid is sized for that stricter reading. The clock tree's
subtree balancing inserts a first delay buffer for a subtree only 6 ps early
(the walker came out 15 ps late in R4), and the walker's subtree spreads over
67 ps because its key flops lie by the match table.

## Release 1.0

Release 1.0 is the commit that adds this section. Its `make signoff` from a
clean checkout is run R4 (stage times, verdict and own checks in
[runs/runs.rst](runs/runs.rst), section 13, and the figures in
[runs/signoff.csv](runs/signoff.csv)). Its verdict is SIGNOFF FAIL, so the block
is released **not signed off**, with the two open items above. The hand-off
views come from `make views` on R4's final database, and the integration notes
are [doc/integration.rst](doc/integration.rst).

## Building and testing

The project needs the installed tools only: `signoff` (the sign-off command,
which judges the design), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/run` installs Icarus, make and pytest when they are missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants, the model tests, the case check, the latency bench and the four-state run, beside the flow through global placement; then the early sign-off on the placed database and the floorplan and scan check (about 21 minutes here) |
| `make report` | synthesis, floorplan, power grid, scan, global placement and reports in `build/avp_slice/` |
| `make gds` | then the clock tree, routing, fill, the ECO stage on the routed database and the GDS |
| `make views` | the hand-off views: GDS, abstract LEF with the L, netlist and power-aware netlist, SDC of each mode, SPEF at the slow and fast corners and Liberty at SS, TT and FF, each read back by its consumer (doc/integration.rst, section 6) |
| `make signoff` | everything to GDS and the views, then the whole sign-off with `--record`, and the own checks: floorplan check on the placed and final databases, scan shift simulation, four-state run, latency bench and the routed picture (about 3 hours on 8 threads) |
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
