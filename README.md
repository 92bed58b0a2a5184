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

![Placed cells by unit, release 1.3 (run R7)](runs/r7_units.png)

The picture shows the final database of release 1.3 (run R7, ECO stage): the
L with its empty north-east notch for the reassembler, where the legend sits,
the fifteen macros labelled along both arms, and the standard cells coloured
by unit. The cells added by the ECO are marked in
[runs/r7_eco_added.png](runs/r7_eco_added.png).

## Status

Release 1.3 adds `CONTROL.UNMATCHED_DROP` (bit 3): while it is 1, an answer
that misses the transaction table makes no record, and `UNMATCHED` still
counts it ([doc/interface.rst](doc/interface.rst), sections 7, 8 and 10). The
change is an ECO on the routed database of release 1.2: the RTL, bench and
model reach it only as patches in `eco/`, and `eco/eco.tcl` adds 19 cells and
routes 47 nets again, with no cell of release 1.2 moved.

Release 1.3 is **signed off**. Run R7 (runs/runs.rst, section 19) rebuilt
release 1.2 from an empty `build/` with `make views gds` at commit 44dd80a,
then ran `make signoff` in the same checkout moved to commit 88e58cb, which
found every base stage's inputs unchanged, built the ECO and ran both
sign-off configurations and the own checks. No base stage ran twice, and no
`make signoff` was run from an empty folder in one go. The ECO configuration ended `SIGNOFF PASS avp_slice-eco: 28
passed` (lock, antenna, rebuilt, levels, faults and record had nothing to
judge; record wrote its figures to [runs/signoff.csv](runs/signoff.csv)), and
release 1.2's configuration on the rebuilt database ended `SIGNOFF PASS
avp_slice: 28 passed`, its record check meeting R6's figures. Every own
check passed on both databases. The lock check ran apart in the main
checkout, since it needs the locked files beside the project, and passed for
both configurations. Release 1.2 (run R6, commit 29d5a56) stays the signed-off
base: R7's base database is byte for byte R6's netlist and extraction.

Figures below come from run R7 at commit 88e58cb (runs/runs.rst, section
19): "R7 ECO" is the ECO's database and configuration
(`signoff/avp_slice_eco.toml`), "R7 base" release 1.2's database rebuilt in
the same run. Release 1.2's own figures (run R6) are in runs/runs.rst,
section 17, and R7's base database is identical to R6's.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 0.94 ns, WNS >= 0 | +16.8 ps in func and capture, the walker's key loop (`u_avw/u_ring` low copy to `u_avw/key_code[0]`); the new record decision ends at `u_txt/update_record` with +16.9 ps | R7 ECO sign-off; ECO stage report | closed |
| Hold at FF (and SS, TT), all modes | >= 0 | +5.2 ps at FF, +12.2 ps at TT, +22.4 ps at SS | R7 ECO sign-off | closed |
| Fabric clock, 500 MHz | 2.0 ns | met | R7 ECO sign-off | closed |
| Scan shift, 100 MHz | 10 ns | setup and hold met in the shift mode | R7 ECO sign-off | closed |
| Slew | 0.32 ns | no pin over at SS, TT or FF (worst 0.3188 ns) | R7 ECO sign-off | closed |
| Table latency, key to hit, miss or delete write | <= 6 cycles | 4 cycles on all 6,884 key writes, patched RTL | `tests/latency/run.sh` with the ECO's design file, R7 | closed |
| Ingress beat rate, sustained workload | >= 100% | 100.00% | bench, R7 ECO | closed |
| Table operations | one every 2 cycles | 2.00 cycles | bench run table, R7 ECO | closed |
| AVP headers over a header-bound stretch | one a cycle | 100.00 per 100 cycles | bench run walker, R7 ECO | closed |
| `UNMATCHED_DROP` | records of missing answers dropped, every miss counted, one division per write | `ahb` run passes (84 writes in mid-traffic, writes with `CLEAR` and `COUNTER_CLEAR`); `equiv` and `rtl` prove the ECO netlist against the patched RTL | R7 ECO sign-off | closed |
| Frozen layout | ports, pins, outline, placement of release 1.2 | 0 changes; 0 cells moved, 19 added, 1 removed (the AND2 that fed the old UNMATCHED event, listed), 77 nets rerouted | R7 ECO sign-off, frozen and goals | closed |
| Cells | about 50,000 | 55,301 after synthesis of the patched RTL (15 macros included) | R7 ECO sign-off | closed: `MATCH_ENTRIES` = 16 |
| Macros | 15, all 256x64 for the tables | 2 x 128x64, 12 x 256x64, 1 x 64x256; no 256x128 | R7 | closed |
| Starting utilization over the L | 52% | 51.86% at placement (release 1.2's placement, kept) | `make check-floorplan`, R7 | closed |
| SLVT share | <= 35% of cells | 19.3% of the final cells (11,461 of 59,503) | `scripts/check_floorplan.tcl`, R7 ECO | closed |
| Outline | L, bounding box 3:2, NE quarter cut out | 268.920 x 179.280 um, empty notch | `scripts/check_floorplan.tcl`, R7 ECO | closed |
| Pin edges, layers | ingress on the notch edge, records west, AHB south; M1 to M7 | all pins on their edges and layers | `scripts/check_floorplan.tcl`, R7 ECO | closed |
| Signals on M1 to M7, power on M8 and M9 | | routing check passed | R7 ECO sign-off | closed |
| Static IR drop | 2% per rail, 4 mW a macro | VDD 0.76%, VSS 0.67% | R7 ECO sign-off | closed |
| Power, sustained workload | | 134.5 mW (macros at Liberty plus 4 mW each) | R7 ECO sign-off | estimate |
| Scan | 8 chains, 7 core balanced, 1 fabric | 1,136 x 6 / 1,135 / 191; shift simulation passes on the ECO's netlist, the new flop included | `scripts/scan_shift.py`, R7 ECO | closed |
| Control outputs after reset | none unknown | none unknown in 1,200 cycles (Icarus, four-state, patched RTL) | `scripts/four_state.py`, R7 | closed |

Open items and weaknesses:
- Control mutant 106 of the walker survives in both configurations (the mutant
  check passes at 19 of 20), with its reason in signoff/pending.
- The new flop joins chain 5, the nearest of the two chains one flop shorter
  than the rest, 53.2 um from `CONTROL`, rather than the nearest chain of all,
  because one more flop on a 1,136-flop chain would break the specification's
  balance within one flop. The flop sits beside its scan neighbour, with a
  buffer for its far loads.
- Review cases not covered by a run (doc/design_review.rst, section 2): no
  run ages requests with the bit at 1 (E-6), writes the bit during a running
  sweep (E-9) or under a fabric reset (E-11), or writes `COUNTER_CLEAR` with
  the bit while the FIFO is full (E-5).
- The ECO stage counts 47 nets routed again; sign-off's frozen check counts
  77, because the router also moved the wires of 30 neighbouring nets.
- `rtl` rests 160 of 26,178 points on random cycles (the CRC), as for
  release 1.2.
- The locked IR limit adds 4 mW to each macro's Liberty power (9.9 mW taken
  for a register file), where the specification takes 4 mW a macro, and the
  grid is sized for that stricter reading.
- The flops' clock spread at SS is 82.6 ps, and 69 flop clock pins exceed the
  flow's own 45 ps clock slew mark at SS (worst 54.8 ps; sign-off's clocks
  check reads 43.1 ps at TT against 60 ps).
- The extractor's chunk logic, about 0.75 ns deep, sits in the south arm away
  from the walker and is the closest path after the walker's loop.
- The outline and pin figures of doc/integration.rst, section 2, come from
  run R3; the layout is unchanged since.
- The base ECO stage's count of nets routed again, which read 0 in R6's
  second round, now counts the nets whose wires the repair had stripped
  (runs/runs.rst, section 18.1); what it routes is unchanged.

## Release 1.3

Release 1.3 is the commit that adds the release check below. Its `make signoff` is run
R7 (runs/runs.rst, sections 18 and 19, with the figures in
[runs/signoff.csv](runs/signoff.csv) and the reports in `runs/r7/`); its
verdict is SIGNOFF PASS for the ECO and for release 1.2's rebuilt database.
`signoff run signoff/avp_slice_eco.toml --release` on the same database and
figures ended `SIGNOFF PASS avp_slice-eco: 29 passed`, with the record check
comparing runs/signoff.csv ([runs/r7/release_eco.txt](runs/r7/release_eco.txt);
lock was N/A there and passed in the main checkout).The hand-off views come from `make eco-views` on R7's ECO
database, and the integration notes are [doc/integration.rst](doc/integration.rst).

## Release 1.2

Release 1.2 is commit 29d5a56, the signed-off base of release 1.3. Its `make signoff` is run
R6 (stage times, verdict and own checks in [runs/runs.rst](runs/runs.rst),
section 17, and the figures in [runs/signoff.csv](runs/signoff.csv)); its
verdict is SIGNOFF PASS. `signoff run signoff/avp_slice.toml --release` on
the same database and figures ended `SIGNOFF PASS avp_slice: 29 passed`,
with the record check comparing runs/signoff.csv
([runs/r6/release.txt](runs/r6/release.txt)). The hand-off views come from `make views`
on R6's final database. The integration notes now describe release 1.3.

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
with pytest. `.ci/run` installs Icarus, make, patch and pytest when they are missing.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants, the model tests, the case check, the latency bench and the four-state run, and for the ECO configuration its patched sources and sign-off lock, design, bench and mutants, beside the flow through global placement; then the early sign-off on the placed database and the floorplan and scan check (about 28 minutes here at commit 8b37ddd, beside a sign-off run; all 10 steps passed) |
| `make report` | synthesis, floorplan, power grid, scan, global placement and reports in `build/avp_slice/` |
| `make gds` | then the clock tree, routing, fill, the ECO stage on the routed database (two repair rounds, each routed and extracted, and a threshold flavour round) and the GDS |
| `make views` | the hand-off views: GDS, abstract LEF with the L, netlist and power-aware netlist, SDC of each mode, SPEF at the slow and fast corners and Liberty at SS, TT and FF, each read back by its consumer (doc/integration.rst, section 6) |
| `make eco-source` | applies `eco/*.patch` to a copy of the RTL, bench, model and cases in `build/avp_slice_eco/src/`, regenerates the copy's cases and writes its `design.json` |
| `make eco-layout` | synthesizes the patched RTL with the base settings (`1_synth.v` for `equiv`), then runs `eco/eco.tcl` on release 1.2's final database: new cells by query of their nets, placed with every start cell locked, changed nets routed again, extraction |
| `make eco-gds`, `make eco-views` | the ECO's GDS and hand-off views, read back as for `make views` |
| `make signoff` | everything to GDS and the views for release 1.2 and the ECO, then the sign-off command on both configurations side by side (the ECO's with `--record`), and the own checks on both final databases: floorplan check, scan shift simulation, four-state run, latency bench, and the pictures (in run R7 on 8 threads, about 2 hours 20 minutes for the base stages and 1 hour for the ECO stages, both sign-off runs and the own checks) |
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
| `eco/` | release 1.3's RTL, bench and model patches, the script that applies them, and the ECO's layout script |
| `signoff/` | sign-off configurations of release 1.2 and of the ECO, locked limits and pending items |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and layout pictures |
