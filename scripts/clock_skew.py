#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_skew.py      Clock insertion and skew at the register pins
# ------------------------------------------------------------------

import argparse
import os
import re
import statistics

from checklib import FINAL_DATABASE, CheckError, liberty, main, openroad, require, tcl_list

INSERTION_NS = 3.5
SKEW_NS = 0.6
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")

# Arrivals are read at each register clock pin. report_clock_skew reads
# the worst pair of a timed path, which can lie far outside the spread
# of the registers' own arrivals.
SCRIPT = r"""
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_db {%(database)s}
source {%(platform)s/setRC.tcl}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file {%(platform)s/rcx_patterns.rules}
  # The timer sees extracted parasitics only once they are read back.
  write_spef {%(spef)s}
  read_spef {%(spef)s}
  puts "PARASITICS extracted"
} else {
  estimate_parasitics -placement
  puts "PARASITICS placement"
}

# Group of every register and macro behind each group gate's tree
proc leaves {net group} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} {
      set ::leaf_group([$inst getName]) $group
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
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

create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name test_clk -period 20 [get_ports test_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
foreach {clock mode} {core_clk 00 test_clk 10} {
  set_case_analysis [string index $mode 0] [get_ports {test_mode[1]}]
  set_case_analysis [string index $mode 1] [get_ports {test_mode[0]}]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set name [$inst getName]
    set group [expr {[info exists ::leaf_group($name)] ? $::leaf_group($name) : "none"}]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
    puts "ARRIVAL $clock $group $kind [get_property $pin arrival_max_rise] [get_full_name $pin]"
  }
}
"""


def measure(args, corner):
    text = openroad(SCRIPT % {"libs": tcl_list(liberty(corner)), "database": os.path.abspath(args.database),
                              "platform": PLATFORM,
                              "spef": os.path.abspath(os.path.join(args.work, f"clock_skew_{corner}.spef"))}, args.work, f"clock_skew_{corner}", args.timeout)
    arrivals = {}
    for line in text.splitlines():
        if line.startswith("ARRIVAL "):
            match = re.fullmatch(r"ARRIVAL (\w+) (\d|none) (flop|macro) ([-\d.eE+]+) (\S+)", line)
            if not match:
                raise CheckError(f"unreadable arrival line {line!r} at the {corner} corner")
            clock, group, kind, time = match.group(1), match.group(2), match.group(3), float(match.group(4))
            arrivals.setdefault((clock, group, kind), []).append(time)
    if "PARASITICS" not in text or not arrivals:
        raise CheckError(f"no arrivals at the {corner} corner, see {args.work}/clock_skew_{corner}.log")
    return arrivals


def check(args):
    require(args.database)
    os.makedirs(args.work, exist_ok=True)
    failures = []
    figures = []
    for corner in ("slow", "fast"):
        arrivals = measure(args, corner)
        for clock in ("core_clk", "test_clk"):
            groups = [arrivals.get((clock, str(g), "flop"), []) for g in range(3)]
            if not all(groups):
                raise CheckError(f"a group has no {clock} register at the {corner} corner")
            for g, times in enumerate(groups):
                print(f"{corner} {clock} group {g}: {len(times)} flops, mean {statistics.mean(times):.3f} ns, "
                      f"spread {max(times) - min(times):.3f} ns")
            macros = sum((arrivals.get((clock, str(g), "macro"), []) for g in range(3)), [])
            if macros:
                print(f"{corner} {clock} macros: {len(macros)} clock pins from {min(macros):.3f} to {max(macros):.3f} ns")
            flops = sum(groups, [])
            insertion = max(flops + macros)
            skew = max(flops) - min(flops)
            figures.append(f"{clock} {corner} insertion {insertion:.2f} skew {skew:.2f}")
            if insertion > INSERTION_NS:
                failures.append(f"{clock} {corner} insertion {insertion:.2f} ns over {INSERTION_NS} ns")
            if skew > SKEW_NS:
                failures.append(f"{clock} {corner} skew {skew:.2f} ns over {SKEW_NS} ns")
    figure = "; ".join(figures) + f" (ns, limits {INSERTION_NS} and {SKEW_NS})"
    return not failures, figure if not failures else "; ".join(failures)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Clock insertion and skew at the register clock pins, slow and fast.")
    parser.add_argument("--database", default=FINAL_DATABASE)
    parser.add_argument("--work", default="build/checks/clock_skew")
    parser.add_argument("--timeout", type=int, default=1800)
    main("clock_skew", lambda: check(parser.parse_args()))
