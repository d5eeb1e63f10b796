#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_picture.py      Placed layout picture and cell density map
# ------------------------------------------------------------------

import argparse
import json
import os
import struct
import subprocess
import sys
import tempfile
import zlib

import klayout.db as kdb
import klayout.lay as klay


def write_def(odb, def_path, openroad):
    script = f"read_db {{{odb}}}\nwrite_def {{{def_path}}}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        subprocess.run([openroad, "-exit", "-no_init", "-no_splash", handle.name],
                       check=True, stdout=subprocess.DEVNULL)
    finally:
        os.unlink(handle.name)


def load(def_path, lefs):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.macro_resolution_mode = 1
    layout = kdb.Layout()
    layout.read(def_path, options)
    return layout, options


# ------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------

# Layers shown: frame colour, fill colour, dither pattern (1 hollow)
STYLE = {
    "OUTLINE": (0x404040, 0x404040, 1),
    "PLACEMENT_BLK": (0xe07000, 0xe07000, 9),
}


def save_layout_picture(def_path, options, path, width):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_path, options, True)
    view.max_hier()
    node = view.begin_layers()
    while not node.at_end():
        props = node.current().dup()
        name = props.source_name
        props.visible = name in STYLE
        if name in STYLE:
            props.frame_color, props.fill_color, props.dither_pattern = STYLE[name]
        view.set_layer_properties(node, props)
        node.next()
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().bbox()
    height = max(1, int(width * box.height() / max(1, box.width())))
    view.save_image(path, width, height)


# ------------------------------------------------------------------
# Density map
# ------------------------------------------------------------------

def is_standard_cell(name):
    return name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler"))


def density_grid(layout, bin_um, core):
    top = layout.top_cell()
    dbu = layout.dbu
    cells = []
    macros = []
    for inst in top.each_inst():
        name = inst.cell.name
        box = inst.bbox()
        if is_standard_cell(name):
            cells.append(box)
        elif name.startswith("RM_"):
            macros.append(box)
    if not cells:
        raise SystemExit("layout_picture: no standard cells in the DEF")
    x0, y0, x1, y1 = (int(round(value / dbu)) for value in core)
    step = int(round(bin_um / dbu))
    columns = (x1 - x0 + step - 1) // step
    rows = (y1 - y0 + step - 1) // step
    area = [[0.0] * columns for _ in range(rows)]
    blocked = [[False] * columns for _ in range(rows)]
    for box in cells:
        cx = min(columns - 1, max(0, (box.center().x - x0) // step))
        cy = min(rows - 1, max(0, (box.center().y - y0) // step))
        area[cy][cx] += box.width() * box.height()
    for box in macros:
        for row in range((box.bottom - y0) // step, min(rows, (box.top - y0) // step + 1)):
            for column in range((box.left - x0) // step, min(columns, (box.right - x0) // step + 1)):
                blocked[row][column] = True
    density = [[value / float(step * step) for value in line] for line in area]
    return density, blocked


def colour(value):
    # White to blue to yellow to red as density rises to 1
    stops = [(0.0, (255, 255, 255)), (0.35, (70, 110, 220)), (0.7, (250, 220, 40)), (1.0, (210, 30, 30))]
    value = max(0.0, min(1.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def save_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def save_density_map(density, blocked, path, scale):
    pixels = []
    for row in reversed(range(len(density))):
        line = []
        for column in range(len(density[0])):
            pixel = (150, 150, 150) if blocked[row][column] else colour(density[row][column])
            line.extend([pixel] * scale)
        pixels.extend([line] * scale)
    save_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--density", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--bin", type=float, default=20.0, help="density bin in um")
    parser.add_argument("--facts", required=True, help="place.json of the flow checks, for the core")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        def_path = os.path.join(work, "placed.def")
        write_def(args.odb, def_path, args.openroad)
        layout, options = load(def_path, args.lef)
        save_layout_picture(def_path, options, args.picture, args.width)
        with open(args.facts) as handle:
            core = json.load(handle)["core"]
        density, blocked = density_grid(layout, args.bin, core)

    save_density_map(density, blocked, args.density, 4)
    values = sorted(value for line, mask in zip(density, blocked) for value, b in zip(line, mask) if not b)
    peak = values[-1]
    above = sum(1 for value in values if value > 0.8) / len(values)
    print(f"layout_picture: {args.picture}, {args.density}")
    print(f"layout_picture: bins of {args.bin:g} um, peak density {peak:.2f}, "
          f"{100 * above:.1f}% of open bins above 0.80")


if __name__ == "__main__":
    sys.exit(main())
