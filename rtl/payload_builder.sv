// Video class payload headers, one per bank, and the per-stream frame state.
module payload_builder #(
  parameter int NUM_STREAMS = 2
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         scan_en,

  // LINE EVENTS
  input  logic                         line_start_valid,
  input  logic [1:0]                   line_start_stream,
  input  logic [1:0]                   line_start_bank,
  input  logic                         line_start_sof,
  input  logic                         line_start_eof,
  input  logic                         line_start_close,
  input  logic                         line_done_valid,
  input  logic [1:0]                   line_done_stream,
  input  logic [1:0]                   line_done_bank,
  input  logic                         line_drop_valid,
  input  logic [1:0]                   line_drop_stream,
  input  logic                         line_drop_sof,
  input  logic                         line_drop_error,
  input  logic                         close_request_valid,
  input  logic [1:0]                   close_request_stream,
  input  logic                         close_request_sof,

  // BANK RELEASE
  input  logic                         bank_release_valid,
  input  logic [1:0]                   bank_release_bank,

  // TIMESTAMP PACKETS
  input  logic                         itp_valid,
  input  logic [26:0]                  itp_timestamp,

  // HEADERS
  output logic [3:0][95:0]             bank_header,
  output logic [NUM_STREAMS-1:0]       stat_frame_id,
  output logic                         stat_frame_done
);

  // CLOCKS
  // The source clock counts in two halves. The carry into the upper half is
  // registered a cycle ahead, when the lower half reaches FFFEh, so the count
  // stays exact without a 32-bit carry chain.
  logic [31:0] source_clock;
  logic        lower_wraps;
  logic [10:0] bus_interval;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      source_clock <= '0;
      lower_wraps  <= 1'b0;
      bus_interval <= '0;
    end else begin
      source_clock[15:0]  <= source_clock[15:0] + 16'd1;
      source_clock[31:16] <= source_clock[31:16] + 16'(lower_wraps);
      lower_wraps         <= source_clock[15:0] == 16'hFFFE;
      if (itp_valid) begin
        bus_interval <= itp_timestamp[13:3];
      end
    end
  end

  // FRAME STATE
  // A line discarded at the start of a frame still starts the frame. The error
  // bit belongs to the current frame, so a start of frame clears it.
  logic [NUM_STREAMS-1:0]       frame_id;
  logic [NUM_STREAMS-1:0]       frame_error;
  logic [NUM_STREAMS-1:0][31:0] presentation_time;
  logic [NUM_STREAMS-1:0]       start_here;
  logic [NUM_STREAMS-1:0]       done_here;
  logic [NUM_STREAMS-1:0]       drop_here;
  logic [NUM_STREAMS-1:0]       frame_starts;
  logic [NUM_STREAMS-1:0]       marked;

  always_comb begin
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      start_here[stream]   = line_start_valid && line_start_stream == 2'(stream);
      done_here[stream]    = line_done_valid && line_done_stream == 2'(stream);
      drop_here[stream]    = line_drop_valid && line_drop_stream == 2'(stream);
      frame_starts[stream] = (start_here[stream] && line_start_sof) || (drop_here[stream] && line_drop_sof);
      marked[stream]       = drop_here[stream] && line_drop_error;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_id    <= '0;
      frame_error <= '0;
    end else begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (frame_starts[stream]) begin
          frame_id[stream] <= ~frame_id[stream];
        end

        // A header-only payload may belong to the frame before, so it leaves the bit alone
        if (marked[stream]) begin
          frame_error[stream] <= 1'b1;
        end else if (frame_starts[stream] || (done_here[stream] && !line_start_close)) begin
          frame_error[stream] <= 1'b0;
        end
      end
    end
  end

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_stream
    logic        time_clk;
    logic [31:0] latched;

    clock_gate u_time_gate (
      .clk         (clk_core),
      .enable      (frame_starts[stream]),
      .test_enable (scan_en),
      .gated_clk   (time_clk)
    );

    always_ff @(posedge time_clk) begin
      latched <= source_clock;
    end

    assign presentation_time[stream] = latched;
  end

  // FRAME TO CLOSE
  // The frame ID and presentation time of a frame that is closed by a header-only payload are
  // kept from the request, because a later frame can start before the payload gets its bank.
  logic [NUM_STREAMS-1:0]       closing_frame_id;
  logic [NUM_STREAMS-1:0][31:0] closing_time;

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_close
    logic        request_here;
    logic        close_clk;
    logic        frame_id_kept;
    logic [31:0] time_kept;

    assign request_here = close_request_valid && close_request_stream == 2'(stream);

    clock_gate u_close_gate (
      .clk         (clk_core),
      .enable      (request_here),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    always_ff @(posedge close_clk) begin
      frame_id_kept <= frame_id[stream] ^ close_request_sof;
      time_kept     <= close_request_sof ? source_clock : presentation_time[stream];
    end

    // The request and the grant can fall in one cycle
    assign closing_frame_id[stream] = request_here ? frame_id[stream] ^ close_request_sof : frame_id_kept;
    assign closing_time[stream]     = !request_here     ? time_kept
                                    : close_request_sof ? source_clock
                                    :                     presentation_time[stream];
  end

  // HEADER TABLE
  logic [3:0]       entry_frame_id;
  logic [3:0]       entry_end_of_frame;
  logic [3:0]       entry_error;
  logic [3:0][31:0] entry_presentation_time;
  logic [3:0][31:0] entry_source_clock;
  logic [3:0][10:0] entry_bus_interval;
  logic             start_frame_id;
  logic [31:0]      start_presentation_time;
  logic             done_error;

  always_comb begin
    start_frame_id          = 1'b0;
    start_presentation_time = source_clock;
    done_error              = 1'b0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (line_start_stream == 2'(stream)) begin
        if (line_start_close) begin
          start_frame_id          = closing_frame_id[stream];
          start_presentation_time = closing_time[stream];
        end else begin
          start_frame_id          = frame_id[stream] ^ line_start_sof;
          start_presentation_time = line_start_sof ? source_clock : presentation_time[stream];
        end
      end
      // A one-beat line that starts a frame is done in its first cycle, before the bit is cleared
      if (line_done_stream == 2'(stream)) begin
        done_error = line_start_close || (frame_error[stream] && !frame_starts[stream]);
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic start_clk;
    logic start_bank;
    logic done_bank;

    assign start_bank = line_start_valid && line_start_bank == 2'(bank);
    assign done_bank  = line_done_valid && line_done_bank == 2'(bank);

    clock_gate u_start_gate (
      .clk         (clk_core),
      .enable      (start_bank),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    logic        frame_id_held;
    logic        end_of_frame_held;
    logic [31:0] presentation_time_held;
    logic [31:0] source_clock_held;
    logic [10:0] bus_interval_held;
    logic        error_held;

    always_ff @(posedge start_clk) begin
      frame_id_held          <= start_frame_id;
      end_of_frame_held      <= line_start_eof;
      presentation_time_held <= start_presentation_time;
      source_clock_held      <= source_clock;
      bus_interval_held      <= bus_interval;
    end

    always_ff @(posedge clk_core) begin
      if (done_bank) begin
        error_held <= done_error;
      end
    end

    assign entry_frame_id[bank]          = frame_id_held;
    assign entry_end_of_frame[bank]      = end_of_frame_held;
    assign entry_presentation_time[bank] = presentation_time_held;
    assign entry_source_clock[bank]      = source_clock_held;
    assign entry_bus_interval[bank]      = bus_interval_held;
    assign entry_error[bank]             = error_held;

    // Header length 12, then end of header, error, source clock and time present
    assign bank_header[bank] = {
      5'h00,
      entry_bus_interval[bank],
      entry_source_clock[bank],
      entry_presentation_time[bank],
      1'b1,
      entry_error[bank],
      2'b00,
      2'b11,
      entry_end_of_frame[bank],
      entry_frame_id[bank],
      8'd12
    };
  end

  assign stat_frame_id = frame_id;

  // FRAME DONE EVENT
  // A frame is done when the bank of its last payload is released, which is after the host
  // acknowledged that payload's last packet. The header entry stays until the bank is reused.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stat_frame_done <= 1'b0;
    end else begin
      stat_frame_done <= bank_release_valid && entry_end_of_frame[bank_release_bank];
    end
  end

endmodule
