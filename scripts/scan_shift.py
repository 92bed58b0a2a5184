#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py  shift simulation through every scan chain
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACRO_MODELS = ["models/fakeram_256x64.sv", "models/fakeregfile_128x64.sv", "models/fakeram7_64x256.sv"]

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


def fail(message):
    print(f"SCAN ERROR {message}")
    print("SCAN FAIL")
    sys.exit(1)


def run(command, log, cwd=ROOT, env=None):
    print("run:", " ".join(shlex.quote(str(word)) for word in command))
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(word) for word in command], cwd=cwd, env=env,
                                    stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
    print(f"     {time.time() - start:.1f} s, log {log}")
    return result.returncode


def net_name(text):
    return text.strip().lstrip("\\").strip()


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist(path):
    text = path.read_text()
    body = re.search(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if body is None or len(re.findall(r"\bmodule\b", text)) != len(re.findall(r"\bendmodule\b", text)) or \
            len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path} is not one flat module")

    instances = {}
    aliases = {}
    ports = set()
    position = body.start()
    for statement in text[body.start():body.end()].split(";"):
        span = (position, position + len(statement))
        position += len(statement) + 1
        words = statement.split()
        if not words or words[0] in ("module", "wire", "endmodule"):
            continue
        if words[0] in ("input", "output"):
            declaration = re.match(r"\s*(?:input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            name = net_name(declaration.group(4))
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if instance is None:
            fail(f"cannot parse netlist statement: {statement.strip()[:120]}")
        pins = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3))}
        instances[net_name(instance.group(2))] = {"cell": instance.group(1), "pins": pins, "span": span}
    return text, instances, aliases, ports


def read_directions(cells):
    outputs = {}
    for module in re.finditer(r"^module (\w+)\(.*?^endmodule", cells.read_text(), re.S | re.M):
        outputs[module.group(1)] = set(re.findall(r"^\s*output (\w+);", module.group(0), re.M))
    outputs["ICGx1_ASAP7_75t_R"] = {"GCLK"}
    for model in MACRO_MODELS:
        source = (ROOT / model).read_text()
        outputs[Path(model).stem] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", source))
    return outputs


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

def trace_chains(instances, aliases, outputs):
    drivers = {}
    for name, instance in instances.items():
        if instance["cell"] not in outputs:
            fail(f"no model for cell {instance['cell']} of {name}")
        for pin, net in instance["pins"].items():
            if pin in outputs[instance["cell"]] and net:
                drivers[net] = (name, pin)

    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while net != f"scan_in[{chain}]":
            if net in seen:
                fail(f"chain {chain} loops at net {net}")
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                fail(f"chain {chain} stops at net {net}, which has no driver")
            name, pin = drivers[net]
            instance = instances[name]
            cell = instance["cell"]
            if cell.startswith("SDF"):
                flops.append(name)
                inversions += pin == "QN"
                net = instance["pins"].get("SI", "")
            elif re.match(r"(BUF|HB)", cell):
                net = instance["pins"]["A"]
            elif cell.startswith("INV"):
                inversions += 1
                net = instance["pins"]["A"]
            else:
                fail(f"chain {chain} passes {cell} {name}, which is neither scan flop, buffer nor inverter")
        flops.reverse()
        chains.append({"flops": flops, "inversions": inversions})

    scan_flops = {name for name, instance in instances.items() if instance["cell"].startswith("SDF")}
    stitched = [flop for chain in chains for flop in chain["flops"]]
    if len(stitched) != len(set(stitched)):
        fail("a scan flop sits on two chains")
    return chains, sorted(scan_flops - set(stitched))


def break_chain(text, instances, chains, chain, path):
    # The middle flop takes its neighbour's scan input, so one flop drops out
    flops = chains[chain]["flops"]
    if len(flops) < 3:
        fail(f"chain {chain} is too short to break")
    victim = instances[flops[len(flops) // 2]]
    bypass = instances[flops[len(flops) // 2 - 1]]["pins"]["SI"]
    start, end = victim["span"]
    statement, count = re.subn(r"\.SI\s*\([^()]*\)", lambda match: f".SI({escape(bypass)})", text[start:end])
    if count != 1:
        fail(f"cannot rewrite the scan input of {flops[len(flops) // 2]}")
    path.write_text(text[:start] + statement + text[end:])
    print(f"broken copy {path}: {flops[len(flops) // 2]} SI now on {bypass}")


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the slice netlist")
    parser.add_argument("design", help="placed or routed database (.odb) or a netlist written from one (.v)")
    parser.add_argument("--work", default="build/scan_shift", help="scratch folder")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="simulate a copy with one scan input of CHAIN moved to its neighbour's net")
    options = parser.parse_args()

    work = Path(os.path.abspath(ROOT / options.work))
    work.mkdir(parents=True, exist_ok=True)
    design = Path(os.path.abspath(options.design))
    if not design.is_file():
        fail(f"no file {design}")
    started = time.time()

    # netlist
    if design.suffix == ".odb":
        netlist = work / "netlist.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {{{design}}}\nwrite_verilog {{{netlist}}}\n")
        if run(["openroad", "-exit", "-no_splash", "-threads", "2", script], work / "write_netlist.log") != 0 \
                or not netlist.is_file():
            fail("openroad could not write the netlist")
    else:
        netlist = design

    # cell models
    cells = work / "cells.v"
    libraries = [library for group in LIBERTY_GROUPS for flavour in ("RVT", "LVT", "SLVT")
                 for library in sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))]
    if len(libraries) != 3 * len(LIBERTY_GROUPS):
        fail(f"expected {3 * len(LIBERTY_GROUPS)} TT Liberty files in {LIBERTY}, found {len(libraries)}")
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    if run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {cells}"], work / "cells.log",
           env=dict(os.environ, TMPDIR="/tmp")) != 0:
        fail("yosys could not write the cell models")

    # chains
    text, instances, aliases, ports = read_netlist(netlist)
    missing = [port for chain in range(CHAINS) for port in (f"scan_in[{chain}]", f"scan_out[{chain}]")
               if port not in ports]
    if missing:
        fail(f"the netlist has no port {', '.join(missing)}")
    outputs = read_directions(cells)
    empty = sorted({instance["cell"] for instance in instances.values()
                    if instance["cell"] not in outputs and not instance["pins"]})
    for cell in empty:
        outputs[cell] = set()
    chains, unstitched = trace_chains(instances, aliases, outputs)
    for chain, shape in enumerate(chains):
        print(f"chain {chain}  {len(shape['flops']):5d} flops  {shape['inversions']:5d} inversions  "
              f"{shape['flops'][0] if shape['flops'] else '-'} ... {shape['flops'][-1] if shape['flops'] else '-'}")
    print(f"{sum(len(shape['flops']) for shape in chains)} flops on chains, {len(unstitched)} scan flops on none")
    for flop in unstitched[:10]:
        print(f"  not stitched: {flop}")

    # simulated netlist
    simulated = netlist
    if options.broken is not None:
        if not 0 <= options.broken < CHAINS:
            fail(f"no chain {options.broken}")
        simulated = work / "broken.v"
        break_chain(text, instances, chains, options.broken, simulated)

    # empty cells such as tap cells
    stubs = work / "empty_cells.v"
    stubs.write_text("// written by scripts/scan_shift.py\n" +
                     "".join(f"module {cell}();\nendmodule\n" for cell in empty))

    sources = [ROOT / "scripts/scan_shift_tb.sv", ROOT / "scripts/scan_shift_icg.v", cells, stubs] + \
        [ROOT / model for model in MACRO_MODELS] + [simulated]
    plusargs = [f"+length{chain}={len(shape['flops'])}" for chain, shape in enumerate(chains)] + \
        [f"+inverted{chain}={shape['inversions'] % 2}" for chain, shape in enumerate(chains)]
    binary = work / "scan_shift.vvp"
    build = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources
    simulate = ["vvp", "-n", binary] + plusargs
    if run(build, work / "build.log") != 0:
        fail(f"the simulator could not build the bench, see {work / 'build.log'}")
    status = run(simulate, work / "simulate.log")
    lines = [line for line in (work / "simulate.log").read_text().splitlines() if "SCAN" in line]
    for line in lines:
        print(line[5:] if line.startswith("SCAN ") else line.strip())

    verdicts = [line for line in lines if line.startswith("SCAN chain")]
    if len(verdicts) != CHAINS:
        print(f"simulator exit status {status}, last lines of {work / 'simulate.log'}:")
        for line in (work / "simulate.log").read_text().splitlines()[-8:]:
            print("  " + line)

    passed = status == 0 and len(verdicts) == CHAINS and all(" PASS " in line for line in verdicts) \
        and "SCAN PASS" in lines and not unstitched
    print(f"total {time.time() - started:.0f} s")
    print("SCAN PASS" if passed else "SCAN FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
