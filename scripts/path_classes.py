#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_classes.py      Setup path classes by start and end unit
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Units by flattened instance name, first match wins
UNITS = [
    (r"u_core\.lane\[\d+\]\.u_rx_lane\.u_sync\.", "input synchronizer"),
    (r"u_core\.lane\[\d+\]\.u_rx_lane\.u_picker\.", "phase picker"),
    (r"u_core\.lane\[\d+\]\.u_rx_lane\.u_aligner\.", "frame aligner"),
    (r"u_core\.lane\[\d+\]\.u_rx_lane\.u_fifo\.", "elastic FIFO"),
    (r"u_core\.lane\[\d+\]\.u_rx_lane\.u_handoff\.", "lane hand-off"),
    # An unnamed register goes by the net it drives, which is named by
    # the port above it: the hand-off's slip count leaves the lane so
    (r"u_core\.lane\[\d+\]\.u_rx_lane\.slip_count\[", "lane hand-off"),
    (r"u_core\.collector\[\d+\]\.u_write_collector\.", "write collector"),
    (r"u_core\.u_write_merge\.", "write merge"),
    (r"u_core\.group\[\d+\]\.u_frame_store\.u_sram$", "frame store macro"),
    (r"u_core\.group\[\d+\]\.u_conn_memory\.u_sram$", "connection memory macro"),
    (r"u_core\.group\[\d+\]\.u_frame_store\.", "frame store"),
    (r"u_core\.group\[\d+\]\.u_conn_memory\.", "connection memory"),
    (r"u_core\.group\[\d+\]\.u_map_port\.", "map port"),
    (r"u_core\.group\[\d+\]\.u_slot_reader\.", "slot reader"),
    (r"u_core\.group\[\d+\]\.u_mbist_agent\.", "memory BIST agent"),
    (r"u_core\.group\[\d+\]\.serializer\[\d+\]\.u_serializer\.", "serializer"),
    (r"u_core\.scan_out\[\d+\]\.u_scan_out_mux\.", "scan output mux"),
    (r"u_core\.u_mbist_sequencer\.", "memory BIST sequencer"),
    (r"u_core\.u_output_timer\.", "output frame timer"),
    (r"u_core\.u_config_unit\.", "configuration"),
    (r"u_core\.u_status_unit\.", "status"),
    (r"u_core\.u_test_control\.", "test control"),
    (r"u_core\.u_reset_tree\.", "reset"),
    (r"(rx_pads|tx_pads)\[\d+\]\.u_pad$|u_pad_\w+$", "pad"),
    (r"spare_", "spare cell"),
]
UNIT_RULES = [(re.compile(pattern), unit) for pattern, unit in UNITS]

# Cells that only carry a signal, counted in the buffer share
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
UNNAMED = re.compile(r"^_\d+_$")
NUMBER = re.compile(r"^-?[\d.]+$")


class Failure(Exception):
    pass


def unit_of(instance, registers):
    """Unit of an instance; unnamed registers go by their output net."""
    names = [instance]
    if UNNAMED.match(instance):
        names = registers.get(instance, [])
    for name in names:
        for rule, unit in UNIT_RULES:
            if rule.match(name):
                return unit
    return None


def split_pin(pin):
    """Instance and pin of a path point; a port has no instance."""
    if "/" not in pin:
        return "", pin
    return tuple(pin.rsplit("/", 1))


def read_summary(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    figures = {}
    registers = defaultdict(list)
    patterns = {
        "header": r"stage (\S+) mode (\S+) corner (\S+) parasitics (\S+) propagated (\d)",
        "margin": r"margin (\S+)",
        "max_count": r"max violations (\d+)",
        "max_worst": r"worst slack max (\S+)",
        "max_tns": r"tns max (\S+)",
        "min_count": r"min violations (\d+)",
        "min_worst": r"worst slack min (\S+)",
        "min_tns": r"tns min (\S+)",
    }
    for line in lines:
        match = re.fullmatch(r"register (\S+) (\S+)", line)
        if match:
            registers[match.group(1)].append(match.group(2))
            continue
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                figures[key] = match.groups() if key == "header" else match.group(1)
    missing = [key for key in patterns if key not in figures]
    if missing:
        raise Failure(f"cannot read {path}: no {', '.join(missing)}")
    return figures, registers


def read_paths(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read {path}: not a path report ({error})")
    for number, check in enumerate(checks):
        for key in ("startpoint", "endpoint", "slack", "data_arrival_time", "required_time", "source_path"):
            if key not in check:
                raise Failure(f"cannot read {path}: path {number} has no {key}")
        if not check["source_path"]:
            raise Failure(f"cannot read {path}: path {number} has no points")
    return checks


def describe(check, propagated):
    """Figures of one path, in ns."""
    points = check["source_path"]
    launch = 0.0
    if propagated and check.get("source_clock_path"):
        launch = check["source_clock_path"][-1]["arrival"]
    steps = [(points[0]["arrival"] - launch, f"launch {points[0]['pin']} ({points[0].get('cell', 'port')})", "cell",
              points[0].get("cell", ""))]
    length = 0.0
    for before, point in zip(points, points[1:]):
        delay = point["arrival"] - before["arrival"]
        if "capacitance" in point:
            steps.append((delay, f"{point['instance']} ({point['cell']})", "cell", point["cell"]))
        else:
            steps.append((delay, f"wire to {point['pin']}", "wire", ""))
            if all(key in place for key in ("x", "y") for place in (before, point)):
                length += abs(point["x"] - before["x"]) + abs(point["y"] - before["y"])
    data_delay = points[-1]["arrival"] - launch
    wire = sum(delay for delay, _, kind, _ in steps if kind == "wire")
    buffers = [cell for _, _, kind, cell in steps[1:] if kind == "cell" and BUFFER_CELL.match(cell)]
    buffer_delay = sum(delay for delay, _, kind, cell in steps[1:] if kind == "cell" and BUFFER_CELL.match(cell))
    depth = sum(1 for _, _, kind, _ in steps[1:] if kind == "cell")
    skew = 0.0
    if propagated and check.get("source_clock_path") and check.get("target_clock_path"):
        skew = check["target_clock_path"][-1]["arrival"] - check["source_clock_path"][-1]["arrival"]
    largest = sorted(steps, key=lambda step: -step[0])[:3]
    return {
        "depth": depth,
        "length": length * 1e6,
        "buffers": len(buffers),
        "wire_share": wire / data_delay if data_delay > 0 else 0.0,
        "buffer_share": buffer_delay / data_delay if data_delay > 0 else 0.0,
        "skew": skew * 1e9,
        "crpr": check.get("crpr", 0.0) * 1e9,
        "largest": [(delay * 1e9, text) for delay, text, _, _ in largest],
    }


def classify(checks, registers, source):
    """Worst path of each endpoint, grouped by start and end unit."""
    worst = {}
    for check in checks:
        end = check["endpoint"]
        if end not in worst or check["slack"] < worst[end]["slack"]:
            worst[end] = check
    classes = defaultdict(list)
    for end, check in worst.items():
        start_instance, _ = split_pin(check["startpoint"])
        end_instance, _ = split_pin(end)
        start_unit = unit_of(start_instance, registers) if start_instance else "pad"
        end_unit = unit_of(end_instance, registers) if end_instance else "pad"
        if end_unit is None:
            raise Failure(f"no unit for endpoint {end} in {source}")
        if start_unit is None:
            raise Failure(f"no unit for startpoint {check['startpoint']} in {source}")
        classes[(start_unit, end_unit)].append(check)
    return worst, classes


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for cell, width in zip(row, widths):
            cells.append(str(cell).rjust(width) if NUMBER.match(str(cell)) else str(cell).ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def mode_section(mode, figures, checks, registers, margin, source):
    _, _, corner, parasitics, propagated = figures["header"]
    propagated = propagated == "1"
    worst, classes = classify(checks, registers, source)
    failing = [check for check in worst.values() if check["slack"] < 0]
    if len(failing) != int(figures["max_count"]):
        raise Failure(f"{source}: {len(failing)} failing endpoints in the paths, "
                      f"{figures['max_count']} by the timer")
    total = sum(check["slack"] for check in failing) * 1e9
    wns = min((check["slack"] for check in worst.values()), default=0.0) * 1e9

    lines = [f"Mode {mode}, setup at {corner}, {parasitics} parasitics, "
             f"{'propagated' if propagated else 'ideal'} clocks", ""]
    lines.append(f"Endpoints under {margin:.3f} ns: {len(worst)}, failing: {len(failing)}, "
                 f"WNS {wns:.3f} ns, TNS {total:.3f} ns")
    lines.append(f"Timer: {figures['max_count']} failing, worst slack {figures['max_worst']} ns, "
                 f"TNS {figures['max_tns']} ns")
    lines.append("")

    order = sorted(classes.items(), key=lambda item: min(check["slack"] for check in item[1]))
    rows = []
    for (start_unit, end_unit), members in order:
        slacks = [check["slack"] * 1e9 for check in members]
        rows.append([start_unit, end_unit, len(members), sum(1 for slack in slacks if slack < 0),
                     f"{min(slacks):.3f}", f"{sum(slack for slack in slacks if slack < 0):.3f}"])
    lines += table(rows, ["Start unit", "End unit", "Count", "Failing", "WNS (ns)", "TNS (ns)"])
    lines.append("")

    for (start_unit, end_unit), members in order:
        check = min(members, key=lambda member: member["slack"])
        figures_path = describe(check, propagated)
        lines.append(f"{start_unit} -> {end_unit}")
        lines.append(f"  start     {check['startpoint']}")
        lines.append(f"  end       {check['endpoint']}")
        lines.append(f"  arrival   {check['data_arrival_time'] * 1e9:.3f} ns, required "
                     f"{check['required_time'] * 1e9:.3f} ns, slack {check['slack'] * 1e9:.3f} ns")
        lines.append(f"  depth     {figures_path['depth']} cells, {figures_path['buffers']} of them buffers, "
                     f"{figures_path['length']:.0f} um of wire pin to pin")
        clock = f"CRPR {figures_path['crpr']:.3f} ns" if propagated else "ideal clocks"
        lines.append(f"  shares    wire {figures_path['wire_share']:.0%}, buffers {figures_path['buffer_share']:.0%}, "
                     f"clock skew {figures_path['skew']:.3f} ns ({clock})")
        for delay, text in figures_path["largest"]:
            lines.append(f"  stage     {delay:6.3f} ns  {text}")
        lines.append("")
    summary = (f"path_classes: {mode} {len(worst)} endpoints under {margin:.3f} ns, {len(failing)} failing, "
               f"WNS {wns:.3f} ns, TNS {total:.3f} ns, {len(classes)} classes")
    return lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--modes", nargs="+", default=["func", "bist"])
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        sections = []
        summaries = []
        for mode in args.modes:
            stem = args.reports / f"{args.stage}_path_classes_{mode}_{args.setup_corner}"
            figures, registers = read_summary(stem.with_suffix(".txt"))
            checks = read_paths(stem.with_suffix(".json"))
            lines, summary = mode_section(mode, figures, checks, registers, float(figures["margin"]),
                                          stem.with_suffix(".json").name)
            sections += lines
            summaries.append(summary)

        holds = []
        for mode in args.modes:
            figures, _ = read_summary(args.reports / f"{args.stage}_path_classes_{mode}_{args.hold_corner}.txt")
            holds.append([mode, figures["min_count"], figures["min_worst"], figures["min_tns"]])
            summaries.append(f"path_classes: {mode} hold at {args.hold_corner} {figures['min_count']} failing "
                             f"endpoints, worst {figures['min_worst']} ns, TNS {figures['min_tns']} ns")
    except Failure as failure:
        print(f"FAIL path_classes: {failure}")
        return 1

    title = f"Setup path classes of {args.stage}"
    lines = [title, "=" * len(title), ""] + sections
    lines += [f"Hold at {args.hold_corner}, repaired after the clock tree", ""]
    lines += table(holds, ["Mode", "Failing", "Worst (ns)", "TNS (ns)"])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    for summary in summaries:
        print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
