#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_classes.py      Cell counts and areas by class
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
import tempfile

from checklib import KIT, CheckError, require, run

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_FILES = sorted(glob.glob(f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/*.lef")
                   + glob.glob(f"{KIT}/sg13g2_sram/lef/*.lef"))

# Classes in table order, first match wins
CLASSES = [
    ("Scan flip-flops", r"sg13g2_sdf"),
    ("Plain flip-flops", r"sg13g2_df"),
    ("Latches", r"sg13g2_dl[hl]"),
    ("Clock gates", r"sg13g2_s?lgcp"),
    ("Clock tree", None),
    ("Buffers", r"sg13g2_buf_"),
    ("Inverters", r"sg13g2_inv_"),
    ("Delay cells", r"sg13g2_dly"),
    ("Tie cells", r"sg13g2_tie"),
    ("Antenna diodes", r"sg13g2_antenna"),
    ("Fill", r"sg13g2_(fill|decap)_"),
    ("Logic", r"sg13g2_[a-z]"),
    ("Pads and pad fill", r"(sg13g2_(IOPad|Corner|Filler)|bondpad)"),
    ("Macros", r"RM_IHPSG13_"),
]
STANDARD = [name for name, _ in CLASSES if name not in ("Pads and pad fill", "Macros", "Fill")]
REPEATERS = ("Buffers", "Inverters", "Delay cells")

# Master of each instance and whether a pin is on a clock net
DUMP = r"""
read_db {%(database)s}
set out [open {%(listing)s} w]
foreach inst [[ord::get_db_block] getInsts] {
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  puts $out "[[$inst getMaster] getName] $clock"
}
close $out
"""

INSTANCE = re.compile(r"^  (\S+) (\S+) +\($")


def cell_sizes():
    # Width times height of every LEF macro, in um2
    sizes = {}
    for path in LEF_FILES:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        raise CheckError("no LEF sizes read")
    return sizes


def classify(master, on_clock):
    for name, pattern in CLASSES:
        if pattern is None:
            continue
        if re.match(pattern, master):
            if name in REPEATERS and on_clock:
                return "Clock tree"
            return name
    raise CheckError(f"master {master} fits no class")


def netlist_masters(path):
    # Instances of a flat Yosys netlist
    masters = []
    with open(path) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "assign"):
                masters.append((found.group(1), False))
    if not masters:
        raise CheckError(f"no instances found in {path}")
    return masters


def database_masters(path, work):
    listing = os.path.join(work, os.path.basename(path) + ".masters")
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP % {"database": path, "listing": listing})
    log = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
              os.path.join(work, "dump.log"), 900)
    if "[ERROR" in log:
        raise CheckError(f"openroad reported an error reading {path}")
    masters = []
    with open(listing) as handle:
        for line in handle:
            master, clock = line.split()
            masters.append((master, clock == "1"))
    return masters


def tally(masters, sizes):
    counts = {name: 0 for name, _ in CLASSES}
    areas = {name: 0.0 for name, _ in CLASSES}
    for master, on_clock in masters:
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        name = classify(master, on_clock)
        counts[name] += 1
        areas[name] += sizes[master]
    return counts, areas


def table(columns, figure):
    # Simple reStructuredText table, one class a row
    header = ["Class"]
    for label, _, _ in columns:
        if figure in ("count", "both"):
            header.append(f"{label} cells" if figure == "both" else label)
        if figure in ("area", "both"):
            header.append(f"{label} um2" if figure == "both" else label)
    rows = []
    used = [name for name, _ in CLASSES if any(counts[name] for _, counts, _ in columns)]
    order = [name for name in used if name in STANDARD] + ["Standard cells"]
    order += [name for name in used if name not in STANDARD]
    for name in order:
        row = [name]
        for _, counts, areas in columns:
            if name == "Standard cells":
                count = sum(counts[item] for item in STANDARD)
                area = sum(areas[item] for item in STANDARD)
            else:
                count, area = counts[name], areas[name]
            if figure in ("count", "both"):
                row.append(f"{count:,}")
            if figure in ("area", "both"):
                row.append(f"{area:,.0f}")
        rows.append(row)
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cell counts and areas by class")
    parser.add_argument("inputs", nargs="+", metavar="LABEL=PATH",
                        help="flat Yosys netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--figure", choices=("count", "area", "both"), default="both")
    arguments = parser.parse_args()

    sizes = cell_sizes()
    columns = []
    with tempfile.TemporaryDirectory() as work:
        for item in arguments.inputs:
            label, _, path = item.rpartition("=")
            require(path)
            if path.endswith(".odb"):
                masters = database_masters(path, work)
            else:
                masters = netlist_masters(path)
            counts, areas = tally(masters, sizes)
            columns.append((label or os.path.basename(path), counts, areas))
    print(table(columns, arguments.figure))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sys.exit(f"cell_classes.py: {error}")
