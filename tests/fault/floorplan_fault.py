#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan_fault.py      check_floorplan.py must reject bad inputs
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_floorplan.py")


def run_check(config, floorplan, placed, chains):
    result = subprocess.run([sys.executable, CHECK, "--config", config, "--floorplan", floorplan,
                             "--placed", placed, "--chains", chains],
                            capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode, failed


def main():
    parser = argparse.ArgumentParser(description="Feeds check_floorplan.py one good and two bad inputs.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    problems = []

    # Good inputs
    code, failed = run_check(args.config, args.floorplan, args.placed, args.chains)
    print(f"good inputs: exit {code}, {len(failed)} failed checks")
    if code != 0:
        problems.append("the unchanged inputs fail")

    # Settings with the lower connection memories turned pins up
    config = os.path.join(args.work, "config.mk")
    with open(args.config) as handle:
        text = handle.read()
    text, count = re.subn(r"(LOWER_CONN_MEMORY_ORIENT\s*=\s*)\S+", r"\1MX", text)
    if count != 1:
        problems.append("LOWER_CONN_MEMORY_ORIENT not found in the settings")
    with open(config, "w") as handle:
        handle.write(text)
    code, failed = run_check(config, args.floorplan, args.placed, args.chains)
    print(f"wrong orientation: exit {code}")
    for line in failed:
        print(f"  {line}")
    if code == 0 or not any("LOWER_CONN_MEMORY_ORIENT" in line for line in failed):
        problems.append("a wrong orientation setting passes")

    # Chain map with a tenth of chain 1 moved onto chain 0
    chains = os.path.join(args.work, "scan_chains.json")
    with open(args.chains) as handle:
        chain_map = json.load(handle)
    first, second = chain_map["chains"][0], chain_map["chains"][1]
    moved = second["flops"][: len(second["flops"]) // 10]
    first["flops"] = first["flops"] + moved
    second["flops"] = second["flops"][len(moved):]
    first["length"] = len(first["flops"])
    second["length"] = len(second["flops"])
    with open(chains, "w") as handle:
        json.dump(chain_map, handle)
    code, failed = run_check(args.config, args.floorplan, args.placed, chains)
    print(f"unbalanced chain: exit {code}")
    for line in failed:
        print(f"  {line}")
    if code == 0 or not any("chain balance" in line for line in failed):
        problems.append("an unbalanced chain map passes")

    # Placed facts with chain 0 reaching 100 um past its group's boundary
    placed = os.path.join(args.work, "place.json")
    with open(args.placed) as handle:
        facts = json.load(handle)
    with open(args.chains) as handle:
        bound = json.load(handle)["group_bounds_um"][0]
    for chain in facts["chains"]:
        if chain["chain"] == 0:
            chain["x_range"][1] = bound + 100.0
    with open(placed, "w") as handle:
        json.dump(facts, handle)
    code, failed = run_check(args.config, args.floorplan, placed, args.chains)
    print(f"chain past its boundary: exit {code}")
    for line in failed:
        print(f"  {line}")
    if code == 0 or not any("groups from the west" in line for line in failed):
        problems.append("a chain far past its group's boundary passes")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"floorplan_fault: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
