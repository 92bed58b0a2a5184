#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh  build and run the table latency bench
# ---------------------------------------------------------------------------

# Run from anywhere; the bench reads tests/cases/table/ from the project root.
set -e
cd "$(dirname "$0")/../.."

# kit cells used in the RTL (the clock gate)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
# DESIGN names another design file, whose RTL and bench are then used
DESIGN=${DESIGN:-design.json}
OUT=${OUT:-build/latency}
RTL=$(python3 -c "import json; print(' '.join(json.load(open('$DESIGN'))['files']))")
BENCH=$(python3 -c "import json; print(' '.join(json.load(open('$DESIGN'))['bench']['files']))")
INCLUDES=$(for file in $BENCH; do echo "-I$(dirname "$file")"; done | sort -u)

mkdir -p $OUT
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module avp_latency_tb -Mdir $OUT/obj -o avp_latency_tb $INCLUDES \
  $RTL models/*.sv "$CELLS" $BENCH tests/latency/avp_latency_tb.sv > $OUT/build.log 2>&1 \
  || { tail -20 $OUT/build.log; echo FAIL; exit 1; }

$OUT/obj/avp_latency_tb +test=table > $OUT/run.log 2>&1 || true
grep -v '^- ' $OUT/run.log | tail -12

# the last printed word of the bench decides
grep -v '^- ' $OUT/run.log | tail -1 | grep -qx PASS
