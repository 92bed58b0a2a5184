# ---------------------------------------------------------------------------
# baseline.py  workload power by part from the sign-off run
# ---------------------------------------------------------------------------

import json
import os
import re
import sys
import tomllib
from pathlib import Path

TO_MW = {"w": 1e3, "mw": 1.0, "uw": 1e-3, "nw": 1e-6}
NAME_COLUMNS = ("instance", "inst", "name")
MASTER_COLUMNS = ("cell", "master", "ref_name", "lib_cell")
POWER_COLUMNS = ("internal", "switching", "leakage")

# The sum of the rows must meet report.json's power_mw within this share
TOLERANCE = 0.01


class BaselineError(Exception):
    pass


def key(name):
    return name.replace("\\", "").replace("/", ".")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_tsv(path):
    if not path.is_file():
        raise BaselineError(f"no file {path}")
    lines = [(number, line.rstrip("\n")) for number, line in enumerate(path.open(), 1) if line.strip()]
    if len(lines) < 2:
        raise BaselineError(f"{path} holds no rows under its header")
    header = lines[0][1].lstrip("# ").split("\t")
    rows = [(number, line.split("\t")) for number, line in lines[1:] if not line.startswith("#")]
    return header, rows


def split_header(field):
    """Column name and unit, from 'leakage_mw' or 'leakage (mW)'."""
    text = field.strip().lower()
    found = re.fullmatch(r"(.+?)(?:[_ ]+\(?(w|mw|uw|nw)\)?|\((w|mw|uw|nw)\))?", text)
    return found.group(1).strip(), found.group(2) or found.group(3)


def find_column(header, names, prefix=False):
    for index, field in enumerate(header):
        base, unit = split_header(field)
        if base in names or (prefix and any(base.startswith(name) for name in names)):
            return index, unit
    return None, None


def read_cells(path):
    header, rows = read_tsv(path)
    if header != ["instance", "master", "class"]:
        raise BaselineError(f"{path} has the header {header}")
    cells = {}
    for number, fields in rows:
        if len(fields) != 3:
            raise BaselineError(f"{path} line {number}: {len(fields)} fields")
        cells[key(fields[0])] = (fields[1], fields[2])
    return cells


def read_instances(path, cells):
    header, rows = read_tsv(path)
    name_column, _ = find_column(header, NAME_COLUMNS)
    if name_column is None:
        raise BaselineError(f"{path}: no instance column ({', '.join(NAME_COLUMNS)}) in {header}")
    master_column, _ = find_column(header, MASTER_COLUMNS)
    columns = {}
    units = set()
    for kind in POWER_COLUMNS:
        index, unit = find_column(header, (kind,), prefix=True)
        if index is None:
            raise BaselineError(f"{path}: no {kind} power column in {header}")
        columns[kind] = index
        units.add(unit)
    if len(units) > 1:
        raise BaselineError(f"{path}: power columns in mixed units {sorted(map(str, units))}")

    power = {}
    unmatched = []
    for number, fields in rows:
        if len(fields) != len(header):
            raise BaselineError(f"{path} line {number}: {len(fields)} fields, header has {len(header)}")
        name = key(fields[name_column])
        if name not in cells:
            unmatched.append(fields[name_column])
            continue
        if name in power:
            raise BaselineError(f"{path} line {number}: {fields[name_column]} again")
        if master_column is not None and fields[master_column].split("/")[-1] != cells[name][0]:
            raise BaselineError(f"{path} line {number}: {fields[name_column]} is "
                                f"{fields[master_column]}, the database has {cells[name][0]}")
        try:
            power[name] = {kind: float(fields[index]) for kind, index in columns.items()}
        except ValueError:
            raise BaselineError(f"{path} line {number}: a power value is not a number: {fields}")
    if unmatched:
        raise BaselineError(f"{path}: {len(unmatched)} instances not in the database, "
                            f"first {unmatched[:5]}")
    missing = [name for name, (_, kind) in cells.items() if kind != "physical" and name not in power]
    if missing:
        raise BaselineError(f"{path}: no row for {len(missing)} cells of the database, first {missing[:5]}")
    return power, units.pop()


def figure(report, name):
    """The one numeric value of a key anywhere in report.json."""
    found = set()

    def walk(node):
        if isinstance(node, dict):
            for item, value in node.items():
                if item == name and isinstance(value, (int, float)) and not isinstance(value, bool):
                    found.add(float(value))
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(report)
    if len(found) != 1:
        raise BaselineError(f"report.json has {len(found)} values of {name}: {sorted(found)}")
    return found.pop()


# ---------------------------------------------------------------------------
# Power by part
# ---------------------------------------------------------------------------

def main():
    if not os.environ.get("BASELINE_OUT"):
        raise BaselineError("BASELINE_OUT names no report")
    report_path = Path(os.environ["BASELINE_OUT"])
    signoff = Path(os.environ.get("BASELINE_SIGNOFF", "build/signoff/avp_slice"))
    limits_path = Path(os.environ.get("BASELINE_LIMITS", "signoff/avp_slice.limits.toml"))
    if not report_path.is_file():
        raise BaselineError(f"no report {report_path}: run baseline.tcl first")

    cells = read_cells(report_path.with_name(report_path.stem + "_cells.tsv"))
    power, unit = read_instances(signoff / "power" / "instances.tsv", cells)
    report_json = signoff / "report.json"
    if not report_json.is_file():
        raise BaselineError(f"no file {report_json}")
    report = json.loads(report_json.read_text())
    total_mw = figure(report, "power_mw")

    # Adders of the macros by master, as the sign-off adds them
    if not limits_path.is_file():
        raise BaselineError(f"no file {limits_path}")
    macro_mw = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise BaselineError(f"{limits_path} has no [power] macro_mw table")
    macros = [name for name, (_, kind) in cells.items() if kind == "macro"]
    if not macros:
        raise BaselineError("no macros in the database")
    adder = 0.0
    for name in macros:
        master = cells[name][0]
        if master not in macro_mw:
            raise BaselineError(f"{limits_path}: no macro_mw for {master} ({name})")
        adder += macro_mw[master]

    # Columns without a unit are scaled by the one factor that meets power_mw,
    # with or without the adders
    raw = sum(sum(row[kind] for kind in POWER_COLUMNS) for row in power.values())
    matches = []
    for name, scale in TO_MW.items():
        if unit is not None and name != unit:
            continue
        for with_adder in (True, False):
            expected = raw * scale + (adder if with_adder else 0.0)
            if abs(expected - total_mw) <= TOLERANCE * total_mw:
                matches.append((scale, with_adder))
    if len(matches) != 1:
        raise BaselineError(f"instances.tsv sums to {raw:g} ({unit or 'no unit'}), which meets "
                            f"report.json power_mw {total_mw:.3f} in {len(matches)} ways, not one")
    scale, with_adder = matches[0]

    parts = {"macros": 0.0, "clock network": 0.0, "registers": 0.0, "combinational": 0.0, "leakage": 0.0}
    part_of = {"clock": "clock network", "register": "registers", "logic": "combinational",
               "physical": "combinational"}
    for name, row in power.items():
        kind = cells[name][1]
        if kind == "macro":
            parts["macros"] += scale * sum(row[column] for column in POWER_COLUMNS)
        else:
            parts[part_of[kind]] += scale * (row["internal"] + row["switching"])
            parts["leakage"] += scale * row["leakage"]
    liberty_mw = parts["macros"]
    parts["macros"] += adder
    total = sum(parts.values())

    lines = [
        "",
        f"Workload power in mW from {signoff}. Macros are their Liberty power",
        f"plus [power] macro_mw of {limits_path.name} for each macro; clock network,",
        "registers and combinational are internal and switching power; leakage is",
        "that of every cell but the macros.",
        "",
        f"{'part':<16} {'mW':>9} {'share_%':>8}",
    ]
    for part, value in parts.items():
        lines.append(f"{part:<16} {value:9.3f} {100.0 * value / total:8.1f}")
    lines.append(f"{'total':<16} {total:9.3f} {100.0:8.1f}")
    lines += [
        "",
        f"macros: {len(macros)}, Liberty {liberty_mw:.3f} mW, macro_mw {adder:.3f} mW",
        f"report.json power_mw {total_mw:.3f} = instances.tsv "
        + ("plus macro_mw" if with_adder else "alone, without macro_mw"),
    ]
    with report_path.open("a") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except BaselineError as error:
        print(f"baseline: {error}", file=sys.stderr)
        sys.exit(1)
