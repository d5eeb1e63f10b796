# ------------------------------------------------------------------
# metal_eco_splice.py      Puts the new routes into the edited database
# ------------------------------------------------------------------

import os
import re

import odb

environment = os.environ
database = odb.dbDatabase.create()
odb.read_db(database, environment["METAL_EDITED"])
block = database.getChip().getBlock()
tech = database.getTech()


def stored(name):
    return name.replace("[", "\\[").replace("]", "\\]")


changed = set()
with open(environment["METAL_NETS"]) as handle:
    for line in handle:
        changed.add(stored(line.split()[0]))
routed = set()
with open(environment["METAL_ROUTED_NETS"]) as handle:
    for line in handle:
        routed.add(stored(line.split()[0]))
if not changed <= routed:
    raise SystemExit(f"changed nets not routed: {sorted(changed - routed)}")

# Routed entries of the changed nets
entries = {}
with open(environment["METAL_ROUTED_DEF"]) as handle:
    text = handle.read()
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if section is None:
    raise SystemExit("no NETS section in the routed DEF")
for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
    if not entry.strip():
        continue
    name = entry.split()[0]
    entries[name] = entry
missing = routed - set(entries)
if missing:
    raise SystemExit(f"changed nets missing from the routed DEF: {sorted(missing)}")

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")


def via_named(name):
    via = tech.findVia(name)
    if via is not None:
        return via, True
    via = block.findVia(name)
    if via is not None:
        return via, False
    raise SystemExit(f"via {name} is in neither the technology nor the block")


# Wires
# The DEF's routing statements become encoder calls as the DEF reader
# makes them: a path for each ROUTED or NEW, points, vias and patches.
for name in sorted(routed):
    net = block.findNet(name)
    if net.getWire() is not None:
        if name in changed:
            raise SystemExit(f"{name} still has a wire in the edited database")
        odb.dbWire_destroy(net.getWire())
    routing = entries[name].split("+ ROUTED", 1)
    if len(routing) != 2:
        raise SystemExit(f"{name} is not routed in the routed DEF")
    body = re.split(r"\s\+\s", routing[1].split(";")[0])[0]
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    paths = 0
    x = y = None
    for statement in re.split(r"\bNEW\b", body):
        tokens = TOKEN.findall(statement)
        layer_name = tokens[0][7]
        layer = tech.findLayer(layer_name)
        if layer is None:
            raise SystemExit(f"{name}: unknown layer {layer_name}")
        encoder.newPath(layer, "ROUTED")
        paths += 1
        for point_x, point_y, extension, rect_x1, rect_y1, rect_x2, rect_y2, word in tokens[1:]:
            if point_x:
                x = x if point_x == "*" else int(point_x)
                y = y if point_y == "*" else int(point_y)
                if extension:
                    encoder.addPoint(x, y, int(extension))
                else:
                    encoder.addPoint(x, y)
            elif rect_x1:
                encoder.addRect(int(rect_x1), int(rect_y1), int(rect_x2), int(rect_y2))
            elif word:
                via, in_tech = via_named(word)
                if in_tech:
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
    encoder.end()
    print(f"{name}: {paths} paths")

odb.write_db(database, environment["METAL_SPLICED"])
