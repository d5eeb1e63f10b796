#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_share.py      Hold-buffer share of the standard-cell area
# ------------------------------------------------------------------

import argparse
import os
import re

from checklib import FINAL_DATABASE, CheckError, main, openroad, require

LIMIT_PCT = 8.0
PLANNED_PCT = {"macro": 2.0, "scan": 3.0, "functional": 3.0}

# Hold repair names its cells hold<N>; delay cells serve nothing else.
# Spare cells and revision ties count neither as hold buffers nor in
# the cell area.
# A buffer is put down to the first kind of load that its repeaters
# reach: a macro input, else a scan input, else a functional one.
SCRIPT = r"""
read_db {%(database)s}
set block [ord::get_db_block]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]

proc is_spare {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[string match spare_* $name] ||
                [regexp {^u_core\.u_status_unit\.metal_bit\[\d+\]\.u_revision_bit\.u_(low|high)$} $name]}]
}

proc is_hold {inst} {
  if {[is_spare $inst]} {
    return 0
  }
  return [expr {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

proc load_kind {inst depth} {
  set kinds {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend kinds macro
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend kinds scan
      } elseif {$depth < 64 && ([is_hold $load] || [string match sg13g2_buf_* [$master getName]])} {
        lappend kinds [load_kind $load [expr {$depth + 1}]]
      } else {
        lappend kinds functional
      }
    }
  }
  foreach kind {macro scan functional} {
    if {$kind in $kinds} {
      return $kind
    }
  }
  return none
}

set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu_area}]
  set cell_area [expr {$cell_area + $area}]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[is_hold $inst]} {
    puts "HOLD [$master getName] $area [load_kind $inst 0]"
  }
}
puts "CELL_AREA $cell_area"
puts "SPARE_AREA $spare_area"
"""


def check(args):
    require(args.database)
    os.makedirs(args.work, exist_ok=True)
    text = openroad(SCRIPT % {"database": os.path.abspath(args.database)}, args.work, "hold_share", args.timeout)
    total = re.search(r"^CELL_AREA ([\d.eE+-]+)$", text, re.M)
    spares = re.search(r"^SPARE_AREA ([\d.eE+-]+)$", text, re.M)
    if not total or not spares or float(total.group(1)) - float(spares.group(1)) <= 0:
        raise CheckError(f"no standard-cell area in {args.work}/hold_share.log")

    cell_area = float(total.group(1)) - float(spares.group(1))
    print(f"cell area {float(total.group(1)):.0f} um2, of which {float(spares.group(1)):.0f} um2 in spares "
          f"and revision ties, {cell_area:.0f} um2 without them")

    areas = {kind: 0.0 for kind in ("macro", "scan", "functional", "none")}
    counts = dict.fromkeys(areas, 0)
    for line in text.splitlines():
        if line.startswith("HOLD "):
            match = re.fullmatch(r"HOLD (\S+) ([\d.eE+-]+) (macro|scan|functional|none)", line)
            if not match:
                raise CheckError(f"unreadable line {line!r}")
            areas[match.group(3)] += float(match.group(2))
            counts[match.group(3)] += 1

    for kind, area in areas.items():
        if kind == "none" and not counts[kind]:
            continue
        planned = f", planned {PLANNED_PCT[kind]:g}%" if kind in PLANNED_PCT else ""
        print(f"{kind:10s} {counts[kind]:6d} cells {area:10.1f} um2 {100 * area / cell_area:6.2f}%{planned}")
    hold_area = sum(areas.values())
    share = 100 * hold_area / cell_area
    figure = (f"{share:.2f}% of {cell_area:.0f} um2 cell area in {sum(counts.values())} hold buffers "
              f"({hold_area:.0f} um2), limit under {LIMIT_PCT:g}%")
    return share < LIMIT_PCT, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Hold buffers' share of the standard-cell area, by kind of load.")
    parser.add_argument("--database", default=FINAL_DATABASE)
    parser.add_argument("--work", default="build/checks/hold_share")
    parser.add_argument("--timeout", type=int, default=900)
    main("hold_share", lambda: check(parser.parse_args()))
