#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py      Shift through all six chains of a netlist
# ------------------------------------------------------------------

import argparse
import json
import os
import random
import re

from checklib import (CHAIN_MAP, CONN_MEMORY, FINAL_DATABASE, FRAME_STORE, KIT, CheckError, main,
                      netlist_from_database, require, run)

MARGIN = 96
CHAINS = 6

# The Liberty models leave the clock gate out. Its latch is open while
# the clock is low, so an enable set at one edge releases the next.
CLOCK_GATE = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

BENCH = """
`timescale 1ns/1ps
module shift_bench;
  localparam int PULSES = {pulses};

  logic        core_clk  = 1'b0;
  logic        test_clk  = 1'b0;
  logic        rst_n     = 1'b1;
  logic [1:0]  test_mode = 2'b10;
  logic        scan_en   = 1'b0;
  logic [23:0] rx_data   = '0;
  wire  [23:0] tx_data;

  phenakite dut (.*);

  logic [PULSES-1:0] pattern [6];
  logic [PULSES-1:0] seen    [6];
  logic              last    [6];
  int                stray   [6];

  initial begin
{patterns}
    // Two capture edges load the shift sequencer
    repeat (2) begin
      #10 test_clk = 1'b1;
      #10 test_clk = 1'b0;
    end
    #5 scan_en = 1'b1;
    #5;

    // Group g shifts on edges 3n + g. Inputs change and outputs are
    // sampled in the low phase before a group's edge; an output that
    // changes after another group's edge is stray.
    for (int c = 0; c < 6; c++) begin
      last[c]  = tx_data[4*c];
      stray[c] = 0;
    end
    for (int edge_count = 0; edge_count < 3 * PULSES; edge_count++) begin
      for (int c = 0; c < 6; c++) begin
        if (tx_data[4*c] != last[c] && edge_count > 0 && (edge_count - 1) % 3 != c / 2)
          stray[c]++;
        last[c] = tx_data[4*c];
        if (edge_count % 3 == c / 2) begin
          seen[c][edge_count / 3] = tx_data[4*c];
          rx_data[4*c] = pattern[c][edge_count / 3];
        end
      end
      #5  test_clk = 1'b1;
      #10 test_clk = 1'b0;
      #5;
    end

    for (int c = 0; c < 6; c++)
      $display("CHAIN %0d STRAY %0d SEEN %b", c, stray[c], seen[c]);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def cell_models(work, timeout):
    # Cells and pads from Liberty, macros as empty shells: shift never reads them
    stdcell = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    pads = f"{KIT}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    macros = [f"{KIT}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in (FRAME_STORE, CONN_MEMORY)]
    require(stdcell, pads, *macros)
    cells, shells = os.path.join(work, "cells.v"), os.path.join(work, "macros.v")
    script = (f"read_liberty -ignore_miss_func {stdcell}; read_liberty -ignore_miss_func {pads}; "
              + "".join(f"read_liberty -lib {path}; " for path in macros)
              + f"write_verilog -noattr {cells}; write_verilog -noattr -blackboxes {shells}")
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), timeout)
    gate = os.path.join(work, "clock_gate.v")
    with open(gate, "w") as handle:
        handle.write(CLOCK_GATE)
    return [cells, shells, gate]


def measured_length(sent, seen):
    # Lag at which the output repeats the input
    for lag in range(1, len(sent) - MARGIN // 3):
        if seen[lag:] == sent[:len(sent) - lag]:
            return lag
    return None


def check(args):
    require(args.chains)
    with open(args.chains) as handle:
        chains = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"the chain map lists chains {sorted(chains)}, not 0 to 5")
    os.makedirs(args.work, exist_ok=True)
    netlist = args.netlist or netlist_from_database(args.database, args.work, args.timeout)
    require(netlist)

    # Bench with one random pattern per chain
    pulses = max(chain["length"] for chain in chains.values()) + MARGIN
    generator = random.Random(args.seed)
    sent = ["".join(generator.choice("01") for _ in range(pulses)) for _ in range(CHAINS)]
    patterns = "\n".join(f"    pattern[{c}] = {pulses}'b{bits[::-1]};" for c, bits in enumerate(sent))
    bench = os.path.join(args.work, "shift_bench.sv")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(pulses=pulses, patterns=patterns))

    build = os.path.join(args.work, "obj")
    # The run takes a second; compiling its C++ unoptimized saves minutes
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--top-module", "shift_bench", "--Mdir", build, "-o", "shift_bench",
         bench, netlist, *cell_models(args.work, args.timeout)],
        os.path.join(args.work, "build.log"), args.timeout)
    text = run([os.path.join(build, "shift_bench")], os.path.join(args.work, "shift.log"), args.timeout)
    if "SHIFT DONE" not in text:
        raise CheckError(f"the bench stopped early, see {args.work}/shift.log")

    failures = []
    lengths = []
    for c in range(CHAINS):
        match = re.search(rf"^CHAIN {c} STRAY (\d+) SEEN ([01]{{{pulses}}})$", text, re.M)
        if not match:
            raise CheckError(f"no result line for chain {c} in {args.work}/shift.log")
        stray, seen = int(match.group(1)), match.group(2)[::-1]
        length = measured_length(sent[c], seen)
        mapped = chains[c]["length"]
        lengths.append(str(length))
        print(f"chain {c}, group {c // 2}: {length} shift pulses measured, {mapped} flops in the map, "
              f"{stray} changes on other groups' edges")
        if length != mapped:
            failures.append(f"chain {c} measured {length} against {mapped}")
        if stray:
            failures.append(f"chain {c} changed {stray} times off its group's edges")
        if chains[c]["group"] != c // 2 or chains[c]["scan_in"] != f"rx_data[{4 * c}]":
            failures.append(f"chain {c} sits in group {chains[c]['group']} on {chains[c]['scan_in']} in the map")

    figure = f"lengths {', '.join(lengths)} in group pulses, {pulses} pulses of random data per chain"
    return not failures, figure if not failures else "; ".join(failures)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the netlist, staggered groups.")
    parser.add_argument("--database", default=FINAL_DATABASE, help="database whose netlist is simulated")
    parser.add_argument("--netlist", help="Verilog netlist, in place of the database")
    parser.add_argument("--chains", default=CHAIN_MAP)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    main("scan_shift_sim", lambda: check(parser.parse_args()))
