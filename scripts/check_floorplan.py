#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py      Floorplan and scan targets on the placed design
# ------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import sys

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION_PCT = (50.0, 52.5)
ASPECT_RATIO = 3.0
ASPECT_TOLERANCE = 0.15
DIE_MARGIN_UM = 350.0
DIE_UM = (4025.28, 1810.62)
DIE_MARGIN_TOLERANCE = 15.0
SUPPLY_AFTER = (3, 11, 19)
MACRO_GAP_UM = 15.0
COLUMN_CHANNEL_UM = 77.0
SNAP_TOLERANCE_UM = 4.0
BAND_RATIO = {"receive": 290.0, "central": 90.0, "transmit": 120.0}
CHAIN_SPREAD = 0.05
GROUP_SHARE_TOLERANCE = 0.01

# A capture register that the RTL clocks from its macro's group gate stays
# in that group's chain wherever it is placed (design review X1), so a
# chain may reach past its group's boundary by up to a capture register's
# distance from its macro's pins.
CAPTURE_REACH_UM = 40.0
FIRST_STAGES = ("*.u_sync.meta_q*", "*shift_phase_q*")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_SIGNAL_LAYER = "Metal5"
TOP_SUPPLY_LAYER = "TopMetal2"

# Pin edge that each tier's macros must face
TIERS = {
    ("conn_memory", "lower"): ("LOWER_CONN_MEMORY_ORIENT", "south"),
    ("frame_store", "lower"): ("LOWER_FRAME_STORE_ORIENT", "north"),
    ("frame_store", "upper"): ("UPPER_FRAME_STORE_ORIENT", "south"),
    ("conn_memory", "upper"): ("UPPER_CONN_MEMORY_ORIENT", "north"),
}

FLIP_Y = {"R0": False, "MY": False, "MX": True, "R180": True}


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_settings(path):
    settings = {}
    pattern = re.compile(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    for line in text.splitlines():
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def resolve(value, settings, depth=0):
    if depth > 10:
        raise ValueError(f"unresolved setting {value}")

    def substitute(match):
        name = match.group(1)
        if name in settings:
            return resolve(settings[name], settings, depth + 1)
        if name in os.environ:
            return os.environ[name]
        raise ValueError(f"setting {name} is not defined")

    return re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)", substitute, value)


def setting(settings, name):
    if name not in settings:
        raise KeyError(f"{name} missing from the settings")
    return resolve(settings[name], settings)


def lef_pin_edge(lef_path, master):
    # Edge of the macro that holds its signal pins, from the LEF
    with open(lef_path) as handle:
        text = handle.read()
    size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), text, re.S)
    width, height = float(size.group(1)), float(size.group(2))
    xs, ys = [], []
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            x0, y0, x1, y1 = map(float, rect)
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    dx = (sum(xs) / len(xs) - width / 2) / width
    dy = (sum(ys) / len(ys) - height / 2) / height
    if abs(dy) >= abs(dx):
        return "south" if dy < 0 else "north"
    return "west" if dx < 0 else "east"


def facing(edge, orient):
    if edge not in ("south", "north") or orient not in FLIP_Y:
        return f"{edge} turned {orient}"
    if FLIP_Y[orient]:
        return "north" if edge == "south" else "south"
    return edge


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_size(checker, settings, floorplan, placed):
    # Counted at global placement, after the tie sharing and with the spares
    # in, without the buffers that the timing-driven placement keeps, as the
    # floorplan's count had none
    utilization = placed["start_utilization_pct"]
    x0, y0, x1, y1 = placed["core"]
    core = (x1 - x0) * (y1 - y0)
    spares = 100 * placed["spare_area_um2"] / core
    buffers = 100 * placed["repair_buffer_area_um2"] / core
    low, high = UTILIZATION_PCT
    checker.check("utilization", low <= utilization <= high,
                  f"{utilization:.2f}% of the core at global placement, limit {low:g} to {high:g}% "
                  f"(floorplan count {floorplan['utilization_pct']:.2f}%, spares {spares:.2f} points "
                  f"in {sum(placed['spare_cells'].values())} cells, placement buffers {buffers:.2f} points "
                  f"more, {placed['utilization_pct']:.2f}% with them)")
    outline = (float(setting(settings, "DIE_WIDTH")), float(setting(settings, "DIE_HEIGHT")))
    checker.check("outline setting", outline == DIE_UM,
                  f"DIE_WIDTH x DIE_HEIGHT = {outline[0]:g} x {outline[1]:g} um, frozen {DIE_UM[0]:g} x {DIE_UM[1]:g}")
    x0, y0, x1, y1 = floorplan["core"]
    aspect = (x1 - x0) / (y1 - y0)
    checker.check("core aspect", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                  f"{x1 - x0:.1f} x {y1 - y0:.1f} um, {aspect:.3f}:1")
    dx0, dy0, dx1, dy1 = floorplan["die"]
    checker.check("outline", abs(dx1 - dx0 - DIE_UM[0]) < 0.01 and abs(dy1 - dy0 - DIE_UM[1]) < 0.01,
                  f"die {dx1 - dx0:.2f} x {dy1 - dy0:.2f} um")
    margins = [x0 - dx0, y0 - dy0, dx1 - x1, dy1 - y1]
    checker.check("die margin", all(abs(m - DIE_MARGIN_UM) <= DIE_MARGIN_TOLERANCE for m in margins),
                  f"core to die edge {', '.join(f'{m:.1f}' for m in margins)} um")


def pad_kind(pad):
    master = pad["master"]
    for suffix, kind in (("IOPadIOVdd", "IOVDD"), ("IOPadIOVss", "IOVSS"), ("IOPadVdd", "VDD"), ("IOPadVss", "VSS")):
        if master.endswith(suffix):
            return kind
    return pad["port"]


def expected_long_edge(bus):
    order = []
    for index in range(24):
        order.append(f"{bus}[{index}]")
        if index in SUPPLY_AFTER:
            order += ["VDD", "VSS"]
    return order


def check_pads(checker, floorplan):
    pads = floorplan["pads"]
    checker.check("pad count", len(pads) == 74, f"{len(pads)} pads")
    sides = {}
    for pad in pads:
        sides.setdefault(pad["side"], []).append(pad)
    for side, bus, master in (("south", "rx_data", "sg13g2_IOPadIn"), ("north", "tx_data", "sg13g2_IOPadOut16mA")):
        row = sorted(sides.get(side, []), key=lambda pad: pad["box"][0])
        order = [pad_kind(pad) for pad in row]
        expected = expected_long_edge(bus)
        checker.check(f"{side} pad order", order == expected,
                      "west to east as planned" if order == expected else f"found {order}")
        wrong = [pad["name"] for pad in row if pad_kind(pad).startswith(bus) and pad["master"] != master]
        checker.check(f"{side} pad cells", not wrong, f"{bus} on {master}" if not wrong else f"wrong cells {wrong}")
    for side, ports in (("west", {"core_clk", "test_clk", "rst_n"}), ("east", {"test_mode[0]", "test_mode[1]", "scan_en"})):
        kinds = sorted(pad_kind(pad) for pad in sides.get(side, []))
        expected = sorted(list(ports) + ["IOVDD", "IOVDD", "IOVSS", "IOVSS"])
        checker.check(f"{side} pads", kinds == expected, f"found {kinds}")
    checker.check("pads inside the core", "core" not in sides, f"{len(sides.get('core', []))} pads off the ring")

    # A supply pad never abuts another pad; an I/O filler sits between
    abutting = []
    for side, row in sides.items():
        horizontal = side in ("south", "north")
        row = sorted(row, key=lambda pad: pad["box"][0 if horizontal else 1])
        for left, right in zip(row, row[1:]):
            gap = right["box"][0 if horizontal else 1] - left["box"][2 if horizontal else 3]
            supply = {pad_kind(left), pad_kind(right)} & {"VDD", "VSS", "IOVDD", "IOVSS"}
            if supply and gap < 1.0:
                abutting.append(f"{left['name']}|{right['name']}")
    checker.check("supply pad spacing", not abutting and floorplan["io_fillers"] > 0,
                  f"{floorplan['io_fillers']} I/O fillers" if not abutting else f"abutting {abutting}")
    checker.check("corners and bond pads", floorplan["corners"] == 4 and floorplan["bondpads"] == 74,
                  f"{floorplan['corners']} corners, {floorplan['bondpads']} bond pads")


def check_macros(checker, settings, floorplan):
    macros = floorplan["macros"]
    checker.check("macro count", len(macros) == 12, f"{len(macros)} macros")
    edges = {}
    for kind, key in (("frame_store", "FRAME_STORE_MASTER"), ("conn_memory", "CONN_MEMORY_MASTER")):
        master = setting(settings, key)
        lef = os.path.join(setting(settings, "SRAM_DIR"), "lef", master + ".lef")
        edges[kind] = lef_pin_edge(lef, master)
        print(f"INFO {master} has its signal pins on the {edges[kind]} edge")

    # Orientation settings against the pin edge that each tier must face
    for (kind, tier), (key, target) in TIERS.items():
        orient = setting(settings, key)
        result = facing(edges[kind], orient)
        checker.check(f"{key}", result == target, f"{orient} puts the pins {result}, target {target}")

    by_group = {}
    for macro in macros:
        by_group[(macro["kind"], macro["group"])] = macro
    x0, y0, x1, y1 = floorplan["core"]
    columns = []
    for column in range(3):
        lower, upper = 2 * column, 2 * column + 1
        stack = [by_group.get(("conn_memory", lower)), by_group.get(("frame_store", lower)),
                 by_group.get(("frame_store", upper)), by_group.get(("conn_memory", upper))]
        if None in stack:
            checker.check(f"column {column}", False, "macro missing")
            continue
        for macro, tier in zip(stack, ("lower", "lower", "upper", "upper")):
            key, target = TIERS[(macro["kind"], tier)]
            checker.check(f"{macro['name']} orientation",
                          macro["orient"] == setting(settings, key) and macro["pin_side"] == target,
                          f"{macro['orient']}, pins {macro['pin_side']}, target {target}")
        bottoms = [macro["box"][1] for macro in stack]
        tops = [macro["box"][3] for macro in stack]
        ordered = all(tops[i] <= bottoms[i + 1] for i in range(3))
        gaps = (bottoms[1] - tops[0], bottoms[3] - tops[2])
        checker.check(f"column {column} tiers", ordered and all(abs(g - MACRO_GAP_UM) <= SNAP_TOLERANCE_UM for g in gaps),
                      f"south to north, gaps {gaps[0]:.1f} and {gaps[1]:.1f} um")
        bands = {"receive": bottoms[0] - y0, "central": bottoms[2] - tops[1], "transmit": y1 - tops[3]}
        scale = sum(bands.values()) / sum(BAND_RATIO.values())
        off = {name: bands[name] - BAND_RATIO[name] * scale for name in bands}
        checker.check(f"column {column} bands", all(abs(value) <= SNAP_TOLERANCE_UM for value in off.values()),
                      ", ".join(f"{name} {bands[name]:.1f} um" for name in bands) + f" (scale {scale:.3f})")
        left = min(macro["box"][0] for macro in stack)
        right = max(macro["box"][2] for macro in stack)
        columns.append((left, right))
    if len(columns) == 3:
        channels = [columns[i + 1][0] - columns[i][1] for i in range(2)]
        ends = (columns[0][0] - x0, x1 - columns[2][1])
        checker.check("column channels", all(abs(c - COLUMN_CHANNEL_UM) <= 2.0 for c in channels),
                      f"{channels[0]:.1f} and {channels[1]:.1f} um")
        checker.check("columns centred", abs(ends[0] - ends[1]) <= 2.0,
                      f"{ends[0]:.1f} um west, {ends[1]:.1f} um east")

    # Keep-outs: halo and a hard blockage covering it
    keepout = float(setting(settings, "MACRO_KEEPOUT"))
    missing = []
    for macro in macros:
        halo = macro["halo"]
        mx0, my0, mx1, my1 = macro["box"]
        want = (max(mx0 - keepout, x0), max(my0 - keepout, y0), min(mx1 + keepout, x1), min(my1 + keepout, y1))
        covered = any(not blockage["soft"] and blockage["box"][0] <= want[0] + 0.01 and blockage["box"][1] <= want[1] + 0.01
                      and blockage["box"][2] >= want[2] - 0.01 and blockage["box"][3] >= want[3] - 0.01
                      for blockage in floorplan["blockages"])
        if halo is None or min(halo) < keepout or not covered:
            missing.append(macro["name"])
    checker.check("keep-outs", keepout > 0 and not missing,
                  f"{keepout:g} um halo and blockage on every macro" if not missing else f"missing on {missing}")


def check_layers(checker, settings, floorplan):
    low = setting(settings, "MIN_ROUTING_LAYER")
    high = setting(settings, "MAX_ROUTING_LAYER")
    checker.check("signal layers", low in SIGNAL_LAYERS and high == TOP_SIGNAL_LAYER and
                  SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high), f"{low} to {high}")
    supply = setting(settings, "TOP_SUPPLY_LAYER")
    checker.check("supply layer", supply == TOP_SUPPLY_LAYER and floorplan["supply_top_layer"] == TOP_SUPPLY_LAYER,
                  f"setting {supply}, grid tops out on {floorplan['supply_top_layer']}")


def check_chains(checker, settings, placed, chain_map):
    traced = {chain["chain"]: chain for chain in placed["chains"]}
    mapped = {chain["chain"]: chain for chain in chain_map["chains"]}
    checker.check("chain count", sorted(traced) == list(range(6)) and sorted(mapped) == list(range(6)),
                  f"{len(traced)} chains in the database, {len(mapped)} in the map")
    lengths = []
    for c in range(6):
        if c not in traced or c not in mapped:
            continue
        group = c // 2
        db, cm = traced[c], mapped[c]
        ports = (f"rx_data[{4 * c}]", f"tx_data[{4 * c}]")
        checker.check(f"chain {c} pads", (db["scan_in"], db["scan_out"]) == ports == (cm["scan_in"], cm["scan_out"]),
                      f"{db['scan_in']} to {db['scan_out']} in the database, {cm['scan_in']} to {cm['scan_out']} in the map")
        checker.check(f"chain {c} group", cm["group"] == group and db["clock_groups"] == {str(group): db["length"]},
                      f"map group {cm['group']}, clock gates {db['clock_groups']}")
        checker.check(f"chain {c} map", cm["length"] == db["length"] == len(cm["flops"]) and cm["flops"] == db["flops"],
                      f"{cm['length']} flops in the map, {db['length']} traced")
        first_stages = [name for name in db["flops"] if any(fnmatch.fnmatchcase(name, p) for p in FIRST_STAGES)]
        checker.check(f"chain {c} first stages", not first_stages,
                      "no synchronizer first stage" if not first_stages else f"holds {first_stages[:3]}")
        lengths.append(cm["length"])
    if lengths:
        spread = max(lengths) / min(lengths) - 1 if min(lengths) else 1
        checker.check("chain balance", spread <= CHAIN_SPREAD,
                      f"lengths {lengths}, longest {100 * spread:.2f}% over shortest")
        checker.check("chains cover the scan flops", sum(lengths) == placed["scan_flops"],
                      f"{sum(lengths)} in chains, {placed['scan_flops']} scan flops")
        share = [lengths[2 * g] + lengths[2 * g + 1] for g in range(3)] if len(lengths) == 6 else []
        total = sum(share)
        checker.check("group shares", share and all(abs(s - total / 3) <= GROUP_SHARE_TOLERANCE * total for s in share),
                      f"{share} flops in groups 0 to 2")
    bounds = chain_map["group_bounds_um"]
    outside = []
    reach = 0.0
    for c, db in traced.items():
        group = c // 2
        low = bounds[group - 1] if group > 0 else float("-inf")
        high = bounds[group] if group < 2 else float("inf")
        past = max(low - db["x_range"][0], db["x_range"][1] - high, 0.0)
        reach = max(reach, past)
        if past > CAPTURE_REACH_UM:
            outside.append(c)
    checker.check("groups from the west", bounds == sorted(bounds) and not outside,
                  f"boundaries at {bounds} um, chains at most {reach:.1f} um past them (limit {CAPTURE_REACH_UM:g})"
                  if not outside else f"chains {outside} cross a boundary by more than {CAPTURE_REACH_UM:g} um")
    excluded = setting(settings, "SCAN_EXCLUDE").split()
    checker.check("scan exclusions", sorted(excluded) == sorted(FIRST_STAGES), f"SCAN_EXCLUDE = {excluded}")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan and scan targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(args.config)
        with open(args.floorplan) as handle:
            floorplan = json.load(handle)
        with open(args.placed) as handle:
            placed = json.load(handle)
        with open(args.chains) as handle:
            chain_map = json.load(handle)
        for stage, facts in (("floorplan", floorplan), ("place", placed)):
            checker.check(f"{stage} database checks", not facts["findings"],
                          f"{len(facts['findings'])} findings" + "".join(f"\n  {f}" for f in facts["findings"][:5]))
        check_size(checker, settings, floorplan, placed)
        check_pads(checker, floorplan)
        check_macros(checker, settings, floorplan)
        check_layers(checker, settings, floorplan)
        check_chains(checker, settings, placed, chain_map)
    except (OSError, KeyError, ValueError, TypeError, IndexError, AttributeError, ZeroDivisionError) as error:
        checker.check("inputs", False, f"cannot run: {type(error).__name__} {error}")

    print(f"check_floorplan: {'FAIL' if checker.failures else 'PASS'} ({checker.failures} failed)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
