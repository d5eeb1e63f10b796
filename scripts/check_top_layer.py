#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_top_layer.py      Signal wiring above the top routing layer
# ------------------------------------------------------------------

import argparse
import os
import re

from checklib import FINAL_DATABASE, CheckError, main, openroad, require

TOP_LAYER = "Metal5"

SCRIPT = r"""
read_db {%(database)s}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Layers above the bound
set bound [$tech findLayer %(top)s]
if {$bound eq "NULL"} {
  error "no layer %(top)s in the technology"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] > [$bound getNumber]} {
    set above([$layer getName]) 1
  }
}
puts "ABOVE [lsort [array names above]]"

proc cut_layer {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

proc report {net kind layer x y} {
  if {[info exists ::above($layer)]} {
    incr ::found([list $net $kind $layer])
    if {![info exists ::where([list $net $kind $layer])]} {
      set ::where([list $net $kind $layer]) [format "%%.3f %%.3f" [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
    }
  }
}

# Pad and bond pad outlines
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] || [string match COVER* $type]} {
    set pad($inst) 1
  }
}

set decoder [odb::dbWireDecoder]
set routed 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set name [$net getName]

  # A net that only joins a pad cell to its bond pad
  set pins [$net getITerms]
  set joins [expr {[llength $pins] > 0}]
  foreach iterm $pins {
    if {![info exists pad([$iterm getInst])]} {
      set joins 0
    }
  }
  if {$joins} {
    set ::joining($name) 1
  }

  # Routed wires
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    set started 0
    set x 0
    set y 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set started 0
      } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
        set started 1
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$started} {
          report $name segment [[$decoder getLayer] getName] $x $y
        }
        set started 1
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        report $name segment [[$decoder getLayer] getName] $x $y
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        report $name via [cut_layer [$decoder getVia]] $x $y
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        report $name via [cut_layer [$decoder getTechVia]] $x $y
      }
    }
  }

  # Special wires
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x [$box xMin]
      set y [$box yMin]
      if {![$box isVia]} {
        report $name segment [[$box getTechLayer] getName] $x $y
      } elseif {[$box getTechVia] ne "NULL"} {
        report $name via [cut_layer [$box getTechVia]] $x $y
      } elseif {[$box getBlockVia] ne "NULL"} {
        report $name via [cut_layer [$box getBlockVia]] $x $y
      }
    }
  }

  # Ports
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[info exists ::above([[$box getTechLayer] getName])]} {
          set port([$bterm getName]) [[$box getTechLayer] getName]
        }
      }
    }
  }
}

foreach key [lsort [array names found]] {
  lassign $key net kind layer
  set class [expr {[info exists joining($net)] ? "JOIN" : "WIRE"}]
  puts "$class $kind $layer $found($key) $where($key) $net"
}
foreach name [lsort [array names port]] {
  puts "PORT $port($name) $name"
}
puts "NETS $nets $routed [llength [array names joining]]"
"""

ROW = re.compile(r"(WIRE|JOIN) (segment|via) (\S+) (\d+) ([-\d.]+) ([-\d.]+) (.+)")


def check(args):
    require(args.database)
    os.makedirs(args.work, exist_ok=True)
    text = openroad(SCRIPT % {"database": os.path.abspath(args.database), "top": TOP_LAYER},
                    args.work, "top_layer", args.timeout)
    totals = re.findall(r"^NETS (\d+) (\d+) (\d+)$", text, re.M)
    above = re.findall(r"^ABOVE (.+)$", text, re.M)
    if not totals or not above:
        raise CheckError(f"no net count in {args.work}/top_layer.log")
    nets, routed, joining = (int(value) for value in totals[0])
    if routed == 0:
        raise CheckError("no routed signal or clock net in the database")

    wires = []
    joins = []
    for line in text.splitlines():
        if line.startswith(("WIRE ", "JOIN ")):
            match = ROW.fullmatch(line)
            if not match:
                raise CheckError(f"unreadable line {line!r} in {args.work}/top_layer.log")
            (wires if match.group(1) == "WIRE" else joins).append(match.groups()[1:])
    ports = re.findall(r"^PORT (\S+) (\S+)$", text, re.M)

    # Pad joins and ports are the pad ring's own, so they are listed only
    for kind, layer, count, x, y, net in joins:
        print(f"pad join {net}: {count} {layer} {kind}{'' if count == '1' else 's'}, first at {x} {y} um")
    layers = sorted({layer for layer, _ in ports})
    print(f"{len(ports)} ports with pins above {TOP_LAYER} (on {', '.join(layers) or 'no layer'}), "
          f"{joining} nets joining a pad cell to its bond pad, {len(joins)} of them with wiring above {TOP_LAYER}")
    for kind, layer, count, x, y, net in wires:
        print(f"{net}: {count} {layer} {kind}{'' if count == '1' else 's'}, first at {x} {y} um")

    segments = sum(int(count) for kind, _, count, *_ in wires if kind == "segment")
    vias = sum(int(count) for kind, _, count, *_ in wires if kind == "via")
    offenders = sorted({row[5] for row in wires})
    figure = (f"{segments} wire segments and {vias} vias above {TOP_LAYER} ({above[0]}) on {len(offenders)} of "
              f"{nets} signal and clock nets, {routed} routed; {len(ports)} ports and {len(joins)} pad joins "
              f"in top metal not judged")
    if offenders:
        figure = f"{', '.join(offenders[:5])}{' and more' if len(offenders) > 5 else ''} routed above {TOP_LAYER}; " + figure
    return not offenders, figure


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Signal and clock wiring above the top routing layer, pads aside.")
    parser.add_argument("--database", default=FINAL_DATABASE)
    parser.add_argument("--work", default="build/checks/top_layer")
    parser.add_argument("--timeout", type=int, default=900)
    main("top_layer", lambda: check(parser.parse_args()))
