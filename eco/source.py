# ---------------------------------------------------------------------------
# source.py  patched sources of the ECO release
# ---------------------------------------------------------------------------

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ["rtl", "tb", "model", "tests", "models"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the patched copy, from the project's root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    for tree in TREES:
        shutil.copytree(root / tree, out / tree)
    shutil.copy(root / "design.json", out / "design.json")

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(root / patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"{patch} does not apply")

    # The patched generator rewrites the copy's cases
    result = subprocess.run([sys.executable, "model/gen_cases.py", "--quiet"], cwd=out, capture_output=True,
                            text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        sys.exit("the patched case generator fails")

    # Paths in design.json count from the project's root
    design = json.loads((out / "design.json").read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [f if f.startswith("models/") else prefix + f for f in design["files"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    bench["files"] = [prefix + f for f in bench["files"]]
    bench["data"] = [prefix + f for f in bench["data"]]
    bench["plusargs"] = [
        f"{plusargs} +case={prefix}tests/cases/{plusargs.split('+test=')[1].split()[0]}"
        for plusargs in bench["plusargs"]
    ]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched sources in {out}")


if __name__ == "__main__":
    main()
