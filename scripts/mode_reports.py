#!/usr/bin/env python3
# ------------------------------------------------------------------
# mode_reports.py      Hold and IR reports of func and shift
# ------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import textwrap

from checklib import ROOT, CheckError, main, require

MODES = ("func", "shift")
CORNERS = ("fast_1p32V_m40C", "slow_1p08V_125C")
SUPPLY_V = 1.20
IR_LIMIT_PCT = 2.0
FUNC_POWER_FACTOR = 1.25
WORST_PATHS = 3
COUNTS = ("no", "one", "two", "three", "four", "five")


def shown(path):
    # Paths inside the checkout are given from its root
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def number(value, digits):
    return f"{value:,.{digits}f}"


def table(header, rows):
    # reStructuredText simple table
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    return textwrap.fill(text, 76, break_long_words=False, break_on_hyphens=False)


def title(text):
    return f"{'=' * len(text)}\n{text}\n{'=' * len(text)}"


def section(text):
    return f"{text}\n{'=' * len(text)}"


def banner(name, description):
    rule = ".. " + "-" * 66
    return f"{rule}\n.. {name}      {description}\n{rule}"


# ------------------------------------------------------------------
# Sign-off timing
# ------------------------------------------------------------------

def read_facts(path):
    # Slack lines: side, check, port flag, slack (ns), endpoint, startpoint
    require(path)
    checked, setup, worst = {}, set(), None
    ended = False
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("min", "max"):
                    raise CheckError(f"unreadable slack line {line.strip()[:120]!r} in {path}")
                slack = float(fields[4])
                if fields[1] == "max":
                    setup.add(fields[5])
                else:
                    checked[fields[5]] = min(slack, checked.get(fields[5], slack))
            elif fields[0] == "worst" and fields[1:2] == ["min"]:
                worst = float(fields[2])
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise CheckError(f"{path} ends early")
    if worst is None or not checked:
        raise CheckError(f"no hold slacks in {path}")
    if abs(min(checked.values()) - worst) > 1e-6:
        raise CheckError(f"worst hold slack {worst} in {path} is not the least of its endpoints")
    return checked, setup - set(checked), worst


def read_paths(path):
    # Each path of the report has a start, an end and a slack
    require(path)
    with open(path, errors="replace") as handle:
        text = handle.read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise CheckError(f"no paths in {path}")
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        launch = block.split("data arrival time")[0] if "data arrival time" in block else ""
        arrival = re.findall(r" [\^v] (\S+) \(", launch)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)\s*$", block, re.M)
        kind = re.search(r"^Path Type: (\w+)", block, re.M)
        if not (start and arrival and slack and kind):
            raise CheckError(f"path from {start.group(1) if start else '?'} in {path} is cut short")
        if kind.group(1) != "min":
            raise CheckError(f"{path} holds a {kind.group(1)} path")
        paths.append((float(slack.group(1)), start.group(1), arrival[-1]))
    return sorted(paths)


def collapsed(names):
    # Indices become *, so that replicated endpoints read as one name
    groups = {}
    for name in names:
        key = re.sub(r"\[\d+\]", "[*]", name)
        groups[key] = groups.get(key, 0) + 1
    return sorted(groups.items(), key=lambda item: (-item[1], item[0]))


def hold_timing(signoff, mode):
    corners = {}
    for corner in CORNERS:
        folder = os.path.join(signoff, "timing", mode, corner)
        checked, unchecked, worst = read_facts(os.path.join(folder, "sta.tsv"))
        paths = read_paths(os.path.join(folder, "hold.rpt"))
        if abs(paths[0][0] - worst) > 6e-5:
            raise CheckError(f"hold.rpt of {mode} {corner} gives {paths[0][0]} ns, sta.tsv {worst} ns")
        corners[corner] = {"checked": checked, "unchecked": unchecked, "worst": worst, "paths": paths}
    return corners


def worst_block(path, kind):
    # The path of least slack, as the report prints it
    require(path)
    with open(path, errors="replace") as handle:
        text = handle.read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    worst = None
    for block in blocks:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)\s*$", block, re.M)
        found = re.search(r"^Path Type: (\w+)", block, re.M)
        if not (slack and found):
            raise CheckError(f"a path in {path} is cut short")
        if found.group(1) != kind:
            raise CheckError(f"{path} holds a {found.group(1)} path")
        if worst is None or float(slack.group(1)) < worst[0]:
            worst = (float(slack.group(1)), block.rstrip())
    if worst is None:
        raise CheckError(f"no paths in {path}")
    return worst


ALL_MODES = ("func", "bist", "capture", "shift")


def worst_paths(signoff):
    found = {}
    for mode in ALL_MODES:
        folder = os.path.join(signoff, "timing", mode)
        found[mode] = (worst_block(os.path.join(folder, "slow_1p08V_125C", "setup.rpt"), "max"),
                       worst_block(os.path.join(folder, "fast_1p32V_m40C", "hold.rpt"), "min"))
    return found


def worst_paths_report(found, source):
    parts = [banner("worst-paths.rst", "Worst setup and hold path of each mode"),
             title("Worst setup and hold paths"),
             paragraph(f"This report is generated by scripts/mode_reports.py from {source}. It gives, for "
                       "each mode, the path of least setup slack at the slow corner and the path of least "
                       "hold slack at the fast corner, as the sign-off timer printed them.")]
    for index, mode in enumerate(ALL_MODES, 1):
        (setup, setup_text), (hold, hold_text) = found[mode]
        parts.append(section(f"{index} {mode}"))
        parts.append(paragraph(f"Setup slack is {setup:+.4f} ns and hold slack {hold:+.4f} ns."))
        for block in (setup_text, hold_text):
            parts.append(".. code-block:: text\n\n" + textwrap.indent(block, "   "))
    return "worst-paths.rst", "\n\n".join(parts) + "\n"


# ------------------------------------------------------------------
# Project scripts
# ------------------------------------------------------------------

def project_script(name, database, work, timeout):
    # The script's verdict line carries its figure; a FAIL over its limit
    # is still a figure, a run that could not finish is not.
    log = os.path.join(work, f"{name}.txt")
    command = [sys.executable, os.path.join(ROOT, "scripts", f"{name}.py"), "--database", database,
               "--work", os.path.join(work, name)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}.py timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    verdict = re.search(rf"^(PASS|FAIL) {name}: (.*)$", result.stdout, re.M)
    if not verdict or verdict.group(2).startswith("cannot run"):
        raise CheckError(f"{name}.py gave no figure, see {log}")
    return result.stdout


def hold_share(text):
    verdict = re.search(r"^(?:PASS|FAIL) hold_share: ([\d.]+)% of (\d+) um2 cell area in (\d+) hold buffers "
                        r"\((\d+) um2\), limit under ([\d.]+)%$", text, re.M)
    if not verdict:
        raise CheckError("unreadable hold_share verdict")
    kinds = re.findall(r"^(macro|scan|functional|none)\s+(\d+) cells\s+([\d.]+) um2\s+([\d.]+)%(?:, planned ([\d.]+)%)?$",
                       text, re.M)
    if not kinds:
        raise CheckError("no hold buffer kinds in the hold_share output")
    return {"share": float(verdict.group(1)), "cell_area": int(verdict.group(2)), "cells": int(verdict.group(3)),
            "area": int(verdict.group(4)), "limit": float(verdict.group(5)), "kinds": kinds}


def ir_shift(text):
    power = re.search(r"^shift power ([\d.]+) mW at ([\d.]+) V, (\w+) corner$", text, re.M)
    if not power:
        raise CheckError("no shift power in the ir_shift output")
    rails = {}
    for net in ("VDD", "VSS"):
        found = re.search(rf"^{net}: worst drop ([\d.]+) mV, ([\d.]+)% of [\d.]+ V, at (\S+) \((-?\d+), (-?\d+)\)$",
                          text, re.M)
        if not found:
            raise CheckError(f"no {net} drop in the ir_shift output")
        rails[net] = (float(found.group(1)), float(found.group(2)), found.group(3), int(found.group(4)),
                      int(found.group(5)))
    return {"power_mw": float(power.group(1)), "corner": power.group(3), "rails": rails}


# ------------------------------------------------------------------
# Sign-off IR drop
# ------------------------------------------------------------------

def ir_log(path, net):
    require(path)
    with open(path, errors="replace") as handle:
        text = handle.read()
    report = re.search(r"^Net\s*: (\S+)\s*\n(?:.*\n)*?^Total power\s*: ([\d.eE+-]+) W\s*\n^Supply voltage\s*: ([\d.eE+-]+) V"
                       r"(?:.*\n)*?^Worstcase IR drop\s*: ([\d.eE+-]+) V", text, re.M)
    if not report or report.group(1) != net:
        raise CheckError(f"no IR report of {net} in {path}")
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise CheckError(f"{path} ends early")
    return float(report.group(2)), float(report.group(4))


def worst_point(path, net):
    # Worst pin against the ideal rail
    require(path)
    worst = None
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if not rows.fieldnames or not {"Instance", "X location", "Y location", "Voltage"} <= set(rows.fieldnames):
            raise CheckError(f"unexpected columns in {path}")
        for row in rows:
            try:
                drop = abs(float(row["Voltage"]) - (SUPPLY_V if net == "VDD" else 0.0))
                point = (drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                raise CheckError(f"unreadable row {row} in {path}")
            if worst is None or drop > worst[0]:
                worst = point
    if worst is None:
        raise CheckError(f"no voltages in {path}")
    return worst


def ir_func(signoff):
    report = os.path.join(signoff, "report.json")
    require(report)
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [key for key in ("power_mw", "pad_power_mw", "die_width_um", "die_height_um") if key not in figures]
    if missing:
        raise CheckError(f"no {', '.join(missing)} in {report}")
    grid_mw = figures["power_mw"] - figures["pad_power_mw"]

    rails = {}
    for net in ("VDD", "VSS"):
        watts, logged = ir_log(os.path.join(signoff, "ir", f"{net}.log"), net)
        if abs(1e3 * watts - grid_mw) > 0.01 * grid_mw:
            raise CheckError(f"the {net} solver took {1e3 * watts:.1f} mW, not the {grid_mw:.1f} mW of the core")
        drop, name, x, y = worst_point(os.path.join(signoff, "ir", f"{net}.voltage.csv"), net)
        if abs(drop - logged) > max(0.006 * logged, 1e-5):
            raise CheckError(f"the {net} voltages give {drop:.5f} V, the log {logged} V")
        rails[net] = (drop, name, x, y)
    return {"power_mw": figures["power_mw"], "pad_mw": figures["pad_power_mw"], "grid_mw": grid_mw,
            "die": (figures["die_width_um"], figures["die_height_um"]), "rails": rails}


# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

def hold_report(mode, timing, share, source):
    name = f"hold-{mode}.rst"
    rows = []
    for corner, facts in timing.items():
        slacks = facts["checked"].values()
        violated = [slack for slack in slacks if slack < 0]
        rows.append([corner, number(len(facts["checked"]), 0), len(violated), len(facts["unchecked"]),
                     f"{facts['worst']:+.4f}", f"{sum(violated):.4f}"])
    text = [banner(name, f"Hold report of the {mode} mode"), "", title(f"Hold: {mode} mode"), "",
            paragraph(f"This report is generated by scripts/mode_reports.py from {source}. "
                      "Hold is timed with the extracted parasitics of each corner and 5% on-chip variation."), "",
            section("1 Endpoints"), "",
            paragraph("The endpoints with a hold check are counted below from the sign-off timing facts (sta.tsv) "
                      "of each corner, with those that have a setup check but none for hold."), "",
            table(["Corner", "Checked", "Violated", "No hold check", "Worst (ns)", "TNS (ns)"], rows)]

    unchecked = set().union(*(facts["unchecked"] for facts in timing.values()))
    if unchecked:
        names = ", ".join(f"``{key}`` ({count})" for key, count in collapsed(unchecked))
        text += ["", paragraph(f"The endpoints without a hold check are {names}.")]

    rows = []
    for corner, facts in timing.items():
        rows += [[corner, f"{slack:+.4f}", f"``{start}``", f"``{end}``"] for slack, start, end in facts["paths"][:WORST_PATHS]]
    text += ["", section("2 Worst paths"), "",
             paragraph(f"The {COUNTS[WORST_PATHS]} worst hold paths of each corner are taken from its hold.rpt."), "",
             table(["Corner", "Slack (ns)", "Startpoint", "Endpoint pin"], rows)]

    rows = [[kind, cells, number(float(area), 1), f"{float(pct):.2f}", f"{float(planned):g}" if planned else "--"]
            for kind, cells, area, pct, planned in share["kinds"]]
    text += ["", section("3 Hold buffers"), "",
             paragraph(f"The {share['cells']:,} hold buffers take {share['area']:,} um2, {share['share']:.2f}% of the "
                       f"{share['cell_area']:,} um2 of standard cells, against a limit of under {share['limit']:g}% "
                       "(scripts/hold_share.py). They are split below by the kind of load they serve."), "",
             table(["Load", "Cells", "Area (um2)", "Share (%)", "Planned (%)"], rows)]
    return name, "\n".join(text) + "\n"


def location(name, x, y):
    return f"``{name}`` at ({x:,.0f}, {y:,.0f}) um"


def drop_table(rows, die):
    return [paragraph(f"The worst drop of each rail is listed below against the limit of {IR_LIMIT_PCT:g}% "
                      f"({10 * IR_LIMIT_PCT * SUPPLY_V:.0f} mV). The die measures {die[0]:,.0f} x {die[1]:,.0f} um "
                      "with its origin at the south-west corner."), "",
            table(["Rail"] + rows[0], rows[1:])]


def ir_func_report(facts, source):
    name = "ir-func.rst"
    power = FUNC_POWER_FACTOR * facts["grid_mw"]
    factor = f"x{FUNC_POWER_FACTOR:g}"
    rows = [["Workload (mV)", f"{factor} (mV)", f"{factor} (%)", f"Within {IR_LIMIT_PCT:g}%", "Worst point"]]
    for net, (drop, instance, x, y) in facts["rails"].items():
        scaled = FUNC_POWER_FACTOR * drop
        rows.append([net, f"{1e3 * drop:.2f}", f"{1e3 * scaled:.2f}", f"{100 * scaled / SUPPLY_V:.3f}",
                     "yes" if 100 * scaled / SUPPLY_V <= IR_LIMIT_PCT else "no", location(instance, x, y)])
    text = [banner(name, "Static IR drop of the functional case"), "", title("IR drop: func mode"), "",
            paragraph(f"This report is generated by scripts/mode_reports.py from {source}."), "",
            section("1 Power"), "",
            paragraph("The sign-off power run takes the workload test, in which every lane carries alternating "
                      f"bits and every slot is routed, and gives {facts['power_mw']:.2f} mW. The pads' "
                      f"{facts['pad_mw']:.2f} mW is left out of the core grid, which carries {facts['grid_mw']:.2f} mW. "
                      f"The functional case is judged at {FUNC_POWER_FACTOR:g} times the workload's power, "
                      f"{power:.2f} mW on the grid or {power / SUPPLY_V:.1f} mA at {SUPPLY_V:.2f} V. Static drop is "
                      "linear in current, so the drops that the sign-off solver found at the workload's power "
                      f"(ir/VDD.log, ir/VSS.log and their voltage files) are scaled by {FUNC_POWER_FACTOR:g}."), "",
            section("2 Drop"), ""] + drop_table(rows, facts["die"])
    return name, "\n".join(text) + "\n"


def ir_shift_report(facts, die, source):
    name = "ir-shift.rst"
    rows = [["Drop (mV)", "Drop (%)", f"Within {IR_LIMIT_PCT:g}%", "Worst point"]]
    rows += [[net, f"{drop:.2f}", f"{pct:.3f}", "yes" if pct <= IR_LIMIT_PCT else "no", location(instance, x, y)]
             for net, (drop, pct, instance, x, y) in facts["rails"].items()]
    text = [banner(name, "Static IR drop of the shift case"), "", title("IR drop: shift mode"), "",
            paragraph(f"This report is generated by scripts/mode_reports.py from {source}."), "",
            section("1 Power"), "",
            paragraph("In scan shift half of the flops toggle at the group rate, one test_clk edge in three. "
                      f"scripts/ir_shift.py sets these activities at the {facts['corner']} corner, which gives "
                      f"{facts['power_mw']:.1f} mW, or {facts['power_mw'] / SUPPLY_V:.1f} mA at {SUPPLY_V:.2f} V, "
                      "and solves the grid fed at the six VDD and six VSS pads."), "",
            section("2 Drop"), ""] + drop_table(rows, die)
    return name, "\n".join(text) + "\n"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def build(args):
    require(args.database)
    os.makedirs(args.work, exist_ok=True)
    variant = os.path.basename(os.path.dirname(os.path.abspath(args.database)))
    signoff = f"the sign-off run in {shown(args.signoff)}"
    database = f"the routed database of flow variant {variant}"

    # Every input is read before any report is written
    timing = {mode: hold_timing(args.signoff, mode) for mode in MODES}
    func_ir = ir_func(args.signoff)
    paths = worst_paths(args.signoff)
    share = hold_share(project_script("hold_share", args.database, args.work, args.timeout))
    shift_ir = ir_shift(project_script("ir_shift", args.database, args.work, args.timeout))

    reports = [hold_report(mode, timing[mode], share, f"{signoff} and scripts/hold_share.py on {database}")
               for mode in MODES]
    reports += [worst_paths_report(paths, signoff), ir_func_report(func_ir, signoff),
                ir_shift_report(shift_ir, func_ir["die"], f"scripts/ir_shift.py on {database}")]
    os.makedirs(args.out, exist_ok=True)
    for name, text in reports:
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
        print(f"wrote {os.path.join(args.out, name)}")
    return True, f"{len(reports)} reports in {args.out}"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Hold and IR reports of the func and shift modes.")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--database", required=True, help="routed database, 6_final.odb")
    parser.add_argument("--out", required=True, help="folder of the reports, runs/ for the final run")
    parser.add_argument("--work", default="build/mode_reports")
    parser.add_argument("--timeout", type=int, default=3600)
    main("mode_reports", lambda: build(parser.parse_args()))
