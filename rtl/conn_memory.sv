// ------------------------------------------------------------------
// conn_memory.sv      Single-port connection memory macro wrapper
// ------------------------------------------------------------------

module conn_memory (
  input  logic        clk,

  // Functional port
  input  logic        enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,
  output logic [47:0] read_data,
  output logic        read_all_ones,
  output logic        read_any_one,

  // Self-test
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data
);

  logic        memory_access;
  logic [47:0] memory_read_data;
  logic [47:0] read_data_q;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({48{bist_data}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Capture register
  // A_DOUT settles about 5.6 ns after the clock at the slow corner, so it
  // goes into a plain register beside the pins every cycle, with no enable
  // or other gate ahead of D.
  always_ff @(posedge clk) begin
    read_data_q <= memory_read_data;
  end

  assign read_data = read_data_q;

  // Self-test reductions of the captured word
  always_ff @(posedge clk) begin
    read_all_ones <= &read_data_q;
    read_any_one  <= |read_data_q;
  end

  // BIST_EN rule
  // The macro allows no access in the cycle before and the cycle after a
  // change of BIST_EN, in either mode.
  assign memory_access = enable | bist_memory_enable;

  assert property (@(posedge clk)
    ($past(bist_enable) == bist_enable) || !(memory_access || $past(memory_access)));

endmodule
