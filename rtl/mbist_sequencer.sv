// ------------------------------------------------------------------
// mbist_sequencer.sv      March C- sequencer for all memories
// ------------------------------------------------------------------

module mbist_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic [5:0] group_fail,
  output logic       bist_enable,
  output logic       a_enable,
  output logic       a_write,
  output logic       a_read,
  output logic       b_enable,
  output logic       b_read,
  output logic [7:0] address,
  output logic       data,
  output logic       compare_a,
  output logic       compare_b,
  output logic       expected,
  output logic       done,
  output logic       fail
);

  // Sequencer states
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    FINISH
  } state_t;

  // Steps within one address
  localparam logic [1:0] STEP_READ_B = 2'd0;
  localparam logic [1:0] STEP_READ_A = 2'd1;
  localparam logic [1:0] STEP_WRITE  = 2'd2;

  // Quiet cycles around BIST_EN edges and the compare pipeline
  // The drain outlasts the three compare stages by one cycle, so the last
  // read's result reaches the agents' fail before done loads.
  localparam logic [2:0] ENTER_CYCLES = 3'd3;
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  state_t     state_q;
  logic [2:0] wait_q;
  logic [2:0] element_q;
  logic [7:0] count_q;
  logic [1:0] step_q;

  logic       element_down;
  logic       element_has_read;
  logic       element_has_write;
  logic [1:0] first_step;
  logic [1:0] last_step;
  logic       address_last;
  logic       element_last;
  logic       any_enable;

  logic       operation_valid;
  logic       operation_read_a;
  logic       operation_read_b;
  logic       operation_write;
  logic       read_value;
  logic       write_value;

  logic       read_value_q;
  logic [1:0] compare_a_q;
  logic [1:0] compare_b_q;
  logic [1:0] expected_q;

  // Element decode
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: down r0.
  // Every read is made on port B, then on port A, which also reads the
  // connection memories.
  assign element_down      = element_q >= 3'd3;
  assign element_has_read  = element_q != 3'd0;
  assign element_has_write = element_q != 3'd5;
  assign first_step        = element_has_read ? STEP_READ_B : STEP_WRITE;
  assign last_step         = element_has_write ? STEP_WRITE : STEP_READ_A;
  assign address_last      = count_q == 8'hff;
  assign element_last      = element_q == 3'd5;
  assign read_value        = element_q == 3'd2 || element_q == 3'd4;
  assign write_value       = element_q[0];

  // Operation decode
  assign operation_valid  = state_q == MARCH;
  assign operation_read_b = operation_valid && step_q == STEP_READ_B;
  assign operation_read_a = operation_valid && step_q == STEP_READ_A;
  assign operation_write  = operation_valid && step_q == STEP_WRITE;

  assign any_enable = a_enable | b_enable;

  // March control
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q   <= IDLE;
      wait_q    <= '0;
      element_q <= '0;
      count_q   <= '0;
      step_q    <= STEP_WRITE;
    end else begin
      case (state_q)
        IDLE: begin
          state_q <= ENTER;
          wait_q  <= ENTER_CYCLES;
        end

        ENTER: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= MARCH;
          end
        end

        MARCH: begin
          if (step_q != last_step) begin
            step_q <= step_q + 2'd1;
          end else if (!address_last) begin
            step_q  <= first_step;
            count_q <= count_q + 8'd1;
          end else if (!element_last) begin
            element_q <= element_q + 3'd1;
            count_q   <= '0;
            step_q    <= STEP_READ_B;
          end else begin
            state_q <= DRAIN;
            wait_q  <= DRAIN_CYCLES;
          end
        end

        DRAIN: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= FINISH;
          end
        end

        default: begin
          state_q <= FINISH;
        end
      endcase
    end
  end

  // Pattern nets
  always_ff @(posedge clk) begin
    if (reset) begin
      a_enable <= 1'b0;
      a_write  <= 1'b0;
      a_read   <= 1'b0;
      b_enable <= 1'b0;
      b_read   <= 1'b0;
    end else begin
      a_enable <= operation_read_a | operation_write;
      a_write  <= operation_write;
      a_read   <= operation_read_a;
      b_enable <= operation_read_b;
      b_read   <= operation_read_b;
    end
  end

  always_ff @(posedge clk) begin
    address      <= element_down ? ~count_q : count_q;
    data         <= write_value;
    read_value_q <= read_value;
  end

  // BIST enable
  // BIST_EN rises one quiet cycle after reset ends and falls only after the
  // enables have been low for a cycle, so a reset in mid-test keeps the
  // memories' rule of no access next to a BIST_EN edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      if (!any_enable) begin
        bist_enable <= 1'b0;
      end
    end else if (state_q == IDLE) begin
      bist_enable <= 1'b1;
    end
  end

  // Compare pipeline
  // Three stages match the macro access, the agents' capture registers
  // and their word reductions.
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_a_q <= '0;
      compare_b_q <= '0;
      compare_a   <= 1'b0;
      compare_b   <= 1'b0;
    end else begin
      compare_a_q <= {compare_a_q[0], a_read};
      compare_b_q <= {compare_b_q[0], b_read};
      compare_a   <= compare_a_q[1];
      compare_b   <= compare_b_q[1];
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= {expected_q[0], read_value_q};
    expected   <= expected_q[1];
  end

  // Result
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (state_q == FINISH && !done) begin
      done <= 1'b1;
      fail <= |group_fail;
    end
  end

endmodule
