# ------------------------------------------------------------------
# seal_fill.py      Seal ring and density fill of the final GDS
# ------------------------------------------------------------------

import pya

import re

# klayout -rd arguments: input, output, sealring, def_file, and for an
# ECO fill_layers and base_gds
with open(def_file) as text:  # noqa: F821
    header = text.read(20000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]
die_box = pya.DBox(*corners)
layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu

# ------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------

# The kit's script reads its width along y and its height along x, so
# the die's sides are passed crossed.
seal_file = output + ".seal.gds"  # noqa: F821
exec(open(sealring, encoding="utf-8").read(), {"width": die_box.height(), "height": die_box.width(),  # noqa: F821
                             "output": seal_file, "offset_x": die_box.left, "offset_y": die_box.bottom,
                             "__name__": "sealring"})
names_before = {cell.name for cell in layout.each_cell()}
layout.read(seal_file)
seal_top = layout.cell("sealring_top")
for instance in seal_top.each_inst():
    top.insert(instance.cell_inst)
layout.delete_cell(seal_top.cell_index())

edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
if edge_seal.is_empty() or not 0.0 < die_box.width() - edge_seal.bbox().width() * dbu < 80.0:
    raise RuntimeError(f"seal ring {edge_seal.bbox()} does not span the die {die_box}")
inner = pya.Region(pya.Box(die_box.to_itype(dbu))) - edge_seal.merged().sized(int(10.0 / dbu))
inner = inner.merged()
inner_box = max(inner.each(), key=lambda polygon: polygon.area()).bbox()
inside = pya.Region(inner_box)
print(f"seal ring inner edge {inner_box.to_dtype(dbu)}")

# ------------------------------------------------------------------
# Fill of an ECO
# ------------------------------------------------------------------

# A metal-only ECO lists the metals it changes in fill_layers and gives
# the released GDS as base_gds. The fill of every other layer, Activ and
# GatPoly included, is copied from base_gds, so that their masks stay as
# released. The via layers of the ECO's mask list may be given with the
# metals, and get no fill.
FILL_NAMES = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIA_NAMES = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
refill = [name for name in globals().get("fill_layers", "").split(",") if name]
base_path = globals().get("base_gds", "")
copied = set()
if refill and not base_path:
    raise RuntimeError("fill_layers needs base_gds, the GDS whose fill the other layers keep")
if base_path:
    wrong = [name for name in refill if name not in FILL_NAMES[2:] + VIA_NAMES]
    if wrong:
        raise RuntimeError(f"fill_layers {','.join(wrong)}: only {','.join(FILL_NAMES[2:] + VIA_NAMES)} can be given")
    base = pya.Layout()
    base.read(base_path)
    base_seal = pya.Region(base.top_cell().begin_shapes_rec(base.layer(39, 0)))
    if base.dbu != dbu or base_seal.bbox() != edge_seal.bbox():
        raise RuntimeError(f"{base_path} is not a GDS of this die: seal ring {base_seal.bbox()}, dbu {base.dbu}")
    copied = set(FILL_NAMES) - set(refill)
    print(f"fill copied from {base_path} on {', '.join(name for name in FILL_NAMES if name in copied)}")


def copy_fill(layer):
    index = base.find_layer(layer, 22)
    if index is None:
        raise RuntimeError(f"{base_path} holds no fill on layer {layer}")
    top.shapes(layout.layer(layer, 22)).insert(base.top_cell().begin_shapes_rec(index))


# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

def um(value):
    return int(round(value / dbu))


cells = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name not in names_before:
        continue
    box = instance.bbox()
    cells.insert(box)
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(box)
cells.merge()
macros.merge()


macro_cells = [instance.cell_index for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13")]


# Shapes of a layer; inside the macros only where asked, since their
# arrays hold millions of shapes on the lower layers
def shapes(layer, datatypes=(0, 2), in_macros=True):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shape_iterator = top.begin_shapes_rec(index)
            if not in_macros:
                shape_iterator.unselect_cells(macro_cells)
            region += pya.Region(shape_iterator)
    return region.merged()


# Tiles that abut would merge into one polygon, which no free region
# holds, so the grid is kept raw.
def grid(box, size_x, size_y, pitch_x, pitch_y, offset_x=0.0, offset_y=0.0):
    boxes = pya.Region()
    boxes.merged_semantics = False
    x = box.left + um(offset_x)
    while x + um(size_x) <= box.right:
        y = box.bottom + um(offset_y)
        while y + um(size_y) <= box.top:
            boxes.insert(pya.Box(x, y, x + um(size_x), y + um(size_y)))
            y += um(pitch_y)
        x += um(pitch_x)
    return boxes


# Tiles clear of the keep-out shapes; testing them against the free area
# instead, one polygon with a hole for every wire, took over half an hour
# a layer.
def fill(layer, keep, size_x, size_y, pitch_x, pitch_y, offset_x=0.0, offset_y=0.0):
    candidates = grid(inside.bbox(), size_x, size_y, pitch_x, pitch_y, offset_x, offset_y)
    placed = candidates.inside(inside).not_interacting(keep)
    top.shapes(layout.layer(layer, 22)).insert(placed)
    return placed


# The kit's global density rules divide by the whole die
chip_area = pya.Region(pya.Box(die_box.to_itype(dbu))).area()


def density(layer, name, in_macros=True):
    drawn = shapes(layer, (0, 2, 22), in_macros).area()
    where = "" if in_macros else ", macros' own shapes left out"
    print(f"density {name} {100.0 * drawn / chip_area:.1f} %{where}")


# Front end, outside every cell
# Pairs of 5 um tiles, each an Activ block under a GatPoly block that
# encloses it by 0.18 um, as the filler end-cap rule asks. Fill cells and
# the pad ring leave GatPoly under 15% of the die, so the poly blocks stand
# on Activ, where they cost no Activ area.
if "Activ" in copied:
    copy_fill(1)
    copy_fill(5)
else:
    free = inside - cells.sized(um(1.5))
    tiles = grid(free.bbox(), 10.0, 5.0, 10.0, 5.0).inside(free)
    activ = top.shapes(layout.layer(1, 22))
    poly = top.shapes(layout.layer(5, 22))
    for tile in tiles.each():
        corner = tile.bbox().p1
        activ.insert(pya.Box(corner.x + um(0.6), corner.y + um(0.6), corner.x + um(4.4), corner.y + um(4.4)))
        poly.insert(pya.Box(corner.x + um(0.42), corner.y + um(0.42), corner.x + um(4.58), corner.y + um(4.58)))
        activ.insert(pya.Box(corner.x + um(5.7), corner.y + um(0.45), corner.x + um(9.3), corner.y + um(4.05)))
        poly.insert(pya.Box(corner.x + um(5.52), corner.y + um(0.27), corner.x + um(9.48), corner.y + um(4.23)))
density(1, "Activ")
density(5, "GatPoly")

# Metals
# Metal2 carries most of the routing between the macros, where the 3 um
# tiles find little room and 800 um windows fell under 25%. Its gaps then
# take upright strips and squares of the filler's minimum width of 1 um,
# 0.5 um clear of the wires and of the tiles already placed. Metal3 gets
# the same in its own direction, since one window of route-06 in the east
# end region fell to under 25% (M3Fil.h).
for layer, name in ((8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")):
    if name in copied:
        copy_fill(layer)
        density(layer, name, layer == 67)
        continue
    keep = shapes(layer, in_macros=(layer == 67)).sized(um(0.6))
    if layer != 67:
        keep += macros.sized(um(1.0))
    placed = fill(layer, keep, 3.0, 3.0, 4.2, 4.2)
    strips = {10: (1.0, 4.0, 1.5, 4.5), 30: (4.0, 1.0, 4.5, 1.5)}
    if layer in strips:
        wires = shapes(layer, in_macros=False).sized(um(0.5)) + macros.sized(um(1.0))
        for size_x, size_y, pitch_x, pitch_y in (strips[layer], (1.0, 1.0, 1.5, 1.5)):
            keep = wires + placed.sized(um(0.5))
            placed += fill(layer, keep, size_x, size_y, pitch_x, pitch_y)
    density(layer, name, layer == 67)

for layer, name in ((126, "TopMetal1"), (134, "TopMetal2")):
    if name in copied:
        copy_fill(layer)
    else:
        keep = shapes(layer).sized(um(3.5))
        fill(layer, keep, 6.0, 6.0, 10.0, 10.0)
    density(layer, name)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"written {output}")  # noqa: F821
