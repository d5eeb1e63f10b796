// ------------------------------------------------------------------
// phenakite.sv      Chip top with pad ring and core
// ------------------------------------------------------------------

module phenakite (
  input  wire         core_clk,
  input  wire         test_clk,
  input  wire         rst_n,
  input  wire  [1:0]  test_mode,
  input  wire         scan_en,
  input  wire  [23:0] rx_data,
  output wire  [23:0] tx_data
);

  logic        pad_core_clk;
  logic        pad_test_clk;
  logic        pad_rst_n;
  logic [1:0]  pad_test_mode;
  logic        pad_scan_en;
  logic [23:0] pad_rx_data;
  logic [23:0] core_tx_data;

  // Input lanes
  for (genvar i = 0; i < 24; i++) begin : rx_pads
    (* keep *)
    sg13g2_IOPadIn u_pad (
      .pad (rx_data[i]),
      .p2c (pad_rx_data[i])
    );
  end

  // Output lanes
  for (genvar i = 0; i < 24; i++) begin : tx_pads
    (* keep *)
    sg13g2_IOPadOut16mA u_pad (
      .pad (tx_data[i]),
      .c2p (core_tx_data[i])
    );
  end

  // Clocks and reset, west edge
  (* keep *)
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (pad_core_clk)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_clk (
    .pad (test_clk),
    .p2c (pad_test_clk)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (pad_rst_n)
  );

  // Test pins, east edge
  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode0 (
    .pad (test_mode[0]),
    .p2c (pad_test_mode[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode1 (
    .pad (test_mode[1]),
    .p2c (pad_test_mode[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (pad_scan_en)
  );

  // Core and IO supplies
  // The flow connects every pad's supply pins.
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n2 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // Core
  phenakite_core u_core (
    .core_clk  (pad_core_clk),
    .test_clk  (pad_test_clk),
    .rst_n     (pad_rst_n),
    .test_mode (pad_test_mode),
    .scan_en   (pad_scan_en),
    .rx_data   (pad_rx_data),
    .tx_data   (core_tx_data)
  );

endmodule
