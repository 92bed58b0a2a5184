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

![Placed layout, run P4](runs/p4_placed.png)

The picture shows run P4 at global placement: the L outline with the notch
(grey) for the reassembler, the macros (dark) and the cells coloured by unit.

## Status

The block is **not signed off**. The committed design (commit 522b011) is
placed on the L with the real clock. The clock tree, routing and GDS stages
exist (`make cts route gds`) and were proved once on an earlier draft netlist
(run R1): no global-route overflow and no detailed-router violation, but setup
at -99.5 ps and hold at -6.9 ps after extraction, so timing is open. What is closed and what is
open is listed below. The figures come from commit 522b011: the bench and
latency runs of `.ci/run` and run P4 (placement, see [runs/runs.rst](runs/runs.rst)).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 0.94 ns, WNS >= 0 | -6.2 ps at placement, ideal clocks | run P4 | open: not routed |
| Hold at FF | >= 0 | -11.8 ps before the clock tree | run P4 | open: repaired after the tree |
| Fabric clock | 2.0 ns | setup met at placement | run P4 | open: not routed |
| Table latency, key to hit, miss or delete write | <= 6 cycles | 4 cycles on 6,481 of 6,482 key writes, 6 on one (cause not yet found) | `tests/latency/run.sh`, 603170b | met in simulation, one outlier open |
| Ingress beat rate, sustained workload | >= 100% | 100.00% | bench run workload, 522b011 | closed |
| Table operations | one every 2 cycles | 2.00 cycles | bench run table, 522b011 | closed |
| AVP headers | one a cycle | 86.47 per 100 cycles; the case's window bounds it (runs/runs.rst, section 5) | bench run walker, 522b011 | open: the run's window needs a header-bound stretch |
| Cells | about 50,000 | 55,350 after synthesis with 16 match entries, the nearest to 50,000 (15 macros included) | run P4 | closed: `MATCH_ENTRIES` = 16 |
| Macros | 15, all 256x64 for the tables | 2 x 128x64, 12 x 256x64, 1 x 64x256; 10,544.8 um2 | run P4 | closed |
| Utilization over the L | 52% | 51.97% | run P4 | closed |
| SLVT share | <= 35% of cells | 22.9% | run P4 | closed at placement |
| Outline | L, bounding box 3:2, NE quarter cut out | 268.06 x 178.74 um, notch a quarter of it | run P4 | closed at placement |
| Pin edges, layers | ingress on the notch edge, records west, AHB south; M1 to M7 | all pins on their edges | `make check-floorplan`, run P4 | closed at placement |
| Static IR drop | 2% per rail, 4 mW a macro | not measured | | open |
| Scan | 8 chains, 7 core balanced, 1 fabric | 1,125 / 1,124 x 6 / 196 | run P4 | chains stitched; shift simulation not written |

The sign-off command `signoff` passes lock, design, bench and mutants in CI
(two control-logic survivors in the walker still wait for a better test), and the early check (lock, placement taps, sdc,
constrained, exceptions) on the placed database. Every check that needs the
routed database is listed in [signoff/pending](signoff/pending) with its reason.
Not written yet: the scan shift simulation through every chain, the four-state
Icarus run after reset, the hand-off views, the repair after detailed routing
and the static IR drop figure. `make signoff` builds to GDS and runs the whole
sign-off, but has not yet been run from a clean checkout.

## Building and testing

The project needs the installed tools only: `signoff` (the sign-off command,
which judges the design), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench and mutants; the flow through global placement; the early sign-off on the placed database; the floorplan and scan check; the model tests; the case check; the latency bench |
| `make report` | synthesis, floorplan, power grid, scan, global placement and reports in `build/avp_slice/` |
| `make gds` | then the clock tree, routing, fill and the GDS |
| `make signoff` | everything to GDS, then the whole sign-off and the floorplan check |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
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
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and layout pictures |
