// Link side of the transmit crossing: packet sequencing and the port register.
module link_transmit (
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         core_rst_n,     // core reset, watched through a synchronizer
  input  logic         scan_mode,
  input  logic         scan_en,

  // HEADER QUEUE
  input  logic         hq_rd_valid,
  output logic         hq_rd_ready,
  input  logic [protocol_pkg::HEADER_ENTRY_BITS-1:0] hq_rd_data,
  input  logic         hq_rd_flush,

  // PAYLOAD FIFO
  input  logic         pf_rd_valid,
  output logic         pf_rd_ready,
  input  logic [72:0]  pf_rd_data,
  input  logic [5:0]   pf_rd_level,
  input  logic         pf_rd_flush,

  // LINK
  output logic         ltx_valid,
  input  logic         ltx_ready,
  output logic [63:0]  ltx_data,
  output logic [7:0]   ltx_be,
  output logic         ltx_first,
  output logic         ltx_last,
  output logic         ltx_abort,

  // PACKET ENDS
  output logic [3:0]   end_gray
);

  import protocol_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    HEADER_SECOND,
    PAYLOAD
  } state_t;

  typedef struct packed {
    logic        aborted;
    logic        header_end;   // word 1 of a header packet
    logic        first;
    logic        last;
    logic [7:0]  be;
    logic [63:0] data;
  } beat_t;

  state_t state;
  logic   flush;
  logic   buffer_ready;
  logic   push;
  beat_t  push_beat;
  header_entry_t entry;
  logic [127:0]  header_words;
  logic          header_data;

  assign flush        = hq_rd_flush | pf_rd_flush;
  assign entry        = hq_rd_data;
  assign header_data  = entry.fields.kind == KIND_DATA;
  assign header_words = {16'h0000, entry.crc, packet_header(entry.fields)};

  // SEQUENCER
  // A data packet starts only once its first payload words are in the FIFO, so
  // that the refill from the banks keeps ahead of the link.
  // A header stays in the queue until the link has accepted its word 1, and the
  // core counts its stream as having a header waiting until then.
  logic start_packet;
  logic header_open;
  logic header_taken;

  assign start_packet = hq_rd_valid & ~header_open
                      & (~header_data | pf_rd_level >= {3'b000, entry.release_words});

  always_comb begin
    push      = 1'b0;
    push_beat = '0;
    if (buffer_ready && !flush) begin
      case (state)
        IDLE: begin
          push            = start_packet;
          push_beat.first = 1'b1;
          push_beat.be    = 8'hFF;
          push_beat.data  = header_words[63:0];
        end
        HEADER_SECOND: begin
          push           = 1'b1;
          push_beat.header_end = 1'b1;
          push_beat.last = ~header_data;
          push_beat.be   = 8'hFF;
          push_beat.data = header_words[127:64];
        end
        PAYLOAD: begin
          push           = pf_rd_valid;
          push_beat.last = pf_rd_data[72];
          push_beat.be   = pf_rd_data[71:64];
          push_beat.data = pf_rd_data[63:0];
        end
        default: begin
          push = 1'b0;
        end
      endcase
    end
  end

  assign hq_rd_ready = header_taken & ~flush;
  assign pf_rd_ready = buffer_ready & ~flush & (state == PAYLOAD) & pf_rd_valid;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      state <= IDLE;
    end else if (flush) begin
      state <= IDLE;
    end else if (push) begin
      case (state)
        IDLE: begin
          state <= HEADER_SECOND;
        end
        HEADER_SECOND: begin
          state <= header_data ? PAYLOAD : IDLE;
        end
        default: begin
          state <= push_beat.last ? IDLE : PAYLOAD;
        end
      endcase
    end
  end

  // SKID BUFFER AND PORT REGISTER
  // ltx_ready drives these two entries and, through one gate, the header
  // release flag below. When the crossing is emptied, a waiting word is dropped and the closing word follows the one on
  // the port, if that one leaves a packet open.
  localparam beat_t CLOSING = '{aborted: 1'b1, header_end: 1'b0, first: 1'b0, last: 1'b1, be: 8'h00, data: 64'h0};

  beat_t skid;
  logic  skid_valid;
  beat_t port;
  logic  port_free;
  logic  port_current;   // loaded since the last flush
  logic  close_packet;

  assign buffer_ready = ~skid_valid;
  assign port_free    = ~ltx_valid | ltx_ready;
  assign close_packet = ltx_valid ? ~port.last : (state != IDLE);

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      ltx_valid    <= 1'b0;
      port         <= '0;
      port_current <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (flush) begin
      port_current <= 1'b0;
      skid_valid   <= ~port_free & close_packet;
      if (port_free) begin
        ltx_valid <= close_packet;
        port      <= close_packet ? CLOSING : '0;
      end
    end else if (port_free) begin
      port_current <= 1'b1;
      if (skid_valid) begin
        ltx_valid  <= 1'b1;
        port       <= skid;
        skid_valid <= 1'b0;
      end else begin
        ltx_valid <= push;
        port      <= push ? push_beat : '0;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk_link),
    .enable      (flush | (~port_free & push)),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (flush) begin
      skid <= CLOSING;
    end else begin
      skid <= push_beat;
    end
  end

  // HEADER QUEUE RELEASE
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      header_open  <= 1'b0;
      header_taken <= 1'b0;
    end else if (flush) begin
      header_open  <= 1'b0;
      header_taken <= 1'b0;
    end else begin
      header_taken <= ltx_valid & ltx_ready & port.header_end;
      if (push && state == IDLE) begin
        header_open <= 1'b1;
      end else if (header_taken) begin
        header_open <= 1'b0;
      end
    end
  end

  // PACKET END COUNT
  // Only the core reset clears the count, so that the core can still read it after a link
  // reset. A last word left on the port by a core reset can be taken once the count runs
  // again, and it is not counted, because the core has forgotten its packet. The count is
  // held in Gray code alone: a link reset asserted close to an edge can then only leave the
  // old or the new count, since one bit changes at an increment.
  logic       core_reset_seen_n;
  logic       count_rst_n;
  logic       packet_end;
  logic [3:0] end_binary;
  logic [3:0] end_binary_next;

  sync_2ff u_core_reset_sync (
    .clk   (clk_link),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_reset_seen_n)
  );

  assign count_rst_n     = core_reset_seen_n | scan_mode;
  assign packet_end      = ltx_valid & ltx_ready & port.last & ~port.aborted & port_current;
  assign end_binary      = {end_gray[3], ^end_gray[3:2], ^end_gray[3:1], ^end_gray};
  assign end_binary_next = end_binary + 4'd1;

  always_ff @(posedge clk_link or negedge count_rst_n) begin
    if (!count_rst_n) begin
      end_gray <= 4'd0;
    end else if (packet_end) begin
      end_gray <= end_binary_next ^ (end_binary_next >> 1);
    end
  end

  assign ltx_abort = port.aborted;
  assign ltx_first = port.first;
  assign ltx_last  = port.last;
  assign ltx_be    = port.be;
  assign ltx_data  = port.data;

endmodule
