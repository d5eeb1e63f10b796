#!/usr/bin/env python3
# ------------------------------------------------------------------
# wide_space.py      TopMetal2 space beside wide lines (rule TM2.bR)
# ------------------------------------------------------------------
#
# The kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line
# wider than 5.0 um where the parallel run is longer than 50.0 um. The
# kit's KLayout deck codes it as a two-layer separation check of the
# metal against its own wide part, and KLayout's separation check shields
# by default: the wide part's edge that lies on the metal's own edge hides
# the facing line, so two 10 um lines 2 um apart over 3,000 um give no
# marker. This check takes the rule's layers and values from the kit and
# runs the same separation with shielding off.
#
# Usage: wide_space.py --gds GDS [--top CELL] [--work DIR]
#        wide_space.py --bad-example GDS   writes two 10 um lines 2 um apart,
#                                          as release 2.1's core ring has them

import argparse
import json
import os
import re

import klayout.db as kdb

from checklib import RESULTS, CheckError, main, require

DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
LAYERS = os.path.join(DRC, "rule_decks/layers_def.drc")
VALUES = os.path.join(DRC, "rule_decks/sg13g2_tech_default.json")
RULE = "TM2.bR"


def deck_layer(name):
    # GDS layer and datatype of a drawing layer, as the kit's deck reads it
    require(LAYERS)
    with open(LAYERS) as handle:
        match = re.search(rf"^{name}\s*=\s*get_polygons\((\d+),\s*(\d+)\)", handle.read(), re.M)
    if not match:
        raise CheckError(f"no layer {name} in {LAYERS}")
    return int(match[1]), int(match[2])


def rule_values():
    # Space, width and parallel run of the rule, in um
    require(VALUES)
    with open(VALUES) as handle:
        data = json.load(handle)
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
                    found[key] = float(value)
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(data)
    missing = [key for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") if key not in found]
    if missing:
        raise CheckError(f"no value {', '.join(missing)} in {VALUES}")
    return found["TM2_bR"], found["TM2_bR_w"], found["TM2_bR_cr"]


def bad_example(path):
    # Release 2.1's core ring: 10 um lines 2 um apart along the core
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("phenakite")
    layer = layout.layer(*deck_layer("topmetal2_drw"))
    top.shapes(layer).insert(kdb.DBox(324.86, 325.04, 3700.42, 335.04))
    top.shapes(layer).insert(kdb.DBox(324.86, 337.04, 3700.42, 347.04))
    layout.write(path)


def check(args):
    require(args.gds)
    space, width, run = rule_values()
    metal = deck_layer("topmetal2_drw")
    inductor = deck_layer("ind_drw")

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(args.top) if args.top else (layout.top_cells()[0] if len(tops) == 1 else None)
    if top is None:
        raise CheckError(f"no top cell {args.top or ''} in {args.gds} (top cells: {', '.join(tops) or 'none'})")
    dbu = layout.dbu

    def region(number):
        index = layout.find_layer(*number)
        if index is None:
            return kdb.Region()
        return kdb.Region(top.begin_shapes_rec(index))

    tm2 = region(metal)
    count = tm2.count()
    if count == 0:
        raise CheckError(f"no TopMetal2 shape {metal[0]}/{metal[1]} in {top.name}")
    half = round(width / 2 / dbu)
    wide = (tm2 - region(inductor)).sized(-half).sized(half)
    pairs = tm2.separation_check(wide, round(space / dbu), False, kdb.Region.Euclidian, None,
                                 round(run / dbu) + 1, None, False)

    markers = []
    for pair in pairs.each():
        box = pair.bbox()
        markers.append((box.center().x * dbu, box.center().y * dbu, box.width() * dbu, box.height() * dbu))
    # One marker for each gap: both facing edges give an edge pair
    places = sorted({(round(x, 2), round(y, 2)) for x, y, _, _ in markers})
    if args.work:
        os.makedirs(args.work, exist_ok=True)
        with open(os.path.join(args.work, "wide_space.txt"), "w") as handle:
            for x, y, w, h in markers:
                handle.write(f"{RULE} {x:.3f} {y:.3f} {w:.3f} {h:.3f}\n")
    for x, y in places:
        print(f"{RULE} at ({x:.2f}, {y:.2f}) in {top.name}")
    figure = (f"{len(places)} place{'' if len(places) == 1 else 's'} under {space:g} um beside TopMetal2 wider than {width:g} um over runs "
              f"longer than {run:g} um, unshielded, among {count} TopMetal2 shapes of {top.name} "
              f"({len(wide)} wide)")
    return not places, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="The kit's rule TM2.bR with shielding off.")
    parser.add_argument("--gds", default=os.path.join(RESULTS, "6_final.gds"))
    parser.add_argument("--top", default="phenakite")
    parser.add_argument("--work", default="build/checks/wide_space")
    parser.add_argument("--bad-example", metavar="GDS")
    arguments = parser.parse_args()
    if arguments.bad_example:
        bad_example(arguments.bad_example)
    else:
        main("wide_space", lambda: check(arguments))
