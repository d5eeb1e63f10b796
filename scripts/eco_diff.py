#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_diff.py      Changed registers and their cones between netlists
# ------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys

from checklib import KIT, CheckError
from netlist import Netlist, plain

# Cells whose outputs bound a cone, and whose inputs end one
BOUNDARY_MASTER = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|sg13g2_IOPad|RM_IHPSG13)")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")
REGISTER = re.compile(r"^sg13g2_s?df")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
PLAIN_BUFFER = re.compile(r"^sg13g2_buf_")
ANONYMOUS = re.compile(r"^_\d+_$")
LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PATTERNS = 4096


def cell_functions(path):
    """Output functions of the kit's cells, as Python expressions"""
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions[(cell, pin)] = text
    return functions


class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.signatures = {}
        self.aliases_of_nets = {}
        self.registers = {}
        self.aliases = {}
        self.outputs = {}
        for name, pins in netlist.pins.items():
            self.outputs[name] = {net for pin, net in pins.items() if netlist.driver.get(net) == (name, pin)}
        for name, master in netlist.masters.items():
            if REGISTER.match(master):
                key = self.register_key(name)
                if key in self.registers:
                    raise CheckError(f"two registers named {key}")
                self.registers[key] = name

    def register_key(self, name):
        """Register bit as the RTL names it: the instance without the
        mapper's suffix, or its output net where the instance is unnamed"""
        if name in self.aliases:
            return self.aliases[name]
        if ANONYMOUS.match(name):
            return self.netlist.pins[name]["Q"]
        return name.split("$", 1)[0]

    def key(self, name):
        if REGISTER.match(self.netlist.masters[name]):
            return self.register_key(name)
        return name

    def boundary(self, net):
        """Descriptor of a net that starts a cone, or None inside one"""
        constant = CONSTANT.match(net)
        if constant:
            return ["const", constant.group(1)]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ["port", net]
        name, pin = driver
        master = self.netlist.masters[name]
        if TIE_MASTER.match(master):
            return ["const", "1" if master.endswith("hi") else "0"]
        if BOUNDARY_MASTER.match(master):
            return ["register" if REGISTER.match(master) else "instance", self.key(name), pin]
        return None

    def value(self, net):
        """Value of a net under the random patterns that both netlists share"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            start = self.boundary(current)
            if start is not None:
                if start[0] == "const":
                    self.values[current] = (1 << PATTERNS) - 1 if start[1] == "1" else 0
                else:
                    seed = hashlib.sha512(json.dumps(start).encode()).digest()
                    bits = b"".join(hashlib.sha512(seed + k.to_bytes(2, "big")).digest() for k in range(PATTERNS // 512))
                    self.values[current] = int.from_bytes(bits, "big")
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = {p: n for p, n in self.netlist.pins[name].items() if n not in self.outputs[name]}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.masters[name]
            function = self.functions.get((master, pin))
            if function is None:
                raise CheckError(f"no function for {master}/{pin} in the Liberty")
            mask = (1 << PATTERNS) - 1
            scope = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(function, {"__builtins__": {}}, scope) & mask
            stack.pop()
        return self.values[net]

    def signature(self, net):
        """Structural hash of the cone that drives a net, through buffers"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            start = self.boundary(current)
            if start is not None:
                self.signatures[current] = hashlib.sha1(json.dumps(start).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master = self.netlist.masters[name]
            inputs = sorted((p, n) for p, n in self.netlist.pins[name].items() if n not in self.outputs[name])
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER_MASTER.match(master):
                self.signatures[current] = self.signatures[inputs[0][1]]
            else:
                text = json.dumps([master, pin, [[p, self.signatures[n]] for p, n in inputs]])
                self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Every input pin of a boundary cell, keyed by register or instance"""
        found = {}
        for name, master in self.netlist.masters.items():
            if not BOUNDARY_MASTER.match(master):
                continue
            for pin, net in self.netlist.pins[name].items():
                if net not in self.outputs[name]:
                    found[(self.key(name), pin)] = net
        return found

    def cone(self, net, reuse=None):
        """Combinational cells behind a net, and the nets that start it.
        A net whose value an old net already gives is reused, and its
        cone is not copied."""
        cells = set()
        starts = {}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            start = self.boundary(current)
            if start is None and reuse is not None and current != net:
                start = reuse.get(self.signature(current))
            if start is not None:
                starts[current] = start
                continue
            name, _ = self.netlist.driver[current]
            if PLAIN_BUFFER.match(self.netlist.masters[name]):
                self.aliases_of_nets[current] = self.netlist.pins[name]["A"]
                stack.append(self.netlist.pins[name]["A"])
                continue
            cells.add(name)
            for input_net in self.netlist.pins[name].values():
                if input_net not in self.outputs[name]:
                    stack.append(input_net)
        return cells, starts

    def resolve(self, net):
        """The net that a copied buffer's output stands for"""
        while net in self.aliases_of_nets:
            net = self.aliases_of_nets[net]
        return net


def def_nets(path):
    """Names of the signal nets in a DEF"""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(plain(line.split()[1]))
    if not names:
        raise CheckError(f"no NETS section in {path}")
    return names


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return "{" + " ".join(tcl_word(element) for element in item) + "}"
    text = str(item)
    if any(character in text for character in "{}\\"):
        raise CheckError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(patch, path):
    lines = [
        "# Generated by scripts/eco_diff.py from the two netlists; do not edit",
        "set eco_registers " + tcl_word(
            [[entry["instance"], entry["master"], [x for pair in sorted(entry["pins"].items()) for x in pair]]
             for entry in patch["added_registers"]]),
        "set eco_cells " + tcl_word(
            [[entry["name"], entry["master"], [x for pair in sorted(entry["pins"].items()) for x in pair]]
             for entry in patch["cells"]]),
        "set eco_changed " + tcl_word(
            [[entry["instance"], entry["pin"], entry["net"]] for entry in patch["changed_pins"]]),
        "set eco_starts " + tcl_word(
            [[net] + start for net, start in sorted(patch["starts"].items())]),
        "set eco_removed " + tcl_word([entry["instance"] for entry in patch["removed_registers"]]),
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def match_unnamed(old, new):
    """Give an unnamed register of the new netlist the key of its old twin.

    Yosys names an unnamed register by one of the names of its output net,
    and a net that crosses a port has two, so the same counter bit can be
    u_rx_lane.slip_count[6] in one run and u_handoff.slip_count[6] in the
    next. Such a register is matched to the single unmatched old register
    with the same lane prefix and the same last name, where both are the
    only ones of that kind."""
    def short(key):
        parts = key.split(".")
        return (parts[0], parts[1], parts[-1])

    unmatched_old = {}
    for key in old.registers:
        if key not in new.registers:
            unmatched_old.setdefault(short(key), []).append(key)
    unmatched_new = {}
    for key in new.registers:
        if key not in old.registers:
            unmatched_new.setdefault(short(key), []).append(key)
    renamed = {}
    for group, keys in unmatched_new.items():
        candidates = unmatched_old.get(group, [])
        if len(keys) == 1 and len(candidates) == 1:
            renamed[keys[0]] = candidates[0]
    for key, old_key in renamed.items():
        new.registers[old_key] = new.registers.pop(key)
        new.aliases[new.registers[old_key]] = old_key
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the frozen design")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--out", required=True, help="JSON description of the patch")
    parser.add_argument("--tcl", help="the same as Tcl lists, for the ECO stage")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the frozen layout")
    parser.add_argument("--added", required=True, help="pattern that every added register matches")
    parser.add_argument("--removed", help="pattern that every removed register matches")
    args = parser.parse_args()

    functions = cell_functions(os.path.join(KIT, LIBERTY))
    old = Cones(Netlist(args.old), functions)
    new = Cones(Netlist(args.new), functions)
    match_unnamed(old, new)
    old_ends = old.endpoints()
    new_ends = new.endpoints()

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    unexpected = [key for key in added if not fnmatch.fnmatchcase(key, args.added)]
    unexpected += [key for key in removed if not (args.removed and fnmatch.fnmatchcase(key, args.removed))]
    if unexpected:
        raise CheckError(f"registers added or removed against the ECO's plan: {', '.join(unexpected[:10])}")
    lost = sorted(f"{key}/{pin}" for key, pin in set(old_ends) - set(new_ends)
                  if key not in removed)
    if lost:
        raise CheckError(f"input pins missing in the new netlist: {', '.join(lost[:10])}")

    # An input pin has changed when its cone gives another value under the
    # same patterns at the cone inputs. Synthesis restructures most cones,
    # so structure cannot tell, and equal values are no proof: the
    # sign-off's equivalence check has the last word.
    changed = []
    for key, net in sorted(new_ends.items()):
        register, pin = key
        if register in added or pin in ("CLK", "GATE"):
            continue
        if new.value(net) != old.value(old_ends[key]):
            changed.append(key)

    # Cones to copy: the changed pins and the data inputs of added registers
    targets = [(register, pin, new_ends[(register, pin)]) for register, pin in changed]
    for register in added:
        for pin, net in new.netlist.pins[new.registers[register]].items():
            if pin not in ("CLK", "Q", "Q_N") and (register, pin) in new_ends:
                targets.append((register, pin, net))
    # Old nets whose cones have the same structure, through buffers, the
    # least loaded first, for the cones to reuse where the database still
    # holds them under their names. Equal structure is equal function, so
    # no reuse rests on the random patterns.
    present = def_nets(args.def_file)
    reuse = {}
    for net in sorted(old.netlist.driver, key=lambda n: len(old.netlist.loads.get(n, []))):
        if old.boundary(net) is None and net in present:
            reuse.setdefault(old.signature(net), ["net", net])
    cells = set()
    starts = {}
    for _, _, net in targets:
        cone_cells, cone_starts = new.cone(net, reuse)
        cells |= cone_cells
        starts.update(cone_starts)

    # Buffers of the new netlist are not copied: their loads take the
    # buffer's input, and repair buffers the copied nets anew
    def resolved_pins(name):
        return {pin: new.resolve(net) for pin, net in new.netlist.pins[name].items()}

    starts = {net: start for net, start in starts.items() if net not in new.aliases_of_nets}
    patch = {
        "added_registers": [
            {"name": register, "instance": new.registers[register],
             "master": new.netlist.masters[new.registers[register]],
             "pins": resolved_pins(new.registers[register])}
            for register in added],
        "removed_registers": [
            {"name": register, "instance": old.registers[register]} for register in removed],
        "changed_pins": [
            {"owner": register, "pin": pin, "net": new.resolve(net),
             "register": register in new.registers}
            for register, pin, net in targets if register not in added],
        "cells": [
            {"name": name, "master": new.netlist.masters[name], "pins": resolved_pins(name)}
            for name in sorted(cells)],
        "starts": starts,
    }
    # Register starts name the instance that the database holds
    for net, start in starts.items():
        if start[0] == "register":
            key = start[1]
            start[1] = old.registers[key] if key in old.registers else new.registers[key]
    for entry in patch["changed_pins"]:
        entry["instance"] = old.registers.get(entry["owner"], entry["owner"])
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(patch, args.tcl)
    print(f"eco_diff: {len(added)} registers added, {len(removed)} removed, "
          f"{len(patch['changed_pins'])} changed input pins, {len(cells)} cells in their cones, "
          f"{len(starts)} cone inputs")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"eco_diff: {error}", file=sys.stderr)
        sys.exit(1)
