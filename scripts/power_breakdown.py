#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py      Power by group and unit from a sign-off run
# ------------------------------------------------------------------
"""Write the power record of a sign-off run as reStructuredText.

The groups are the power check's own figures in report.json. The units
come from the check's table of instances, by instance name and cell.
"""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

GROUPS = [
    ("clock", "Clock network"),
    ("sequential", "Sequential"),
    ("combinational", "Combinational"),
    ("macro", "Macros"),
    ("pad", "Pads"),
]
PARTS = [("internal", "Internal"), ("switching", "Switching"), ("leakage", "Leakage")]

FRAME_STORE = "RM_IHPSG13_2P_256x32"
CONN_MEMORY = "RM_IHPSG13_1P_256x48"

# Units in the order of the data path; the first rule that matches wins
UNITS = [
    ("Pads", lambda name, cell: cell.startswith("sg13g2_IOPad")),
    ("Fill, taps and pad ring", lambda name, cell: re.match(r"(sg13g2_(fill|decap|tap|Filler|Corner)|bondpad)", cell) is not None),
    ("Tie cells", lambda name, cell: cell.startswith("sg13g2_tie")),
    ("Clock tree", lambda name, cell: is_clock_tree(name)),
    ("Phase pickers and synchronizers", lambda name, cell: has(name, "u_picker", "u_sync")),
    ("Frame aligners", lambda name, cell: has(name, "u_aligner")),
    ("Elastic FIFOs and hand-off", lambda name, cell: has(name, "u_fifo", "u_handoff")),
    ("Write collectors and merge", lambda name, cell: has(name, "u_write_collector", "u_write_merge")),
    ("Frame stores", lambda name, cell: cell.startswith(FRAME_STORE)),
    ("Slot readers", lambda name, cell: has(name, "u_slot_reader")),
    ("Connection memories", lambda name, cell: cell.startswith(CONN_MEMORY)),
    ("Map ports and serializers", lambda name, cell: has(name, "u_map_port", "u_serializer")),
    ("Output frame timer", lambda name, cell: has(name, "u_output_timer")),
    ("Configuration and status", lambda name, cell: has(name, "u_config_unit", "u_status_unit")),
    ("Memory self-test", lambda name, cell: has(name, "u_mbist_agent", "u_mbist_sequencer")),
    ("Reset tree and test control", lambda name, cell: has(name, "u_reset_tree", "u_test_control", "u_scan_out")),
]

CLOCK_NAMES = re.compile(r"^(clock_|clkbuf|clkload|cts|balance|split_clock|delaybuf)")


def has(name, *parts):
    return any(part in name for part in parts)


def is_clock_tree(name):
    return CLOCK_NAMES.match(name) is not None or "u_clock_mux" in name or "u_clock_gate" in name


def unit_of(name, cell):
    for unit, rule in UNITS:
        if rule(name, cell):
            return unit
    return None


OUTPUT_PINS = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|p2c|[AB]_DOUT.*)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Drivers and loads of each net of a flat Verilog netlist."""
    drives, loads = {}, {}
    for cell, name, body in INSTANCE.findall(path.read_text()):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = name.lstrip("\\")
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            side = drives if OUTPUT_PINS.match(pin) else loads
            side.setdefault(name, []).append(net.strip())
    if not drives:
        fail(f"{path} holds no instance that drives a net")
    return drives, loads


def trace_units(rows, netlist):
    """Give each cell without a unit name the unit that its loads, or else its drivers, belong to."""
    units = {name: unit_of(name, cell) for name, cell, *_ in rows}
    drives, loads = read_netlist(netlist)
    if missing := [name for name in units if name not in drives and name not in loads and units[name] is None]:
        if len(missing) > 0.01 * len(units):
            fail(f"{len(missing)} instances of the table are not in {netlist}")
    net_loads, net_drivers = {}, {}
    for name, nets in loads.items():
        for net in nets:
            net_loads.setdefault(net, []).append(name)
    for name, nets in drives.items():
        for net in nets:
            net_drivers.setdefault(net, []).append(name)

    traced = set()
    for neighbours, nets_of in ((net_loads, drives), (net_drivers, loads)):
        changed = True
        while changed:
            changed = False
            for name, unit in units.items():
                if unit is not None:
                    continue
                found = {}
                for net in nets_of.get(name, []):
                    for other in neighbours.get(net, []):
                        if units.get(other) not in (None, "Tie cells", "Clock tree", "Pads", "Fill, taps and pad ring"):
                            found[units[other]] = found.get(units[other], 0) + 1
                if found:
                    units[name] = max(sorted(found), key=found.get)
                    traced.add(name)
                    changed = True
    for name, unit in units.items():
        if unit is None:
            units[name] = "Not traced"
    return units, traced


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no instance table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the expected header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number} has {len(fields)} fields")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {number} has a value that is not a number")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def group_of(name, cell):
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if is_clock_tree(name) or re.match(r"sg13g2_s?lgcp", cell):
        return "clock"
    if re.match(r"sg13g2_(s?df|dll)", cell):
        return "sequential"
    return "combinational"


def trial_figures(rows):
    """Groups of a trial table, by cell and name as the power check forms them."""
    figures = {"power_mw": sum(row[5] for row in rows), "workload_ns": 0.0}
    for key, _ in GROUPS:
        figures[f"{key}_power_mw"] = sum(row[5] for row in rows if group_of(row[0], row[1]) == key)
    for index, (key, _) in enumerate(PARTS, 2):
        figures[f"{key}_power_mw"] = sum(row[index] for row in rows)
    return figures


def read_run(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"no report.json in {folder}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    needed = ["power_mw"] + [f"{key}_power_mw" for key, _ in GROUPS + PARTS]
    missing = [key for key in needed if key not in figures]
    if missing:
        fail(f"{report_path} has no {', '.join(missing)}; did the power check pass?")

    tables = sorted(folder.rglob("instances.tsv"))
    if len(tables) != 1:
        fail(f"expected one instances.tsv under {folder}, found {len(tables)}")
    rows = read_table(tables[0])

    # Macros may carry power beyond their Liberty in the check's total, so
    # the table must add up to the figure only within a small tolerance
    table_total = sum(row[5] for row in rows)
    if abs(table_total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"instances add up to {table_total:.3f} mW, the power check gives {figures['power_mw']:.3f} mW")
    return figures, rows


def units_of(rows, unit_names, traced):
    units = {}
    for name, cell, internal, switching, leakage, total in rows:
        unit = unit_names[name]
        entry = units.setdefault(unit, {"count": 0, "traced": 0, "flops": 0, "gates": 0, "internal": 0.0,
                                        "switching": 0.0, "leakage": 0.0, "total": 0.0})
        entry["count"] += 1
        entry["traced"] += name in traced
        entry["flops"] += bool(re.match(r"sg13g2_s?df", cell))
        entry["gates"] += bool(re.match(r"sg13g2_s?lgcp", cell))
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["total"] += total
    return units


def table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def paragraph(text):
    return textwrap.fill(text, 76, break_long_words=False, break_on_hyphens=False)


def mw(value):
    return f"{value:.2f}"


def write_record(args, figures, rows, unit_names, traced):
    core = figures["power_mw"] - figures["pad_power_mw"]
    lines = [
        ".. " + "-" * 66,
        f".. {Path(args.output).name}      {args.title}",
        ".. " + "-" * 66,
        "",
        f".. Generated by scripts/power_breakdown.py from the "
        f"{'sign-off run' if args.signoff else 'trial estimate'} {args.run}.",
        "",
        "=" * len(args.title),
        args.title,
        "=" * len(args.title),
        "",
    ]
    if args.preamble:
        lines += [Path(args.preamble).read_text().rstrip(), ""]

    lines += ["1 Groups", "========", "",
              paragraph(f"The power of {args.run} is {figures['power_mw']:.2f} mW at the workload, of which "
                        f"{core:.2f} mW is on the core grid and the rest in the pads. Its groups are listed below."), ""]
    group_rows = [(label, mw(figures[f"{key}_power_mw"]), f"{100 * figures[f'{key}_power_mw'] / figures['power_mw']:.1f}")
                  for key, label in GROUPS]
    group_rows.append(("Total", mw(figures["power_mw"]), "100.0"))
    group_rows.append(("Core (total less pads)", mw(core), f"{100 * core / figures['power_mw']:.1f}"))
    lines += table(("Group", "mW", "%"), group_rows, (24, 8, 6))
    lines += ["", "The same total splits by kind of power as below.", ""]
    part_rows = [(label, mw(figures[f"{key}_power_mw"])) for key, label in PARTS]
    lines += table(("Kind", "mW"), part_rows, (12, 8))

    units = units_of(rows, unit_names, traced)
    ranked = sorted(units.items(), key=lambda item: -item[1]["total"])
    lines += ["", "2 Units", "=======", "",
              paragraph("Each instance of the table is given to a unit by its name and cell. Logic and buffers "
                        "whose names carry no unit go to the unit of the cells that they drive, or else of those "
                        "that drive them, in the layout's netlist (column Traced). Register clock gates count in "
                        "their unit, and the clock tree holds the clock mux, the group gates and every tree "
                        "buffer. The units are ranked below by total power."), ""]
    unit_rows = []
    for rank, (unit, entry) in enumerate(ranked, 1):
        unit_rows.append((rank, unit, entry["count"], entry["traced"], entry["flops"], entry["gates"], mw(entry["internal"]),
                          mw(entry["switching"]), mw(entry["leakage"]), mw(entry["total"]),
                          f"{100 * entry['total'] / figures['power_mw']:.1f}"))
    lines += table(("Rank", "Unit", "Cells", "Traced", "Flops", "Gates", "Internal", "Switching", "Leakage", "mW", "%"),
                   unit_rows, (4, 32, 6, 6, 5, 5, 8, 9, 7, 7, 5))

    cells = {}
    for name, cell, internal, switching, leakage, total in rows:
        entry = cells.setdefault(cell, [0, 0.0])
        entry[0] += 1
        entry[1] += total
    top = sorted(cells.items(), key=lambda item: -item[1][1])[:args.cells]
    lines += ["", "3 Cells", "=======", "", f"The {args.cells} cells that draw the most in all are listed below.", ""]
    lines += table(("Cell", "Count", "mW", "uW each"),
                   [(cell, count, mw(total), f"{1e3 * total / count:.2f}") for cell, (count, total) in top],
                   (36, 6, 8, 8))
    Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff", help="sign-off output folder with report.json")
    source.add_argument("--trial", help="instance table of flow/trial_power.tcl")
    parser.add_argument("--run", required=True, help="name of the sign-off run, as in the run table")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--title", default="Power at the workload")
    parser.add_argument("--preamble", help="text placed ahead of the tables")
    parser.add_argument("--cells", type=int, default=12)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.signoff:
        figures, rows = read_run(Path(args.signoff))
    else:
        rows = read_table(Path(args.trial))
        figures = trial_figures(rows)
    unit_names, traced = trace_units(rows, Path(args.netlist))
    write_record(args, figures, rows, unit_names, traced)


if __name__ == "__main__":
    main()
