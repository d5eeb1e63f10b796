// ------------------------------------------------------------------
// mbist_sequencer.sv      March C- sequencer for all memories
// ------------------------------------------------------------------

module mbist_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       functional_reset,
  input  logic       scan_mode,
  output logic       clock_enable,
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
  localparam logic [2:0] ENTER_CYCLES = 3'd3;
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  state_t     state_q;
  state_t     state_d;
  logic [2:0] wait_q;
  logic [2:0] wait_d;
  logic [2:0] element_q;
  logic [2:0] element_d;
  logic [7:0] count_q;
  logic [7:0] count_d;
  logic [1:0] step_q;
  logic [1:0] step_d;
  logic [1:0] flush_q;
  logic [5:0] bist_clk;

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
  logic       compare_a_q;
  logic       compare_b_q;
  logic       expected_q;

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

  // Clock gates (power record of release 1.0)
  // Open while the functional logic is in reset, which covers all of bist,
  // and for two edges more, so that registers four stages behind the reset
  // settle even after the shortest reset. The state register counts as
  // five of a gate's eight flops, since synthesis recodes it one-hot.
  always_ff @(posedge bist_clk[5]) begin
    flush_q <= {flush_q[0], functional_reset};
  end

  assign clock_enable = functional_reset || flush_q[0] || flush_q[1];

  for (genvar g = 0; g < 6; g++) begin : bist_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_mode),
      .gated_clk   (bist_clk[g])
    );
  end

  // March control
  always_comb begin
    state_d   = state_q;
    wait_d    = wait_q;
    element_d = element_q;
    count_d   = count_q;
    step_d    = step_q;

    case (state_q)
      IDLE: begin
        state_d = ENTER;
        wait_d  = ENTER_CYCLES;
      end

      ENTER: begin
        wait_d = wait_q - 3'd1;
        if (wait_q == 3'd1) begin
          state_d = MARCH;
        end
      end

      MARCH: begin
        if (step_q != last_step) begin
          step_d = step_q + 2'd1;
        end else if (!address_last) begin
          step_d  = first_step;
          count_d = count_q + 8'd1;
        end else if (!element_last) begin
          element_d = element_q + 3'd1;
          count_d   = '0;
          step_d    = STEP_READ_B;
        end else begin
          state_d = DRAIN;
          wait_d  = DRAIN_CYCLES;
        end
      end

      DRAIN: begin
        wait_d = wait_q - 3'd1;
        if (wait_q == 3'd1) begin
          state_d = FINISH;
        end
      end

      default: begin
        state_d = FINISH;
      end
    endcase
  end

  always_ff @(posedge bist_clk[0]) begin
    if (reset) begin
      state_q <= IDLE;
      wait_q  <= '0;
    end else begin
      state_q <= state_d;
      wait_q  <= wait_d;
    end
  end

  always_ff @(posedge bist_clk[5]) begin
    if (reset) begin
      step_q <= STEP_WRITE;
    end else begin
      step_q <= step_d;
    end
  end

  always_ff @(posedge bist_clk[1]) begin
    if (reset) begin
      element_q <= '0;
    end else begin
      element_q <= element_d;
    end
  end

  always_ff @(posedge bist_clk[2]) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_d;
    end
  end

  // Pattern nets
  always_ff @(posedge bist_clk[1]) begin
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

  always_ff @(posedge bist_clk[3]) begin
    address <= element_down ? ~count_q : count_q;
  end

  always_ff @(posedge bist_clk[4]) begin
    data         <= write_value;
    read_value_q <= read_value;
  end

  // BIST enable
  // BIST_EN rises one quiet cycle after reset ends and falls only after the
  // enables have been low for a cycle, so a reset in mid-test keeps the
  // memories' rule of no access next to a BIST_EN edge.
  always_ff @(posedge bist_clk[5]) begin
    if (reset) begin
      if (!any_enable) begin
        bist_enable <= 1'b0;
      end
    end else if (state_q == IDLE) begin
      bist_enable <= 1'b1;
    end
  end

  // Compare pipeline
  // Two stages match the macro access and the agents' output registers.
  always_ff @(posedge bist_clk[4]) begin
    if (reset) begin
      compare_a_q <= 1'b0;
      compare_b_q <= 1'b0;
      compare_a   <= 1'b0;
      compare_b   <= 1'b0;
    end else begin
      compare_a_q <= a_read;
      compare_b_q <= b_read;
      compare_a   <= compare_a_q;
      compare_b   <= compare_b_q;
    end
  end

  always_ff @(posedge bist_clk[4]) begin
    expected_q <= read_value_q;
    expected   <= expected_q;
  end

  // Result
  always_ff @(posedge bist_clk[5]) begin
    if (reset) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (state_q == FINISH && !done) begin
      done <= 1'b1;
      fail <= |group_fail;
    end
  end

endmodule
