#!/usr/bin/env python3
# ------------------------------------------------------------------
# change_picture.py      Die picture of shapes two GDS files differ in
# ------------------------------------------------------------------

import argparse
import os
import time
from collections import Counter

import klayout.db as kdb
import klayout.lay as klay

from checklib import CheckError, main
from gds_xor import LAYER_PROPERTIES, Comparison, GdsFile, layer_names

FILL_DATATYPE = 22
MACRO_PREFIX = "RM_IHPSG13"
TEXT_PIXELS = 12
CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Canvas layers: number, frame colour, fill colour, dither pattern (0 solid, 1 hollow), line width
STYLE = {
    "die":      (1, 0x606060, 0x606060, 1, 2),
    "macro":    (2, 0x909090, 0x909090, 1, 1),
    "window":   (3, 0x404040, 0x404040, 1, 1),
    "old_fill": (4, 0x98b4f0, 0x98b4f0, 0, 1),
    "new_fill": (5, 0xf0a898, 0xf0a898, 0, 1),
    "old":      (6, 0x1040d0, 0x1040d0, 0, 1),
    "new":      (7, 0xe01010, 0xe01010, 0, 1),
    "old_mark": (8, 0x1040d0, 0x1040d0, 1, 2),
    "text":     (9, 0x202020, 0x202020, 0, 1),
}


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def shown(path):
    return os.path.relpath(os.path.abspath(path), CHECKOUT)


def top_cell(gds, path):
    tops = gds.layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} holds {len(tops)} top cells, but the picture needs one die")
    return tops[0]


def differences(old, new, old_path, new_path):
    # Paired instances cancel and unpaired ones are flattened, as in the mask comparison
    comparison = Comparison(old, new)
    unpaired = {layer: (Counter(), Counter()) for layer in comparison.layers}
    comparison.instances({"top": [kdb.CellInstArray(top_cell(old, old_path).cell_index(), kdb.Trans())]},
                         {"top": [kdb.CellInstArray(top_cell(new, new_path).cell_index(), kdb.Trans())]}, unpaired)
    return comparison.cancel(unpaired)


def shape_region(shapes):
    region = kdb.Region()
    for shape in shapes:
        if isinstance(shape, kdb.Text):
            region.insert(shape.bbox().enlarged(1, 1))
        else:
            region.insert(shape)
    return region


def box_region(shapes, grow):
    region = kdb.Region()
    for shape in shapes:
        region.insert(shape.bbox().enlarged(grow, grow))
    return region.merged()


# ------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------

class Canvas:
    def __init__(self, dbu, pixel):
        self.layout = kdb.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.layers = {name: self.layout.layer(number, 0) for name, (number, *_) in STYLE.items()}
        self.pixel = pixel
        self.font = kdb.TextGenerator.default_generator()

    def add(self, name, item):
        self.top.shapes(self.layers[name]).insert(item)

    def frame(self, name, box, width):
        self.add(name, kdb.Region(box) - kdb.Region(box.enlarged(-width, -width)))

    def line(self, start, end):
        self.add("window", kdb.Path([start, end], self.pixel).polygon())

    def text(self, string, x, y, pixels=TEXT_PIXELS):
        # Top left corner at x, y
        magnification = pixels * self.pixel * self.layout.dbu / self.font.dheight()
        glyphs = self.font.text(string, self.layout.dbu, magnification)
        height = int(round(self.font.dheight() * magnification / self.layout.dbu))
        self.add("text", glyphs.moved(x, y - height))
        return y - int(1.5 * height)

    def swatch(self, name, x, y):
        side = TEXT_PIXELS * self.pixel
        self.add(name, kdb.Box(x, y - side, x + side, y))


def save(canvas, path, width, height, box):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(canvas.layout, False)
    view.max_hier()
    view.clear_layers()

    # Listed last is drawn on top
    for number, frame, fill, dither, line in STYLE.values():
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        props.width = line
        view.insert_layer(view.end_layers(), props)

    view.save_image_with_options(path, width, height, 0, 2, 0, box, False)


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

def draw(args, layout, top, changes, names):
    dbu = layout.dbu
    die = top.bbox()
    macros = [instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith(MACRO_PREFIX)]

    # Picture scale from the die width with a margin either side
    margin = die.width() // 40
    pixel = max(1, int((die.width() + 2 * margin) / args.width))
    canvas = Canvas(dbu, pixel)
    grow = max(int(round(2.0 / dbu)), 3 * pixel)

    groups = {"old": [], "new": [], "old_fill": [], "new_fill": []}
    for (number, datatype), (old_only, new_only) in changes.items():
        suffix = "_fill" if datatype == FILL_DATATYPE else ""
        groups["old" + suffix].extend(old_only.elements())
        groups["new" + suffix].extend(new_only.elements())
    extent = kdb.Box()
    for shapes in groups.values():
        for shape in shapes:
            extent += shape.bbox()

    # Whole die
    canvas.frame("die", die, 2 * pixel)
    for box in macros:
        canvas.frame("macro", box, pixel)

    # Old marks are hollow and on top, since most old routes lie under their new ones
    for name, shapes in groups.items():
        canvas.add("old_mark" if name == "old" else name, box_region(shapes, grow))

    # Window on the changes and its enlarged copy below the die
    border = max(extent.width(), extent.height()) // 20 + grow
    window = extent.enlarged(border, border)
    window = window & die if (window & die).area() > 0 else window
    gap = 6 * TEXT_PIXELS * pixel
    magnification = min(0.55 * die.width() / window.width(), 1.1 * die.height() / window.height())
    inset_width = int(window.width() * magnification)
    inset_height = int(window.height() * magnification)
    inset = kdb.Box(die.left, die.bottom - gap - inset_height, die.left + inset_width, die.bottom - gap)
    shift = kdb.Vector(inset.left - int(window.left * magnification), inset.bottom - int(window.bottom * magnification))
    zoom = kdb.ICplxTrans(magnification, 0, False, shift)

    canvas.frame("window", window, pixel)
    canvas.line(kdb.Point(window.left, window.bottom), kdb.Point(inset.left, inset.top))
    canvas.line(kdb.Point(window.right, window.bottom), kdb.Point(inset.right, inset.top))
    canvas.frame("window", inset, pixel)
    clip = kdb.Region(window)
    outline = (kdb.Region(die) - kdb.Region(die.enlarged(-1, -1))).sized(pixel // 2) & clip
    canvas.add("die", outline.transformed(zoom))
    for box in macros:
        edge = (kdb.Region(box) - kdb.Region(box.enlarged(-1, -1))) & clip
        canvas.add("macro", edge.transformed(zoom).sized(pixel // 2))
    for name, shapes in groups.items():
        canvas.add(name, shape_region(shapes).transformed(zoom).sized(pixel).merged())

    # Title and file names above the die
    x = die.left
    y = die.top + gap + 3 * TEXT_PIXELS * pixel
    total = sum(len(shapes) for shapes in groups.values())
    y = canvas.text(f"Shapes only in old GDS or only in new GDS, {total:,} in all", x, y, TEXT_PIXELS + 2)
    y = canvas.text(f"Old {shown(args.old)}", x, y)
    canvas.text(f"New {shown(args.new)}", x, y)

    canvas.text("Die", die.left, die.bottom - pixel * TEXT_PIXELS // 2)
    canvas.text(f"Window enlarged {magnification:.1f} times", inset.left, inset.bottom - pixel * TEXT_PIXELS // 2)

    # Legend beside the enlarged window
    x = inset.right + 6 * TEXT_PIXELS * pixel
    y = inset.top
    step = 2 * TEXT_PIXELS * pixel
    entries = [("new", "Only in new GDS"), ("old", "Only in old GDS"),
               ("new_fill", "Fill only in new GDS"), ("old_fill", "Fill only in old GDS"),
               ("macro", f"Die and {len(macros)} SRAM macros")]
    for name, label in entries:
        if name in groups and not groups[name]:
            continue
        canvas.swatch(name, x, y)
        canvas.text(f"{label} ({len(groups[name]):,})" if name in groups else label, x + step, y)
        y -= int(1.6 * TEXT_PIXELS * pixel)
    y -= TEXT_PIXELS * pixel
    y = canvas.text(f"Die marks are shape boxes grown by {grow * dbu:.0f} um,", x, y)
    y = canvas.text("drawn hollow for old shapes.", x, y)
    y = canvas.text(f"Window marks are shapes grown by {pixel * dbu / magnification:.1f} um.", x, y)
    y -= TEXT_PIXELS * pixel
    y = canvas.text(f"Changes span x {extent.left * dbu:.0f} to {extent.right * dbu:.0f} um,", x, y)
    y = canvas.text(f"y {extent.bottom * dbu:.0f} to {extent.top * dbu:.0f} um.", x, y)
    y -= TEXT_PIXELS * pixel

    y = canvas.text(f"{'Layer':<10} {'GDS':<7} {'Old':>6} {'New':>6}", x, y)
    for (number, datatype), (old_only, new_only) in sorted(changes.items()):
        name = names.get(number, f"layer {number}")
        y = canvas.text(f"{name:<10} {f'{number}/{datatype}':<7} {sum(old_only.values()):>6,} {sum(new_only.values()):>6,}", x, y)

    box = canvas.top.bbox().enlarged(margin, margin)
    height = max(1, int(round(args.width * box.height() / box.width())))
    os.makedirs(os.path.dirname(os.path.abspath(args.picture)), exist_ok=True)
    save(canvas, args.picture, args.width, height, box.to_dtype(dbu))
    return extent, len(macros), height


def picture(args):
    if args.width < 200:
        raise CheckError(f"--width {args.width} is too small for the legend, use 200 pixels or more")
    names = layer_names(args.layers)

    start = time.time()
    old = GdsFile(args.old)
    new = GdsFile(args.new)
    if old.layout.dbu != new.layout.dbu:
        raise CheckError(f"database units differ: {old.layout.dbu} um in old, {new.layout.dbu} um in new")
    changes = differences(old, new, args.old, args.new)
    if not changes:
        raise CheckError(f"no shape differs between {args.old} and {args.new}")

    for (number, datatype), (old_only, new_only) in sorted(changes.items()):
        print(f"changed: {names.get(number, f'layer {number}')} {number}/{datatype} "
              f"({sum(old_only.values())} only in old, {sum(new_only.values())} only in new)")
    extent, macros, height = draw(args, new.layout, top_cell(new, args.new), changes, names)
    seconds = time.time() - start

    dbu = new.layout.dbu
    old_count = sum(sum(old_only.values()) for old_only, _ in changes.values())
    new_count = sum(sum(new_only.values()) for _, new_only in changes.values())
    return True, (f"{old_count} shapes only in old and {new_count} only in new on {len(changes)} layer/datatype pairs, "
                  f"within x {extent.left * dbu:.1f} to {extent.right * dbu:.1f} um and y {extent.bottom * dbu:.1f} "
                  f"to {extent.top * dbu:.1f} um, {macros} macros, in {seconds:.0f} s; "
                  f"picture {args.picture} ({args.width} x {height})")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Draws the shapes that differ between two GDS files on the die.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--picture", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--layers", default=LAYER_PROPERTIES, help="the kit's layer properties")
    main("change_picture", lambda: picture(parser.parse_args()))
