// ------------------------------------------------------------------
// lane_handoff.sv      Frame hand-off from a lane to the output frames
// ------------------------------------------------------------------

module lane_handoff (
  input  logic       clk,
  input  logic       reset,
  input  logic       frame_start,
  input  logic       reads_done,
  input  logic [9:0] cycles_to_start,
  input  logic       count_clear,
  input  logic       aligned,
  input  logic       word_done,
  input  logic [1:0] word_index,
  input  logic       config_frame,
  input  logic       fifo_full,
  output logic       push,
  output logic       push_bank,
  input  logic       head_valid,
  input  logic       head_bank,
  input  logic [1:0] head_number,
  input  logic       word_ready,
  output logic       word_valid,
  output logic       read_bank,
  output logic       show,
  output logic       config_shown,
  output logic       config_dropped,
  output logic [7:0] slip_count
);

  // Hand-off margin in cycles
  localparam logic [9:0] MARGIN = 10'd40;

  logic       reads_done_q;
  logic       near_start_q;
  logic [1:0] entry_valid_q;
  logic [1:0] entry_config_q;
  logic [1:0] entry_bank_q;
  logic [1:0] entry_written_q;
  logic       keep_q;
  logic       fill_bank_q;
  logic       delivering_q;
  logic       first_wait_q;
  logic       read_bank_q;
  logic       show_q;
  logic       config_shown_q;
  logic       config_dropped_q;
  logic [7:0] slip_count_q;

  logic       word_zero;
  logic       word_last;
  logic       head_ready;
  logic       consume;
  logic       repeat_frame;
  logic       queue_full;
  logic       kept;
  logic       drop;
  logic       insert;
  logic [1:0] unshown;
  logic [1:0] bank_blocked;
  logic       pop;
  logic       last_pop;
  logic [1:0] mark;
  logic       head_now_ready;
  logic [1:0] shifted_valid;
  logic [1:0] shifted_config;
  logic [1:0] shifted_bank;
  logic [1:0] shifted_written;
  logic [1:0] slip_step;
  logic [8:0] slip_sum;

  // Broadcast inputs, registered at the lane. A frame start clears the
  // registered reads_done at once, so the bank just selected for reading
  // is never released by the done level of the frame before.
  always_ff @(posedge clk) begin
    if (reset) begin
      reads_done_q <= 1'b0;
      near_start_q <= 1'b0;
    end else begin
      reads_done_q <= reads_done && !frame_start;
      near_start_q <= (cycles_to_start >= 10'd2) && (cycles_to_start <= MARGIN);
    end
  end

  // Output frame start
  assign head_ready   = entry_valid_q[0] && (entry_config_q[0] || entry_written_q[0]);
  assign consume      = frame_start && aligned && head_ready && (delivering_q || !first_wait_q);
  assign repeat_frame = frame_start && aligned && delivering_q && !consume;

  // Frame entry and drop. A frame is dropped whole when the hand-off
  // already holds two frames at its first word, or when any of its words
  // finds the FIFO full; words already queued are then left to land in a
  // bank that nothing shows before the next frame overwrites it.
  assign word_zero  = word_done && (word_index == 2'd0);
  assign word_last  = word_done && (word_index == 2'd3);
  assign queue_full = entry_valid_q[1] && !consume;
  assign kept       = word_zero || keep_q;
  assign drop       = word_done && kept && ((word_zero && queue_full) || (fifo_full && !config_frame));
  assign push       = word_done && kept && !drop && !config_frame;
  assign push_bank  = fill_bank_q ^ word_zero;
  assign insert     = word_last && kept && !drop;

  // Bank ownership of the word at the FIFO head
  // Both banks are judged from the lane's own registers, so the head word's
  // bank only selects the result on its way to the collector.
  assign unshown = entry_valid_q & ~entry_config_q & entry_written_q;

  for (genvar b = 0; b < 2; b++) begin : bank
    assign bank_blocked[b] = (read_bank_q == 1'(b) && !reads_done_q) ||
                             (unshown[0] && entry_bank_q[0] == 1'(b)) ||
                             (unshown[1] && entry_bank_q[1] == 1'(b));
  end

  assign word_valid = head_valid && !bank_blocked[head_bank];
  assign pop        = word_valid && word_ready;
  assign last_pop      = pop && (head_number == 2'd3);

  // The last word of a frame marks the oldest data entry as written
  assign mark[0] = last_pop && entry_valid_q[0] && !entry_config_q[0] && !entry_written_q[0];
  assign mark[1] = last_pop && !mark[0] && entry_valid_q[1] && !entry_config_q[1] && !entry_written_q[1];

  assign head_now_ready = mark[0] || (insert && config_frame && !entry_valid_q[0]);

  // Queue of frames not yet shown, entry 0 the oldest
  assign shifted_valid   = consume ? {1'b0, entry_valid_q[1]} : entry_valid_q;
  assign shifted_config  = consume ? {1'b0, entry_config_q[1]} : entry_config_q;
  assign shifted_bank    = consume ? {1'b0, entry_bank_q[1]} : entry_bank_q;
  assign shifted_written = consume ? {1'b0, entry_written_q[1] || mark[1]} : (entry_written_q | mark);

  queue_room: assert property (@(posedge clk) disable iff (reset) !(insert && shifted_valid[1]));

  always_ff @(posedge clk) begin
    if (reset || !aligned) begin
      entry_valid_q <= 2'b00;
    end else if (insert && shifted_valid[0]) begin
      entry_valid_q <= 2'b11;
    end else if (insert) begin
      entry_valid_q <= 2'b01;
    end else begin
      entry_valid_q <= shifted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert && shifted_valid[0]) begin
      entry_config_q  <= {config_frame, shifted_config[0]};
      entry_bank_q    <= {fill_bank_q, shifted_bank[0]};
      entry_written_q <= {1'b0, shifted_written[0]};
    end else if (insert) begin
      entry_config_q  <= {shifted_config[1], config_frame};
      entry_bank_q    <= {shifted_bank[1], fill_bank_q};
      entry_written_q <= {shifted_written[1], 1'b0};
    end else begin
      entry_config_q  <= shifted_config;
      entry_bank_q    <= shifted_bank;
      entry_written_q <= shifted_written;
    end
  end

  // Kept frame and the bank it fills. A frame dropped after its first word
  // returns its bank, so the next frame takes it over.
  always_ff @(posedge clk) begin
    if (reset || !aligned) begin
      keep_q      <= 1'b0;
      fill_bank_q <= read_bank_q;
    end else begin
      if (word_done) begin
        keep_q <= kept && !drop;
      end
      if ((push && word_zero) || (drop && !word_zero)) begin
        fill_bank_q <= !fill_bank_q;
      end
    end
  end

  // A lane's first frame goes to the first output frame that starts at
  // least MARGIN cycles after its last word is written.
  always_ff @(posedge clk) begin
    if (reset || !aligned) begin
      delivering_q <= 1'b0;
      first_wait_q <= 1'b0;
    end else begin
      if (consume) begin
        delivering_q <= 1'b1;
      end
      if (frame_start) begin
        first_wait_q <= 1'b0;
      end else if (!delivering_q && head_now_ready && near_start_q) begin
        first_wait_q <= 1'b1;
      end
    end
  end

  // Read bank and show, changed only after a frame start
  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank_q    <= 1'b0;
      show_q         <= 1'b0;
      config_shown_q <= 1'b0;
    end else begin
      config_shown_q <= consume && entry_config_q[0];
      if (consume && !entry_config_q[0]) begin
        read_bank_q <= entry_bank_q[0];
        show_q      <= 1'b1;
      end else if (frame_start && !(aligned && delivering_q)) begin
        show_q <= 1'b0;
      end
    end
  end

  // Slip counter: repeated output frames and dropped input frames
  assign slip_step = {1'b0, drop} + {1'b0, repeat_frame};
  assign slip_sum  = {1'b0, slip_count_q} + {7'd0, slip_step};

  always_ff @(posedge clk) begin
    if (reset || count_clear) begin
      slip_count_q <= 8'd0;
    end else if (slip_sum[8]) begin
      slip_count_q <= 8'hff;
    end else begin
      slip_count_q <= slip_sum[7:0];
    end
  end

  // Configuration frame dropped whole at its first word
  always_ff @(posedge clk) begin
    if (reset) begin
      config_dropped_q <= 1'b0;
    end else begin
      config_dropped_q <= drop && config_frame;
    end
  end

  assign config_dropped = config_dropped_q;
  assign read_bank    = read_bank_q;
  assign show         = show_q;
  assign config_shown = config_shown_q;
  assign slip_count   = slip_count_q;

endmodule
