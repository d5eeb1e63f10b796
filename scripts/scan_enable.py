#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_enable.py      Timed paths from scan_en in capture
# ------------------------------------------------------------------

import argparse
import os
import re

from checklib import CONFIG, FINAL_DATABASE, ROOT, CheckError, config_modes, liberty, main, openroad, require, tcl_list

MODE = "capture"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Only which pins the mode's constraints time is asked, so no parasitics
# are read and no slack is judged.
SCRIPT = r"""
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_db {%(database)s}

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
  set_propagated_clock $clock
}

# Scan enables of the flops and test enables of the group gates
set enables {}
foreach pin [get_pins -hierarchical */SCE] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {^sg13g2_sdf} $master]} {
    lappend enables $pin
    puts "ENABLE flop [get_full_name $pin]"
  } elseif {$master eq "sg13g2_slgcp_1" && [string match *group_gate* [get_full_name $cell]]} {
    lappend enables $pin
    puts "ENABLE gate [get_full_name $pin]"
  }
}

foreach delay {max min} {
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_from [get_ports scan_en] -to $enables -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      puts "TIMED $delay $edge [get_full_name [get_property $path endpoint]]"
    }
  }
}
puts "DONE"
"""

LINE = re.compile(r"(ENABLE (flop|gate)|TIMED (max|min) (rise|fall)) (\S+)")


def timed(args, files, corner):
    stem = f"scan_enable_{corner}"
    text = openroad(SCRIPT % {"libs": tcl_list(liberty(corner)), "database": os.path.abspath(args.database),
                              "root": ROOT, "mode": MODE, "role": corner, "corner": CORNERS[corner],
                              "sdc": tcl_list(files)},
                    args.work, stem, args.timeout)
    enables, reached = {}, {}
    for line in text.splitlines():
        if line.startswith(("ENABLE ", "TIMED ")):
            match = LINE.fullmatch(line)
            if not match:
                raise CheckError(f"unreadable line {line!r} in {stem}.log")
            if match[2]:
                enables[match[5]] = match[2]
            else:
                reached.setdefault((match[3], match[4]), set()).add(match[5])
    if "DONE" not in text.splitlines():
        raise CheckError(f"the {corner} session did not finish, see {args.work}/{stem}.log")
    return enables, reached


def check(args):
    files = config_modes(args.config).get(MODE)
    if not files:
        raise CheckError(f"no mode {MODE} in {args.config}")
    require(args.database)
    os.makedirs(args.work, exist_ok=True)
    failures = []
    for corner in CORNERS:
        enables, reached = timed(args, files, corner)
        flops = sum(kind == "flop" for kind in enables.values())
        gates = len(enables) - flops
        if not flops or gates != 3:
            raise CheckError(f"{flops} scan flops and {gates} group gates found, where three gates are expected")
        for delay, check_name in (("max", "setup"), ("min", "hold")):
            for edge in ("rise", "fall"):
                missing = sorted(set(enables) - reached.get((delay, edge), set()))
                print(f"{corner} {check_name} {edge}: {len(enables) - len(missing)} of {len(enables)} enables timed")
                if missing:
                    failures.append(f"{corner} {check_name} {edge} reaches {len(enables) - len(missing)} of "
                                    f"{len(enables)} enables, first missing {missing[0]}")
    if failures:
        return False, "; ".join(failures)
    return True, (f"scan_en has setup and hold paths, rise and fall, at slow and fast, to {flops} scan flop "
                  f"and {gates} group gate enables in {MODE}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Timed paths from scan_en to every scan enable in capture, slow and fast.")
    parser.add_argument("--database", default=FINAL_DATABASE)
    parser.add_argument("--config", default=CONFIG)
    parser.add_argument("--work", default="build/checks/scan_enable")
    parser.add_argument("--timeout", type=int, default=1800)
    main("scan_enable", lambda: check(parser.parse_args()))
