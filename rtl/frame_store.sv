// ------------------------------------------------------------------
// frame_store.sv      Two-port frame store macro wrapper
// ------------------------------------------------------------------

module frame_store (
  input  logic        clk,

  // Port A, frame writes
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // Port B, slot reads
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  // Self-test
  input  logic        bist_enable,
  input  logic        bist_a_enable,
  input  logic        bist_a_write,
  input  logic        bist_a_read,
  input  logic        bist_b_enable,
  input  logic        bist_b_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  output logic [31:0] a_read_data
);

  logic memory_access;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // BIST_EN rule
  // The macro allows no access in the cycle before and the cycle after a
  // change of BIST_EN, on either port and in either mode.
  assign memory_access = write_enable | read_enable | bist_a_enable | bist_b_enable;

  assert property (@(posedge clk)
    ($past(bist_enable) == bist_enable) || !(memory_access || $past(memory_access)));

endmodule
