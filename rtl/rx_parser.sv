// Receive parser for acknowledgment and timestamp packets.
module rx_parser #(
  parameter int NUM_STREAMS = 2
) (
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,

  // RECEIVE FIFO
  input  logic                        rx_rd_valid,
  output logic                        rx_rd_ready,
  input  logic [73:0]                 rx_rd_data,
  input  logic                        rx_rd_flush,

  // CONFIGURATION
  input  logic [6:0]                  cfg_device_address,
  input  logic [NUM_STREAMS-1:0]      cfg_stream_enable,
  input  logic [NUM_STREAMS-1:0][3:0] cfg_endpoint,

  // DECODED PACKETS
  output logic                        ack_valid,
  output logic [1:0]                  ack_stream,
  output logic [4:0]                  ack_seq,
  output logic [4:0]                  ack_nump,
  output logic                        ack_retry,
  output logic                        itp_valid,
  output logic [26:0]                 itp_timestamp,
  output logic                        stat_crc_error
);

  import crc_pkg::*;
  import protocol_pkg::*;

  localparam logic [15:0][95:0] FIRST_MATRIX  = crc16_data_matrix(64);
  localparam logic [15:0]       FIRST_SEED    = crc16_bits(CRC16_INIT, 96'h0, 64);
  localparam logic [15:0][95:0] SECOND_MATRIX = crc16_data_matrix(32);
  localparam logic [15:0][15:0] SECOND_STATE  = crc16_state_matrix(32);

  logic [63:0] word;
  logic        word_first;
  logic        word_last;

  assign rx_rd_ready = 1'b1;
  assign word        = rx_rd_data[63:0];
  assign word_first  = rx_rd_data[72];
  assign word_last   = rx_rd_data[73];

  // FIRST WORD DECODE
  // The first word is decoded and its CRC-16 share is taken as it arrives, so the
  // second word only finishes the CRC and compares it.
  logic       addressed;
  logic       stream_found;
  logic [1:0] stream_match;

  always_comb begin
    stream_found = 1'b0;
    stream_match = 2'd0;
    for (int stream = NUM_STREAMS - 1; stream >= 0; stream--) begin
      if (cfg_stream_enable[stream] && cfg_endpoint[stream] == word[43:40]) begin
        stream_found = 1'b1;
        stream_match = 2'(stream);
      end
    end
  end

  assign addressed = word[4:0] == TYPE_TRANSACTION
                   && word[35:32] == SUBTYPE_ACK
                   && word[31:25] == cfg_device_address
                   && word[39]
                   && stream_found;

  logic        held_clk;
  logic        held_ack;
  logic        held_timestamp;
  logic [15:0] held_crc;

  clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (rx_rd_valid & word_first),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_ack       <= addressed;
    held_timestamp <= word[4:0] == TYPE_TIMESTAMP;
    held_crc       <= FIRST_SEED ^ crc16_apply(FIRST_MATRIX, {32'h0, word});
    ack_stream     <= stream_match;
    ack_seq        <= word[57:53];
    ack_nump       <= word[52:48];
    ack_retry      <= word[38];
    itp_timestamp  <= word[31:5];
  end

  // PACKET TRACKING
  // Only two-word packets are header packets. A longer packet is dropped up to
  // its last word. Byte enables are not looked at. A flush of the receive FIFO
  // ends an open packet, because the words that would have closed it are gone
  // and the next word after the flush would otherwise be taken as its second.
  logic waiting_second;
  logic complete;
  logic crc_good;

  assign complete = rx_rd_valid & waiting_second & ~word_first & word_last;
  assign crc_good = ~(crc16_apply_state(SECOND_STATE, held_crc) ^ crc16_apply(SECOND_MATRIX, {64'h0, word[31:0]})) == word[47:32];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      waiting_second <= 1'b0;
      ack_valid      <= 1'b0;
      itp_valid      <= 1'b0;
      stat_crc_error <= 1'b0;
    end else begin
      if (rx_rd_flush) begin
        waiting_second <= 1'b0;
      end else if (rx_rd_valid) begin
        waiting_second <= word_first & ~word_last;
      end
      ack_valid      <= complete & crc_good & held_ack;
      itp_valid      <= complete & crc_good & held_timestamp;
      stat_crc_error <= complete & ~crc_good;
    end
  end

endmodule
