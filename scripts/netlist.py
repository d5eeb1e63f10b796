# ------------------------------------------------------------------
# netlist.py      Cell instances and pin directions of a netlist
# ------------------------------------------------------------------

import re

from checklib import CONN_MEMORY, FRAME_STORE, KIT, CheckError, require

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    return name.replace("\\", "").strip()


def lef_files():
    files = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", f"{KIT}/sg13g2_io/lef/sg13g2_io.lef"]
    files += [f"{KIT}/sg13g2_sram/lef/{name}.lef" for name in (FRAME_STORE, CONN_MEMORY)]
    require(*files)
    return files


def pin_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and master and pin:
                    directions[(master, pin)] = words[1].rstrip(";")
    return directions


class Netlist:
    def __init__(self, path):
        require(path)
        with open(path) as handle:
            text = handle.read()
        self.masters = {}
        self.pins = {}
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = plain(name)
            self.masters[name] = master
            self.pins[name] = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        if not self.masters:
            raise CheckError(f"no cell instance found in {path}")

        directions = pin_directions(lef_files())
        self.driver = {}
        self.loads = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                direction = directions.get((self.masters[name], pin))
                if direction is None:
                    raise CheckError(f"pin {self.masters[name]}/{pin} of {name} is in no LEF")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, pattern):
        found = [name for name in self.masters if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise CheckError(f"{len(found)} instances match {pattern}")
        return found[0]
