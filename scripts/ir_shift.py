#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_shift.py      Static IR drop in scan shift, fed at the pads
# ------------------------------------------------------------------

import argparse
import os
import re

from checklib import FINAL_DATABASE, CheckError, liberty, main, openroad, require, tcl_list

SUPPLY_V = 1.20
LIMIT_PCT = 2.0
FLOP_ACTIVITY = 0.5
GROUP_PERIOD_NS = 60.0
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")

SCRIPT = r"""
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_db {%(database)s}
source {%(platform)s/setRC.tcl}
set block [ord::get_db_block]

# An unrouted placement is legalized first, so that every cell sits on its rails
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  detailed_placement
  puts "LEGALIZED"
}
estimate_parasitics -placement

# Shift mode
# Each group gate passes every third test_clk edge, so its tree and
# registers run at a third of the scan rate, and half of the flops
# toggle at each pulse. OpenSTA would derive the gated clock's activity
# from the gate's enable, so the rates are set on the pins.
set_case_analysis 1 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports {test_mode[0]}]
set_case_analysis 1 [get_ports scan_en]
create_clock -name test_clk -period 20 [get_ports test_clk]
set_propagated_clock [all_clocks]
set_power_activity -input -activity 0

set gates [get_pins -of_objects [get_cells *group_gate*u_cell] -filter "direction == output"]
if {[llength $gates] != 3} {
  error "found [llength $gates] group gates"
}

# Register clock gates are held open in scan mode, so their outputs run
# at their group's rate
set register_gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
  -filter "direction == output"]
set clock_pins [concat $register_gates [all_registers -edge_triggered -clock_pins]]
set_power_activity -pins $clock_pins -density [expr {2.0 / %(period)s}] -duty 0.5

set outputs {}
foreach register [all_registers -edge_triggered -cells] {
  if {[string match sg13g2_* [get_property $register ref_name]]} {
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      lappend outputs $pin
    }
  }
}
set_power_activity -pins $outputs -density [expr {%(activity)s / %(period)s}]
puts "ACTIVITY [llength $clock_pins] clock pins, [llength $outputs] flop outputs"
report_power

# The solver is handed each instance's power, since it does not take the
# activities set above
set total 0.0
set unfed 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unfed
    }
  }
}
puts "UNFED $unfed"
foreach inst [sta::network_leaf_instances] {
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  psm::set_inst_power [sta::sta_to_db_inst $inst] [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
puts "POWER $total"

# Sources
# The pads' straps to the core ring feed the grid; any other pin of a
# supply net is left out.
foreach {net_name master pin_name} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    odb::dbBTerm_destroy $port
  }
  set port [odb::dbBTerm_create $net ${net_name}_pads]
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  set fed 0
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne $master} {
      continue
    }
    foreach geometry [[$pad findITerm $pin_name] getGeometries] {
      lassign $geometry layer box
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax]
              && [$wire yMin] < [$box yMax] && [$box yMin] < [$wire yMax]} {
            odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            lappend straps([$pad getName]) [$layer getName]
          }
        }
      }
    }
    if {[info exists straps([$pad getName])]} {
      incr fed
    }
  }
  $pin setPlacementStatus FIRM
  puts "SOURCES $net_name $fed"
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? %(volts)s : 0}]
}
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file "%(work)s/$net_name.voltage.csv"
  puts "ANALYSED $net_name"
}
"""


def worst_drop(path, net):
    # Worst pin against the ideal rail
    require(path)
    worst = None
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        columns = [header.index(name) for name in ("Instance", "X location", "Y location", "Voltage")]
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) != len(header):
                raise CheckError(f"unreadable line {line.strip()!r} in {path}")
            name, x, y, volts = (fields[column] for column in columns)
            drop = abs(float(volts) - (SUPPLY_V if net == "VDD" else 0.0))
            if worst is None or drop > worst[0]:
                worst = (drop, name.replace("\\", ""), float(x), float(y))
    if worst is None:
        raise CheckError(f"no voltages in {path}")
    return worst


def check(args):
    require(args.database)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    text = openroad(SCRIPT % {"libs": tcl_list(liberty("typ")), "database": os.path.abspath(args.database),
                              "platform": PLATFORM, "period": GROUP_PERIOD_NS, "activity": FLOP_ACTIVITY,
                              "volts": SUPPLY_V, "work": work}, work, "ir_shift", args.timeout)
    power = re.search(r"^POWER ([\d.eE+-]+)$", text, re.M)
    solved = re.findall(r"^Total power\s*:\s*([\d.eE+-]+) W$", text, re.M)
    if not power or len(solved) != 2:
        raise CheckError(f"no total power in {work}/ir_shift.log")
    watts = float(power.group(1))
    if any(abs(float(value) - watts) > 0.01 * watts for value in solved):
        unfed = re.search(r"^UNFED (\d+)$", text, re.M)
        raise CheckError(f"the solver took {solved[0]} W of the {watts:.3g} W set, "
                         f"{unfed.group(1) if unfed else 'some'} supply pins are unconnected")
    print(f"shift power {1e3 * watts:.1f} mW at {SUPPLY_V} V, typical corner")

    failures = []
    figures = []
    for net in ("VDD", "VSS"):
        sources = re.search(rf"^SOURCES {net} (\d+)$", text, re.M)
        if not sources or int(sources.group(1)) != 6:
            raise CheckError(f"{net} is fed by {sources.group(1) if sources else 'no'} pads, not 6")
        if f"ANALYSED {net}" not in text:
            raise CheckError(f"no analysis of {net}, see {work}/ir_shift.log")
        drop, name, x, y = worst_drop(os.path.join(work, f"{net}.voltage.csv"), net)
        share = 100 * drop / SUPPLY_V
        print(f"{net}: worst drop {1e3 * drop:.2f} mV, {share:.3f}% of {SUPPLY_V} V, at {name} ({x:.0f}, {y:.0f})")
        figures.append(f"{net} {1e3 * drop:.2f} mV ({share:.2f}%)")
        if share > LIMIT_PCT:
            failures.append(f"{net} drops {share:.2f}%")
    figure = ", ".join(figures) + f", limit {LIMIT_PCT:g}% per rail"
    return not failures, figure if not failures else "; ".join(failures) + f" over {LIMIT_PCT:g}%"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Static IR drop in scan shift, sources at the 12 core supply pads.")
    parser.add_argument("--database", default=FINAL_DATABASE)
    parser.add_argument("--work", default="build/checks/ir_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    main("ir_shift", lambda: check(parser.parse_args()))
