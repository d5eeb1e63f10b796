// ------------------------------------------------------------------
// phase_picker.sv      Oversampled bit decision and phase tracking
// ------------------------------------------------------------------

module phase_picker (
  input  logic clk,
  input  logic reset,
  input  logic sample,
  output logic bit_valid,
  output logic bit_value
);

  // Window of the last four samples, window_q[3] the oldest
  logic [3:0] window_q;
  logic [2:0] countdown_q;
  logic       bit_valid_q;
  logic       bit_value_q;

  logic first;
  logic second;
  logic third;
  logic fourth;
  logic edge_early;
  logic edge_middle;
  logic edge_late;
  logic decide;
  logic majority;
  logic [2:0] reload;

  always_ff @(posedge clk) begin
    window_q <= {window_q[2:0], sample};
  end

  assign first  = window_q[3];
  assign second = window_q[2];
  assign third  = window_q[1];
  assign fourth = window_q[0];

  // Transitions inside the window
  assign edge_early  = first ^ second;
  assign edge_middle = second ^ third;
  assign edge_late   = third ^ fourth;

  // Majority of four, a 2-2 tie taken from the third sample
  assign majority = third ? (first | second | fourth) : (first & second & fourth);

  // Next decision 3, 4 or 5 cycles later, loaded as the spacing less one
  always_comb begin
    if (edge_early && edge_late) begin
      reload = 3'd3;
    end else if (edge_early) begin
      reload = 3'd4;
    end else if (edge_late) begin
      reload = 3'd2;
    end else if (edge_middle) begin
      reload = 3'd4;
    end else begin
      reload = 3'd3;
    end
  end

  assign decide = (countdown_q == 3'd0);

  // Decision and phase update
  always_ff @(posedge clk) begin
    if (reset) begin
      countdown_q <= 3'd3;
      bit_valid_q <= 1'b0;
    end else begin
      countdown_q <= decide ? reload : countdown_q - 3'd1;
      bit_valid_q <= decide;
    end
  end

  always_ff @(posedge clk) begin
    bit_value_q <= majority;
  end

  assign bit_valid = bit_valid_q;
  assign bit_value = bit_value_q;

endmodule
