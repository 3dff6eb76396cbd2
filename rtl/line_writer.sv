// Pixel bus input, bank allocation and line writes into the bank array.
module line_writer
  import usb3_video_pkg::*;
#(
  parameter int NUM_STREAMS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // pixel bus
  input  logic                         pix_tvalid,
  output logic                         pix_tready,
  input  logic [63:0]                  pix_tdata,
  input  logic [7:0]                   pix_tkeep,
  input  logic                         pix_tlast,
  input  logic                         pix_tuser,
  input  logic [1:0]                   pix_tdest,

  // configuration
  input  logic [MAX_STREAMS-1:0]       cfg_stream_enable,
  input  logic [MAX_STREAMS-1:0][12:0] cfg_payload_bytes,
  input  logic [MAX_STREAMS-1:0][11:0] cfg_frame_lines,
  input  logic [15:0]                  cfg_stall_limit,
  input  logic                         cfg_changed,

  // bank release and read activity from the east end
  input  logic                         bank_release_valid,
  input  logic [1:0]                   bank_release_bank,
  input  logic [NUM_BANKS-1:0]         bank_read_busy,

  // write bus into bank column 0
  output logic                         write_valid,
  output logic [1:0]                   write_bank,
  output logic [8:0]                   write_address,
  output logic [63:0]                  write_data,
  output logic [7:0]                   write_mask,

  // line events
  output logic                         line_start_valid,
  output logic [1:0]                   line_start_stream,
  output logic [1:0]                   line_start_bank,
  output logic                         line_start_sof,
  output logic                         line_start_eof,
  output logic                         line_start_close,   // header-only payload, done in the same cycle
  output logic                         line_done_valid,
  output logic [1:0]                   line_done_stream,
  output logic [1:0]                   line_done_bank,
  output logic [12:0]                  line_done_bytes,
  output logic                         line_drop_valid,
  output logic [1:0]                   line_drop_stream,
  output logic                         line_drop_sof,
  output logic                         line_drop_error,    // marks the next payload of its frame
  output logic                         close_request_valid,
  output logic [1:0]                   close_request_stream,
  output logic                         close_request_sof,

  // status
  output logic [MAX_STREAMS-1:0][2:0]  stat_banks_held
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        user;
    logic [1:0]  dest;
  } beat_t;

  typedef enum logic [1:0] {
    MODE_WRITE   = 2'd0,
    MODE_DROP    = 2'd1,   // discarded and counted
    MODE_DISCARD = 2'd2    // discarded silently
  } line_mode_t;

  typedef enum logic [1:0] {
    BANK_FREE    = 2'd0,
    BANK_WRITING = 2'd1,
    BANK_FULL    = 2'd2,
    BANK_ORPHAN  = 2'd3    // taken from its stream, waiting to be freed
  } bank_state_t;

  // A bank taken from a stream waits this long before reuse, so that a release already on
  // its way west through the bank columns is seen first.
  localparam logic [3:0] QUARANTINE_CYCLES = 4'd15;

  // LOCAL CONFIGURATION
  logic [3:0]       enable;
  logic [3:0][12:0] line_length;
  logic [3:0]       line_length_valid;
  logic [3:0][11:0] frame_lines;
  logic [15:0]      stall_limit;
  logic [3:0]       read_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 4'b0000;
      read_busy <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        enable[s] <= (s < NUM_STREAMS) && cfg_stream_enable[s % MAX_STREAMS];
      end
      read_busy <= bank_read_busy;
    end
  end

  // The copies follow the registers one cycle behind, and load only in that cycle
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_changed),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    for (int s = 0; s < 4; s++) begin
      line_length[s]       <= cfg_payload_bytes[s % MAX_STREAMS] - 13'(PAYLOAD_HEADER_BYTES);
      line_length_valid[s] <= cfg_payload_bytes[s % MAX_STREAMS] >= 13'(PAYLOAD_HEADER_BYTES + 1)
                           && cfg_payload_bytes[s % MAX_STREAMS] <= 13'(PAYLOAD_HEADER_BYTES + 4096);
      frame_lines[s]       <= cfg_frame_lines[s % MAX_STREAMS];
    end
    stall_limit <= cfg_stall_limit;
  end

  // PIXEL INPUT REGISTER
  beat_t input_fields;
  logic  input_valid;
  logic  input_ready;
  logic  input_beat;

  always_ff @(posedge clk) begin
    input_fields.data <= pix_tdata;
    input_fields.keep <= pix_tkeep;
    input_fields.last <= pix_tlast;
    input_fields.user <= pix_tuser;
    input_fields.dest <= pix_tdest;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= pix_tvalid;
      input_ready <= pix_tready;
    end
  end

  assign input_beat = input_valid & input_ready;

  // SKID BUFFER
  beat_t      skid_entry0;
  beat_t      skid_entry1;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  beat_t      head;
  logic       head_valid;
  logic       take;
  logic       pop;
  logic       load_entry0;
  logic       load_entry1;
  logic       entry0_clk;
  logic       entry1_clk;

  assign head       = (skid_count != 2'd0) ? skid_entry0 : input_fields;
  assign head_valid = (skid_count != 2'd0) | input_beat;
  assign pop        = head_valid & take;

  always_comb begin
    skid_count_next = skid_count;
    load_entry0     = 1'b0;
    load_entry1     = 1'b0;
    case (skid_count)
      2'd0: begin
        if (input_beat && !pop) begin
          skid_count_next = 2'd1;
          load_entry0     = 1'b1;
        end
      end
      2'd1: begin
        if (pop && input_beat) begin
          load_entry0 = 1'b1;
        end else if (pop) begin
          skid_count_next = 2'd0;
        end else if (input_beat) begin
          skid_count_next = 2'd2;
          load_entry1     = 1'b1;
        end
      end
      default: begin
        if (pop) begin
          load_entry0 = 1'b1;
          load_entry1 = input_beat;
          if (!input_beat) begin
            skid_count_next = 2'd1;
          end
        end
      end
    endcase
  end

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load_entry0),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load_entry1),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (skid_count == 2'd2) begin
      skid_entry0 <= skid_entry1;
    end else begin
      skid_entry0 <= input_fields;
    end
  end

  always_ff @(posedge entry1_clk) begin
    skid_entry1 <= input_fields;
  end

  // Ready is a register, so it assumes a beat arrives in every cycle that it was high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      pix_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      pix_tready <= (skid_count_next == 2'd0) || (skid_count_next == 2'd1 && !pix_tready);
    end
  end

  // BANK TABLE
  bank_state_t [NUM_BANKS-1:0] bank_state;
  logic [NUM_BANKS-1:0][1:0]   bank_owner;
  logic [NUM_BANKS-1:0][3:0]   bank_quarantine;
  logic [3:0][2:0]             held;
  logic [2:0]                  free_count;
  logic [1:0]                  free_bank;
  logic [2:0]                  enabled_count;
  logic [3:0][1:0]             empty_others;
  logic [3:0]                  eligible;

  always_comb begin
    held          = '0;
    free_count    = 3'd0;
    free_bank     = 2'd0;
    enabled_count = 3'd0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (bank_state[b] == BANK_WRITING || bank_state[b] == BANK_FULL) begin
        held[bank_owner[b]] = held[bank_owner[b]] + 3'd1;
      end
      if (bank_state[b] == BANK_FREE) begin
        free_count = free_count + 3'd1;
        free_bank  = 2'(b);
      end
    end
    for (int s = 0; s < 4; s++) begin
      enabled_count = enabled_count + {2'b00, enable[s]};
    end
  end

  // A grant keeps the stream under its cap and leaves a free bank for every other enabled stream that holds none
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      empty_others[s] = 2'd0;
      for (int t = 0; t < 4; t++) begin
        if (t != s && enable[t] && held[t] == 3'd0) begin
          empty_others[s] = empty_others[s] + 2'd1;
        end
      end
      eligible[s] = enable[s]
                 && (free_count != 3'd0)
                 && ({1'b0, held[s]} + {1'b0, enabled_count} <= 4'd4)
                 && (free_count - 3'd1 >= {1'b0, empty_others[s]});
    end
  end

  // LINE STATE
  logic             in_line;
  line_mode_t       line_mode;
  logic [1:0]       line_stream;
  logic [1:0]       line_bank;
  logic [9:0]       word_index;
  logic [12:0]      byte_count;
  logic [12:0]      line_target;
  logic             line_error;
  logic             line_sof;
  logic             line_counted;
  logic             line_eof;
  logic [15:0]      stall_count;
  logic [3:0][11:0] frame_count;
  logic [3:0]       frame_closed;
  logic [3:0]       close_pending;   // header-only payload waiting for a bank

  // FIRST BEAT DECISION
  logic        first_beat;
  logic [1:0]  head_stream;
  logic        stream_enabled;
  logic [11:0] count_before;
  logic [11:0] count_after;
  logic        beyond_frame;
  logic        first_eof;
  logic        early_end;
  logic        behind_close;
  logic        close_grant;
  logic [1:0]  close_stream;
  logic        grant;
  logic        timeout;
  logic        take_first;
  line_mode_t  first_mode;

  assign first_beat     = ~in_line;
  assign head_stream    = head.dest;
  assign stream_enabled = enable[head_stream];
  assign count_before   = head.user ? 12'd0 : frame_count[head_stream];
  assign count_after    = count_before + 12'd1;
  assign beyond_frame   = (frame_closed[head_stream] && !head.user) || count_before >= frame_lines[head_stream];
  assign first_eof      = !beyond_frame && count_after == frame_lines[head_stream];
  assign early_end      = head_valid && first_beat && head.user && stream_enabled
                       && !frame_closed[head_stream] && frame_count[head_stream] < frame_lines[head_stream];
  assign behind_close   = close_pending[head_stream] || early_end;
  assign grant          = stream_enabled && !beyond_frame && eligible[head_stream] && !behind_close && !close_grant;
  assign timeout        = stall_count >= stall_limit;
  assign take_first     = !close_grant && (!stream_enabled || beyond_frame || grant || timeout);
  assign take           = in_line | take_first;

  // HEADER-ONLY PAYLOADS
  // A frame whose last line is lost, or that is cut short by a start of frame, is closed by a
  // payload of just the class header. It takes a bank between two lines, ahead of every later
  // line of its stream, and no line moves in the cycle it is granted.
  logic [3:0] close_candidate;

  always_comb begin
    close_grant  = 1'b0;
    close_stream = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      close_candidate[s] = close_pending[s] || (early_end && head_stream == 2'(s));
      if (!in_line && close_candidate[s] && eligible[s]) begin
        close_grant  = 1'b1;
        close_stream = 2'(s);
      end
    end
  end

  always_comb begin
    if (!stream_enabled) begin
      first_mode = MODE_DISCARD;
    end else if (grant) begin
      first_mode = MODE_WRITE;
    end else begin
      first_mode = MODE_DROP;
    end
  end

  // BEAT HANDLING
  logic [1:0]  beat_stream;
  line_mode_t  beat_mode;
  logic [1:0]  beat_bank;
  logic [9:0]  beat_index;
  logic [12:0] beat_target;
  logic        beat_sof;
  logic        beat_counted;
  logic        beat_eof;
  logic [3:0]  beat_bytes;
  logic        keep_legal;
  logic [12:0] bytes_before;
  logic [13:0] bytes_after;
  logic        error_after;
  logic        beat_write;
  logic        beat_start;
  logic        beat_done;
  logic        beat_drop;
  logic        write_failed;
  logic        close_request;
  logic        close_request_from_drop;

  always_comb begin
    beat_bytes = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      beat_bytes = beat_bytes + {3'b000, head.keep[lane]};
    end
  end

  // TKEEP is all ones but on the last beat, which has one to eight ones from lane 0
  always_comb begin
    if (head.last) begin
      keep_legal = head.keep[0] && ((head.keep & (head.keep + 8'd1)) == 8'd0);
    end else begin
      keep_legal = head.keep == 8'hFF;
    end
  end

  always_comb begin
    if (first_beat) begin
      beat_stream  = head_stream;
      beat_mode    = first_mode;
      beat_bank    = free_bank;
      beat_index   = 10'd0;
      beat_target  = line_length[head_stream];
      beat_sof     = head.user;
      beat_counted = !beyond_frame;
      beat_eof     = first_eof;
      bytes_before = 13'd0;
    end else begin
      beat_stream  = line_stream;
      beat_mode    = enable[line_stream] ? line_mode : MODE_DISCARD;
      beat_bank    = line_bank;
      beat_index   = word_index;
      beat_target  = line_target;
      beat_sof     = line_sof;
      beat_counted = line_counted;
      beat_eof     = line_eof;
      bytes_before = byte_count;
    end
  end

  assign bytes_after  = {1'b0, bytes_before} + {10'd0, beat_bytes};
  assign error_after  = (first_beat ? !line_length_valid[head_stream] : line_error)
                     || beat_index[9]
                     || !keep_legal
                     || (bytes_after > {1'b0, beat_target});
  assign beat_write   = pop && beat_mode == MODE_WRITE && !beat_index[9];
  assign beat_start   = pop && first_beat && beat_mode == MODE_WRITE;
  assign beat_done    = pop && head.last && beat_mode == MODE_WRITE && !error_after
                     && bytes_after == {1'b0, beat_target};
  assign write_failed = pop && head.last && beat_mode == MODE_WRITE && !beat_done;
  assign beat_drop    = (pop && head.last && beat_mode == MODE_DROP) || write_failed;

  // A start of frame that cuts its frame short asks for the close of the old frame, and a lost
  // last line for the close of its own. A request is dropped while the stream still has one
  // waiting, because every line of the stream since then was discarded.
  assign close_request_from_drop = beat_drop && beat_counted && beat_eof;
  assign close_request           = (early_end || close_request_from_drop) && !close_pending[beat_stream];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line     <= 1'b0;
      line_mode   <= MODE_DISCARD;
      line_stream <= 2'd0;
      line_bank   <= 2'd0;
      word_index  <= 10'd0;
      byte_count  <= 13'd0;
      line_target <= 13'd0;
      line_error  <= 1'b0;
      line_sof    <= 1'b0;
      line_counted <= 1'b0;
      line_eof    <= 1'b0;
    end else if (pop) begin
      in_line     <= ~head.last;
      line_mode   <= beat_mode;
      line_stream <= beat_stream;
      line_bank   <= beat_bank;
      word_index  <= beat_index + 10'd1;
      byte_count  <= bytes_after[12:0];
      line_target <= beat_target;
      line_error  <= error_after;
      line_sof    <= beat_sof;
      line_counted <= beat_counted;
      line_eof    <= beat_eof;
    end else if (!enable[line_stream]) begin
      line_mode   <= MODE_DISCARD;
    end
  end

  // STALL AND FRAME COUNTERS
  // The stall count runs only between lines and is back at zero when a line is taken, and a
  // frame count moves only when a line's first beat is at the head. Both gates open during reset
  // as well, so that a reset held from the first instant still reaches the counters in a
  // simulator that sees no falling edge on it.
  logic stall_clk;
  logic frame_clk;

  clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (first_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((head_valid & first_beat) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge stall_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= 16'd0;
    end else if (head_valid && first_beat && !take_first) begin
      stall_count <= stall_count + 16'd1;
    end else begin
      stall_count <= 16'd0;
    end
  end

  // Lines before the first start of frame after reset or enable are beyond the count
  logic [3:0] frame_counted;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      frame_counted[s] = enable[s] && pop && first_beat && head_stream == 2'(s) && !beyond_frame;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (frame_counted[s]) begin
          frame_count[s] <= count_after;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_closed  <= 4'b1111;
      close_pending <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (!enable[s]) begin
          frame_closed[s] <= 1'b1;
        end else if (frame_counted[s]) begin
          frame_closed[s] <= 1'b0;
        end else if (early_end && head_stream == 2'(s)) begin
          frame_closed[s] <= 1'b1;
        end

        if (!enable[s]) begin
          close_pending[s] <= 1'b0;
        end else if (close_grant && close_stream == 2'(s)) begin
          close_pending[s] <= 1'b0;
        end else if (close_request && beat_stream == 2'(s)) begin
          close_pending[s] <= 1'b1;
        end
      end
    end
  end

  // BANK TABLE UPDATE
  // A clear halt keeps the stream's complete lines, which the scheduler sends again from
  // sequence number 0. A release can come for a bank with a packet still being read, after a
  // clear halt retires a launched packet, so such a bank waits as an orphan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state      <= {NUM_BANKS{BANK_FREE}};
      bank_owner      <= '0;
      bank_quarantine <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (close_grant && free_bank == 2'(b)) begin
          bank_state[b] <= BANK_FULL;
          bank_owner[b] <= close_stream;
        end else if (beat_start && beat_bank == 2'(b)) begin
          if (!write_failed) begin
            bank_state[b] <= beat_done ? BANK_FULL : BANK_WRITING;
            bank_owner[b] <= beat_stream;
          end
        end else if (beat_done && beat_bank == 2'(b)) begin
          bank_state[b] <= BANK_FULL;
        end else if (write_failed && beat_bank == 2'(b)) begin
          bank_state[b] <= BANK_FREE;
        end else if (bank_release_valid && bank_release_bank == 2'(b)
                     && (bank_state[b] == BANK_FULL || bank_state[b] == BANK_ORPHAN)) begin
          bank_state[b]      <= read_busy[b] ? BANK_ORPHAN : BANK_FREE;
          bank_quarantine[b] <= 4'd0;
        end else if ((bank_state[b] == BANK_WRITING || bank_state[b] == BANK_FULL) && !enable[bank_owner[b]]) begin
          bank_state[b]      <= BANK_ORPHAN;
          bank_quarantine[b] <= QUARANTINE_CYCLES;
        end else if (bank_state[b] == BANK_ORPHAN) begin
          if (bank_quarantine[b] != 4'd0) begin
            bank_quarantine[b] <= bank_quarantine[b] - 4'd1;
          end else if (!read_busy[b]) begin
            bank_state[b] <= BANK_FREE;
          end
        end
      end
    end
  end

  // WRITE BUS AND EVENT REGISTER
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank    <= beat_bank;
    write_address <= beat_index[8:0];
    write_data    <= head.data;
    write_mask    <= head.keep;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid       <= 1'b0;
      line_start_valid  <= 1'b0;
      line_start_stream <= 2'd0;
      line_start_bank   <= 2'd0;
      line_start_sof    <= 1'b0;
      line_start_eof    <= 1'b0;
      line_start_close  <= 1'b0;
      line_done_valid   <= 1'b0;
      line_done_stream  <= 2'd0;
      line_done_bank    <= 2'd0;
      line_done_bytes   <= 13'd0;
      line_drop_valid   <= 1'b0;
      line_drop_stream  <= 2'd0;
      line_drop_sof     <= 1'b0;
      line_drop_error   <= 1'b0;
      close_request_valid  <= 1'b0;
      close_request_stream <= 2'd0;
      close_request_sof    <= 1'b0;
    end else begin
      write_valid       <= beat_write;
      line_start_valid  <= beat_start | close_grant;
      line_start_stream <= close_grant ? close_stream : beat_stream;
      line_start_bank   <= beat_bank;
      line_start_sof    <= head.user & ~close_grant;
      line_start_eof    <= first_eof | close_grant;
      line_start_close  <= close_grant;
      line_done_valid   <= beat_done | close_grant;
      line_done_stream  <= close_grant ? close_stream : beat_stream;
      line_done_bank    <= beat_bank;
      line_done_bytes   <= close_grant ? 13'd0 : bytes_after[12:0];
      line_drop_valid   <= beat_drop;
      line_drop_stream  <= beat_stream;
      // A line that failed after its start already started its frame with
      // line_start, so only a line discarded from its first beat starts one here.
      line_drop_sof     <= beat_drop & beat_sof & ~write_failed;
      line_drop_error   <= beat_counted & ~beat_eof;
      close_request_valid  <= close_request;
      close_request_stream <= beat_stream;
      // The old frame is closed when a start of frame cuts it short. A line that fails on its
      // first beat starts its frame in this same cycle, so its close still carries the toggle.
      close_request_sof    <= beat_sof & ~early_end & (~write_failed | first_beat);
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_banks_held <= '0;
    end else begin
      for (int s = 0; s < MAX_STREAMS; s++) begin
        stat_banks_held[s] <= held[s];
      end
    end
  end

  // CHECKS
  // The checks are armed by a flop of their own, so that lint sees no synchronous use of the reset
  logic checks_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b0;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  skid_no_overflow: assert property (@(posedge clk) disable iff (!checks_armed) !(skid_count == 2'd2 && input_beat && !pop));

  release_of_full_bank: assert property (@(posedge clk) disable iff (!checks_armed)
    bank_release_valid |-> (bank_state[bank_release_bank] == BANK_FULL || bank_state[bank_release_bank] == BANK_ORPHAN));

endmodule
