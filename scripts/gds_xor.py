#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_xor.py      Shape differences of two GDS files by layer
# ------------------------------------------------------------------

import argparse
import os
import re
import textwrap
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as kdb

from checklib import CheckError, main, require

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def layer_names(path):
    # Kit's layer name of each GDS layer number
    require(path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot read {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").split(".")[0]
        if source and name:
            names.setdefault(int(source.group(1)), name)
    if not names:
        raise CheckError(f"no layers in {path}")
    return names


def shape_key(shape):
    return shape.text if shape.is_text() else shape.polygon


def placements(array):
    return list(array.each_cplx_trans() if array.is_complex() else array.each_trans())


def transformed(shapes, transformations):
    moved = Counter()
    for transformation in transformations:
        for shape, count in shapes.items():
            moved[shape.transformed(transformation)] += count
    return moved


class GdsFile:
    def __init__(self, path):
        require(path)
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {error}")
        if not self.layout.top_cells():
            raise CheckError(f"{path} holds no cell")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.flat_shapes = {}
        self.flat_counts = {}

    def own(self, cell, layer):
        if layer not in self.layers:
            return Counter()
        return Counter(shape_key(shape) for shape in self.layout.cell(cell).shapes(self.layers[layer]).each())

    def flat(self, cell, layer):
        if (cell, layer) not in self.flat_shapes:
            shapes = Counter()
            if layer in self.layers:
                iterator = self.layout.begin_shapes(cell, self.layers[layer])
                while not iterator.at_end():
                    shapes[shape_key(iterator.shape()).transformed(iterator.trans())] += 1
                    iterator.next()
            self.flat_shapes[(cell, layer)] = shapes
        return self.flat_shapes[(cell, layer)]

    def instances(self, cell):
        groups = defaultdict(list)
        for instance in self.layout.cell(cell).each_inst():
            array = instance.cell_inst
            transformation = array.cplx_trans if array.is_complex() else array.trans
            groups[(self.names[array.cell_index], transformation, array.a, array.b, array.na, array.nb)].append(array)
        return groups

    def count(self, cell):
        if cell not in self.flat_counts:
            counts = Counter({layer: self.layout.cell(cell).shapes(index).size() for layer, index in self.layers.items()})
            children = Counter()
            for instance in self.layout.cell(cell).each_inst():
                children[instance.cell_index] += instance.cell_inst.size()
            for child, times in children.items():
                for layer, number in self.count(child).items():
                    counts[layer] += number * times
            self.flat_counts[cell] = counts
        return self.flat_counts[cell]

    def tops(self):
        return {cell.name: cell.cell_index() for cell in self.layout.top_cells()}


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

# Instances with the same cell name and placement pair off, and only what
# differs inside their cells is placed. Unpaired instances are flattened.
# Equal flat contents cancel either way, so the counts are those of a flat
# comparison.
class Comparison:
    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.layers = sorted(set(old.layers) | set(new.layers))
        self.cells = {}

    def cell_pair(self, old_cell, new_cell):
        if (old_cell, new_cell) not in self.cells:
            unpaired = {}
            for layer in self.layers:
                old_shapes = self.old.own(old_cell, layer)
                new_shapes = self.new.own(new_cell, layer)
                unpaired[layer] = (old_shapes - new_shapes, new_shapes - old_shapes)
            self.instances(self.old.instances(old_cell), self.new.instances(new_cell), unpaired)
            self.cells[(old_cell, new_cell)] = self.cancel(unpaired)
        return self.cells[(old_cell, new_cell)]

    def instances(self, old_groups, new_groups, unpaired):
        for key in set(old_groups) | set(new_groups):
            old_arrays = old_groups.get(key, [])
            new_arrays = new_groups.get(key, [])
            paired = min(len(old_arrays), len(new_arrays))
            if paired:
                inside = self.cell_pair(old_arrays[0].cell_index, new_arrays[0].cell_index)
                for array in old_arrays[:paired]:
                    for layer, (old_shapes, new_shapes) in inside.items():
                        unpaired[layer][0].update(transformed(old_shapes, placements(array)))
                        unpaired[layer][1].update(transformed(new_shapes, placements(array)))
            for side, source, arrays in ((0, self.old, old_arrays[paired:]), (1, self.new, new_arrays[paired:])):
                for array in arrays:
                    for layer in self.layers:
                        unpaired[layer][side].update(transformed(source.flat(array.cell_index, layer), placements(array)))

    def cancel(self, unpaired):
        left = {}
        for layer, (old_shapes, new_shapes) in unpaired.items():
            if old_shapes - new_shapes or new_shapes - old_shapes:
                left[layer] = (old_shapes - new_shapes, new_shapes - old_shapes)
        return left

    def run(self):
        old_tops = self.old.tops()
        new_tops = self.new.tops()
        if len(old_tops) == 1 and len(new_tops) == 1:
            old_tops = {"top": next(iter(old_tops.values()))}
            new_tops = {"top": next(iter(new_tops.values()))}
        unpaired = {layer: (Counter(), Counter()) for layer in self.layers}
        self.instances({name: [kdb.CellInstArray(index, kdb.Trans())] for name, index in old_tops.items()},
                       {name: [kdb.CellInstArray(index, kdb.Trans())] for name, index in new_tops.items()}, unpaired)
        left = self.cancel(unpaired)

        rows = []
        for layer in self.layers:
            old_count = sum(self.old.count(index)[layer] for index in old_tops.values())
            new_count = sum(self.new.count(index)[layer] for index in new_tops.values())
            old_only, new_only = left.get(layer, (Counter(), Counter()))
            rows.append((layer, old_count, new_count, sum(old_only.values()), sum(new_only.values())))
        return rows


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def table_text(args, rows, names, allowed):
    header = ("Layer", "GDS", "Old shapes", "New shapes", "Only in old", "Only in new", "Verdict")
    lines = []
    for (number, datatype), old_count, new_count, old_only, new_only in rows:
        name = names.get(number, f"layer {number}")
        verdict = "equal" if old_only + new_only == 0 else "changed" if name in allowed else "NOT ALLOWED"
        lines.append((name, f"{number}/{datatype}", f"{old_count:,}", f"{new_count:,}", f"{old_only:,}",
                      f"{new_only:,}", verdict))
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def row(line):
        cells = [text.ljust(width) if column in (0, 1, 6) else text.rjust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        return "  ".join(cells).rstrip()

    name = os.path.basename(args.out)
    banner = "-" * 66
    introduction = textwrap.fill(
        f"The table below compares the old GDS, ``{args.old}``, with the new one, ``{args.new}``. It counts "
        "on every layer and datatype the shapes of one file that have no equal in the other. A shape is a "
        "polygon (boxes and paths included) or a text, placed through the whole hierarchy, and equal shapes "
        "pair one to one. Datatype 22 is the density fill of its layer. Layers allowed to differ: "
        f"{', '.join(sorted(allowed)) or 'none'}.", 79, break_long_words=False, break_on_hyphens=False)
    text = [f".. {banner}", f".. {name}      Shape differences of two GDS files by layer", f".. {banner}", "",
            ".. Generated by scripts/gds_xor.py, not edited by hand.", "", introduction, "",
            rule, row(header), rule] + [row(line) for line in lines] + [rule]
    return "\n".join(text) + "\n"


def compare(args):
    names = layer_names(args.layers)
    allowed = {name for name in args.allowed.split(",") if name}
    unknown = sorted(allowed - set(names.values()))
    if unknown:
        raise CheckError(f"--allowed names {', '.join(unknown)}, which the kit's layer properties do not hold")

    start = time.time()
    old = GdsFile(args.old)
    new = GdsFile(args.new)
    if old.layout.dbu != new.layout.dbu:
        raise CheckError(f"database units differ: {old.layout.dbu} um in old, {new.layout.dbu} um in new")
    rows = Comparison(old, new).run()
    seconds = time.time() - start

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(table_text(args, rows, names, allowed))

    changed = []
    refused = []
    for (number, datatype), _, _, old_only, new_only in rows:
        if old_only + new_only:
            name = names.get(number, f"layer {number}")
            entry = f"{name} {number}/{datatype} ({old_only} only in old, {new_only} only in new)"
            (changed if name in allowed else refused).append(entry)
            print(f"{'changed' if name in allowed else 'NOT ALLOWED'}: {entry}")
    figure = f"{len(changed) + len(refused)} of {len(rows)} layer/datatype pairs differ in {seconds:.0f} s"
    if refused:
        figure += f", outside --allowed {args.allowed or '(none)'}: {', '.join(refused)}"
    elif changed:
        figure += f", all within --allowed {args.allowed}"
    return not refused, figure + f"; table {args.out}"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Compares two GDS files shape by shape on every layer and datatype.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--allowed", required=True, help="layer names allowed to differ, comma-separated, each with all its datatypes")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--layers", default=LAYER_PROPERTIES, help="the kit's layer properties")
    main("gds_xor", lambda: compare(parser.parse_args()))
