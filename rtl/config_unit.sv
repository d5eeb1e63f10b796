// ------------------------------------------------------------------
// config_unit.sv      Configuration packets, registers and map control
// ------------------------------------------------------------------

module config_unit (
  input  logic        clk,
  input  logic        reset,

  // Lane 0 slot stream
  input  logic        slot_bit_valid,
  input  logic        slot_bit,
  input  logic [6:0]  slot_index,
  input  logic        config_frame,
  input  logic        frame_end,
  input  logic        config_shown,
  input  logic        config_dropped,
  input  logic        lane_aligned,

  // Output frame timing
  input  logic        frame_start,
  input  logic        reads_done,
  input  logic [1:0]  start_phase,

  // Registers and counters
  output logic [4:0]  ref_lane,
  output logic [1:0]  status_page,
  output logic        count_clear,
  output logic        flag_clear,
  output logic [7:0]  packets_accepted,
  output logic [7:0]  packets_crc_error,
  output logic [7:0]  packets_rejected,

  // Map state
  output logic        active_bank,
  output logic        map_valid,
  output logic        copy_enable,

  // Map writes, to every map port
  output logic        map_write,
  output logic        map_fill,
  output logic [7:0]  map_address,
  output logic [4:0]  map_first,
  output logic [4:0]  map_last,
  output logic [11:0] map_index,
  output logic        map_zero,

  output logic        status_send
);

  // ------------------------------------------------------------------
  // Packet layout
  // ------------------------------------------------------------------

  // Slots 0 to 103 are kept, slot s in bit 103 - s. Nothing past the
  // fourth map entry is used, and the CRC is checked as it streams.
  localparam int PacketBits = 104;

  localparam logic [3:0] CommandEntry    = 4'h1;
  localparam logic [3:0] CommandFill     = 4'h2;
  localparam logic [3:0] CommandSwap     = 4'h3;
  localparam logic [3:0] CommandRegister = 4'h4;
  localparam logic [3:0] CommandStatus   = 4'h5;

  localparam logic [7:0] AddressRefLane    = 8'h00;
  localparam logic [7:0] AddressStatusPage = 8'h01;
  localparam logic [7:0] AddressCountClear = 8'h02;

  // ------------------------------------------------------------------
  // Receive and CRC
  // ------------------------------------------------------------------

  logic [PacketBits-1:0] receive_packet;
  logic [15:0]           crc;
  logic [15:0]           crc_seed;
  logic [15:0]           crc_next;
  logic                  crc_zero;
  logic                  frame_is_config;
  logic                  packet_ready;

  assign crc_seed = (slot_index == 7'd0) ? 16'hFFFF : crc;
  assign crc_next = {crc_seed[14:0], 1'b0} ^ ((crc_seed[15] ^ slot_bit) ? 16'h1021 : 16'h0000);

  // crc_zero holds the zero check of crc from the same load, which takes
  // the 16-bit compare out of the acceptance path into the packet registers.
  always_ff @(posedge clk) begin
    if (slot_bit_valid && config_frame) begin
      crc      <= crc_next;
      crc_zero <= crc_next == 16'h0000;
    end
    if (slot_bit_valid && config_frame && slot_index < 7'(PacketBits))
      receive_packet <= {receive_packet[PacketBits-2:0], slot_bit};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_is_config <= 1'b0;
      packet_ready    <= 1'b0;
    end
    else begin
      if (slot_bit_valid)
        frame_is_config <= config_frame;
      packet_ready <= frame_end && frame_is_config;
    end
  end

  // ------------------------------------------------------------------
  // Acceptance
  // ------------------------------------------------------------------

  logic [3:0]            receive_command;
  logic                  crc_good;
  logic                  command_known;
  logic                  queue_full;
  logic                  accept;
  logic                  reject;
  logic                  crc_failed;
  logic                  clear_counters;

  logic [PacketBits-1:0] current_packet;
  logic                  current_valid;
  logic [PacketBits-1:0] queued_packet;
  logic                  queued_valid;
  logic                  packet_done;

  assign receive_command = receive_packet[PacketBits-1 -: 4];
  assign crc_good        = crc_zero;
  assign command_known   = receive_command >= CommandEntry && receive_command <= CommandStatus;
  assign queue_full      = current_valid && queued_valid;
  assign crc_failed      = packet_ready && !crc_good;
  assign reject          = packet_ready && crc_good && (!command_known || queue_full);
  assign accept          = packet_ready && crc_good && command_known && !queue_full;

  function automatic logic [7:0] counter_step(input logic [7:0] value, input logic clear, input logic increment);
    logic [7:0] start;
    start = clear ? 8'd0 : value;
    if (increment && start != 8'hFF)
      counter_step = start + 8'd1;
    else
      counter_step = start;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      packets_accepted  <= '0;
      packets_crc_error <= '0;
      packets_rejected  <= '0;
    end
    else begin
      packets_accepted  <= counter_step(packets_accepted, clear_counters, accept);
      packets_crc_error <= counter_step(packets_crc_error, clear_counters, crc_failed);
      packets_rejected  <= counter_step(packets_rejected, clear_counters, reject);
    end
  end

  // Packet queue, the head executes
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      queued_valid  <= 1'b0;
    end
    else if (accept && (!current_valid || packet_done)) begin
      current_packet <= receive_packet;
      current_valid  <= 1'b1;
    end
    else if (accept) begin
      queued_packet <= receive_packet;
      queued_valid  <= 1'b1;
    end
    else if (packet_done && queued_valid) begin
      current_packet <= queued_packet;
      queued_valid   <= 1'b0;
    end
    else if (packet_done) begin
      current_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Status frame order
  // ------------------------------------------------------------------

  // One bit per configuration frame received, good or bad, in arrival
  // order. Each config_shown takes the oldest, which decides whether the
  // output frame now starting carries a status frame. A frame shown in the
  // output frame that starts one cycle after its last slot is shown in the
  // cycle in which its own bit arrives, so an empty queue passes that bit
  // straight through.
  logic [2:0] status_queue;
  logic [2:0] status_shifted;
  logic [1:0] status_count;
  logic [1:0] status_remaining;
  logic       status_pop;
  logic       status_bypass;
  logic       status_push_bit;

  // A frame that lane 0 drops at its first word never reaches an output
  // frame, so the bit of that frame, which arrives at its end, is not
  // queued. A loss of alignment discards every frame still waiting.
  logic       status_skip;
  logic       status_push;

  assign status_pop       = config_shown && status_count != 2'd0;
  assign status_bypass    = config_shown && status_count == 2'd0 && packet_ready && !status_skip;
  assign status_push      = packet_ready && !status_skip && !status_bypass && status_remaining != 2'd3;
  assign status_push_bit  = accept && receive_command == CommandStatus;
  assign status_remaining = status_count - {1'b0, status_pop};

  always_comb begin
    status_shifted = status_pop ? {1'b0, status_queue[2:1]} : status_queue;
    if (status_push)
      status_shifted[status_remaining] = status_push_bit;
  end

  always_ff @(posedge clk) begin
    if (reset || !lane_aligned) begin
      status_skip <= 1'b0;
    end
    else if (config_dropped) begin
      status_skip <= 1'b1;
    end
    else if (packet_ready) begin
      status_skip <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_queue <= '0;
      status_count <= '0;
      status_send  <= 1'b0;
    end
    else if (!lane_aligned) begin
      status_queue <= '0;
      status_count <= '0;
      if (frame_start)
        status_send <= 1'b0;
    end
    else begin
      status_queue <= status_shifted;
      if (status_push)
        status_count <= status_remaining + 2'd1;
      else
        status_count <= status_remaining;

      if (config_shown)
        status_send <= (status_pop && status_queue[0]) || (status_bypass && status_push_bit);
      else if (frame_start)
        status_send <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Execution
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    StateClear,
    StateReady,
    StateEntry,
    StateFill,
    StateSwap,
    StateCopy
  } state_t;

  state_t      state;
  logic [7:0]  step;
  logic        issue_cycle;
  logic [3:0]  command;
  logic [1:0]  entry_last;
  logic [23:0] entry;
  logic [4:0]  fill_first;
  logic [4:0]  fill_last;
  logic [4:0]  fill_lane_step;
  logic [6:0]  fill_slot_step;
  logic        fill_zero;
  logic [7:0]  register_address;
  logic [4:0]  register_data;

  // Map writes reach the map ports' copies two cycles after they are
  // issued, and never in the cycle that each port keeps for its slot read.
  assign issue_cycle = start_phase != 2'd0;

  assign command          = current_packet[103:100];
  assign entry_last       = current_packet[99:98];
  assign fill_first       = current_packet[99:95];
  assign fill_last        = current_packet[94:90];
  assign fill_lane_step   = current_packet[89:85];
  assign fill_slot_step   = current_packet[84:78];
  assign fill_zero        = current_packet[77];
  assign register_address = current_packet[99:92];
  assign register_data    = current_packet[80:76];

  always_comb begin
    case (step[1:0])
      2'd0:    entry = current_packet[95:72];
      2'd1:    entry = current_packet[71:48];
      2'd2:    entry = current_packet[47:24];
      default: entry = current_packet[23:0];
    endcase
  end

  always_comb begin
    packet_done = 1'b0;
    case (state)
      StateReady: packet_done = current_valid && (command == CommandRegister || command == CommandStatus);
      StateEntry: packet_done = issue_cycle && step[1:0] == entry_last;
      StateFill:  packet_done = issue_cycle && step == 8'd127;
      StateCopy:  packet_done = reads_done;
      default:    packet_done = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= StateClear;
      step           <= '0;
      active_bank    <= 1'b0;
      map_valid      <= 1'b0;
      copy_enable    <= 1'b0;
      map_write      <= 1'b0;
      map_fill       <= 1'b0;
      map_zero       <= 1'b0;
      ref_lane       <= '0;
      status_page    <= '0;
      count_clear    <= 1'b0;
      flag_clear     <= 1'b0;
      clear_counters <= 1'b0;
    end
    else begin
      map_write      <= 1'b0;
      count_clear    <= 1'b0;
      flag_clear     <= 1'b0;
      clear_counters <= 1'b0;

      case (state)
        // Both banks to "send 0" after reset
        StateClear: begin
          if (issue_cycle) begin
            map_write   <= 1'b1;
            map_fill    <= 1'b1;
            map_zero    <= 1'b1;
            map_address <= step;
            map_first   <= 5'd0;
            map_last    <= 5'd31;
            map_index   <= '0;
            step        <= step + 8'd1;
            if (step == 8'd255)
              state <= StateReady;
          end
        end

        StateReady: begin
          step <= '0;
          if (current_valid) begin
            case (command)
              CommandEntry: state <= StateEntry;
              CommandFill:  state <= StateFill;
              CommandSwap:  state <= StateSwap;
              default:      state <= StateReady;
            endcase
            if (command == CommandRegister && register_address == AddressRefLane)
              ref_lane <= register_data[4:0];
            if (command == CommandRegister && register_address == AddressStatusPage)
              status_page <= register_data[1:0];
            if (command == CommandRegister && register_address == AddressCountClear) begin
              count_clear    <= register_data[0];
              clear_counters <= register_data[1];
              // Bit 0 clears the lane counters and the lost-alignment
              // flags, bit 2 the flags alone (from release 2.1)
              flag_clear     <= register_data[0] | register_data[2];
            end
          end
        end

        // Entries with an output lane of 24 or more match no field
        StateEntry: begin
          if (issue_cycle) begin
            map_write   <= 1'b1;
            map_fill    <= 1'b0;
            map_zero    <= 1'b0;
            map_address <= {!active_bank, entry[18:12]};
            map_first   <= entry[23:19];
            map_last    <= entry[23:19];
            map_index   <= entry[11:0];
            step        <= step + 8'd1;
            if (packet_done)
              state <= StateReady;
          end
        end

        StateFill: begin
          if (issue_cycle) begin
            map_write   <= 1'b1;
            map_fill    <= 1'b1;
            map_zero    <= fill_zero;
            map_address <= {!active_bank, step[6:0]};
            map_first   <= fill_first;
            map_last    <= fill_last;
            map_index   <= {fill_lane_step, step[6:0] + fill_slot_step};
            step        <= step + 8'd1;
            if (packet_done)
              state <= StateReady;
          end
        end

        // The copy into the new shadow bank rides on the slot reads of the
        // first frame after the swap, so it ends with that frame's reads.
        StateSwap: begin
          if (frame_start) begin
            active_bank <= !active_bank;
            map_valid   <= 1'b1;
            copy_enable <= 1'b1;
            state       <= StateCopy;
          end
        end

        StateCopy: begin
          if (packet_done) begin
            copy_enable <= 1'b0;
            state       <= StateReady;
          end
        end

        default: state <= StateReady;
      endcase
    end
  end

endmodule
