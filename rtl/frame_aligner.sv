// ------------------------------------------------------------------
// frame_aligner.sv     Header search, frame lock and deserializer
// ------------------------------------------------------------------

module frame_aligner #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic        count_clear,
  output logic        aligned,
  output logic        header_start,
  output logic [7:0]  header_error_count,
  output logic        slot_bit_valid,
  output logic        slot_bit,
  output logic [6:0]  slot_index,
  output logic        config_frame,
  output logic        frame_end,
  output logic        word_done,
  output logic [1:0]  word_index,
  output logic [31:0] word_data
);

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    HEADER = 2'd1,
    SLOTS  = 2'd2,
    IDLE   = 2'd3
  } state_t;

  localparam logic [7:0] FREE = 8'hff;

  // In HEADER count_q holds the header bits received, in SLOTS the slot
  // number and in IDLE the idle zeros seen.
  state_t      state_q;
  state_t      state_d;
  logic [6:0]  count_q;
  logic [6:0]  count_d;
  logic [3:0]  candidate_q;
  logic [3:0]  candidate_d;
  logic        aligned_q;
  logic        aligned_d;
  logic [1:0]  error_run_q;
  logic [1:0]  error_run_d;
  logic        fault_q;
  logic        fault_d;
  logic        config_q;
  logic        config_d;
  logic        header_start_q;
  logic        frame_end_q;
  logic [7:0]  error_count_q;
  logic [6:0]  recent_q;
  logic [23:0] older_q;
  logic [6:0]  predictor_q;
  logic [7:0]  second_position_q;
  logic [7:0]  second_position_d;
  logic [3:0]  second_headers_q;
  logic [3:0]  second_headers_d;
  logic [6:0]  second_predictor_q;

  logic [7:0]  recent;
  logic        sync_found;
  logic        data_type;
  logic        config_type;
  logic        header_ok;
  logic        candidate;
  logic        predicted;
  logic        sequence_ok;
  logic        predictor_live;
  logic        header_begin;
  logic        header_error;
  logic        main_checks;
  logic        second_checks;
  logic        second_predicted;
  logic        second_sequence_ok;
  logic        second_live;
  logic        second_wins;
  logic        second_free;
  logic        second_idle;

  // Last eight bits, oldest first, taken from the deserializer
  assign recent = {recent_q[0], recent_q[1], recent_q[2], recent_q[3],
                   recent_q[4], recent_q[5], recent_q[6], bit_value};

  // Header fields
  assign sync_found  = (recent[6:2] == 5'b10111);
  assign data_type   = (recent[1:0] == 2'b00);
  assign config_type = (LANE == 0) && (recent[1:0] == 2'b01);
  assign header_ok   = sync_found & (data_type | config_type);
  assign candidate   = ~recent[7] & header_ok;

  // PRBS7 predictor, predictor_q[0] the newest sequence bit
  assign predicted      = predictor_q[6] ^ predictor_q[5];
  assign sequence_ok    = (bit_value == predicted);
  assign predictor_live = (predictor_q != 7'd0);

  // A candidate whose header either tracker checks in the same bit is
  // already followed and is not taken a second time.
  assign main_checks   = (state_q == HEADER) && (count_q == 7'd6);
  assign second_checks = (second_position_q == 8'd6);

  // Second tracker decode and predictor
  assign second_free        = (second_position_q[7:6] == 2'b11);
  assign second_idle        = (second_position_q[7:6] == 2'b10) && second_position_q[3];
  assign second_predicted   = second_predictor_q[6] ^ second_predictor_q[5];
  assign second_sequence_ok = (bit_value == second_predicted);
  assign second_live        = (second_predictor_q != 7'd0);

  // Frame state machine and main candidate tracker
  always_comb begin
    state_d      = state_q;
    count_d      = count_q;
    candidate_d  = candidate_q;
    aligned_d    = aligned_q;
    error_run_d  = error_run_q;
    fault_d      = fault_q;
    config_d     = config_q;
    header_begin = 1'b0;
    header_error = 1'b0;

    if (bit_valid) begin
      case (state_q)
        SEARCH: begin
          if (candidate && !second_checks) begin
            state_d     = HEADER;
            count_d     = 7'd7;
            candidate_d = 4'd0;
            fault_d     = 1'b0;
            config_d    = config_type;
          end
        end

        HEADER: begin
          count_d = count_q + 7'd1;

          if (count_q == 7'd6) begin
            config_d = config_type & sync_found;
            if (!header_ok) begin
              fault_d = 1'b1;
              if (!aligned_q) begin
                state_d = SEARCH;
              end
            end
          end

          if (count_q == 7'd7) begin
            state_d = SLOTS;
            count_d = 7'd0;
            if (aligned_q) begin
              if (fault_q || !sequence_ok) begin
                header_error = 1'b1;
                error_run_d  = error_run_q + 2'd1;
                if (error_run_q == 2'd2) begin
                  state_d     = SEARCH;
                  aligned_d   = 1'b0;
                  error_run_d = 2'd0;
                end
              end else begin
                error_run_d = 2'd0;
              end
            end else begin
              candidate_d = candidate_q + 4'd1;
              if ((candidate_q >= 4'd7) && (!predictor_live || !sequence_ok)) begin
                state_d = SEARCH;
              end else if (candidate_q == 4'd15) begin
                aligned_d   = 1'b1;
                error_run_d = 2'd0;
              end
            end
          end
        end

        SLOTS: begin
          count_d = count_q + 7'd1;
          if (count_q == 7'd127) begin
            state_d = IDLE;
          end
        end

        default: begin
          // A run of four zeros is an error, and an aligned lane then takes
          // the fifth bit as the header start to keep its frame timing. The
          // output timer is given only a header start that its sender timed:
          // one after one to three idle bits, on a lane whose last header
          // passed its checks. A header taken after four zeros or with no
          // idle bit is the lane's own guess, and a lane whose last header
          // failed may have lost its sender's frame.
          if (bit_value || (count_q == 7'd4)) begin
            state_d      = HEADER;
            count_d      = 7'd1;
            fault_d      = (count_q == 7'd0) || (count_q == 7'd4);
            header_begin = aligned_q && !fault_d && (error_run_q == 2'd0);
            if (!aligned_q && (count_q == 7'd0)) begin
              state_d = SEARCH;
            end
          end else begin
            count_d = count_q + 7'd1;
            if (!aligned_q && (count_q == 7'd3)) begin
              state_d = SEARCH;
            end
          end
        end
      endcase

      // Lock by the second candidate. Its header passed the sync and type
      // check one bit earlier, so the type bits alone give config_frame.
      if (second_wins) begin
        state_d     = SLOTS;
        count_d     = 7'd0;
        aligned_d   = 1'b1;
        error_run_d = 2'd0;
        config_d    = (LANE == 0) && (recent[2:1] == 2'b01);
      end
    end
  end

  // Second candidate tracker. Its position counts the bits of the frame
  // followed, header bit 7 at 0 and the idle run from 136 on, and values
  // from 192 up mark the tracker free.
  always_comb begin
    second_position_d = second_position_q;
    second_headers_d  = second_headers_q;
    second_wins       = 1'b0;

    if (bit_valid) begin
      second_position_d = second_position_q + 8'd1;

      if (aligned_q) begin
        second_position_d = FREE;
      end else if (second_free) begin
        second_position_d = second_position_q;
        if (candidate && (state_q != SEARCH) && !main_checks) begin
          second_position_d = 8'd7;
          second_headers_d  = 4'd0;
        end
      end else if (second_checks && !header_ok) begin
        second_position_d = FREE;
      end else if (second_position_q == 8'd7) begin
        second_headers_d = second_headers_q + 4'd1;
        if ((second_headers_q >= 4'd7) && (!second_live || !second_sequence_ok)) begin
          second_position_d = FREE;
        end else if (second_headers_q == 4'd15) begin
          second_position_d = FREE;
          second_wins       = 1'b1;
        end
      end else if (second_idle) begin
        if (bit_value) begin
          second_position_d = (second_position_q == 8'd136) ? FREE : 8'd1;
        end else if (second_position_q == 8'd139) begin
          second_position_d = FREE;
        end
      end
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q        <= SEARCH;
      count_q        <= 7'd0;
      candidate_q    <= 4'd0;
      aligned_q      <= 1'b0;
      error_run_q    <= 2'd0;
      fault_q        <= 1'b0;
      config_q       <= 1'b0;
      header_start_q <= 1'b0;
      frame_end_q    <= 1'b0;
    end else begin
      state_q        <= state_d;
      count_q        <= count_d;
      candidate_q    <= candidate_d;
      aligned_q      <= aligned_d;
      error_run_q    <= error_run_d;
      fault_q        <= fault_d;
      config_q       <= config_d;
      header_start_q <= header_begin;
      frame_end_q    <= slot_bit_valid && (count_q == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_position_q <= FREE;
      second_headers_q  <= 4'd0;
    end else begin
      second_position_q <= second_position_d;
      second_headers_q  <= second_headers_d;
    end
  end

  // Header error counter
  always_ff @(posedge clk) begin
    if (reset || count_clear) begin
      error_count_q <= 8'd0;
    end else if (header_error && (error_count_q != 8'hff)) begin
      error_count_q <= error_count_q + 8'd1;
    end
  end

  // Deserializer. Its newest seven bits feed the header search and are
  // reset, so the search never starts from unknown bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_q <= 7'd0;
    end else if (bit_valid) begin
      recent_q <= {bit_value, recent_q[6:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (bit_valid) begin
      older_q <= {recent_q[0], older_q[23:1]};
    end
  end

  // Sequence history
  always_ff @(posedge clk) begin
    if (second_wins) begin
      predictor_q <= {second_predictor_q[5:0], bit_value};
    end else if (bit_valid && (state_q == HEADER) && (count_q == 7'd7)) begin
      predictor_q <= {predictor_q[5:0], aligned_q ? predicted : bit_value};
    end
  end

  always_ff @(posedge clk) begin
    if (bit_valid && (second_position_q == 8'd7)) begin
      second_predictor_q <= {second_predictor_q[5:0], bit_value};
    end
  end

  // Slot stream and words. Bit b of word w holds slot 32w+b.
  assign slot_bit_valid = bit_valid && (state_q == SLOTS) && aligned_q;
  assign slot_bit       = bit_value;
  assign slot_index     = count_q;
  assign word_done      = slot_bit_valid && (count_q[4:0] == 5'd31);
  assign word_index     = count_q[6:5];
  assign word_data      = {bit_value, recent_q, older_q};

  assign aligned            = aligned_q;
  assign header_start       = header_start_q;
  assign header_error_count = error_count_q;
  assign config_frame       = config_q;
  assign frame_end          = frame_end_q;

endmodule
