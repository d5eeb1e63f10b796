// ------------------------------------------------------------------
// rx_lane.sv           Receive lane from pin to frame-store words
// ------------------------------------------------------------------

module rx_lane #(
  parameter int LANE       = 0,
  parameter int FIFO_DEPTH = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        rx_pin,
  input  logic        frame_start,
  input  logic        reads_done,
  input  logic [9:0]  cycles_to_start,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [2:0]  word_address,
  input  logic        word_ready,
  output logic        read_bank,
  output logic        show,
  output logic        slot_bit_valid,
  output logic        slot_bit,
  output logic [6:0]  slot_index,
  output logic        config_frame,
  output logic        frame_end,
  output logic        config_shown,
  output logic        config_dropped,
  output logic        aligned,
  output logic        header_start,
  output logic [7:0]  slip_count,
  output logic [7:0]  header_error_count,
  input  logic        count_clear
);

  logic        sample;
  logic        bit_valid;
  logic        bit_value;
  logic        word_done;
  logic [1:0]  word_index;
  logic [31:0] deserialized;
  logic        fifo_reset;
  logic        fifo_full;
  logic        push;
  logic        push_bank;
  logic        head_valid;
  logic        head_bank;
  logic [1:0]  head_number;

  synchronizer u_sync (
    .clk      (clk),
    .data_in  (rx_pin),
    .data_out (sample)
  );

  phase_picker u_picker (
    .clk       (clk),
    .reset     (reset),
    .sample    (sample),
    .bit_valid (bit_valid),
    .bit_value (bit_value)
  );

  frame_aligner #(
    .LANE (LANE)
  ) u_aligner (
    .clk                (clk),
    .reset              (reset),
    .bit_valid          (bit_valid),
    .bit_value          (bit_value),
    .count_clear        (count_clear),
    .aligned            (aligned),
    .header_start       (header_start),
    .header_error_count (header_error_count),
    .slot_bit_valid     (slot_bit_valid),
    .slot_bit           (slot_bit),
    .slot_index         (slot_index),
    .config_frame       (config_frame),
    .frame_end          (frame_end),
    .word_done          (word_done),
    .word_index         (word_index),
    .word_data          (deserialized)
  );

  // A lane that loses alignment discards every word it holds
  assign fifo_reset = reset || !aligned;

  elastic_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (35)
  ) u_fifo (
    .clk       (clk),
    .reset     (fifo_reset),
    .push      (push),
    .push_data ({word_index, push_bank, deserialized}),
    .full      (fifo_full),
    .pop       (word_valid && word_ready),
    .valid     (head_valid),
    .head      ({head_number, head_bank, word_data})
  );

  lane_handoff u_handoff (
    .clk             (clk),
    .reset           (reset),
    .frame_start     (frame_start),
    .reads_done      (reads_done),
    .cycles_to_start (cycles_to_start),
    .count_clear     (count_clear),
    .aligned         (aligned),
    .word_done       (word_done),
    .word_index      (word_index),
    .config_frame    (config_frame),
    .fifo_full       (fifo_full),
    .push            (push),
    .push_bank       (push_bank),
    .head_valid      (head_valid),
    .head_bank       (head_bank),
    .head_number     (head_number),
    .word_ready      (word_ready),
    .word_valid      (word_valid),
    .read_bank       (read_bank),
    .show            (show),
    .config_shown    (config_shown),
    .config_dropped  (config_dropped),
    .slip_count      (slip_count)
  );

  assign word_address = {head_bank, head_number};

endmodule
