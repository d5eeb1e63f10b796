#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_skew.py      Clock insertion and skew at the register pins
# ------------------------------------------------------------------

import argparse
import os
import re

from checklib import CONFIG, FINAL_DATABASE, KIT, ROOT, CheckError, config_modes, main, openroad, require, tcl_list

INSERTION_NS = 3.5
SKEW_NS = 0.6
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
RULES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")

# ------------------------------------------------------------------
# Timing set-up of sign-off
# ------------------------------------------------------------------

# The flow's databases carry the platform's via resistances, a tenth of
# the LEF's. Sign-off sets the LEF's values before extraction, and so
# does this check.
CUT_OHMS = {"Cont": 22.0, "Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}

# Sign-off extracts once and scales the capacitance for max RC at slow
# and min RC at fast.
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "pads": "slow_1p08V_3p0V_125C", "macros": "slow_1p08V_125C", "capacitance": 1.12},
    "fast": {"cells": "fast_1p32V_m40C", "pads": "fast_1p32V_3p6V_m40C", "macros": "fast_1p32V_m55C", "capacitance": 0.88},
}
MODES = {"core_clk": "func", "test_clk": "shift"}


def liberty(corner):
    # Standard cells of the flow's platform, pads and macros of the kit, as sign-off reads them
    views = CORNERS[corner]
    files = [f"{PLATFORM}/lib/sg13g2_stdcell_{views['cells']}.lib",
             f"{KIT}/sg13g2_io/lib/sg13g2_io_{views['pads']}.lib"]
    files += [f"{KIT}/sg13g2_sram/lib/{macro}_{views['macros']}.lib"
              for macro in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")]
    require(*files)
    return files


# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

EXTRACT = r"""
read_db {%(database)s}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  foreach {layer ohms} {%(cuts)s} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file {%(rules)s}
  write_spef {%(spef)s}
  puts "PARASITICS extracted"
} else {
  puts "PARASITICS none"
}
"""


def extract(args):
    require(RULES)
    raw = os.path.join(args.work, "extracted.spef")
    text = openroad(EXTRACT % {"database": os.path.abspath(args.database), "rules": RULES, "spef": raw,
                               "cuts": " ".join(f"{layer} {ohms}" for layer, ohms in CUT_OHMS.items())},
                    args.work, "clock_skew_extract", args.timeout)
    if "PARASITICS none" in text:
        return {}
    if "PARASITICS extracted" not in text:
        raise CheckError(f"no parasitics, see {args.work}/clock_skew_extract.log")
    require(raw)
    with open(raw) as handle:
        spef = handle.read()
    match = re.search(r"^\*C_UNIT ([\d.]+) (\w+)$", spef, re.M)
    if not match:
        raise CheckError(f"no C_UNIT line in {raw}")
    files = {}
    for corner, views in CORNERS.items():
        scaled = f"*C_UNIT {float(match.group(1)) * views['capacitance']:g} {match.group(2)}"
        files[corner] = os.path.join(args.work, f"clock_skew_{corner}.spef")
        with open(files[corner], "w") as handle:
            handle.write(spef[:match.start()] + scaled + spef[match.end():])
    os.remove(raw)
    return files


# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

SCRIPT = r"""
suppress_message STA 1212
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_db {%(database)s}
set block [ord::get_db_block]

# Group of every register and macro behind each group gate's tree, and
# behind the register clock gates in it
proc leaves {net group} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} {
      set ::leaf_group([$inst getName]) $group
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
              || ([$master getName] eq "sg13g2_slgcp_1" && ![string match *group_gate* [$inst getName]])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          leaves [$output getNet] $group
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {group_gate\\?\[(\d)\\?\]} [$inst getName] -> gate_group] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    leaves [[$inst findITerm GCLK] getNet] $gate_group
  }
}

# Constraints of the mode, read from the root as sign-off reads them
set ::clock_tree_built 1
set ::SIGNOFF_MODE %(mode)s
set ::SIGNOFF_ROLE %(role)s
set ::SIGNOFF_CORNER %(corner)s
set ::env(SIGNOFF_MODE) %(mode)s
set ::env(SIGNOFF_ROLE) %(role)s
set ::env(SIGNOFF_CORNER) %(corner)s
cd {%(root)s}
foreach sdc {%(sdc)s} {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

if {{%(spef)s} ne ""} {
  read_spef {%(spef)s}
  puts "PARASITICS extracted"
} else {
  source {%(platform)s/setRC.tcl}
  estimate_parasitics -placement
  puts "PARASITICS placement"
}

# Late and early arrival of the rising clock edge at each register
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {"%(clock)s" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set name [$inst getName]
  set group [expr {[info exists ::leaf_group($name)] ? $::leaf_group($name) : "none"}]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
  puts "ARRIVAL $group $kind [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]"
}

# Insertion counts from the clock pad's input, after the board's driver
puts "SOURCE [get_property [get_pins u_pad_%(clock)s/pad] arrival_max_rise]"
"""

LINE = re.compile(r"ARRIVAL (\d|none) (flop|macro) ([-\d.eE+]+) ([-\d.eE+]+) (\S+)")


def measure(args, modes, clock, corner, spef):
    stem = f"clock_skew_{clock}_{corner}"
    text = openroad(SCRIPT % {"libs": tcl_list(liberty(corner)), "database": os.path.abspath(args.database),
                              "platform": PLATFORM, "root": ROOT, "mode": MODES[clock], "role": corner,
                              "corner": CORNERS[corner]["cells"],
                              "clock": clock, "sdc": tcl_list(modes[MODES[clock]]), "spef": spef},
                    args.work, stem, args.timeout)
    arrivals = {}
    source = None
    for line in text.splitlines():
        if line.startswith("SOURCE "):
            try:
                source = float(line.split()[1])
            except (IndexError, ValueError):
                raise CheckError(f"unreadable pad arrival line {line!r} in {stem}.log")
        if line.startswith("ARRIVAL "):
            match = LINE.fullmatch(line)
            if not match:
                raise CheckError(f"unreadable arrival line {line!r} in {stem}.log")
            group, kind, late, early, pin = match.groups()
            arrivals.setdefault((group, kind), []).append((float(late), float(early), pin))
    if "PARASITICS" not in text or not arrivals or source is None:
        raise CheckError(f"no arrivals of {clock} at the {corner} corner, see {args.work}/{stem}.log")
    return arrivals, source


def span(registers):
    late = [register[0] for register in registers]
    early = [register[1] for register in registers]
    return (f"late {min(late):.3f} to {max(late):.3f} ns, spread {max(late) - min(late):.3f} ns, "
            f"early {min(early):.3f} to {max(early):.3f} ns")


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

def check(args):
    modes = config_modes(args.config)
    require(args.database)
    os.makedirs(args.work, exist_ok=True)
    spefs = extract(args)
    if not spefs:
        print("no routed signal net, parasitics estimated from placement")
    failures = []
    figures = []
    for corner in CORNERS:
        for clock in MODES:
            arrivals, source = measure(args, modes, clock, corner, spefs.get(corner, ""))
            groups = [arrivals.get((str(g), "flop"), []) for g in range(3)]
            if not all(groups):
                raise CheckError(f"a group has no {clock} register at the {corner} corner")
            for g, registers in enumerate(groups):
                print(f"{corner} {clock} group {g}: {len(registers)} flops, {span(registers)}")
            macros = sum((arrivals.get((str(g), "macro"), []) for g in range(3)), [])
            if macros:
                print(f"{corner} {clock} macros: {len(macros)} clock pins, {span(macros)}")
            # The shift sequencer's own flops are clocked straight from the
            # pad, ahead of the gates that they enable, so they are listed
            # but kept out of the skew.
            others = arrivals.get(("none", "flop"), []) + arrivals.get(("none", "macro"), [])
            if others:
                print(f"{corner} {clock} outside the groups: {len(others)} registers, {span(others)}")
            flops = sum(groups, [])
            latest = max(flops + macros)
            earliest = min(flops)
            last = max(flops)
            insertion = latest[0] - source
            skew = last[0] - earliest[0]
            print(f"{corner} {clock} pad input {source:.3f} ns, latest {latest[2]} {latest[0]:.3f} ns, "
                  f"group flops from {earliest[2]} "
                  f"{earliest[0]:.3f} ns to {last[2]} {last[0]:.3f} ns")
            figures.append(f"{clock} {corner} insertion {insertion:.2f} skew {skew:.2f}")
            if insertion > INSERTION_NS:
                failures.append(f"{clock} {corner} insertion {insertion:.2f} ns over {INSERTION_NS} ns")
            if skew > SKEW_NS:
                failures.append(f"{clock} {corner} skew {skew:.2f} ns over {SKEW_NS} ns, from {earliest[2]} to latest {last[2]}")
    figure = "; ".join(figures) + f" (ns, late arrivals, insertion from the pad input, limits {INSERTION_NS} and {SKEW_NS})"
    return not failures, figure if not failures else "; ".join(failures)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Clock insertion and skew at the register clock pins, slow and fast.")
    parser.add_argument("--database", default=FINAL_DATABASE)
    parser.add_argument("--config", default=CONFIG)
    parser.add_argument("--work", default="build/checks/clock_skew")
    parser.add_argument("--timeout", type=int, default=1800)
    main("clock_skew", lambda: check(parser.parse_args()))
