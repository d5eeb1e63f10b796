// ------------------------------------------------------------------
// read_enable_check.sv      Connection memory read enables against slot cycles
// ------------------------------------------------------------------

module read_enable_check;
  timeunit 1ps;
  timeprecision 1ps;

  phenakite_tb bench ();

  localparam int GROUPS         = 6;
  localparam int FIRST_READ     = 27;
  localparam int LAST_READ      = 27 + 4 * 127;
  localparam int SHORTEST_FRAME = 548;

  // ------------------------------------------------------------------
  // Macro pins
  // ------------------------------------------------------------------

  logic [GROUPS-1:0] read_pin;

  for (genvar g = 0; g < GROUPS; g++) begin : pin
    assign read_pin[g] = bench.dut.u_core.group[g].u_conn_memory.u_sram.A_REN;
  end

  // ------------------------------------------------------------------
  // Reset window
  // ------------------------------------------------------------------

  // The logic is in reset at edge k when rst_n was sampled low at edge
  // k - 3. Power-on registers are unknown until that first reset edge.
  longint     edge_count = 0;
  logic [2:0] reset_samples = '1;
  bit         in_reset;
  bit         started;

  always @(posedge bench.core_clk) begin
    edge_count    = edge_count + 1;
    in_reset      = !reset_samples[2];
    reset_samples = {reset_samples[1:0], bench.rst_n === 1'b1};
    if (in_reset) started = 1'b1;
  end

  // ------------------------------------------------------------------
  // Output frame reference
  // ------------------------------------------------------------------

  // Frame cycles count from header bit 7 on tx_data[0], the documented
  // cycle 0, and not from the output timer's own frame_start, so that a
  // fault in the timer's read schedule cannot move the reference along
  // with the reads. No read may start while the logic is in reset.
  bit     frame_known;
  longint frame_start;
  longint position;
  bit     read_slot;
  bit     func_mode;

  longint checked_cycles = 0;
  longint frames         = 0;
  longint reads          [GROUPS];
  longint outside        [GROUPS];
  longint missed         [GROUPS];
  longint first_cycle    [GROUPS];
  bit     reported       [GROUPS][3];
  int     situation;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      reads[g]       = 0;
      outside[g]     = 0;
      missed[g]      = 0;
      first_cycle[g] = -1;
      for (int kind = 0; kind < 3; kind++) reported[g][kind] = 1'b0;
    end
  end

  // Sample after each rising edge, as the bench does
  always @(negedge bench.core_clk) begin
    func_mode = bench.test_mode[1] == bench.test_mode[0];

    if (!func_mode || in_reset) begin
      frame_known = 1'b0;
    end
    else if (bench.tx_data[0] === 1'b1) begin
      position = edge_count - frame_start;
      if (!frame_known || (position >= SHORTEST_FRAME && position % 4 == 0)) begin
        frame_known = 1'b1;
        frame_start = edge_count;
        frames      = frames + 1;
      end
    end

    if (started && func_mode) begin
      position  = edge_count - frame_start;
      read_slot = frame_known && position >= FIRST_READ && position <= LAST_READ && position % 4 == FIRST_READ % 4;
      checked_cycles = checked_cycles + 1;
      for (int g = 0; g < GROUPS; g++) begin
        if (read_slot && read_pin[g] === 1'b1) begin
          reads[g] = reads[g] + 1;
          continue;
        end
        if (!read_slot && read_pin[g] === 1'b0) continue;

        if (read_slot) missed[g] = missed[g] + 1;
        else outside[g] = outside[g] + 1;
        if (first_cycle[g] < 0) first_cycle[g] = edge_count;

        // First mismatch of each group in reset, before a frame and in one
        situation = frame_known ? 2 : in_reset ? 0 : 1;
        if (!reported[g][situation]) begin
          reported[g][situation] = 1'b1;
          $display("READ_ENABLE mismatch: group %0d A_REN %b in cycle %0d, %s", g, read_pin[g], edge_count,
                   situation == 0 ? "in reset" :
                   situation == 1 ? "before the first output frame" :
                                    $sformatf("cycle %0d of the output frame", position));
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Totals
  // ------------------------------------------------------------------

  final begin
    $display("READ_ENABLE cycles %0d frames %0d", checked_cycles, frames);
    for (int g = 0; g < GROUPS; g++)
      $display("READ_ENABLE group %0d reads %0d outside %0d missed %0d first %0d",
               g, reads[g], outside[g], missed[g], first_cycle[g]);
  end

endmodule
