#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_check.py      Hand-off views read back by their tools
# ------------------------------------------------------------------

import argparse
import os
import re

from checklib import CheckError, main, openroad, run, tcl_list

TOP = "phenakite"

# seal_fill.py draws its fill in the top cell on datatype 22
FILL_LAYERS = (1, 5, 8, 10, 30, 50, 67, 126, 134)
FILL_DATATYPE = 22


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def session(script, args, stem):
    # The tool's first error names the fault better than its last line
    try:
        return openroad(script, args.work, stem, args.timeout)
    except CheckError as error:
        log = os.path.join(args.work, stem + ".log")
        text = open(log, errors="replace").read() if os.path.isfile(log) else ""
        errors = re.findall(r"^\[ERROR .*$", text, re.M)
        raise CheckError(f"OpenROAD: {errors[0][:200]}" if errors else str(error))


def read_gds(path, args):
    try:
        import klayout.db as klayout
    except ImportError:
        raise CheckError("the KLayout Python module is not installed")
    layout = klayout.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"KLayout cannot read it ({str(error).splitlines()[0][:160]})")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise CheckError(f"top cells {tops}, not {TOP} alone")
    top = layout.top_cell()
    children = {layout.cell(index).name for index in top.each_child_cell()}
    if "sealring" not in children:
        raise CheckError("no seal ring under the top cell")
    fill = 0
    for layer in FILL_LAYERS:
        index = layout.find_layer(layer, FILL_DATATYPE)
        if index is not None:
            fill += top.shapes(index).size()
    if not fill:
        raise CheckError("no fill shapes in the top cell")
    box = top.dbbox()
    return f"KLayout: {box.width():.2f} x {box.height():.2f} um, {len(children)} cells, seal ring, {fill} fill shapes"


def read_lef(path, args):
    text = session(f"""
read_lef {{{args.lefs[0]}}}
read_lef {{{path}}}
set master [[ord::get_db] findMaster {TOP}]
if {{$master eq "NULL"}} {{
  error "no macro {TOP}"
}}
puts "MACRO [$master getWidth] [$master getHeight] [llength [$master getMTerms]]"
""", args, "lef")
    found = re.search(r"^MACRO (\d+) (\d+) (\d+)$", text, re.M)
    if not found:
        raise CheckError(f"no macro {TOP} reported, see {args.work}/lef.log")
    width, height, pins = (int(value) for value in found.groups())
    args.lef_pins = pins
    return f"OpenROAD read_lef: macro {TOP} {width / 1000:.2f} x {height / 1000:.2f} um, {pins} pins"


def read_liberty(path, args):
    stem = os.path.basename(path)[:-4]
    text = session(f"""
read_liberty {{{path}}}
set cells [get_lib_cells -quiet */{TOP}]
if {{[llength $cells] != 1}} {{
  error "found [llength $cells] cells named {TOP}"
}}
set arcs 0
foreach arc_set [[lindex $cells 0] timing_arc_sets] {{
  incr arcs [llength [$arc_set timing_arcs]]
}}
set pins 0
foreach pin [get_lib_pins -quiet */{TOP}/*] {{
  if {{![$pin is_bus]}} {{
    incr pins
  }}
}}
puts "CELL $pins $arcs"
""", args, stem)
    found = re.search(r"^CELL (\d+) (\d+)$", text, re.M)
    if not found:
        raise CheckError(f"no cell {TOP} reported, see {args.work}/{stem}.log")
    pins, arcs = int(found.group(1)), int(found.group(2))
    if not arcs:
        raise CheckError(f"cell {TOP} has no timing arcs")
    if getattr(args, "lef_pins", pins) != pins:
        raise CheckError(f"{pins} pins against the abstract's {args.lef_pins}")
    return f"OpenROAD read_liberty: cell {TOP}, {pins} pins, {arcs} timing arcs"


def lint_netlist(path, args):
    log = os.path.join(args.work, "netlist_lint.log")
    try:
        run(["verilator", "--lint-only", "-Wno-fatal", "--top-module", TOP, *args.models, path], log, args.timeout)
    except CheckError as error:
        if "ended with status" not in str(error):
            raise
    with open(log, errors="replace") as handle:
        text = handle.read()

    # The kit's pad models declare their pad pin inout, so Verilator counts
    # each chip input that reaches a pad as assigned. Only that error is
    # let through, and only on an input port.
    with open(path) as handle:
        inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", handle.read(), re.M))
    pads = 0
    for line in text.splitlines():
        if not line.startswith("%Error") or re.match(r"%Error: Exiting due to \d+ error", line):
            continue
        assigned = re.match(r"%Error-ASSIGNIN: .*Assigning to input/const variable: '(\w+)'", line)
        if not assigned or assigned.group(1) not in inputs:
            raise CheckError(f"Verilator: {line[:160]}")
        pads += 1
    if "Exiting due to" in text and not pads:
        raise CheckError(f"Verilator stopped, see {log}")
    warnings = len(re.findall(r"^%Warning", text, re.M))
    return f"Verilator lint against the kit's cell, pad and SRAM models, {warnings} warnings, {pads} inputs on inout pads"


def lef_pins(lefs):
    # A pin without a direction (the bond pad's) is taken as inout
    pins = {}
    for lef in lefs:
        master = pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    pins.setdefault(master, {})
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                    pins[master][pin] = "inout"
                elif words[:1] == ["DIRECTION"] and master and pin:
                    pins[master][pin] = words[1].rstrip(";").lower()
                elif words[:1] == ["END"] and words[1:2] == [master]:
                    master = pin = None
    return pins


def lef_stubs(lefs, path):
    # Every LEF pin, supplies included, is a port of an empty module. The
    # SRAMs' supply pins (VDD!) need escaped names.
    with open(path, "w") as handle:
        for master, pins in sorted(lef_pins(lefs).items()):
            ports = {}
            for pin, direction in pins.items():
                bit = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", pin)
                name = bit.group(1) if bit else pin if re.fullmatch(r"[A-Za-z_]\w*", pin) else f"\\{pin} "
                ports.setdefault(name, [direction, []])[1].extend([int(bit.group(2))] if bit else [])
            handle.write(f"(* blackbox *)\nmodule {master} ({', '.join(ports)});\n")
            for name, (direction, indices) in ports.items():
                width = f"[{max(indices)}:{min(indices)}] " if indices else ""
                handle.write(f"  {direction} {width}{name};\n")
            handle.write("endmodule\n")


def read_supply_netlist(path, args):
    stubs = os.path.join(args.work, "lef_cells.v")
    lef_stubs(args.lefs, stubs)
    log = os.path.join(args.work, "supply_netlist.log")
    try:
        text = run(["yosys", "-p", f"read_verilog -lib {stubs}; read_verilog {path}; hierarchy -check -top {TOP}; stat"],
                   log, args.timeout)
    except CheckError as error:
        with open(log, errors="replace") as handle:
            errors = re.findall(r"^ERROR: .*$", handle.read(), re.M)
        raise CheckError(f"Yosys: {errors[0][:160]}" if errors else str(error))
    cells = re.search(r"^\s+(\d+)\s+cells$|^\s+Number of cells:\s+(\d+)$", text, re.M)
    if not cells:
        raise CheckError(f"no cell count, see {log}")
    with open(path) as handle:
        supplies = len(re.findall(r"\.(?:VDD|VSS|vdd|vss|iovdd|iovss)\(", handle.read()))
    if not supplies:
        raise CheckError("no supply pin is connected")
    count = int(cells.group(1) or cells.group(2))
    return f"Yosys read_verilog and hierarchy -check against the LEF pins: {count} cells, {supplies} supply connections"


def link(netlist):
    # Netlist linked against the kit's LEF and the typical Liberty
    return "\n".join(["foreach lef {%s} { read_lef $lef }", "foreach lib {%s} { read_liberty $lib }",
                      f"read_verilog {{{netlist}}}", f"link_design {TOP}"])


def read_parasitics(paths, args):
    # All corners on one linked netlist, one read each
    script = link(os.path.join(args.views, f"{TOP}.v")) % (tcl_list(args.lefs), tcl_list(args.libs))
    for path in paths:
        script += f"\nputs \"SPEF {os.path.basename(path)}\"\nread_spef {{{path}}}\nreport_parasitic_annotation\n"
    script += "puts \"SPEF DONE\"\n"
    try:
        text = session(script, args, "parasitics")
    except CheckError as error:
        with open(os.path.join(args.work, "parasitics.log"), errors="replace") as handle:
            started = re.findall(r"^SPEF (\S+)$", handle.read(), re.M)
        return {started[-1] if started else os.path.basename(paths[0]): str(error)}
    figures = {}
    for name, section in re.findall(r"^SPEF (\S+)\n(.*?)(?=^SPEF )", text, re.M | re.S):
        unannotated = re.search(r"^Found (\d+) unannotated drivers", section, re.M)
        warnings = re.findall(r"^\[WARNING (?:STA|ORD)-\d+\].*$", section, re.M)
        if warnings:
            figures[name] = f"read_spef warned: {warnings[0][:160]}"
        elif not unannotated:
            figures[name] = "no annotation report"
        else:
            figures[name] = int(unannotated.group(1))
    missing = [os.path.basename(path) for path in paths if os.path.basename(path) not in figures]
    if missing:
        raise CheckError(f"no annotation report for {', '.join(missing)}")
    return figures


def read_constraints(path, args):
    stem = os.path.basename(path)[:-4]
    text = session(link(os.path.join(args.views, f"{TOP}.v")) % (tcl_list(args.lefs), tcl_list(args.libs)) + f"""
puts "SDC START"
read_sdc {{{path}}}
puts "SDC END [llength [all_clocks]]"
""", args, stem)
    section = re.search(r"^SDC START$(.*)^SDC END (\d+)$", text, re.M | re.S)
    if not section:
        raise CheckError(f"read_sdc did not finish, see {args.work}/{stem}.log")
    warnings = re.findall(r"^\[WARNING.*$", section.group(1), re.M)
    if warnings:
        raise CheckError(f"read_sdc warned: {warnings[0][:160]}")
    clocks = int(section.group(2))
    if not clocks:
        raise CheckError("no clock defined")
    return f"OpenROAD read_sdc on the netlist: {clocks} clock{'s' if clocks > 1 else ''}, no warning"


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def check(args):
    os.makedirs(args.work, exist_ok=True)
    for path in args.lefs + args.libs + args.models:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")

    views = [(f"{TOP}.gds", read_gds), (f"{TOP}.lef", read_lef), (f"{TOP}.v", lint_netlist),
             (f"{TOP}.pg.v", read_supply_netlist)]
    views += [(f"{TOP}_{corner}.lib", read_liberty) for corner in args.corners]
    views += [(f"{TOP}_{mode}.sdc", read_constraints) for mode in args.modes]
    spefs = [f"{TOP}_{corner}.spef" for corner in args.corners]

    failures = []
    read = 0
    for name, reader in views:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            failures.append(f"{name} missing")
            continue
        if name.endswith(".sdc") and not os.path.isfile(os.path.join(args.views, f"{TOP}.v")):
            failures.append(f"{name} not read, no netlist")
            continue
        try:
            print(f"{name}: {reader(path, args)}")
            read += 1
        except CheckError as error:
            failures.append(f"{name} {error}")

    # Parasitics on the netlist without supplies
    present = [os.path.join(args.views, name) for name in spefs if os.path.isfile(os.path.join(args.views, name))]
    failures += [f"{name} missing" for name in spefs if not os.path.isfile(os.path.join(args.views, name))]
    if present and not os.path.isfile(os.path.join(args.views, f"{TOP}.v")):
        failures += [f"{os.path.basename(path)} not read, no netlist" for path in present]
    elif present:
        for name, figure in read_parasitics(present, args).items():
            if isinstance(figure, int):
                print(f"{name}: OpenROAD read_spef on the netlist, {figure} drivers unannotated")
                read += 1
            else:
                failures.append(f"{name} {figure}")

    total = len(views) + len(spefs)
    if failures:
        return False, f"{len(failures)} of {total} views unread: " + "; ".join(failures)
    return True, f"{read} of {total} views read back"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Reads each hand-off view with a tool that uses it.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty to link the netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--timeout", type=int, default=900)
    main("views", lambda: check(parser.parse_args()))
