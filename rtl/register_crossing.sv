// Core-side register file behind a request and acknowledge handshake with the fabric clock.
module register_crossing
  import usb3_video_pkg::*;
#(
  parameter int NUM_STREAMS = 2
) (
  // fabric side
  input  logic                         clk_fabric,
  input  logic                         rst_fabric_n,
  input  logic                         fabric_request,
  input  logic                         fabric_write,
  input  logic [9:0]                   fabric_address,   // word address
  input  logic [16:0]                  fabric_write_data,
  output logic                         fabric_acknowledge,
  output logic [31:0]                  fabric_read_data,
  output logic                         fabric_core_in_reset,
  output logic                         fabric_link_in_reset,
  output logic                         fabric_line_drop_event,
  output logic                         fabric_ack_drop_event,
  output logic                         fabric_crc_error_event,
  output logic                         fabric_frame_done_event,

  // raw reset ports, watched from the fabric side
  input  logic                         rst_core_port_n,
  input  logic                         rst_link_port_n,

  // core side
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         scan_en,

  // configuration
  output logic [6:0]                   cfg_device_address,
  output logic [15:0]                  cfg_stall_limit,
  output logic [MAX_STREAMS-1:0]       cfg_stream_enable,
  output logic [MAX_STREAMS-1:0]       cfg_zlp_enable,
  output logic [MAX_STREAMS-1:0][3:0]  cfg_endpoint,
  output logic [MAX_STREAMS-1:0][12:0] cfg_payload_bytes,
  output logic [MAX_STREAMS-1:0][11:0] cfg_frame_lines,
  output logic [MAX_STREAMS-1:0]       cfg_clear_halt,
  output logic                         cfg_changed,      // a register above was written in the cycle before

  // status
  input  logic [MAX_STREAMS-1:0][2:0]  stat_banks_held,
  input  logic [MAX_STREAMS-1:0]       stat_halted,
  input  logic [MAX_STREAMS-1:0][4:0]  stat_next_sequence,
  input  logic [MAX_STREAMS-1:0][4:0]  stat_credit,
  input  logic [MAX_STREAMS-1:0]       stat_frame_id,

  // events
  input  logic                         line_drop_valid,
  input  logic [1:0]                   line_drop_stream,
  input  logic                         ack_drop_valid,
  input  logic [1:0]                   ack_drop_stream,
  input  logic                         crc_error_valid,
  input  logic                         frame_done_valid
);

  localparam logic [12:0] PAYLOAD_RESET     = 13'(PAYLOAD_HEADER_BYTES + 4096);
  localparam logic [15:0] STALL_LIMIT_RESET = 16'd1024;

  // Word addresses (byte offset / 4)
  localparam logic [9:0] ADDRESS_DEVICE      = 10'h004;
  localparam logic [9:0] ADDRESS_STALL_LIMIT = 10'h005;
  localparam logic [9:0] ADDRESS_CRC_ERRORS  = 10'h006;
  localparam logic [9:0] ADDRESS_STREAM_BASE = 10'h040;

  // REQUEST INTO THE CORE
  logic request;
  logic acknowledge;
  logic access;
  logic access_write;

  // The fabric holds address and data stable from before it raises its request until it sees the acknowledgment
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (fabric_request),
    .q     (request)
  );

  assign access       = request & ~acknowledge;
  assign access_write = access & fabric_write;

  // REGISTER DECODE
  logic                   write_device;
  logic                   write_stall_limit;
  logic                   write_crc_errors;
  logic [MAX_STREAMS-1:0] write_control;
  logic [MAX_STREAMS-1:0] write_payload;
  logic [MAX_STREAMS-1:0] write_frame;
  logic [MAX_STREAMS-1:0] write_drops;
  logic [MAX_STREAMS-1:0] write_ack_drops;
  logic [1:0]             stream_index;
  logic [2:0]             stream_register;
  logic                   stream_space;

  assign stream_index    = fabric_address[4:3];
  assign stream_register = fabric_address[2:0];
  assign stream_space    = fabric_address[9:5] == ADDRESS_STREAM_BASE[9:5];

  assign write_device      = access_write && fabric_address == ADDRESS_DEVICE;
  assign write_stall_limit = access_write && fabric_address == ADDRESS_STALL_LIMIT;
  assign write_crc_errors  = access_write && fabric_address == ADDRESS_CRC_ERRORS;

  always_comb begin
    for (int s = 0; s < MAX_STREAMS; s++) begin
      write_control[s]   = access_write && stream_space && stream_index == 2'(s) && stream_register == 3'd0 && s < NUM_STREAMS;
      write_payload[s]   = access_write && stream_space && stream_index == 2'(s) && stream_register == 3'd1 && s < NUM_STREAMS;
      write_frame[s]     = access_write && stream_space && stream_index == 2'(s) && stream_register == 3'd2 && s < NUM_STREAMS;
      write_drops[s]     = access_write && stream_space && stream_index == 2'(s) && stream_register == 3'd4 && s < NUM_STREAMS;
      write_ack_drops[s] = access_write && stream_space && stream_index == 2'(s) && stream_register == 3'd5 && s < NUM_STREAMS;
    end
  end

  // CONFIGURATION REGISTERS
  // Both gates also open during reset, so that a reset held from the first instant still
  // reaches these registers in a simulator that sees no falling edge on it.
  logic config_write;
  logic config_clk;

  assign config_write = write_device | write_stall_limit | (|write_control) | (|write_payload) | (|write_frame);

  clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_write | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_device_address <= 7'd0;
      cfg_stall_limit    <= STALL_LIMIT_RESET;
      cfg_stream_enable  <= '0;
      cfg_zlp_enable     <= '0;
      cfg_payload_bytes  <= {MAX_STREAMS{PAYLOAD_RESET}};
      cfg_frame_lines    <= '0;
      for (int s = 0; s < MAX_STREAMS; s++) begin
        cfg_endpoint[s] <= 4'(s + 1);
      end
    end else begin
      if (write_device) begin
        cfg_device_address <= fabric_write_data[6:0];
      end
      if (write_stall_limit) begin
        cfg_stall_limit <= fabric_write_data[15:0];
      end
      for (int s = 0; s < MAX_STREAMS; s++) begin
        if (write_control[s]) begin
          cfg_stream_enable[s] <= fabric_write_data[0];
          cfg_zlp_enable[s]    <= fabric_write_data[1];
          cfg_endpoint[s]      <= fabric_write_data[11:8];
        end
        if (write_payload[s]) begin
          cfg_payload_bytes[s] <= fabric_write_data[12:0];
        end
        if (write_frame[s]) begin
          cfg_frame_lines[s] <= fabric_write_data[11:0];
        end
      end
    end
  end

  // Set through reset, so that copies of the configuration elsewhere load the reset values too
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_changed <= 1'b1;
    end else begin
      cfg_changed <= config_write;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_clear_halt <= '0;
    end else begin
      for (int s = 0; s < MAX_STREAMS; s++) begin
        cfg_clear_halt[s] <= write_control[s] & fabric_write_data[16];
      end
    end
  end

  // COUNTERS
  // A clear and an event in the same cycle leave a count of one.
  logic [15:0]                  crc_errors;
  logic [MAX_STREAMS-1:0][15:0] drops;
  logic [MAX_STREAMS-1:0][15:0] ack_drops;
  logic                         counter_clk;
  logic                         counter_enable;

  assign counter_enable = line_drop_valid | ack_drop_valid | crc_error_valid | write_crc_errors
                        | (|write_drops) | (|write_ack_drops) | ~rst_core_n;

  clock_gate u_counter_gate (
    .clk         (clk_core),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      crc_errors <= 16'd0;
      drops      <= '0;
      ack_drops  <= '0;
    end else begin
      crc_errors <= saturating_count(crc_errors, write_crc_errors, crc_error_valid);
      for (int s = 0; s < MAX_STREAMS; s++) begin
        drops[s]     <= saturating_count(drops[s], write_drops[s],
                                         line_drop_valid && line_drop_stream == 2'(s) && s < NUM_STREAMS);
        ack_drops[s] <= saturating_count(ack_drops[s], write_ack_drops[s],
                                         ack_drop_valid && ack_drop_stream == 2'(s) && s < NUM_STREAMS);
      end
    end
  end

  function automatic logic [15:0] saturating_count(logic [15:0] count, logic clear, logic increment);
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    if (increment && base != 16'hFFFF) begin
      return base + 16'd1;
    end
    return base;
  endfunction

  // READ DATA AND ACKNOWLEDGMENT
  logic [16:0] read_value;
  logic [16:0] read_data;

  always_comb begin
    read_value = 17'd0;
    if (fabric_address == ADDRESS_DEVICE) begin
      read_value[6:0] = cfg_device_address;
    end else if (fabric_address == ADDRESS_STALL_LIMIT) begin
      read_value[15:0] = cfg_stall_limit;
    end else if (fabric_address == ADDRESS_CRC_ERRORS) begin
      read_value[15:0] = crc_errors;
    end else if (stream_space) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (stream_index == 2'(s)) begin
          case (stream_register)
            3'd0: begin
              read_value[0]    = cfg_stream_enable[s];
              read_value[1]    = cfg_zlp_enable[s];
              read_value[11:8] = cfg_endpoint[s];
            end
            3'd1: read_value[12:0] = cfg_payload_bytes[s];
            3'd2: read_value[11:0] = cfg_frame_lines[s];
            3'd3: begin
              read_value[0]    = stat_halted[s];
              read_value[3:1]  = stat_banks_held[s];
              read_value[8:4]  = stat_next_sequence[s];
              read_value[13:9] = stat_credit[s];
              read_value[16]   = stat_frame_id[s];
            end
            3'd4: read_value[15:0] = drops[s];
            3'd5: read_value[15:0] = ack_drops[s];
            default: read_value = 17'd0;
          endcase
        end
      end
    end
  end

  // Read data stays stable while the acknowledgment is high
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request;
    end
  end

  assign fabric_read_data = {15'd0, read_data};

  // The fabric-side synchronizers are not reset, so that they still follow the core while the
  // fabric is in reset and show its true state in the first cycle after release.
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (fabric_acknowledge)
  );

  // DOMAIN RESETS SEEN FROM THE FABRIC
  logic [1:0] domains_released;

  sync_2ff #(.WIDTH(2)) u_reset_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     ({rst_link_port_n, rst_core_port_n}),
    .q     (domains_released)
  );

  assign fabric_core_in_reset = ~domains_released[0];
  assign fabric_link_in_reset = ~domains_released[1];

  // EVENT TOGGLES
  // An event sets its pending bit, and a pending bit flips the event's toggle only once the
  // fabric side's copy of the toggle has come back, so that every level is held until the
  // fabric has sampled it. Events close together merge into one flip.
  logic [3:0] event_valid;
  logic [3:0] event_pending;
  logic [3:0] event_toggle;
  logic [3:0] event_returned;
  logic [3:0] event_send;
  logic [3:0] event_seen;
  logic [3:0] event_synchronized;
  logic [3:0] event_changed;

  assign event_valid = {frame_done_valid, crc_error_valid, ack_drop_valid, line_drop_valid};
  assign event_send  = (event_pending | event_valid) & ~(event_toggle ^ event_returned);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_pending <= 4'd0;
      event_toggle  <= 4'd0;
    end else begin
      event_pending <= (event_pending | event_valid) & ~event_send;
      event_toggle  <= event_toggle ^ event_send;
    end
  end

  sync_2ff #(.WIDTH(4)) u_event_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (event_toggle),
    .q     (event_synchronized)
  );

  // Not reset, so that after a core reset a toggle waits until the fabric has followed it to 0
  sync_2ff #(.WIDTH(4)) u_event_return_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (event_synchronized),
    .q     (event_returned)
  );

  // A core reset clears the toggles, which is no event. Changes are taken one cycle late, so that
  // the core reset is seen by then and masks them.
  always_ff @(posedge clk_fabric) begin
    event_seen <= event_synchronized;
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      event_changed <= 4'd0;
    end else begin
      event_changed <= event_synchronized ^ event_seen;
    end
  end

  assign fabric_line_drop_event  = event_changed[0] & ~fabric_core_in_reset;
  assign fabric_ack_drop_event   = event_changed[1] & ~fabric_core_in_reset;
  assign fabric_crc_error_event  = event_changed[2] & ~fabric_core_in_reset;
  assign fabric_frame_done_event = event_changed[3] & ~fabric_core_in_reset;

endmodule
