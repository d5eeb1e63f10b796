#!/usr/bin/env python3
# ------------------------------------------------------------------
# damage_copy.py      Damaged copies of check inputs for fault runs
# ------------------------------------------------------------------

import argparse
import csv
import glob
import json
import os
import re
import shutil
import sys

from checklib import CheckError, netlist_from_database, openroad, require


def changed(before, after, what):
    if before == after:
        raise CheckError(f"the damage to {what} found nothing to change")
    return after


# ------------------------------------------------------------------
# Netlist and chain map
# ------------------------------------------------------------------

def instance_body(text, name):
    # Connections of one instance
    pattern = rf"(?<=\s)(?:\\{re.escape(name)} |{re.escape(name)})\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        raise CheckError(f"instance {name} is not in the netlist")
    return match


def cut_chain(args):
    # Chain end moved to an earlier flop
    if args.database:
        args.netlist = netlist_from_database(args.database, os.path.dirname(os.path.abspath(args.out)))
    require(args.netlist, args.chains)
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.chains) as handle:
        chain = [entry for entry in json.load(handle)["chains"] if entry["chain"] == args.chain][0]
    flop = chain["flops"][-1 - args.drop]
    new_end = re.search(r"\.Q\(\s*(\\\S+ |[^\s()]+)\s*\)", instance_body(text, flop).group(1)).group(1)
    mux = instance_body(text, f"u_core.scan_out[{args.chain}].u_scan_out_mux.u_cell")
    body = re.sub(r"\.A1\(\s*(\\\S+ |[^\s()]+)\s*\)", lambda _: f".A1({new_end})", mux.group(1))
    damaged = text[:mux.start(1)] + changed(mux.group(1), body, "the mux") + text[mux.end(1):]
    with open(args.out, "w") as handle:
        handle.write(damaged)


def drop_reset(args):
    # Serializers without reset
    sources = glob.glob(os.path.join(args.rtl, "*.sv"))
    require(*sources, os.path.join(args.rtl, "serializer.sv"))
    os.makedirs(args.out, exist_ok=True)
    for source in sources:
        shutil.copy(source, args.out)
    path = os.path.join(args.out, "serializer.sv")
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(changed(text, text.replace("if (reset)", "if (1'b0)"), path))


def raise_utilization(args):
    require(args.placed)
    with open(args.placed) as handle:
        facts = json.load(handle)
    facts["start_utilization_pct"] = args.value
    with open(args.out, "w") as handle:
        json.dump(facts, handle)


# ------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------

DELAY_CELL = """
proc delay_cell {name net location} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  return $out
}

proc insert_before {iterm name count} {
  set net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set net [delay_cell $name$k $net $location]
  }
  $iterm connect $net
}
"""

# Delay cells ahead of macro inputs, scan inputs and functional inputs
HOLD_CELLS = DELAY_CELL + r"""
read_db {%(database)s}
set picked {macro {} scan {} functional {}}
foreach inst [[ord::get_db_block] getInsts] {
  set block_cell [[$inst getMaster] isBlock]
  set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || [[$iterm getNet] getSigType] ne "SIGNAL"
        || [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set kind [expr {$block_cell ? "macro" : ($flop && $pin eq "SCD") ? "scan" : ($flop && $pin eq "D") ? "functional" : ""}]
    if {$kind ne "" && [llength [dict get $picked $kind]] < %(count)s} {
      dict lappend picked $kind $iterm
    }
  }
}
set index 0
dict for {kind iterms} $picked {
  foreach iterm $iterms {
    insert_before $iterm hold[expr {900000 + [incr index]}]_ 1
  }
  puts "INSERTED $kind [llength $iterms]"
}
write_db {%(out)s}
"""

# A chain of delay cells ahead of one group 1 register's clock pin. The
# search goes down through the tree's buffers, inverters, delay cells and
# clock gates only, and takes a register's CLK pin: descending through
# any cell reached a macro's data outputs on route-19 and delayed a
# register's D pin, so the damaged copy passed.
LATE_CLOCK = DELAY_CELL + r"""
read_db {%(database)s}
proc first_register {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [first_register [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {group_gate\\?\[1\\?\]} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set clock_pin [first_register [[$inst findITerm GCLK] getNet]]
  }
}
insert_before $clock_pin late_clock_ %(count)s
puts "DELAYED [[$clock_pin getInst] getName]"
write_db {%(out)s}
"""

# Every metal of the supply grid fifty times as resistive
WEAK_GRID = r"""
read_db {%(database)s}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    $layer setResistance [expr {50 * [$layer getResistance]}]
  }
}
write_db {%(out)s}
"""


# A TopMetal1 path with its via on one routed core net, and a TopMetal2
# special wire on the next
TOP_WIRE = r"""
read_db {%(database)s}
set tech [ord::get_db_tech]
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
    set up $via
    break
  }
}
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_END_DECODE]} {}
  if {$op != $odb::dbWireDecoder_POINT} {
    continue
  }
  lassign [$decoder getPoint] x y
  if {[incr wired] == 1} {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer Metal5] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $up
    $encoder addPoint [expr {$x + 20000}] $y
    $encoder end
    puts "WIRED [$net getName] [$up getName] $x $y"
  } else {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x $y [expr {$x + 20000}] [expr {$y + 5000}] STRIPE
    puts "WIRED [$net getName] TopMetal2 $x $y"
    break
  }
}
write_db {%(out)s}
"""


# One spare gate removed, one spare input opened, and one spare output
# driving a functional gate's input. The held flags are cleared first,
# because odb refuses to change the pins of a held cell or net.
SPARES = r"""
read_db {%(database)s}
set block [ord::get_db_block]

proc first_spare {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {$names eq ""} {
    error "no spare $pattern"
  }
  return [[ord::get_db_block] findInst [lindex [lsort $names] 0]]
}

set removed [first_spare spare_*_nand2_1_0]
foreach iterm [$removed getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
$removed setDoNotTouch 0
set name [$removed getName]
odb::dbInst_destroy $removed
puts "REMOVED $name"

set opened [[first_spare spare_*_nor2_1_0] findITerm A]
[$opened getNet] setDoNotTouch 0
[$opened getInst] setDoNotTouch 0
$opened disconnect
puts "OPENED [[$opened getInst] getName]/A"

set spare [first_spare spare_*_inv_1_0]
set load ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && ![string match spare_* [$inst getName]]
      && ![$inst isDoNotTouch] && [[$inst findITerm A] getNet] ne "NULL"} {
    set load [$inst findITerm A]
    break
  }
}
if {$load eq ""} {
  error "no functional sg13g2_nand2_1 to load the spare with"
}
$spare setDoNotTouch 0
set net [odb::dbNet_create $block "[$spare getName]_loaded"]
[$spare findITerm Y] connect $net
$load disconnect
$load connect $net
puts "LOADED [$spare getName]/Y [[$load getInst] getName]/A"
write_db {%(out)s}
"""


# One planned input of a used spare back on its release 2.0 tie
SPARE_PLAN = r"""
read_db {%(database)s}
set block [ord::get_db_block]
set inst [$block findInst {%(instance)s}]
set tie [$block findNet {%(tie)s}]
if {$inst eq "NULL" || $tie eq "NULL"} {
  error "no cell or tie net of the plan row"
}
set iterm [$inst findITerm %(pin)s]
set net [$iterm getNet]
if {$net eq "NULL" || [$net getName] ne {%(planned)s}} {
  error "the pin is not on its planned net"
}
$inst setDoNotTouch 0
$net setDoNotTouch 0
$tie setDoNotTouch 0
$iterm disconnect
$iterm connect $tie
puts {MOVED %(place)s back to %(tie_name)s from %(planned_name)s}
write_db {%(out)s}
"""


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def spare_plan(args):
    require(args.database, args.plan)
    with open(args.plan, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    tied = [row for row in rows if row["instance"].startswith("spare_") and row["to"]
            and re.fullmatch(r"spare_.+_tie_\d+_net", row["from"])]
    if not tied:
        raise CheckError(f"{args.plan} moves no spare input off its tie")
    row = tied[0]
    work = os.path.dirname(os.path.abspath(args.out))
    text = openroad(SPARE_PLAN % {"database": os.path.abspath(args.database), "out": os.path.abspath(args.out),
                                  "instance": escaped(row["instance"]), "pin": row["pin"],
                                  "tie": escaped(row["from"]), "planned": escaped(row["to"]),
                                  "place": f"{row['instance']}/{row['pin']}", "tie_name": row["from"],
                                  "planned_name": row["to"]},
                    work, os.path.basename(args.out) + ".damage", 900)
    if not re.search("^MOVED", text, re.M):
        raise CheckError("the damage left no MOVED line")


def database_damage(script, result):
    def damage(args):
        require(args.database)
        work = os.path.dirname(os.path.abspath(args.out))
        text = openroad(script % {"database": os.path.abspath(args.database), "out": os.path.abspath(args.out),
                                  "count": args.count}, work, os.path.basename(args.out) + ".damage", 900)
        if not re.search(result, text, re.M):
            raise CheckError(f"the damage left no {result} line")
    return damage


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a check's input.")
    kinds = parser.add_subparsers(dest="kind", required=True)
    kind = kinds.add_parser("cut-chain")
    kind.add_argument("--netlist")
    kind.add_argument("--database", help="database whose netlist is damaged, in place of --netlist")
    kind.add_argument("--chains", required=True)
    kind.add_argument("--chain", type=int, required=True)
    kind.add_argument("--drop", type=int, required=True)
    kind.set_defaults(run=cut_chain)
    kind = kinds.add_parser("drop-reset")
    kind.add_argument("--rtl", required=True)
    kind.set_defaults(run=drop_reset)
    kind = kinds.add_parser("utilization")
    kind.add_argument("--placed", required=True)
    kind.add_argument("--value", type=float, required=True)
    kind.set_defaults(run=raise_utilization)
    kind = kinds.add_parser("spare-plan")
    kind.add_argument("--database", required=True)
    kind.add_argument("--plan", required=True)
    kind.set_defaults(run=spare_plan)
    for name, script, result, count in (("hold-cells", HOLD_CELLS, "^INSERTED", 2000),
                                        ("late-clock", LATE_CLOCK, "^DELAYED", 6),
                                        ("weak-grid", WEAK_GRID, "", 0),
                                        ("top-wire", TOP_WIRE, "^WIRED", 0),
                                        ("spares", SPARES, "^LOADED", 0)):
        kind = kinds.add_parser(name)
        kind.add_argument("--database", required=True)
        kind.add_argument("--count", type=int, default=count)
        kind.set_defaults(run=database_damage(script, result))
    for kind in kinds.choices.values():
        kind.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        args.run(args)
    except (CheckError, OSError, KeyError, IndexError, AttributeError) as error:
        print(f"damage_copy: {args.kind} failed: {error}")
        sys.exit(1)
    print(f"damage_copy: {args.kind} written to {args.out}")
