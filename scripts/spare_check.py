#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_check.py      Spare cells and revision ties in the layout
# ------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
from collections import Counter

from check_floorplan import read_settings, setting
from checklib import CHAIN_MAP, FINAL_DATABASE, ROOT, CheckError, main, openroad, require, tcl_list

SITE_DISTANCE_UM = 60.0
PAIR_DISTANCE_UM = 25.0
SITE_REACH_UM = 300.0
FLOP_REACH_UM = 330.0
REACH_FLOPS = 4
TIE_LOADS = 8
BITS = 8
FLOP_MASTER = re.compile(r"^sg13g2_sdfrbpq_\d+$")
FLOP_KEPT = ("CLK", "RESET_B", "SCD", "SCE", "Q")
REVISION = "u_core.u_status_unit.metal_bit[{bit}].u_revision_bit.{cell}"

# Registers of the units that a small fix may change
UNITS = [
    ("configuration unit", r"u_core\.u_config_unit\."),
    ("status unit", r"u_core\.u_status_unit\."),
    ("output timer", r"u_core\.u_output_timer\."),
    ("map ports", r"u_core\.group\[\d+\]\.u_map_port\."),
    ("frame aligners", r"u_core\.lane\[\d+\]\.u_rx_lane\.u_aligner\."),
]

# One line per fact, judged in Python. Clock pins are traced up through
# repeaters to a group gate, scan inputs back to a flop or a pad, and
# flop outputs forward to scan inputs and scan output muxes.
SCRIPT = r"""
read_db {%(database)s}
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc um {value} {
  return [format %%.3f [expr {double($value) / $::dbu}]]
}

proc repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found "port:[plain [$bterm getName]]"
    }
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![diode [$iterm getInst]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc pad_port {pad} {
  set iterm [$pad findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    foreach bterm [[$iterm getNet] getBTerms] {
      return [$bterm getName]
    }
  }
  return ""
}

# Group gates by index
set ::group_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" &&
      [regexp {group_gate\[(\d+)\]} [plain [$inst getName]] -> group]} {
    dict set ::group_of $inst $group
  }
}

proc single_driver {net} {
  set found [drivers $net]
  if {[llength $found] != 1 || [string match port:* [lindex $found 0]]} {
    return ""
  }
  return [lindex $found 0]
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [single_driver $net]
    if {$driver eq ""} {
      return "none [llength [drivers $net]]"
    }
    set inst [$driver getInst]
    if {[dict exists $::group_of $inst] && [[$driver getMTerm] getName] eq "GCLK"} {
      return "group [dict get $::group_of $inst] [plain [$net getName]]"
    }
    if {![repeater $inst] || [[$inst findITerm A] getNet] eq "NULL"} {
      return "other [pin_name $driver] [[$inst getMaster] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "loop"
}

proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [single_driver $net]
    if {$driver eq "" || ![repeater [$driver getInst]] || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [single_driver $net]
    if {$driver eq ""} {
      return "none [llength [drivers $net]]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$driver getMTerm] getName] eq "Q"} {
      return "flop [plain [$inst getName]]"
    }
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return "port [plain [pad_port $inst]]"
    }
    if {![repeater $inst] || [[$inst findITerm A] getNet] eq "NULL"} {
      return "other [pin_name $driver] $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "loop"
}

proc scan_loads {net depth} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [plain [$inst getName]]
    if {$pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found "scan:$name"
    } elseif {$pin eq "A1" && [regexp {^u_core\.scan_out\[(\d+)\]\.u_scan_out_mux\.u_cell$} $name -> chain]} {
      lappend found "mux:$chain"
    } elseif {$depth < 64 && [repeater $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } else {
      lappend found "other:$name/$pin:[[$inst getMaster] getName]"
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^u_core\.(u_config_unit|u_status_unit|u_output_timer|group\[\d+\]\.u_map_port|lane\[\d+\]\.u_rx_lane\.u_aligner)\.} $name] &&
      [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts "REG $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }
}

set ::moved {}
foreach name {%(moved)s} {
  dict set ::moved $name 1
}

set enable_root [root_net [[[$block findInst {u_core.scan_out\[0\].u_scan_out_mux.u_cell}] findITerm S] getNet]]
puts "ENABLE [plain [$enable_root getName]]"

foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match spare_* $name] && ![dict exists $::moved $name] &&
      ![regexp {^u_core\.u_status_unit\.metal_bit\[\d+\]\.u_revision_bit\.u_(low|high)$} $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts "CELL $name $master $x $y [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        puts "IN $name $pin - none"
      } elseif {$pin eq "CLK"} {
        puts "IN $name $pin $net_name clock [clock_source $net]"
      } elseif {$pin eq "SCD"} {
        puts "IN $name $pin $net_name scan [scan_source $net]"
      } elseif {$pin eq "SCE"} {
        puts "IN $name $pin $net_name enable [plain [[root_net $net] getName]]"
      } else {
        set found [drivers $net]
        set driver [lindex $found 0]
        if {[llength $found] == 1 && ![string match port:* $driver]} {
          puts "IN $name $pin $net_name cell [plain [[$driver getInst] getName]] [[[$driver getInst] getMaster] getName]"
        } else {
          puts "IN $name $pin $net_name drivers [llength $found]"
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        puts "OUT $name $pin - 1"
      } elseif {$pin eq "Q"} {
        puts "OUT $name $pin $net_name [llength [drivers $net]] [join [scan_loads $net 0] " "]"
      } else {
        puts "OUT $name $pin $net_name [llength [drivers $net]] [join [lmap load [loads $net] {pin_name $load}] " "]"
      }
    }
  }
}
"""


# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

def cluster_counts(entries, counts):
    for entry in entries.split():
        kind, count = entry.split(":")
        counts[f"sg13g2_{kind}"] = counts.get(f"sg13g2_{kind}", 0) + int(count)
    return counts


def read_plan(config, sites_path):
    require(config, sites_path)
    settings = read_settings(config)
    clusters = {"grid": cluster_counts(setting(settings, "SPARE_CLUSTER"), {})}
    extra = setting(settings, "SPARE_UNIT_EXTRA") if "SPARE_UNIT_EXTRA" in settings else ""
    clusters["unit"] = cluster_counts(extra, dict(clusters["grid"]))
    flop = setting(settings, "SPARE_FLOP")
    if not FLOP_MASTER.match(flop):
        raise CheckError(f"SPARE_FLOP {flop} is no sg13g2_sdfrbpq flop")

    with open(sites_path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or list(rows[0]) != ["site", "x", "y", "kind", "unit", "flops"]:
        raise CheckError(f"{sites_path} has no site list")
    sites = {}
    planned = {}
    for row in rows:
        site = row["site"]
        if row["kind"] not in clusters:
            raise CheckError(f"site {site} has the kind {row['kind']!r}")
        sites[site] = row
        for master, count in clusters[row["kind"]].items():
            for k in range(count):
                planned[f"spare_{site}_{master[7:]}_{k}"] = (site, master)
        for k in range(int(row["flops"])):
            planned[f"spare_{site}_flop_{k}"] = (site, flop)
    return sites, planned, flop


def read_moves(path):
    require(path)
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or list(rows[0]) != ["instance", "pin", "from", "to"]:
        raise CheckError(f"{path} has no pin moves")
    moves = {}
    for row in rows:
        pins = moves.setdefault(row["instance"], {})
        if row["pin"] in pins:
            raise CheckError(f"{path} moves {row['instance']}/{row['pin']} twice")
        pins[row["pin"]] = (row["from"] or None, row["to"] or None)
    return moves


# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

def read_database(text):
    cells = {}
    enable = None
    for line in text.splitlines():
        fields = line.split() or [""]
        if fields[0] == "ENABLE":
            enable = fields[1]
        elif fields[0] == "CELL":
            name, master, x, y, status = fields[1:6]
            cells[name] = {"master": master, "x": float(x), "y": float(y), "status": status, "inputs": {}, "outputs": {}}
        elif fields[0] == "IN":
            name, pin, net = fields[1:4]
            cells[name]["inputs"][pin] = (None if net == "-" else net, fields[4:])
        elif fields[0] == "OUT":
            name, pin, net, drivers = fields[1:5]
            cells[name]["outputs"][pin] = (None if net == "-" else net, int(drivers), fields[5:])
    if enable is None:
        raise CheckError("no scan enable in the database dump")
    return cells, enable


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def tie_site(name):
    match = re.fullmatch(r"spare_(.+)_tie_\d+", name)
    return match.group(1) if match else None


def cell_site(name, planned):
    if name in planned:
        return planned[name][0]
    return tie_site(name)


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_input(cell, name, site, pin, source, chains, enable, findings):
    net, facts = source
    if net is None:
        findings.append(f"{name}/{pin} has no net")
        return
    kind = facts[0]
    if kind in ("clock", "scan") and facts[1] == "none":
        findings.append(f"{name}/{pin} on {net} has {counted(int(facts[2]), 'driver')}")
    elif kind == "drivers":
        findings.append(f"{name}/{pin} on {net} has {counted(int(facts[1]), 'driver')}")
    elif kind == "cell":
        driver, master = facts[1:3]
        wanted = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
        if tie_site(driver) != site or master != wanted:
            findings.append(f"{name}/{pin} is driven by {driver} ({master}), not a {wanted} of site {site}")
    elif kind == "enable":
        if facts[1] != enable:
            findings.append(f"{name}/{pin} comes from {facts[1]}, not the scan enable {enable}")
    elif kind == "clock":
        if facts[1] != "group":
            findings.append(f"{name}/{pin} is clocked from {' '.join(facts[1:])}, no group gate")
        elif name in chains and int(facts[2]) != chains[name]["group"]:
            findings.append(f"{name}/{pin} is clocked by group {facts[2]}, its chain {chains[name]['chain']} "
                            f"by group {chains[name]['group']}")
        cell["group"] = facts[2] if facts[1] == "group" else ""
    elif kind == "scan":
        place = chains.get(name)
        expected = None
        if place:
            expected = (["flop", place["flops"][place["position"] - 1]] if place["position"]
                        else ["port", place["scan_in"]])
        if facts[1] not in ("flop", "port"):
            findings.append(f"{name}/{pin} is fed from {' '.join(facts[1:])}, no chain")
        elif expected and facts[1:3] != expected:
            findings.append(f"{name}/{pin} follows {' '.join(facts[1:3])}, the chain map has {' '.join(expected)}")


def check_spare(name, cell, site, sites, planned, flop, chains, enable, findings, moved, joined):
    if name in planned:
        master = planned[name][1]
        if cell["master"] != master and not (master == flop and FLOP_MASTER.match(cell["master"])):
            findings.append(f"{name} is {cell['master']}, planned {master}")
    row = sites[site]
    if cell["status"] in ("NONE", "UNPLACED"):
        findings.append(f"{name} is not placed")

    cell["distance"] = abs(cell["x"] - float(row["x"])) + abs(cell["y"] - float(row["y"]))
    if cell["distance"] > SITE_DISTANCE_UM:
        findings.append(f"{name} stands {cell['distance']:.1f} um from site {site}, over {SITE_DISTANCE_UM:g} um")

    is_flop = bool(FLOP_MASTER.match(cell["master"]))
    if is_flop:
        if name not in chains:
            findings.append(f"{name} is in no chain of the chain map")
        for pin in ("D", "RESET_B", "SCE", "CLK", "SCD"):
            if pin not in cell["inputs"]:
                findings.append(f"{name} has no pin {pin}")
    for pin, source in cell["inputs"].items():
        if pin not in moved:
            check_input(cell, name, site, pin, source, chains, enable, findings)

    for pin, (net, drivers, loads) in cell["outputs"].items():
        if net is None or pin in moved:
            continue
        if drivers != 1:
            findings.append(f"{name}/{pin} shares {net} with {counted(drivers - 1, 'other driver')}")
        if is_flop:
            wrong = [load.split(":", 1)[1] for load in loads
                     if load.startswith("other:") and load.split(":")[1] not in joined]
            if wrong:
                findings.append(f"{name}/{pin} reaches {counted(len(wrong), 'pin')} beside the chain, first {wrong[0]}")
        elif name.startswith(f"spare_{site}_tie_"):
            if len(loads) > TIE_LOADS:
                findings.append(f"{name} serves {len(loads)} pins, over {TIE_LOADS}")
            foreign = [load for load in loads if cell_site(load.split("/")[0], planned) != site]
            if foreign:
                findings.append(f"{name} also ties {foreign[0]}, outside site {site}")
        elif loads:
            findings.append(f"{name}/{pin} drives {counted(len(loads), 'load')}, first {loads[0]}")


def input_drivers(facts):
    if facts[0] == "drivers":
        return int(facts[1])
    if facts[0] in ("clock", "scan") and facts[1] == "none":
        return int(facts[2])
    return 1


def check_moves(cells, moves, planned, findings):
    for name, pins in moves.items():
        cell = cells.get(name)
        if cell is None:
            if name not in planned:
                findings.append(f"{name} is missing")
            continue
        is_flop = name.startswith("spare_") and FLOP_MASTER.match(cell["master"])
        for pin, (source, target) in pins.items():
            place = f"{name}/{pin}"
            if is_flop and pin in FLOP_KEPT:
                findings.append(f"the plan moves {place}, which a spare flop keeps as built")
            if pin in cell["inputs"]:
                net, facts = cell["inputs"][pin]
            elif pin in cell["outputs"]:
                net, drivers, loads = cell["outputs"][pin]
            else:
                findings.append(f"{name} has no pin {pin}")
                continue

            # Pin against its row
            if net != target:
                if net is None:
                    findings.append(f"{place} has no net, the plan connects it to {target}")
                elif target is None:
                    findings.append(f"{place} is on {net}, the plan leaves it open")
                elif net == source:
                    findings.append(f"{place} is still on {net}, the plan moves it to {target}")
                else:
                    findings.append(f"{place} is on {net}, the plan moves it to {target}")
                continue
            if target is None:
                continue

            # New net driven once
            if pin in cell["inputs"]:
                count = input_drivers(facts)
                if count != 1:
                    findings.append(f"{place} on {net} has {counted(count, 'driver')}")
            else:
                if drivers != 1:
                    findings.append(f"{place} shares {net} with {counted(drivers - 1, 'other driver')}")
                if not loads:
                    findings.append(f"{place} drives nothing on {net}")


def check_revision(cells, findings, moves):
    nets = Counter()
    for bit in range(BITS):
        low_name = REVISION.format(bit=bit, cell="u_low")
        high_name = REVISION.format(bit=bit, cell="u_high")
        low = cells.get(low_name)
        high = cells.get(high_name)
        for name, cell, master in ((low_name, low, "sg13g2_tielo"), (high_name, high, "sg13g2_tiehi")):
            if cell is None:
                findings.append(f"{name} is missing")
            elif cell["master"] != master:
                findings.append(f"{name} is {cell['master']}, not {master}")

        # The low tie drives the bit unless the plan moves the pair
        driving = {low_name: True, high_name: False}
        for name, pin in ((low_name, "L_LO"), (high_name, "L_HI")):
            if pin in moves.get(name, {}):
                driving[name] = moves[name][pin][1] is not None
        if sum(driving.values()) != 1:
            findings.append(f"the plan leaves metal_bit[{bit}] with {counted(sum(driving.values()), 'driving tie')}")

        for name, cell, pin in ((low_name, low, "L_LO"), (high_name, high, "L_HI")):
            if cell is None or pin not in cell["outputs"]:
                continue
            net, drivers, loads = cell["outputs"][pin]
            if not driving[name]:
                if loads:
                    findings.append(f"{name} drives {counted(len(loads), 'load')}, first {loads[0]}")
            elif net is None or not loads:
                findings.append(f"{name} drives nothing")
            else:
                nets[net] += 1
                if drivers != 1:
                    findings.append(f"{name} shares {net} with {counted(drivers - 1, 'other driver')}")
        if low is not None and high is not None:
            distance = abs(low["x"] - high["x"]) + abs(low["y"] - high["y"])
            if distance > PAIR_DISTANCE_UM:
                findings.append(f"{high_name} stands {distance:.1f} um from its low tie, over {PAIR_DISTANCE_UM:g} um")
    for net, count in nets.items():
        if count > 1:
            findings.append(f"{count} revision bits share the net {net}")


# ------------------------------------------------------------------
# Map
# ------------------------------------------------------------------

def load_pin(load):
    if load.startswith("scan:"):
        return f"{load[5:]}/SCD"
    if load.startswith("mux:"):
        return f"scan_out[{load[4:]}]"
    if load.startswith("other:"):
        return load.split(":")[1]
    return load


def output_state(cell, used=False):
    states = []
    for pin, (net, drivers, loads) in cell["outputs"].items():
        if net is None:
            states.append(f"{pin} open")
        elif not loads:
            states.append(f"{pin}={net} unloaded")
        elif used or all(load.startswith(("scan:", "mux:")) for load in loads):
            states.append(f"{pin}={net} to " + " ".join(load_pin(load) for load in loads))
        else:
            states.append(f"{pin}={net} {counted(len(loads), 'load')}")
    return "; ".join(states)


def write_map(path, database, rows, plan):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    header = ["name", "site", "kind", "x_um", "y_um", "group", "clock_net", "chain", "position", "inputs", "outputs"]
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_check.py from {database}\n")
        if plan:
            handle.write(f"# use after the connections of {plan}\n")
            header.insert(3, "use")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def region_group(x, bounds):
    return sum(1 for bound in bounds if x > bound)


def check(args):
    sites, planned, flop = read_plan(args.config, args.sites)
    moves = read_moves(args.plan) if args.plan else {}
    joined = {f"{name}/{pin}" for name, pins in moves.items() for pin, (_, target) in pins.items() if target}
    require(args.database, args.chains)
    with open(args.chains) as handle:
        chain_map = json.load(handle)
    chains = {}
    for chain in chain_map["chains"]:
        for position, name in enumerate(chain["flops"]):
            chains[name] = {"chain": chain["chain"], "group": chain["group"], "position": position,
                            "flops": chain["flops"], "scan_in": chain["scan_in"]}
    bounds = chain_map["group_bounds_um"]

    os.makedirs(args.work, exist_ok=True)
    database = os.path.abspath(args.database)
    text = openroad(SCRIPT % {"database": database, "moved": tcl_list(moves)}, args.work, "spare_check", args.timeout)
    cells, enable = read_database(text)
    findings = []

    # Spares against the plan
    for name in planned:
        if name not in cells:
            findings.append(f"{name} is missing")
    spares = [name for name in cells if name.startswith("spare_")]
    for name in spares:
        site = cell_site(name, planned)
        if site not in sites:
            findings.append(f"{name} is no planned spare")
            continue
        check_spare(name, cells[name], site, sites, planned, flop, chains, enable, findings,
                    moves.get(name, {}), joined)
    check_moves(cells, moves, planned, findings)
    check_revision(cells, findings, moves)

    # Reach from each unit's registers to the nearest site and four spare flops
    registers = [line.split()[1:] for line in text.splitlines() if line.startswith("REG ")]
    centres = {}
    for name in spares:
        site = cell_site(name, planned)
        if site in sites:
            centres.setdefault(site, []).append((cells[name]["x"], cells[name]["y"]))
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in centres.values()]
    flops = [(cells[name]["x"], cells[name]["y"]) for name in spares if FLOP_MASTER.match(cells[name]["master"])]
    if not centres or len(flops) < REACH_FLOPS:
        findings.append("too few spares to measure the reach of the units")
    for unit, pattern in UNITS:
        points = [(float(x), float(y)) for name, x, y in registers if re.match(pattern, name)]
        if not points:
            findings.append(f"no register of the {unit} found")
            continue
        site_reach = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in points)
        flop_reach = max(sorted(abs(x - fx) + abs(y - fy) for fx, fy in flops)[REACH_FLOPS - 1] for x, y in points)
        print(f"{unit:20s} {len(points):5d} registers, nearest site within {site_reach:5.0f} um, "
              f"{REACH_FLOPS} spare flops within {flop_reach:5.0f} um")
        if site_reach > SITE_REACH_UM:
            findings.append(f"a register of the {unit} is {site_reach:.0f} um from the nearest site, "
                            f"over {SITE_REACH_UM:g} um")
        if flop_reach > FLOP_REACH_UM:
            findings.append(f"a register of the {unit} is {flop_reach:.0f} um from {REACH_FLOPS} spare flops, "
                            f"over {FLOP_REACH_UM:g} um")

    # Counts by kind, site and group
    def kind_of(master):
        return f"{flop[:-1]}*" if FLOP_MASTER.match(master) else master

    kinds = Counter(kind_of(cells[name]["master"]) for name in spares)
    plan_kinds = Counter(kind_of(master) for _, master in planned.values())
    used = [name for name in spares if name in moves and name in planned]
    used_kinds = Counter(kind_of(cells[name]["master"]) for name in used)
    for kind in sorted(set(kinds) | set(plan_kinds)):
        plan = f"{plan_kinds[kind]:5d} planned" if kind in plan_kinds else "one per eight tied pins"
        if moves and kind in plan_kinds:
            plan += f", {used_kinds[kind]:2d} used, {kinds[kind] - used_kinds[kind]:5d} left"
        print(f"{kind:22s} {kinds[kind]:5d} placed, {plan}")
    for name in used:
        print(f"used {name:36s} {cells[name]['master']:22s} site {cell_site(name, planned)}")

    by_site = {site: Counter() for site in sites}
    for name in spares:
        site = cell_site(name, planned)
        if site in by_site:
            cell = cells[name]
            part = "flops" if FLOP_MASTER.match(cell["master"]) else "ties" if name not in planned else "gates"
            by_site[site][part] += 1
            by_site[site]["farthest"] = max(by_site[site]["farthest"], cell.get("distance", 0.0))
    plan_site = {site: Counter() for site in sites}
    for site, master in planned.values():
        plan_site[site]["flops" if master == flop else "gates"] += 1
    complete = 0
    for site, found in by_site.items():
        wanted = plan_site[site]
        complete += found["gates"] == wanted["gates"] and found["flops"] == wanted["flops"]
        print(f"site {site:16s} {sites[site]['kind']:4s} {found['gates']:3d} of {wanted['gates']:3d} gates "
              f"{found['flops']:2d} of {wanted['flops']:2d} flops {found['ties']:2d} ties, "
              f"farthest {found['farthest']:4.1f} um")

    region = Counter(region_group(cells[name]["x"], bounds) for name in spares if name in planned
                     and not FLOP_MASTER.match(cells[name]["master"]))
    in_chain = Counter(chains[name]["group"] for name in spares if name in chains)
    on_tree = Counter(cells[name].get("group") for name in spares if name in chains)
    for group in range(3):
        print(f"group {group} {region[group]:5d} gates in its region, {in_chain[group]:4d} flops in its chains, "
              f"{on_tree[str(group)]:4d} on its clock tree")

    # Map in plan order, ties after their site's cells
    order = {name: index for index, name in enumerate(planned)}
    sites_order = {site: index for index, site in enumerate(sites)}
    rows = []
    for name in sorted(spares, key=lambda name: (sites_order.get(cell_site(name, planned), len(sites)),
                                                 order.get(name, len(order)), name)):
        cell = cells[name]
        place = chains.get(name)
        group = place["group"] if place else region_group(cell["x"], bounds)
        clock = cell["inputs"]["CLK"][0] if "CLK" in cell["inputs"] else ""
        inputs = " ".join(f"{pin}={net or 'open'}" for pin, (net, _) in sorted(cell["inputs"].items()))
        rows.append([name, cell_site(name, planned) or "", cell["master"], f"{cell['x']:.3f}", f"{cell['y']:.3f}",
                     group, clock or "", place["chain"] if place else "", place["position"] if place else "",
                     inputs, output_state(cell, name in moves)])
    revision = 0
    moved_bits = []
    for bit in range(BITS):
        for part in ("u_low", "u_high"):
            name = REVISION.format(bit=bit, cell=part)
            if name in moves and bit not in moved_bits:
                moved_bits.append(bit)
            if name in cells:
                cell = cells[name]
                revision += 1
                rows.append([name, f"metal_bit[{bit}]", cell["master"], f"{cell['x']:.3f}", f"{cell['y']:.3f}",
                             region_group(cell["x"], bounds), "", "", "", "", output_state(cell, name in moves)])
    if moves:
        bits = ", ".join(map(str, moved_bits)) or "none"
        print(f"revision ties {revision} of {2 * BITS}, bits moved by the plan: {bits}")
        for row in rows:
            row.insert(3, "used" if row[0] in moves else "free")
    else:
        print(f"revision ties {revision} of {2 * BITS}")
    write_map(args.map, args.database, rows, args.plan)
    print(f"spare map {args.map}, {len(rows)} cells")

    for finding in findings:
        print(f"finding: {finding}")
    totals = Counter()
    for found in by_site.values():
        totals.update({part: found[part] for part in ("gates", "flops", "ties")})
    figure = (f"{totals['gates']} gates, {totals['flops']} flops and {totals['ties']} ties at {complete} of "
              f"{len(sites)} sites, {revision} revision ties")
    if moves:
        used_gates = sum(1 for name in used if not FLOP_MASTER.match(cells[name]["master"]))
        used_flops = len(used) - used_gates
        figure += (f", {used_gates} gates, {counted(used_flops, 'flop')} and {counted(len(moved_bits), 'revision bit')} "
                   f"used by {os.path.basename(args.plan)}, {totals['gates'] - used_gates} gates and "
                   f"{totals['flops'] - used_flops} flops left")
    if findings:
        shown = "; ".join(findings[:5]) + (f"; and {len(findings) - 5} more" if len(findings) > 5 else "")
        return False, f"{counted(len(findings), 'finding')}: {shown}"
    return True, figure + ", every connection as planned"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Spare cells and revision ties against the site list.")
    parser.add_argument("--database", default=FINAL_DATABASE)
    parser.add_argument("--chains", default=CHAIN_MAP)
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--sites", default=os.path.join(ROOT, "flow/spare_sites.csv"))
    parser.add_argument("--plan", help="pin moves of a metal-only change (instance,pin,from,to)")
    parser.add_argument("--map", default="build/checks/spare_map.csv")
    parser.add_argument("--work", default="build/checks/spare_check")
    parser.add_argument("--timeout", type=int, default=900)
    main("spare_check", lambda: check(parser.parse_args()))
