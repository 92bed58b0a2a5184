#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# four_state.py  Icarus run for unknown control outputs
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Icarus makes such a process wake on every bit of the vector, which is
# slower but simulates the same, so these messages are counted, not fatal
SENSITIVITY = "constant selects in always_* processes are not fully supported"


def fail(message):
    print(f"FOUR ERROR {message}")
    print("FOUR FAIL")
    sys.exit(1)


def run(command, log):
    print("run:", " ".join(shlex.quote(str(word)) for word in command))
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(word) for word in command], cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
    print(f"     {time.time() - start:.1f} s, log {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Four-state RTL simulation of the slice after reset")
    parser.add_argument("--work", default="build/four_state", help="scratch folder")
    parser.add_argument("--design", default="design.json", help="design file naming the RTL")
    parser.add_argument("--skip-reset", action="store_true", help="never assert the resets, which must fail")
    options = parser.parse_args()

    work = Path(os.path.abspath(ROOT / options.work))
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # sources
    design = json.loads((ROOT / options.design).read_text())
    models = [f"models/{macro}.sv" for macro in design["macros"]]
    sources = ["scripts/four_state_tb.sv", "scripts/scan_shift_icg.v"] + models + design["files"]
    for source in sources:
        if not (ROOT / source).is_file():
            fail(f"no file {source}")

    # build
    binary = work / "four_state.vvp"
    status = run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb"] +
                 [f"-I{path}" for path in design.get("inc", [])] + sources, work / "build.log")
    messages = (work / "build.log").read_text().splitlines()
    relaxed = [line for line in messages if SENSITIVITY in line]
    others = [line for line in messages if SENSITIVITY not in line and line.strip()]
    if relaxed:
        files = sorted({line.split(":")[0] for line in relaxed})
        print(f"iverilog: {len(relaxed)} processes sensitive to whole vectors ({', '.join(files)})")
    for line in others:
        print(f"iverilog: {line}")
    if status != 0:
        fail("iverilog cannot build the RTL; the lines above name each construct and file")

    # simulate
    command = ["vvp", "-n", binary] + (["+skip_reset"] if options.skip_reset else [])
    status = run(command, work / "simulate.log")
    lines = (work / "simulate.log").read_text().splitlines()
    errors = [line for line in lines if re.match(r"\s*(ERROR|FATAL)", line)]
    for line in lines:
        if line.startswith("FOUR "):
            print(line[5:].strip())
    for line in errors[:10]:
        print(f"vvp: {line.strip()}")
    if len(errors) > 10:
        print(f"vvp: {len(errors) - 10} more errors in {work / 'simulate.log'}")

    passed = status == 0 and not errors and "FOUR PASS" in lines
    print(f"total {time.time() - started:.0f} s")
    print("FOUR PASS" if passed else "FOUR FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
