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

![Routed layout, run R3](runs/r3_routed.png)

The picture shows run R3 after routing: the L with its empty north-east notch
for the reassembler, the fifteen macros along both arms, and the routing layers
M2 to M7 under the M8 and M9 supply mesh.

## Status

The block is **not signed off**. The RTL is frozen at commit 6ed567d, coverage
runs in CI, and the outline is frozen at 268.920 x 179.280 um. Run R3 built the
frozen design from a clean checkout to GDS and the hand-off views with
`make signoff` (the clone moved from commit 4533fdb to 9532d4f as it ran, see
[runs/runs.rst](runs/runs.rst), section 10) and ran the whole sign-off in the
func, capture and shift modes at every corner on the routed database. It
ended SIGNOFF FAIL. Five checks miss and stand in
[signoff/pending](signoff/pending) with their figures: setup slack (-38.6 ps,
the walker's header loop), slew (12 pins at SS), static IR drop (4.65% on VDD
at the ingress register files), the RTL-to-netlist proof and the record file.
Every other check passed, among them hold in all modes, gatesim, equivalence,
crossings, DRC on the windows drawn, routing and clocks. The figures below
come from run R3 unless another source is named.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 0.94 ns, WNS >= 0 | -38.6 ps, 146 endpoints, walker header loop | R3 sign-off | open |
| Hold at FF (and SS, TT), all modes | >= 0 | +3.1 ps worst | R3 sign-off | closed |
| Fabric clock, 500 MHz | 2.0 ns | met | R3 sign-off | closed |
| Scan shift, 100 MHz | 10 ns | setup and hold met in the shift mode | R3 sign-off | closed |
| Slew | 0.32 ns | 0.347 ns worst at FF, 12 pins over at SS | R3 sign-off | open |
| Table latency, key to hit, miss or delete write | <= 6 cycles | 4 cycles on all 6,884 key writes | `tests/latency/run.sh`, R3 | closed |
| Ingress beat rate, sustained workload | >= 100% | 100.00% | bench, R3 | closed |
| Table operations | one every 2 cycles | 2.00 cycles | bench run table, R3 | closed |
| AVP headers | one a cycle | 86.47 per 100 cycles; the case's window bounds it (runs/runs.rst, section 5) | bench run walker, R3 | open: the run's window needs a header-bound stretch |
| Cells | about 50,000 | 55,338 after synthesis with 16 match entries, the nearest to 50,000 (15 macros included) | R3 | closed: `MATCH_ENTRIES` = 16 |
| Macros | 15, all 256x64 for the tables | 2 x 128x64, 12 x 256x64, 1 x 64x256; 10,544.8 um2 | R3 | closed |
| Starting utilization over the L | 52% | 52.01% at placement | `make check-floorplan`, R3 | closed |
| SLVT share | <= 35% of cells | 21.8% of the final cells | `scripts/check_floorplan.tcl`, R3 | closed |
| Outline | L, bounding box 3:2, NE quarter cut out | 268.920 x 179.280 um, empty notch | `scripts/check_floorplan.tcl`, R3 | closed |
| Pin edges, layers | ingress on the notch edge, records west, AHB south; M1 to M7 | all pins on their edges and layers | `scripts/check_floorplan.tcl`, R3 | closed |
| Signals on M1 to M7, power on M8 and M9 | | routing check passed | R3 sign-off | closed |
| Static IR drop | 2% per rail, 4 mW a macro | VDD 4.65%, VSS 2.22%, at the ingress register files | R3 sign-off | open: grid fix of commit 233e49a not yet routed |
| Scan | 8 chains, 7 core balanced, 1 fabric | 1,125 / 1,124 x 6 / 197; shift simulation passes on the final netlist | `scripts/scan_shift.py`, R3 | closed |
| Control outputs after reset | none unknown | none unknown in 1,200 cycles (Icarus, four-state) | `scripts/four_state.py`, R3 | closed |

Open items besides the table: the `rtl` proof leaves 873 of 7,964 registers
unproved (741 RTL registers find no partner in the netlist, while `equiv`
between the final and the synthesized netlist passes), runs/signoff.csv has
no row yet, and one control mutant of the walker (106) survives with a reason
in signoff/pending. The locked IR limit adds 4 mW to each macro's Liberty power
(5.9 mW a register file), where the specification takes 4 mW a macro; this is
stated in signoff/pending. The ingress pin width (commit f2d48e2, for the
M6.W.3 markers that run R2's DRC found) and the register files' own supply
straps came after R3 and have not been routed.

## Building and testing

The project needs the installed tools only: `signoff` (the sign-off command,
which judges the design), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/run` installs Icarus, make and pytest when they are missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants; the flow through global placement; the early sign-off on the placed database; the floorplan and scan check; the model tests; the case check; the latency bench; the four-state run (about 30 minutes here) |
| `make report` | synthesis, floorplan, power grid, scan, global placement and reports in `build/avp_slice/` |
| `make gds` | then the clock tree, routing, fill, the ECO stage on the routed database and the GDS |
| `make views` | the hand-off views: abstract LEF, netlist, func SDC, SPEF and Liberty of each corner (doc/integration.rst, section 6) |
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
