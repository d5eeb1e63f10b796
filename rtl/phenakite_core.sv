// ------------------------------------------------------------------
// phenakite_core.sv      Core of the 24-lane bridge
// ------------------------------------------------------------------

module phenakite_core #(
  parameter int FIFO_DEPTH = 3
) (
  input  logic        core_clk,
  input  logic        test_clk,
  input  logic        rst_n,
  input  logic [1:0]  test_mode,
  input  logic        scan_en,
  input  logic [23:0] rx_data,
  output logic [23:0] tx_data
);

  // ------------------------------------------------------------------
  // Test control and clocks
  // ------------------------------------------------------------------

  // Every register is clocked by group 0's gate here. The flow moves each
  // register to the gate of its placed group, so the other two gates must
  // survive synthesis.
  (* keep *)
  logic [2:0] clk_group;
  logic       clk;
  logic       bist_mode;
  logic       scan_mode;
  logic       scan_shift;

  test_control u_test_control (
    .core_clk   (core_clk),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_mode  (bist_mode),
    .scan_mode  (scan_mode),
    .scan_shift (scan_shift),
    .clk_group  (clk_group)
  );

  assign clk = clk_group[0];

  // ------------------------------------------------------------------
  // Reset tree
  // ------------------------------------------------------------------

  logic [23:0] lane_reset;
  logic [5:0]  group_reset;
  logic        control_reset;
  logic        bist_reset;

  reset_tree u_reset_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .lane_reset    (lane_reset),
    .group_reset   (group_reset),
    .control_reset (control_reset),
    .bist_reset    (bist_reset)
  );

  // ------------------------------------------------------------------
  // Memory self-test sequencer
  // ------------------------------------------------------------------

  logic       bist_enable;
  logic       bist_a_enable;
  logic       bist_a_write;
  logic       bist_a_read;
  logic       bist_b_enable;
  logic       bist_b_read;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_compare_a;
  logic       bist_compare_b;
  logic       bist_expected;
  logic       bist_done;
  logic       bist_fail;
  logic [5:0] group_fail;

  mbist_sequencer u_mbist_sequencer (
    .clk         (clk),
    .reset       (bist_reset),
    .group_fail  (group_fail),
    .bist_enable (bist_enable),
    .a_enable    (bist_a_enable),
    .a_write     (bist_a_write),
    .a_read      (bist_a_read),
    .b_enable    (bist_b_enable),
    .b_read      (bist_b_read),
    .address     (bist_address),
    .data        (bist_data),
    .compare_a   (bist_compare_a),
    .compare_b   (bist_compare_b),
    .expected    (bist_expected),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // Scan gating of the shared pattern nets
  // Scan flops toggle freely in capture and shift, so BIST_EN and every
  // memory enable are forced low there to keep the macros idle.
  logic memory_allowed;
  logic bist_enable_gated;
  logic bist_a_enable_gated;
  logic bist_b_enable_gated;

  assign memory_allowed      = !scan_mode;
  assign bist_enable_gated   = bist_enable & memory_allowed;
  assign bist_a_enable_gated = bist_a_enable & memory_allowed;
  assign bist_b_enable_gated = bist_b_enable & memory_allowed;

  // ------------------------------------------------------------------
  // Output frame timer
  // ------------------------------------------------------------------

  logic        frame_start;
  logic [23:0] lane_frame_start;
  logic        reads_done;
  logic [9:0]  cycles_to_start;
  logic [4:0]  reference_lane;
  logic        reference_present;
  logic        slot_read;
  logic [6:0]  slot_number;
  logic        tx_load;
  logic        tx_slot;
  logic        tx_value;
  logic        tx_type;

  logic [23:0] aligned;
  logic [23:0] lane_aligned;
  logic [23:0] header_start;
  logic [4:0]  ref_lane;

  output_timer u_output_timer (
    .clk               (clk),
    .reset             (control_reset),
    .aligned           (aligned),
    .header_start      (header_start),
    .ref_lane          (ref_lane),
    .frame_start       (frame_start),
    .lane_frame_start  (lane_frame_start),
    .reads_done        (reads_done),
    .cycles_to_start   (cycles_to_start),
    .reference_lane    (reference_lane),
    .reference_present (reference_present),
    .lane_aligned      (lane_aligned),
    .slot_read         (slot_read),
    .slot_number       (slot_number),
    .tx_load           (tx_load),
    .tx_slot           (tx_slot),
    .tx_value          (tx_value),
    .tx_type           (tx_type)
  );

  // ------------------------------------------------------------------
  // Receive lanes
  // ------------------------------------------------------------------

  logic [23:0]       word_valid;
  logic [23:0][31:0] word_data;
  logic [23:0][2:0]  word_address;
  logic [23:0]       word_ready;
  logic [23:0]       read_bank;
  logic [23:0]       show;
  logic [23:0]       slot_bit_valid;
  logic [23:0]       slot_bit;
  logic [23:0][6:0]  slot_index;
  logic [23:0]       config_frame;
  logic [23:0]       frame_end;
  logic [23:0]       config_shown;
  logic [23:0]       config_dropped;
  logic [23:0][7:0]  slip_count;
  logic [23:0][7:0]  header_error_count;
  logic              count_clear;
  logic              flag_clear;

  for (genvar i = 0; i < 24; i++) begin : lane
    rx_lane #(
      .LANE       (i),
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_rx_lane (
      .clk                (clk),
      .reset              (lane_reset[i]),
      .rx_pin             (rx_data[i]),
      .frame_start        (lane_frame_start[i]),
      .reads_done         (reads_done),
      .cycles_to_start    (cycles_to_start),
      .word_valid         (word_valid[i]),
      .word_data          (word_data[i]),
      .word_address       (word_address[i]),
      .word_ready         (word_ready[i]),
      .read_bank          (read_bank[i]),
      .show               (show[i]),
      .slot_bit_valid     (slot_bit_valid[i]),
      .slot_bit           (slot_bit[i]),
      .slot_index         (slot_index[i]),
      .config_frame       (config_frame[i]),
      .frame_end          (frame_end[i]),
      .config_shown       (config_shown[i]),
      .config_dropped     (config_dropped[i]),
      .aligned            (aligned[i]),
      .header_start       (header_start[i]),
      .slip_count         (slip_count[i]),
      .header_error_count (header_error_count[i]),
      .count_clear        (count_clear)
    );
  end

  // ------------------------------------------------------------------
  // Write path
  // ------------------------------------------------------------------

  logic [2:0]       collector_valid;
  logic [2:0][7:0]  collector_address;
  logic [2:0][31:0] collector_data;
  logic [2:0]       collector_ready;
  logic [2:0]       column_write_valid;
  logic [2:0][7:0]  column_write_address;
  logic [2:0][31:0] column_write_data;

  for (genvar c = 0; c < 3; c++) begin : collector
    write_collector #(
      .COLLECTOR (c)
    ) u_write_collector (
      .clk           (clk),
      .reset         (control_reset),
      .word_valid    (word_valid[8*c +: 8]),
      .word_data     (word_data[8*c +: 8]),
      .word_address  (word_address[8*c +: 8]),
      .word_ready    (word_ready[8*c +: 8]),
      .merge_ready   (collector_ready[c]),
      .write_valid   (collector_valid[c]),
      .write_address (collector_address[c]),
      .write_data    (collector_data[c])
    );
  end

  write_merge u_write_merge (
    .clk                  (clk),
    .reset                (control_reset),
    .collector_valid      (collector_valid),
    .collector_address    (collector_address),
    .collector_data       (collector_data),
    .collector_ready      (collector_ready),
    .column_write_valid   (column_write_valid),
    .column_write_address (column_write_address),
    .column_write_data    (column_write_data)
  );

  // ------------------------------------------------------------------
  // Configuration and status
  // ------------------------------------------------------------------

  logic [1:0]  status_page;
  logic [7:0]  packets_accepted;
  logic [7:0]  packets_crc_error;
  logic [7:0]  packets_rejected;
  logic        active_bank;
  logic        map_valid;
  logic        copy_enable;
  logic        map_write;
  logic        map_fill;
  logic [7:0]  map_address;
  logic [4:0]  map_first;
  logic [4:0]  map_last;
  logic [11:0] map_index;
  logic        map_zero;
  logic        status_send;
  logic        status_bit;

  // Frame lengths are whole bits, so the low bits of cycles_to_start give
  // the cycle within each bit and mark the one that the slot read owns.
  logic [1:0] start_phase;

  assign start_phase = cycles_to_start[1:0];

  config_unit u_config_unit (
    .clk               (clk),
    .reset             (control_reset),
    .slot_bit_valid    (slot_bit_valid[0]),
    .slot_bit          (slot_bit[0]),
    .slot_index        (slot_index[0]),
    .config_frame      (config_frame[0]),
    .frame_end         (frame_end[0]),
    .config_shown      (config_shown[0]),
    .config_dropped    (config_dropped[0]),
    .lane_aligned      (aligned[0]),
    .frame_start       (frame_start),
    .reads_done        (reads_done),
    .start_phase       (start_phase),
    .ref_lane          (ref_lane),
    .status_page       (status_page),
    .count_clear       (count_clear),
    .flag_clear        (flag_clear),
    .packets_accepted  (packets_accepted),
    .packets_crc_error (packets_crc_error),
    .packets_rejected  (packets_rejected),
    .active_bank       (active_bank),
    .map_valid         (map_valid),
    .copy_enable       (copy_enable),
    .map_write         (map_write),
    .map_fill          (map_fill),
    .map_address       (map_address),
    .map_first         (map_first),
    .map_last          (map_last),
    .map_index         (map_index),
    .map_zero          (map_zero),
    .status_send       (status_send)
  );

  status_unit u_status_unit (
    .clk                (clk),
    .reset              (control_reset),
    .frame_start        (frame_start),
    .tx_load            (tx_load),
    .tx_slot            (tx_slot),
    .status_page        (status_page),
    .aligned            (aligned),
    .lane_aligned       (lane_aligned),
    .flag_clear         (flag_clear),
    .slip_count         (slip_count),
    .header_error_count (header_error_count),
    .packets_accepted   (packets_accepted),
    .packets_crc_error  (packets_crc_error),
    .packets_rejected   (packets_rejected),
    .map_valid          (map_valid),
    .active_bank        (active_bank),
    .reference_lane     (reference_lane),
    .reference_present  (reference_present),
    .status_bit         (status_bit)
  );

  // ------------------------------------------------------------------
  // Output groups
  // ------------------------------------------------------------------

  logic [23:0] tx_functional;

  // Column copies of the lane state
  // Each column registers its own copy of show and read_bank beside its
  // two slot readers, so the select by source lane stays within the
  // reader. The copies lag the lanes by one cycle, which lands long before
  // the first port B read of an output frame. They take no reset, since
  // they load the lanes' reset values while a reset lasts.
  logic [2:0][23:0] column_show;
  logic [2:0][23:0] column_read_bank;

  for (genvar c = 0; c < 3; c++) begin : column
    logic [23:0] show_copy;
    logic [23:0] read_bank_copy;

    always_ff @(posedge clk) begin
      show_copy      <= show;
      read_bank_copy <= read_bank;
    end

    assign column_show[c]      = show_copy;
    assign column_read_bank[c] = read_bank_copy;
  end

  for (genvar g = 0; g < 6; g++) begin : group
    logic        index_load;
    logic        map_enable;
    logic        map_memory_write;
    logic        map_memory_read;
    logic [7:0]  map_memory_address;
    logic [47:0] map_write_data;
    logic [47:0] map_write_mask;
    logic [47:0] map_read_data;
    logic        map_all_ones;
    logic        map_any_one;
    logic        store_read_enable;
    logic [7:0]  store_read_address;
    logic [31:0] store_read_data;
    logic [31:0] store_a_data;
    logic        slot_bit_group;
    logic [4:0]  code_load;
    logic [4:0]  code_slot;
    logic [4:0]  code_value;
    logic [4:0]  code_type;

    map_port #(
      .GROUP (g)
    ) u_map_port (
      .clk               (clk),
      .reset             (group_reset[g]),
      .slot_read         (slot_read),
      .slot_number       (slot_number),
      .index_load        (index_load),
      .active_bank       (active_bank),
      .copy_enable       (copy_enable),
      .map_write         (map_write),
      .map_fill          (map_fill),
      .map_address       (map_address),
      .map_first         (map_first),
      .map_last          (map_last),
      .map_index         (map_index),
      .map_zero          (map_zero),
      .read_data         (map_read_data),
      .memory_enable     (map_enable),
      .memory_write      (map_memory_write),
      .memory_read       (map_memory_read),
      .memory_address    (map_memory_address),
      .memory_write_data (map_write_data),
      .memory_write_mask (map_write_mask)
    );

    // Each macro takes the gated clock of the shift group whose region
    // holds its column, the one that the layout gives it
    conn_memory u_conn_memory (
      .clk                (clk_group[g/2]),
      .enable             (map_enable & memory_allowed),
      .write_enable       (map_memory_write),
      .read_enable        (map_memory_read),
      .address            (map_memory_address),
      .write_data         (map_write_data),
      .write_mask         (map_write_mask),
      .read_data          (map_read_data),
      .read_all_ones      (map_all_ones),
      .read_any_one       (map_any_one),
      .bist_enable        (bist_enable_gated),
      .bist_memory_enable (bist_a_enable_gated),
      .bist_write         (bist_a_write),
      .bist_read          (bist_a_read),
      .bist_address       (bist_address),
      .bist_data          (bist_data)
    );

    slot_reader u_slot_reader (
      .clk                (clk),
      .reset              (group_reset[g]),
      .index_load         (index_load),
      .memory_read_data   (map_read_data),
      .read_bank          (column_read_bank[g/2]),
      .show               (column_show[g/2]),
      .map_valid          (map_valid),
      .store_read_enable  (store_read_enable),
      .store_read_address (store_read_address),
      .store_read_data    (store_read_data),
      .slot_bit           (slot_bit_group)
    );

    // Groups 2c and 2c+1 share column c of the write bus
    frame_store u_frame_store (
      .clk           (clk_group[g/2]),
      .write_enable  (column_write_valid[g/2] & memory_allowed),
      .write_address (column_write_address[g/2]),
      .write_data    (column_write_data[g/2]),
      .read_enable   (store_read_enable & memory_allowed),
      .read_address  (store_read_address),
      .read_data     (store_read_data),
      .bist_enable   (bist_enable_gated),
      .bist_a_enable (bist_a_enable_gated),
      .bist_a_write  (bist_a_write),
      .bist_a_read   (bist_a_read),
      .bist_b_enable (bist_b_enable_gated),
      .bist_b_read   (bist_b_read),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .a_read_data   (store_a_data)
    );

    mbist_agent u_mbist_agent (
      .clk          (clk),
      .reset        (bist_reset),
      .store_a_data (store_a_data),
      .store_b_data (store_read_data),
      .map_all_ones (map_all_ones),
      .map_any_one  (map_any_one),
      .compare_a    (bist_compare_a),
      .compare_b    (bist_compare_b),
      .expected     (bist_expected),
      .fail         (group_fail[g])
    );

    // Serializers
    // The bit code enters lane 0 of the group and steps one lane per cycle.
    assign code_load[0]  = tx_load;
    assign code_slot[0]  = tx_slot;
    assign code_value[0] = tx_value;
    assign code_type[0]  = tx_type;

    for (genvar k = 0; k < 4; k++) begin : serializer
      serializer #(
        .STATUS_LANE (g == 0 && k == 0)
      ) u_serializer (
        .clk         (clk),
        .reset       (group_reset[g]),
        .load_in     (code_load[k]),
        .slot_in     (code_slot[k]),
        .value_in    (code_value[k]),
        .type_in     (code_type[k]),
        .load_out    (code_load[k+1]),
        .slot_out    (code_slot[k+1]),
        .value_out   (code_value[k+1]),
        .type_out    (code_type[k+1]),
        .slot_bit    (slot_bit_group),
        .status_send (status_send),
        .status_bit  (status_bit),
        .tx_bit      (tx_functional[4*g+k])
      );
    end
  end

  // ------------------------------------------------------------------
  // Output lanes
  // ------------------------------------------------------------------

  logic [23:0] tx_selected;

  assign tx_selected = bist_mode ? {22'b0, bist_fail, bist_done} : tx_functional;

  // Scan outputs
  // scan_data is tied low here and connected to the end of chain c by the
  // scan insertion step of the flow.
  for (genvar c = 0; c < 6; c++) begin : scan_out
    scan_out_mux u_scan_out_mux (
      .functional_data (tx_selected[4*c]),
      .scan_data       (1'b0),
      .scan_shift      (scan_shift),
      .pad_data        (tx_data[4*c])
    );

    assign tx_data[4*c+3:4*c+1] = tx_selected[4*c+3:4*c+1];
  end

endmodule
