#!/usr/bin/env python3
# ------------------------------------------------------------------
# four_state_sim.py      Known output lanes after reset, RTL in Icarus
# ------------------------------------------------------------------

import argparse
import glob
import os
import re

from checklib import KIT, FRAME_STORE, CONN_MEMORY, CheckError, main, require, run

MODES = {"func": ("00", 14000), "bist": ("01", 22000)}

BENCH = r"""
`timescale 1ns/1ps
module four_state_bench;
  logic        core_clk  = 1'b0;
  logic        test_clk  = 1'b0;
  logic        rst_n     = 1'b0;
  logic [1:0]  test_mode;
  logic        scan_en   = 1'b0;
  logic [23:0] rx_data   = '0;
  wire  [23:0] tx_data;

  phenakite dut (.*);

  always #3.75 core_clk = !core_clk;

  // Senders
  // All lanes send frames in step, one bit per four cycles: sync 10111,
  // type, PRBS7 sequence bit, 128 random slots and two idle bits. Once
  // lane 0 is aligned it carries a map fill and a swap, so that the
  // crossbar reads the stores for the last frames.
  localparam int FRAME_BITS = 138;

  logic [FRAME_BITS-1:0] frame [24];
  logic [6:0]            history = 7'b1010101;
  integer                seed = 32'h1d872b41;
  int                    frame_count = 0;
  int                    bit_index = 0;
  int                    quarter = 0;

  // Slot 0 is bit 127; CRC-16 over slots 0 to 111 in slots 112 to 127
  function automatic logic [127:0] packet(input logic [3:0] command);
    logic [127:0] slots;
    logic [15:0]  crc;
    slots = '0;
    slots[127 -: 4] = command;
    if (command == 4'h2)
      slots[118 -: 5] = 5'd23;
    crc = 16'hffff;
    for (int s = 0; s < 112; s++)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ slots[127 - s]) ? 16'h1021 : 16'h0000);
    slots[15:0] = crc;
    return slots;
  endfunction

  task automatic next_frames();
    logic         sequence_bit;
    logic [1:0]   kind;
    logic [127:0] slots;
    sequence_bit = history[5] ^ history[6];
    history = {history[5:0], sequence_bit};
    for (int lane = 0; lane < 24; lane++) begin
      kind = 2'b00;
      slots = {$random(seed), $random(seed), $random(seed), $random(seed)};
      if (lane == 0 && frame_count == 18) begin
        kind = 2'b01;
        slots = packet(4'h2);
      end
      if (lane == 0 && frame_count == 19) begin
        kind = 2'b01;
        slots = packet(4'h3);
      end
      frame[lane] = {5'b10111, kind, sequence_bit, slots, 2'b00};
    end
    frame_count++;
  endtask

  always @(negedge core_clk) begin
    if (quarter == 0) begin
      if (bit_index == 0)
        next_frames();
      for (int lane = 0; lane < 24; lane++)
        rx_data[lane] <= frame[lane][FRAME_BITS - 1 - bit_index];
      bit_index = (bit_index + 1) % FRAME_BITS;
    end
    quarter = (quarter + 1) % 4;
  end

  int          cycles;
  int          cycle;
  int          unknown = 0;
  int          active = 0;
  int          first = -1;
  logic [23:0] first_value;

  initial begin
    if (!$value$plusargs("test_mode=%b", test_mode) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "plusargs test_mode and cycles are required");
    repeat (16) @(negedge core_clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(tx_data)) begin
        unknown++;
        if (first < 0) begin
          first = cycle;
          first_value = tx_data;
        end
      end
      else if (tx_data != '0) begin
        active++;
      end
    end
    $display("RESULT cycles %0d unknown %0d active %0d first %0d value %b", cycles, unknown, active, first, first_value);
    $finish;
  end
endmodule
"""


def models():
    cells = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
             f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"]
    memories = [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in
                (FRAME_STORE, CONN_MEMORY, "RM_IHPSG13_1P_core_behavioral_bm_bist",
                 "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")]
    require(*cells, *memories)
    return cells + memories


def check(args):
    sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
    if not sources:
        raise CheckError(f"no RTL in {args.rtl}")
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "four_state_bench.sv")
    with open(bench, "w") as handle:
        handle.write(BENCH)

    # Icarus reads no concurrent assertion, so they are left out
    image = os.path.join(args.work, "four_state.vvp")
    run(["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "four_state_bench", "-o", image,
         bench, *sources, *models()], os.path.join(args.work, "compile.log"), args.timeout)

    figures = []
    passed = True
    for mode, (code, cycles) in MODES.items():
        text = run(["vvp", "-n", image, f"+test_mode={code}", f"+cycles={cycles}"],
                   os.path.join(args.work, f"{mode}.log"), args.timeout)
        match = re.search(r"^RESULT cycles (\d+) unknown (\d+) active (\d+) first (-?\d+) value (\S+)$", text, re.M)
        if not match:
            raise CheckError(f"no result line in the {mode} run, see {args.work}/{mode}.log")
        simulated, unknown, active, first = (int(match.group(i)) for i in (1, 2, 3, 4))
        if simulated != cycles:
            raise CheckError(f"the {mode} run simulated {simulated} cycles of {cycles}")
        print(f"{mode}: {cycles} cycles from reset, {unknown} with an unknown tx_data bit, {active} with a high one")
        if unknown:
            passed = False
            figures.append(f"{mode} has unknown tx_data from cycle {first} ({match.group(5)})")
        else:
            figures.append(f"{mode} known for {cycles} cycles")
    return passed, ", ".join(figures)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Four-state RTL run: every tx_data bit is 0 or 1 from reset on.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=900)
    main("four_state_sim", lambda: check(parser.parse_args()))
