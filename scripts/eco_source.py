#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_source.py      Patched copy of the sources for an ECO
# ------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests", "model", "design.json"]


def fail(message):
    print(f"eco_source: {message}", file=sys.stderr)
    sys.exit(1)


def prefixed(path, prefix):
    return path if os.path.isabs(path) else os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", default="eco", help="folder of the ECO's patches")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    args = parser.parse_args()

    patches = sorted(
        os.path.join(args.patches, name)
        for name in os.listdir(args.patches)
        if name.endswith(".patch")
    )
    if not patches:
        fail(f"no patch in {args.patches}")

    # Fresh copy
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for item in COPIED:
        if os.path.isdir(item):
            shutil.copytree(item, os.path.join(args.out, item))
        else:
            shutil.copy2(item, os.path.join(args.out, item))

    # Patches, each of which must apply cleanly
    for patch in patches:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
             "-d", args.out, "-i", os.path.abspath(patch)],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or "offset" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply exactly")

    # The copy's design list names its own files, as seen from the root
    design_path = os.path.join(args.out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [prefixed(path, args.out) for path in design["files"]]
    design["inc"] = [prefixed(path, args.out) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(path, args.out) for path in bench[key]]
    design["model"] = prefixed(design["model"], args.out)
    cases = os.path.join(args.out, "tests", "cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_source: {len(patches)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
