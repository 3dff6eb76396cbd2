// Burst scheduler keeping each stream's sequence numbers, host credit and replay window.
module burst_scheduler
  import usb3_video_pkg::*;
  import protocol_pkg::*;
#(
  parameter int NUM_STREAMS = 2
) (
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,

  // LINE WRITER
  input  logic                        line_done_valid,
  input  logic [1:0]                  line_done_stream,
  input  logic [1:0]                  line_done_bank,
  input  logic [12:0]                 line_done_bytes,
  output logic                        bank_release_valid,
  output logic [1:0]                  bank_release_bank,

  // PARSER
  input  logic                        ack_valid,
  input  logic [1:0]                  ack_stream,
  input  logic [4:0]                  ack_seq,
  input  logic [4:0]                  ack_nump,
  input  logic                        ack_retry,

  // PACKETIZER
  output logic                        launch_valid,
  input  logic                        launch_ready,
  input  logic [NUM_STREAMS-1:0]      launch_ready_stream,  // no header of the stream waiting
  input  logic [NUM_STREAMS-1:0]      flow_control_ended,   // NRDY or EOB reached the host
  input  logic [NUM_STREAMS-1:0]      erdy_ended,           // ERDY reached the host
  input  logic [NUM_STREAMS-1:0]      tag_lost,             // NRDY, EOB or ERDY lost to a link reset
  output logic [1:0]                  launch_kind,
  output logic [1:0]                  launch_stream,
  output logic [4:0]                  launch_seq,
  output logic [4:0]                  launch_nump,
  output logic [1:0]                  launch_bank,
  output logic [2:0]                  launch_packet,
  output logic [10:0]                 launch_bytes,
  output logic                        launch_eob,

  // CONFIGURATION AND STATUS
  input  logic [NUM_STREAMS-1:0]      cfg_stream_enable,
  input  logic [NUM_STREAMS-1:0]      cfg_zlp_enable,
  input  logic [NUM_STREAMS-1:0]      cfg_clear_halt,
  output logic [NUM_STREAMS-1:0]      stat_halted,
  output logic [NUM_STREAMS-1:0][4:0] stat_next_sequence,
  output logic [NUM_STREAMS-1:0][4:0] stat_credit,
  output logic                        ack_drop_valid,
  output logic [1:0]                  ack_drop_stream
);

  localparam int SLOTS = WINDOW_DEPTH;

  // PER-STREAM STATE
  logic [4:0]  head_q        [NUM_STREAMS];  // oldest unacknowledged packet
  logic [4:0]  tail_q        [NUM_STREAMS];  // next new packet
  logic [4:0]  send_q        [NUM_STREAMS];  // next packet on the link
  logic [4:0]  credit_q      [NUM_STREAMS];
  logic        halted_q      [NUM_STREAMS];
  logic        erdy_owed_q   [NUM_STREAMS];  // NRDY or EOB sent or core reset, ERDY not yet
  logic        host_flow_q   [NUM_STREAMS];  // host in flow control, as ended packets show
  logic        nrdy_due_q    [NUM_STREAMS];
  logic        stall_due_q   [NUM_STREAMS];
  logic [1:0]  line_bank_q   [NUM_STREAMS][NUM_BANKS];
  logic [12:0] line_bytes_q  [NUM_STREAMS][NUM_BANKS];
  logic [2:0]  line_count_q  [NUM_STREAMS];
  logic [2:0]  packet_q      [NUM_STREAMS];  // next new packet of the oldest line

  // DESCRIPTOR TABLE
  logic [1:0]  desc_bank_q   [NUM_STREAMS][SLOTS];
  logic [2:0]  desc_packet_q [NUM_STREAMS][SLOTS];
  logic [10:0] desc_bytes_q  [NUM_STREAMS][SLOTS];
  logic        desc_last_q   [NUM_STREAMS][SLOTS];

  // COMMON STATE
  logic [NUM_BANKS-1:0] release_pending_q;
  logic [1:0]           release_stream_q [NUM_BANKS];
  logic [1:0]           last_grant_q;

  // NEXT STATE
  logic [4:0]  head_d        [NUM_STREAMS];
  logic [4:0]  tail_d        [NUM_STREAMS];
  logic [4:0]  send_d        [NUM_STREAMS];
  logic [4:0]  credit_d      [NUM_STREAMS];
  logic        halted_d      [NUM_STREAMS];
  logic        erdy_owed_d   [NUM_STREAMS];
  logic        host_flow_d   [NUM_STREAMS];
  logic        nrdy_due_d    [NUM_STREAMS];
  logic        stall_due_d   [NUM_STREAMS];
  logic [1:0]  line_bank_d   [NUM_STREAMS][NUM_BANKS];
  logic [12:0] line_bytes_d  [NUM_STREAMS][NUM_BANKS];
  logic [2:0]  line_count_d  [NUM_STREAMS];
  logic [2:0]  packet_d      [NUM_STREAMS];

  logic [NUM_STREAMS-1:0] line_queue_write;
  logic [NUM_STREAMS-1:0] desc_write;
  logic [2:0]             desc_slot;
  logic [1:0]             desc_bank;
  logic [2:0]             desc_packet;
  logic [10:0]            desc_bytes;
  logic                   desc_last;

  logic [NUM_BANKS-1:0] release_pending_d;
  logic [1:0]           release_stream_d [NUM_BANKS];
  logic [1:0]           last_grant_d;

  // MERGED ACKNOWLEDGMENT
  logic [NUM_STREAMS-1:0] ack_hit;
  logic [NUM_STREAMS-1:0] ack_in_window;
  logic [NUM_STREAMS-1:0] has_data;
  logic [NUM_STREAMS-1:0] can_send;
  logic [NUM_STREAMS-1:0] eligible;
  logic [NUM_STREAMS-1:0] grantable;
  logic [4:0]             window_count [NUM_STREAMS];

  // NEW PACKET OF THE OLDEST LINE
  logic [12:0] next_left     [NUM_STREAMS];
  logic [4:0]  ready_packets [NUM_STREAMS];  // for the ERDY NumP, at most 8
  logic [10:0] next_bytes [NUM_STREAMS];
  logic        next_last  [NUM_STREAMS];

  // LAUNCH CHOICE
  logic       load;
  logic       ack_eligible;
  logic       found;
  logic [1:0] chosen;

  logic        launch_valid_d;
  logic [1:0]  launch_kind_d;
  logic [1:0]  launch_stream_d;
  logic [4:0]  launch_seq_d;
  logic [4:0]  launch_nump_d;
  logic [1:0]  launch_bank_d;
  logic [2:0]  launch_packet_d;
  logic [10:0] launch_bytes_d;
  logic        launch_eob_d;

  logic       ack_drop_d;
  logic       release_found;
  logic [1:0] release_bank_d;

  // PACKET SIZE FROM THE LINE LENGTH
  // A payload is the 12-byte class header and the line. A payload that fills its
  // last packet gets a zero-length packet after it when the stream asks for one.
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      next_left[s] = line_bytes_q[s][0] + 13'(PAYLOAD_HEADER_BYTES) - {packet_q[s], 10'd0};
      if (next_left[s] > 13'd1024) begin
        next_bytes[s] = 11'd1024;
        next_last[s]  = 1'b0;
      end else begin
        next_bytes[s] = next_left[s][10:0];
        next_last[s]  = !(cfg_zlp_enable[s] && next_left[s] == 13'd1024);
      end
    end
  end

  // PACKETS READY TO SEND
  always_comb begin
    logic [12:0] payload;
    logic [4:0]  resend;
    logic [6:0]  total;

    for (int s = 0; s < NUM_STREAMS; s++) begin
      resend = tail_q[s] - send_q[s];
      total  = {2'b00, resend};
      for (int i = 0; i < NUM_BANKS; i++) begin
        payload = line_bytes_q[s][i] + 13'(PAYLOAD_HEADER_BYTES);
        if (3'(i) < line_count_q[s]) begin
          total = total + 7'(payload[12:10]) + 7'(payload[9:0] != 10'd0)
                  + 7'(cfg_zlp_enable[s] && payload[9:0] == 10'd0);
        end
      end
      if (line_count_q[s] != 3'd0) begin
        total = total - 7'(packet_q[s]);
      end
      // An ERDY owed after a core reset may find nothing ready, and it still offers one packet
      if (total > 7'(SLOTS)) begin
        ready_packets[s] = 5'(SLOTS);
      end else if (total == 7'd0) begin
        ready_packets[s] = 5'd1;
      end else begin
        ready_packets[s] = 5'(total);
      end
    end
  end

  // NEXT STATE
  always_comb begin
    logic [4:0] offset;
    logic [4:0] send_offset;
    logic [4:0] span;
    logic [4:0] retire_offset;
    logic       retire;
    logic [2:0] relative;
    logic [1:0] candidate;
    logic       more;
    logic [2:0] count_after;
    logic       data_ready;

    offset        = 5'd0;
    send_offset   = 5'd0;
    span          = 5'd0;
    retire_offset = 5'd0;
    retire        = 1'b0;
    relative      = 3'd0;
    candidate     = 2'd0;
    more          = 1'b0;
    count_after   = 3'd0;
    data_ready    = 1'b0;
    ack_hit       = '0;
    ack_in_window = '0;
    has_data      = '0;
    can_send      = '0;
    eligible      = '0;

    for (int s = 0; s < NUM_STREAMS; s++) begin
      window_count[s] = 5'd0;
      head_d[s]       = head_q[s];
      tail_d[s]       = tail_q[s];
      send_d[s]       = send_q[s];
      credit_d[s]     = credit_q[s];
      halted_d[s]     = halted_q[s];
      erdy_owed_d[s]  = erdy_owed_q[s];
      host_flow_d[s]  = host_flow_q[s];
      nrdy_due_d[s]   = nrdy_due_q[s];
      stall_due_d[s]  = stall_due_q[s];
      line_bank_d[s]  = line_bank_q[s];
      line_bytes_d[s] = line_bytes_q[s];
      line_count_d[s] = line_count_q[s];
      packet_d[s]     = packet_q[s];
    end
    release_pending_d = release_pending_q;
    release_stream_d  = release_stream_q;
    last_grant_d      = last_grant_q;
    ack_drop_d        = 1'b0;

    // PACKETS ENDED AND LOST
    // A stream that lost an NRDY, EOB or ERDY to a link reset owes ERDY exactly when the packets
    // that reached the host left it in flow control. A credit-granting ACK leaves the bit alone,
    // because it may have been sent for an earlier packet before the EOB packet arrived.
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (flow_control_ended[s]) begin
        host_flow_d[s] = 1'b1;
      end else if (erdy_ended[s]) begin
        host_flow_d[s] = 1'b0;
      end
      if (tag_lost[s]) begin
        erdy_owed_d[s] = host_flow_d[s];
      end
    end

    // BANK RELEASE QUEUE
    release_found  = 1'b0;
    release_bank_d = 2'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (release_pending_q[b] && !release_found) begin
        release_found        = 1'b1;
        release_bank_d       = 2'(b);
        release_pending_d[b] = 1'b0;
      end
    end

    // ACKNOWLEDGMENT MERGE
    for (int s = 0; s < NUM_STREAMS; s++) begin
      ack_hit[s]       = ack_valid && ack_stream == 2'(s) && cfg_stream_enable[s];
      offset           = ack_seq - head_q[s];
      send_offset      = send_q[s] - head_q[s];
      ack_in_window[s] = offset <= tail_q[s] - head_q[s];

      if (ack_hit[s] && halted_q[s]) begin
        if (ack_nump != 5'd0) begin
          stall_due_d[s] = 1'b1;
        end
      end else if (ack_hit[s] && !ack_in_window[s]) begin
        ack_drop_d = 1'b1;
      end

      // Clear-halt retires the whole window like an acknowledgment of every packet.
      retire        = (ack_hit[s] && !halted_q[s] && ack_in_window[s]) || cfg_clear_halt[s];
      retire_offset = cfg_clear_halt[s] ? tail_q[s] - head_q[s] : offset;
      for (int j = 0; j < SLOTS; j++) begin
        relative = 3'(j) - head_q[s][2:0];
        if (retire && {2'b00, relative} < retire_offset && desc_last_q[s][j]) begin
          release_pending_d[desc_bank_q[s][j]] = 1'b1;
          release_stream_d[desc_bank_q[s][j]]  = 2'(s);
        end
      end

      if (ack_hit[s] && !halted_q[s] && ack_in_window[s]) begin
        head_d[s] = ack_seq;
        if (ack_retry || offset > send_offset) begin
          send_d[s] = ack_seq;
        end
        span = send_d[s] - ack_seq;
        credit_d[s] = ack_nump > span ? ack_nump - span : 5'd0;
        // An ACK sent before the host saw the EOB packet still carries the old credit
        if (erdy_owed_q[s] && !ack_retry && ack_seq != tail_q[s]) begin
          credit_d[s] = 5'd0;
        end
        data_ready  = send_d[s] != tail_q[s] || line_count_q[s] != 3'd0;
        if (credit_d[s] != 5'd0) begin
          if (data_ready) begin
            erdy_owed_d[s] = 1'b0;
          end else if (ack_seq == tail_q[s]) begin
            credit_d[s]    = 5'd0;
            nrdy_due_d[s]  = 1'b1;
            erdy_owed_d[s] = 1'b1;
          end
        end
      end
    end

    // ELIGIBILITY
    for (int s = 0; s < NUM_STREAMS; s++) begin
      window_count[s] = tail_d[s] - head_d[s];
      has_data[s]     = send_d[s] != tail_d[s] || line_count_d[s] != 3'd0;
      can_send[s]     = !halted_d[s] && credit_d[s] != 5'd0
                        && (send_d[s] != tail_d[s]
                            || (line_count_d[s] != 3'd0 && window_count[s] < 5'(SLOTS)));
      eligible[s]     = cfg_stream_enable[s] && !cfg_clear_halt[s]
                        && (stall_due_d[s] || nrdy_due_d[s]
                            || (erdy_owed_d[s] && (halted_d[s] || has_data[s]))
                            || can_send[s]);
    end

    // ARBITRATION
    // Only a stream with no header waiting can be granted, so every launch is
    // taken in the cycle after it is loaded. The stream already in the launch
    // register is left out because the packetizer's ready bit cannot see it yet.
    // The stream of this cycle's acknowledgment goes first, to keep the response
    // bound, and round robin orders the rest.
    for (int s = 0; s < NUM_STREAMS; s++) begin
      grantable[s] = eligible[s] && launch_ready_stream[s]
                     && !(launch_valid && launch_stream == 2'(s));
    end

    load         = !launch_valid || launch_ready;
    found        = 1'b0;
    chosen       = 2'd0;
    ack_eligible = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (ack_valid && ack_stream == 2'(s) && grantable[s]) begin
        ack_eligible = 1'b1;
        found        = 1'b1;
        chosen       = 2'(s);
      end
    end
    for (int k = 1; k <= NUM_STREAMS; k++) begin
      candidate = 2'((32'(last_grant_q) + 32'(k)) % NUM_STREAMS);
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!found && candidate == 2'(s) && grantable[s]) begin
          found  = 1'b1;
          chosen = 2'(s);
        end
      end
    end

    // LAUNCH
    launch_valid_d  = launch_valid && !launch_ready;
    launch_kind_d   = launch_kind;
    launch_stream_d = launch_stream;
    launch_seq_d    = launch_seq;
    launch_nump_d   = launch_nump;
    launch_bank_d   = launch_bank;
    launch_packet_d = launch_packet;
    launch_bytes_d  = launch_bytes;
    launch_eob_d    = launch_eob;

    line_queue_write = '0;
    desc_write       = '0;
    desc_slot        = 3'd0;
    desc_bank        = 2'd0;
    desc_packet      = 3'd0;
    desc_bytes       = 11'd0;
    desc_last        = 1'b0;

    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (load && found && chosen == 2'(s)) begin
        last_grant_d    = 2'(s);
        launch_valid_d  = 1'b1;
        launch_stream_d = 2'(s);
        launch_seq_d    = send_d[s];
        launch_nump_d   = ready_packets[s];
        launch_bank_d   = 2'd0;
        launch_packet_d = 3'd0;
        launch_bytes_d  = 11'd0;
        launch_eob_d    = 1'b0;

        if (stall_due_d[s]) begin
          launch_kind_d  = KIND_STALL;
          stall_due_d[s] = 1'b0;
        end else if (nrdy_due_d[s]) begin
          launch_kind_d = KIND_NRDY;
          nrdy_due_d[s] = 1'b0;
        end else if (erdy_owed_d[s] && (halted_d[s] || has_data[s])) begin
          launch_kind_d  = KIND_ERDY;
          erdy_owed_d[s] = 1'b0;
        end else begin
          launch_kind_d = KIND_DATA;
          count_after   = line_count_d[s];
          if (send_d[s] != tail_d[s]) begin
            launch_bank_d   = desc_bank_q[s][send_d[s][2:0]];
            launch_packet_d = desc_packet_q[s][send_d[s][2:0]];
            launch_bytes_d  = desc_bytes_q[s][send_d[s][2:0]];
          end else begin
            launch_bank_d   = line_bank_d[s][0];
            launch_packet_d = packet_d[s];
            launch_bytes_d  = next_bytes[s];
            desc_write[s]   = 1'b1;
            desc_slot       = tail_d[s][2:0];
            desc_bank       = line_bank_d[s][0];
            desc_packet     = packet_d[s];
            desc_bytes      = next_bytes[s];
            desc_last       = next_last[s];
            tail_d[s]       = tail_d[s] + 5'd1;
            if (next_last[s]) begin
              line_queue_write[s] = 1'b1;
              for (int i = 0; i < NUM_BANKS - 1; i++) begin
                line_bank_d[s][i]  = line_bank_d[s][i + 1];
                line_bytes_d[s][i] = line_bytes_d[s][i + 1];
              end
              count_after     = line_count_d[s] - 3'd1;
              line_count_d[s] = count_after;
              packet_d[s]     = 3'd0;
            end else begin
              packet_d[s] = packet_d[s] + 3'd1;
            end
          end
          send_d[s]   = send_d[s] + 5'd1;
          credit_d[s] = credit_d[s] - 5'd1;

          // End of burst on a full packet that leaves credit with nothing more
          // ready. The stream is then in flow control like after NRDY, so the
          // rest of the credit is dropped and ERDY is owed.
          more = send_d[s] != tail_d[s]
                 || (count_after != 3'd0 && tail_d[s] - head_d[s] < 5'(SLOTS));
          launch_eob_d = launch_bytes_d == 11'd1024 && credit_d[s] != 5'd0 && !more;
          if (launch_eob_d) begin
            credit_d[s]    = 5'd0;
            erdy_owed_d[s] = 1'b1;
          end
        end
      end
    end

    // LINE DONE
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (line_done_valid && line_done_stream == 2'(s) && cfg_stream_enable[s]
          && line_count_d[s] < 3'(NUM_BANKS)) begin
        line_queue_write[s] = 1'b1;
        line_bank_d[s][line_count_d[s][1:0]]  = line_done_bank;
        line_bytes_d[s][line_count_d[s][1:0]] = line_done_bytes;
        line_count_d[s] = line_count_d[s] + 3'd1;
      end
    end

    // CLEAR HALT AND STREAM DISABLE
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (cfg_clear_halt[s]) begin
        halted_d[s]    = 1'b0;
        erdy_owed_d[s] = 1'b0;
        host_flow_d[s] = 1'b0;
        stall_due_d[s] = 1'b0;
        nrdy_due_d[s]  = 1'b0;
        head_d[s]      = 5'd0;
        tail_d[s]      = 5'd0;
        send_d[s]      = 5'd0;
        credit_d[s]    = 5'd0;
        packet_d[s]    = 3'd0;
      end

      // The line writer frees the banks of a disabled stream itself. The
      // unacknowledged sequence numbers are given out again after re-enable.
      if (!cfg_stream_enable[s]) begin
        tail_d[s]       = head_d[s];
        send_d[s]       = head_d[s];
        credit_d[s]     = 5'd0;
        nrdy_due_d[s]   = 1'b0;
        stall_due_d[s]  = 1'b0;
        line_count_d[s] = 3'd0;
        packet_d[s]     = 3'd0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (release_stream_d[b] == 2'(s)) begin
            release_pending_d[b] = 1'b0;
          end
        end
        if (launch_stream_d == 2'(s)) begin
          launch_valid_d = 1'b0;
        end
      end
    end
  end

  // STATE REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        head_q[s]       <= 5'd0;
        tail_q[s]       <= 5'd0;
        send_q[s]       <= 5'd0;
        credit_q[s]     <= 5'd0;
        halted_q[s]     <= 1'b1;
        erdy_owed_q[s]  <= 1'b1;
        host_flow_q[s]  <= 1'b1;
        nrdy_due_q[s]   <= 1'b0;
        stall_due_q[s]  <= 1'b0;
        line_count_q[s] <= 3'd0;
        packet_q[s]     <= 3'd0;
      end
      release_pending_q <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        release_stream_q[b] <= 2'd0;
      end
      last_grant_q       <= 2'(NUM_STREAMS - 1);
      bank_release_valid <= 1'b0;
      bank_release_bank  <= 2'd0;
      ack_drop_valid     <= 1'b0;
      ack_drop_stream    <= 2'd0;
    end else begin
      head_q            <= head_d;
      tail_q            <= tail_d;
      send_q            <= send_d;
      credit_q          <= credit_d;
      halted_q          <= halted_d;
      erdy_owed_q       <= erdy_owed_d;
      host_flow_q       <= host_flow_d;
      nrdy_due_q        <= nrdy_due_d;
      stall_due_q       <= stall_due_d;
      line_count_q      <= line_count_d;
      packet_q          <= packet_d;
      release_pending_q <= release_pending_d;
      release_stream_q  <= release_stream_d;
      last_grant_q      <= last_grant_d;
      bank_release_valid <= release_found;
      bank_release_bank  <= release_bank_d;
      ack_drop_valid     <= ack_drop_d;
      ack_drop_stream    <= ack_stream;
    end
  end

  // LINE QUEUES
  // A stream's queue moves only when one of its lines is done or a line's last packet is
  // launched. This gate and the launch gate below also open during reset, so that a reset held
  // from the first instant still reaches their registers in a simulator that sees no falling
  // edge on it.
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_line_queue
    logic queue_clk;

    clock_gate u_queue_gate (
      .clk         (clk_core),
      .enable      (line_queue_write[s] | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        for (int i = 0; i < NUM_BANKS; i++) begin
          line_bank_q[s][i]  <= 2'd0;
          line_bytes_q[s][i] <= 13'd0;
        end
      end else begin
        line_bank_q[s]  <= line_bank_d[s];
        line_bytes_q[s] <= line_bytes_d[s];
      end
    end
  end

  // LAUNCH REGISTER
  // The packet fields change only with a grant
  logic launch_clk;

  clock_gate u_launch_gate (
    .clk         (clk_core),
    .enable      ((load & found) | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= launch_valid_d;
    end
  end

  always_ff @(posedge launch_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      launch_kind   <= KIND_DATA;
      launch_stream <= 2'd0;
      launch_seq    <= 5'd0;
      launch_nump   <= 5'd0;
      launch_bank   <= 2'd0;
      launch_packet <= 3'd0;
      launch_bytes  <= 11'd0;
      launch_eob    <= 1'b0;
    end else begin
      launch_kind   <= launch_kind_d;
      launch_stream <= launch_stream_d;
      launch_seq    <= launch_seq_d;
      launch_nump   <= launch_nump_d;
      launch_bank   <= launch_bank_d;
      launch_packet <= launch_packet_d;
      launch_bytes  <= launch_bytes_d;
      launch_eob    <= launch_eob_d;
    end
  end

  // DESCRIPTOR TABLE
  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk         (clk_core),
    .enable      (|desc_write),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        for (int j = 0; j < SLOTS; j++) begin
          desc_bank_q[s][j]   <= 2'd0;
          desc_packet_q[s][j] <= 3'd0;
          desc_bytes_q[s][j]  <= 11'd0;
          desc_last_q[s][j]   <= 1'b0;
        end
      end
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (desc_write[s]) begin
          desc_bank_q[s][desc_slot]   <= desc_bank;
          desc_packet_q[s][desc_slot] <= desc_packet;
          desc_bytes_q[s][desc_slot]  <= desc_bytes;
          desc_last_q[s][desc_slot]   <= desc_last;
        end
      end
    end
  end

  // STATUS
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      stat_halted[s]        = halted_q[s];
      stat_next_sequence[s] = tail_q[s];
      stat_credit[s]        = credit_q[s];
    end
  end

  // ASSERTIONS
  // The checks are armed by a flop of their own, because a reset that is also
  // sampled by the assertions' clock counts as a synchronous use in lint.
  logic checks_armed;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      checks_armed <= 1'b0;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_checks
    window_within_depth : assert property (@(posedge clk_core) disable iff (!checks_armed)
      tail_q[s] - head_q[s] <= 5'(SLOTS)
      && send_q[s] - head_q[s] <= tail_q[s] - head_q[s]);

    // An acknowledgment inside the window moves the window and sets the credit in the next cycle
    window_moves_next_cycle : assert property (@(posedge clk_core) disable iff (!checks_armed)
      ack_valid && ack_stream == 2'(s) && cfg_stream_enable[s] && !halted_q[s]
      && ack_in_window[s] && !cfg_clear_halt[s]
      |=> head_q[s] == $past(ack_seq) && credit_q[s] <= $past(ack_nump));
  end

  acknowledged_stream_launches : assert property (@(posedge clk_core) disable iff (!checks_armed)
    ack_eligible && load
    |=> launch_valid && launch_stream == $past(ack_stream));

  // A verdict on packets lost to a link reset comes while the packetizer holds every ready bit low
  no_grant_at_verdict : assert property (@(posedge clk_core) disable iff (!checks_armed)
    tag_lost != '0 |-> grantable == '0);

  line_fits_bank : assert property (@(posedge clk_core) disable iff (!checks_armed)
    line_done_valid |-> line_done_bytes <= 13'd4096);

endmodule
