# ------------------------------------------------------------------
# metal_eco_route.py      Routes the changed nets with every wire held
# ------------------------------------------------------------------

import os
import re
import time

import odb
from openroad import Design, Tech

environment = os.environ
started = time.time()

tech = Tech()
for lef in environment["METAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(environment["METAL_EDITED_DEF"])
block = design.getBlock()


def stored(name):
    return name.replace("[", "\\[").replace("]", "\\]")


changed = set()
with open(environment["METAL_NETS"]) as handle:
    for line in handle:
        changed.add(stored(line.split()[0]))

# Neighbours that an earlier round could not route round are routed
# again with the changed nets
neighbours = set()
if os.path.exists(environment["METAL_NEIGHBOURS"]):
    with open(environment["METAL_NEIGHBOURS"]) as handle:
        neighbours = {stored(line.split()[0]) for line in handle if line.strip()}
for name in neighbours:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
changed |= neighbours
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    raise SystemExit(f"changed nets not in the DEF: {missing}")

# Patches of the held wires
# The wire's path iterator leaves out the router's RECT patches, so they
# come from the DEF's routing statements.
with open(environment["METAL_EDITED_DEF"]) as handle:
    nets_text = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", handle.read(), re.S | re.M).group(1)
PATCH = re.compile(r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
for entry in re.split(r"\n\s*-\s+", "\n" + nets_text):
    found = PATCH.findall(entry)
    if found:
        patches[entry.split()[0]] = found

# Masks
# A net routed again loses its old wire, so every layer that its old wire
# used must be one of the change's masks.
masks = set(environment["METAL_MASKS"].split(","))
with open(environment["METAL_START_DEF"]) as handle:
    start_text = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", handle.read(), re.S | re.M).group(1)


def outside_masks(text, name):
    entry = next((part for part in re.split(r"\n\s*-\s+", "\n" + text) if part.split()[:1] == [name]), "")
    used = set(re.findall(r"(?:ROUTED|NEW) (\S+)", entry)) | set(re.findall(r"\b((?:Top)?Via\d)_", entry))
    return sorted(used - masks)


for name in sorted(changed):
    outside = outside_masks(start_text, name)
    if outside:
        raise SystemExit(f"changed net {name} has wire on {outside} in the start, outside the masks")

# Held wires
# Every other net becomes special with its shapes as special wires, so
# that the router takes them as fixed and routes the changed nets alone.
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin = via.getBBox()
                odb.dbSBox_create(special, via, shape.xMin() - origin.xMin(), shape.yMin() - origin.yMin(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    for layer_name, x, y, x1, y1, x2, y2 in patches.get(net.getName(), []):
        x, y = int(x), int(y)
        odb.dbSBox_create(special, block.getTech().findLayer(layer_name), x + int(x1), y + int(y1),
                          x + int(x2), y + int(y2), "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"held {held} nets as special wiring, {shapes} shapes, {time.time() - started:.0f} s")

# Changed nets alone
threads = environment.get("NUM_CORES", "8")
for command in (
    f"set_thread_count {threads}",
    f"set_routing_layers -signal {environment['METAL_LAYERS']}",
    "global_route -allow_congestion -verbose",
    "repair_antennas -jumper_only -ratio_margin 10 -allow_congestion",
    f"detailed_route -output_drc {environment['METAL_DRC']} -droute_end_iter 24 -verbose 1",
):
    print(f"> {command}")
    design.evalTclString(command)
antenna_nets = design.evalTclString(f"check_antennas -report_file {environment['METAL_DRC']}.antenna")
print(f"routed in {time.time() - started:.0f} s")

# Violations
# A held net beside a violation joins the routed nets of the next round;
# the make recipe runs the rounds and stops on a violation between
# routed nets alone.
with open(environment["METAL_DRC"]) as handle:
    report = handle.read()
named = set(re.findall(r"net:(\S+)", report))
violations = report.count("violation type:")
held = {name for name in named if stored(name) not in changed and name not in changed}
print(f"{violations} violations, {len(held)} held nets beside them: {sorted(held)}")
if violations and not held:
    raise SystemExit("violations between routed nets only")

# Antennas of the routed nets; the held nets are special, which the
# check leaves out, and no diode may be added, so any violation stops
print(f"{antenna_nets} nets over the antenna ratio")
if not antenna_nets.strip().isdigit() or int(antenna_nets) != 0:
    raise SystemExit(f"antenna check of the routed nets gave '{antenna_nets}'")
# A neighbour may be routed again only where its wire keeps to the masks
for name in held:
    outside = outside_masks(nets_text, stored(name))
    if outside:
        raise SystemExit(f"held net {name} beside a violation has wire on {outside}")
if held:
    with open(environment["METAL_NEIGHBOURS"], "a") as handle:
        for name in sorted(held):
            handle.write(name.replace("\\", "") + "\n")
else:
    design.evalTclString(f"write_def {environment['METAL_ROUTED_DEF']}")
    with open(environment["METAL_ROUTED_NETS"], "w") as handle:
        for name in sorted(changed):
            handle.write(name.replace("\\", "") + "\n")
