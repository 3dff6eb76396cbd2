// USB 3 video streaming core: line banks, payload engine, link packet ports and registers.
module usb3_video
  import usb3_video_pkg::*;
#(
  parameter int NUM_STREAMS = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  // pixel bus
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic [63:0] pix_tdata,
  input  logic [7:0]  pix_tkeep,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  input  logic [1:0]  pix_tdest,

  // link transmit
  output logic        ltx_valid,
  input  logic        ltx_ready,
  output logic [63:0] ltx_data,
  output logic [7:0]  ltx_be,
  output logic        ltx_first,
  output logic        ltx_last,
  output logic        ltx_abort,

  // link receive
  input  logic        lrx_valid,
  output logic        lrx_ready,
  input  logic [63:0] lrx_data,
  input  logic [7:0]  lrx_be,
  input  logic        lrx_first,
  input  logic        lrx_last,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n;
  logic link_rst_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk        (clk_link),
    .rst_n      (rst_link_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (link_rst_n)
  );

  assign fabric_rst_n = rst_fabric_n | scan_mode;

  // Each of the core and link domains sees the other's reset, assertion and release alike, only
  // at its own clock edges, through one synchronizer that every crossing of the domain shares.
  logic core_released_at_link;
  logic link_released_at_core;
  logic core_reset_at_link;
  logic link_reset_at_core;

  sync_2ff u_core_reset_at_link (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_released_at_link)
  );

  sync_2ff u_link_reset_at_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (link_rst_n),
    .q     (link_released_at_core)
  );

  assign core_reset_at_link = ~core_released_at_link;
  assign link_reset_at_core = ~link_released_at_core;

  // CONFIGURATION AND STATUS
  logic [6:0]                   cfg_device_address;
  logic [15:0]                  cfg_stall_limit;
  logic [MAX_STREAMS-1:0]       cfg_stream_enable;
  logic [MAX_STREAMS-1:0]       cfg_zlp_enable;
  logic [MAX_STREAMS-1:0][3:0]  cfg_endpoint;
  logic [MAX_STREAMS-1:0][12:0] cfg_payload_bytes;
  logic [MAX_STREAMS-1:0][11:0] cfg_frame_lines;
  logic [MAX_STREAMS-1:0]       cfg_clear_halt;
  logic                         cfg_changed;
  logic [MAX_STREAMS-1:0][2:0]  stat_banks_held;
  logic [MAX_STREAMS-1:0]       stat_halted;
  logic [MAX_STREAMS-1:0][4:0]  stat_next_sequence;
  logic [MAX_STREAMS-1:0][4:0]  stat_credit;
  logic [MAX_STREAMS-1:0]       stat_frame_id;

  // LINE EVENTS AT THE EAST END OF THE WRITE BUS
  logic        line_start_valid;
  logic [1:0]  line_start_stream;
  logic [1:0]  line_start_bank;
  logic        line_start_sof;
  logic        line_start_eof;
  logic        line_start_close;
  logic        line_done_valid;
  logic [1:0]  line_done_stream;
  logic [1:0]  line_done_bank;
  logic [12:0] line_done_bytes;
  logic        line_drop_valid;
  logic [1:0]  line_drop_stream;
  logic        line_drop_sof;
  logic        line_drop_error;
  logic        close_request_valid;
  logic [1:0]  close_request_stream;
  logic        close_request_sof;

  // BANK ARRAY EAST BOUNDARY
  logic                 rd_req_valid;
  logic [1:0]           rd_req_bank;
  logic [8:0]           rd_req_addr;
  logic                 rd_data_valid;
  logic [63:0]          rd_data;
  logic                 bank_release_valid;
  logic [1:0]           bank_release_bank;
  logic [NUM_BANKS-1:0] bank_read_busy;

  // LINE WRITER AND BANK COLUMNS
  // Index b of each bus is the input of column b. The write and read buses run east from
  // index 0 and the request bus runs west from index NUM_BANKS.
  localparam int EVENT_BITS = 35;
  localparam logic [EVENT_BITS-1:0] EVENT_VALIDS = {1'b1, 7'd0, 1'b1, 17'd0, 1'b1, 4'd0, 1'b1, 3'd0};  // start, done, drop, close

  logic [NUM_BANKS:0]                 write_valid_bus;
  logic [NUM_BANKS:0][1:0]            write_bank_bus;
  logic [NUM_BANKS:0][8:0]            write_address_bus;
  logic [NUM_BANKS:0][63:0]           write_data_bus;
  logic [NUM_BANKS:0][7:0]            write_mask_bus;
  logic [NUM_BANKS:0][EVENT_BITS-1:0] write_events_bus;
  logic [NUM_BANKS:0]                 request_valid_bus;
  logic [NUM_BANKS:0][1:0]            request_bank_bus;
  logic [NUM_BANKS:0][8:0]            request_address_bus;
  logic [NUM_BANKS:0]                 release_valid_bus;
  logic [NUM_BANKS:0][1:0]            release_bank_bus;
  logic [NUM_BANKS:0]                 read_valid_bus;
  logic [NUM_BANKS:0][63:0]           read_data_bus;

  line_writer #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_line_writer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pix_tvalid         (pix_tvalid),
    .pix_tready         (pix_tready),
    .pix_tdata          (pix_tdata),
    .pix_tkeep          (pix_tkeep),
    .pix_tlast          (pix_tlast),
    .pix_tuser          (pix_tuser),
    .pix_tdest          (pix_tdest),
    .cfg_stream_enable  (cfg_stream_enable),
    .cfg_payload_bytes  (cfg_payload_bytes),
    .cfg_frame_lines    (cfg_frame_lines),
    .cfg_stall_limit    (cfg_stall_limit),
    .cfg_changed        (cfg_changed),
    .bank_release_valid (release_valid_bus[0]),
    .bank_release_bank  (release_bank_bus[0]),
    .bank_read_busy     (bank_read_busy),
    .write_valid        (write_valid_bus[0]),
    .write_bank         (write_bank_bus[0]),
    .write_address      (write_address_bus[0]),
    .write_data         (write_data_bus[0]),
    .write_mask         (write_mask_bus[0]),
    .line_start_valid     (write_events_bus[0][34]),
    .line_start_stream    (write_events_bus[0][33:32]),
    .line_start_bank      (write_events_bus[0][31:30]),
    .line_start_sof       (write_events_bus[0][29]),
    .line_start_eof       (write_events_bus[0][28]),
    .line_start_close     (write_events_bus[0][27]),
    .line_done_valid      (write_events_bus[0][26]),
    .line_done_stream     (write_events_bus[0][25:24]),
    .line_done_bank       (write_events_bus[0][23:22]),
    .line_done_bytes      (write_events_bus[0][21:9]),
    .line_drop_valid      (write_events_bus[0][8]),
    .line_drop_stream     (write_events_bus[0][7:6]),
    .line_drop_sof        (write_events_bus[0][5]),
    .line_drop_error      (write_events_bus[0][4]),
    .close_request_valid  (write_events_bus[0][3]),
    .close_request_stream (write_events_bus[0][2:1]),
    .close_request_sof    (write_events_bus[0][0]),
    .stat_banks_held    (stat_banks_held)
  );

  line_bank #(
    .BANK         (0),
    .EVENT_BITS   (EVENT_BITS),
    .EVENT_VALIDS (EVENT_VALIDS)
  ) u_bank0 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .write_in_valid      (write_valid_bus[0]),
    .write_in_bank       (write_bank_bus[0]),
    .write_in_address    (write_address_bus[0]),
    .write_in_data       (write_data_bus[0]),
    .write_in_mask       (write_mask_bus[0]),
    .write_in_events     (write_events_bus[0]),
    .write_out_valid     (write_valid_bus[1]),
    .write_out_bank      (write_bank_bus[1]),
    .write_out_address   (write_address_bus[1]),
    .write_out_data      (write_data_bus[1]),
    .write_out_mask      (write_mask_bus[1]),
    .write_out_events    (write_events_bus[1]),
    .request_in_valid    (request_valid_bus[1]),
    .request_in_bank     (request_bank_bus[1]),
    .request_in_address  (request_address_bus[1]),
    .release_in_valid    (release_valid_bus[1]),
    .release_in_bank     (release_bank_bus[1]),
    .request_out_valid   (request_valid_bus[0]),
    .request_out_bank    (request_bank_bus[0]),
    .request_out_address (request_address_bus[0]),
    .release_out_valid   (release_valid_bus[0]),
    .release_out_bank    (release_bank_bus[0]),
    .read_in_valid       (read_valid_bus[0]),
    .read_in_data        (read_data_bus[0]),
    .read_out_valid      (read_valid_bus[1]),
    .read_out_data       (read_data_bus[1])
  );

  line_bank #(
    .BANK         (1),
    .EVENT_BITS   (EVENT_BITS),
    .EVENT_VALIDS (EVENT_VALIDS)
  ) u_bank1 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .write_in_valid      (write_valid_bus[1]),
    .write_in_bank       (write_bank_bus[1]),
    .write_in_address    (write_address_bus[1]),
    .write_in_data       (write_data_bus[1]),
    .write_in_mask       (write_mask_bus[1]),
    .write_in_events     (write_events_bus[1]),
    .write_out_valid     (write_valid_bus[2]),
    .write_out_bank      (write_bank_bus[2]),
    .write_out_address   (write_address_bus[2]),
    .write_out_data      (write_data_bus[2]),
    .write_out_mask      (write_mask_bus[2]),
    .write_out_events    (write_events_bus[2]),
    .request_in_valid    (request_valid_bus[2]),
    .request_in_bank     (request_bank_bus[2]),
    .request_in_address  (request_address_bus[2]),
    .release_in_valid    (release_valid_bus[2]),
    .release_in_bank     (release_bank_bus[2]),
    .request_out_valid   (request_valid_bus[1]),
    .request_out_bank    (request_bank_bus[1]),
    .request_out_address (request_address_bus[1]),
    .release_out_valid   (release_valid_bus[1]),
    .release_out_bank    (release_bank_bus[1]),
    .read_in_valid       (read_valid_bus[1]),
    .read_in_data        (read_data_bus[1]),
    .read_out_valid      (read_valid_bus[2]),
    .read_out_data       (read_data_bus[2])
  );

  line_bank #(
    .BANK         (2),
    .EVENT_BITS   (EVENT_BITS),
    .EVENT_VALIDS (EVENT_VALIDS)
  ) u_bank2 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .write_in_valid      (write_valid_bus[2]),
    .write_in_bank       (write_bank_bus[2]),
    .write_in_address    (write_address_bus[2]),
    .write_in_data       (write_data_bus[2]),
    .write_in_mask       (write_mask_bus[2]),
    .write_in_events     (write_events_bus[2]),
    .write_out_valid     (write_valid_bus[3]),
    .write_out_bank      (write_bank_bus[3]),
    .write_out_address   (write_address_bus[3]),
    .write_out_data      (write_data_bus[3]),
    .write_out_mask      (write_mask_bus[3]),
    .write_out_events    (write_events_bus[3]),
    .request_in_valid    (request_valid_bus[3]),
    .request_in_bank     (request_bank_bus[3]),
    .request_in_address  (request_address_bus[3]),
    .release_in_valid    (release_valid_bus[3]),
    .release_in_bank     (release_bank_bus[3]),
    .request_out_valid   (request_valid_bus[2]),
    .request_out_bank    (request_bank_bus[2]),
    .request_out_address (request_address_bus[2]),
    .release_out_valid   (release_valid_bus[2]),
    .release_out_bank    (release_bank_bus[2]),
    .read_in_valid       (read_valid_bus[2]),
    .read_in_data        (read_data_bus[2]),
    .read_out_valid      (read_valid_bus[3]),
    .read_out_data       (read_data_bus[3])
  );

  line_bank #(
    .BANK         (3),
    .EVENT_BITS   (EVENT_BITS),
    .EVENT_VALIDS (EVENT_VALIDS)
  ) u_bank3 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .write_in_valid      (write_valid_bus[3]),
    .write_in_bank       (write_bank_bus[3]),
    .write_in_address    (write_address_bus[3]),
    .write_in_data       (write_data_bus[3]),
    .write_in_mask       (write_mask_bus[3]),
    .write_in_events     (write_events_bus[3]),
    .write_out_valid     (write_valid_bus[4]),
    .write_out_bank      (write_bank_bus[4]),
    .write_out_address   (write_address_bus[4]),
    .write_out_data      (write_data_bus[4]),
    .write_out_mask      (write_mask_bus[4]),
    .write_out_events    (write_events_bus[4]),
    .request_in_valid    (request_valid_bus[4]),
    .request_in_bank     (request_bank_bus[4]),
    .request_in_address  (request_address_bus[4]),
    .release_in_valid    (release_valid_bus[4]),
    .release_in_bank     (release_bank_bus[4]),
    .request_out_valid   (request_valid_bus[3]),
    .request_out_bank    (request_bank_bus[3]),
    .request_out_address (request_address_bus[3]),
    .release_out_valid   (release_valid_bus[3]),
    .release_out_bank    (release_bank_bus[3]),
    .read_in_valid       (read_valid_bus[3]),
    .read_in_data        (read_data_bus[3]),
    .read_out_valid      (read_valid_bus[4]),
    .read_out_data       (read_data_bus[4])
  );

  // BANK ARRAY ENDS
  // The write bus past column 3 and the request bus past column 0 are left open, which lint reports
  assign read_valid_bus[0]                  = 1'b0;
  assign read_data_bus[0]                   = 64'd0;
  assign request_valid_bus[NUM_BANKS]       = rd_req_valid;
  assign request_bank_bus[NUM_BANKS]        = rd_req_bank;
  assign request_address_bus[NUM_BANKS]     = rd_req_addr;
  assign release_valid_bus[NUM_BANKS]       = bank_release_valid;
  assign release_bank_bus[NUM_BANKS]        = bank_release_bank;
  assign rd_data_valid                      = read_valid_bus[NUM_BANKS];
  assign rd_data                            = read_data_bus[NUM_BANKS];

  assign {line_start_valid, line_start_stream, line_start_bank, line_start_sof, line_start_eof, line_start_close,
          line_done_valid, line_done_stream, line_done_bank, line_done_bytes,
          line_drop_valid, line_drop_stream, line_drop_sof, line_drop_error,
          close_request_valid, close_request_stream, close_request_sof} = write_events_bus[NUM_BANKS];

  // RECEIVE PATH
  logic        rx_wr_valid;
  logic        rx_wr_ready;
  logic [73:0] rx_wr_data;
  logic        rx_wr_flush;
  logic        rx_rd_flush;
  logic        rx_rd_valid;
  logic        rx_rd_ready;
  logic [73:0] rx_rd_data;
  logic        ack_valid;
  logic [1:0]  ack_stream;
  logic [4:0]  ack_seq;
  logic [4:0]  ack_nump;
  logic        ack_retry;
  logic        itp_valid;
  logic [26:0] itp_timestamp;
  logic        crc_error_valid;

  link_receive u_link_receive (
    .clk_link    (clk_link),
    .rst_link_n  (link_rst_n),
    .scan_en     (scan_en),
    .lrx_valid   (lrx_valid),
    .lrx_ready   (lrx_ready),
    .lrx_data    (lrx_data),
    .lrx_be      (lrx_be),
    .lrx_first   (lrx_first),
    .lrx_last    (lrx_last),
    .rx_wr_valid (rx_wr_valid),
    .rx_wr_ready (rx_wr_ready),
    .rx_wr_data  (rx_wr_data),
    .rx_wr_flush (rx_wr_flush)
  );

  async_fifo #(
    .WIDTH (74),
    .DEPTH (8)
  ) u_receive_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_link),
    .wr_rst_n  (link_rst_n),
    .wr_peer_reset (core_reset_at_link),
    .wr_valid  (rx_wr_valid),
    .wr_ready  (rx_wr_ready),
    .wr_data   (rx_wr_data),
    .wr_level  (),
    .wr_flush  (rx_wr_flush),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_rst_n),
    .rd_peer_reset (link_reset_at_core),
    .rd_valid  (rx_rd_valid),
    .rd_ready  (rx_rd_ready),
    .rd_data   (rx_rd_data),
    .rd_level  (),
    .rd_flush  (rx_rd_flush)
  );

  rx_parser #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_rx_parser (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .rx_rd_valid        (rx_rd_valid),
    .rx_rd_ready        (rx_rd_ready),
    .rx_rd_data         (rx_rd_data),
    .rx_rd_flush        (rx_rd_flush),
    .cfg_device_address (cfg_device_address),
    .cfg_stream_enable  (cfg_stream_enable[NUM_STREAMS-1:0]),
    .cfg_endpoint       (cfg_endpoint[NUM_STREAMS-1:0]),
    .ack_valid          (ack_valid),
    .ack_stream         (ack_stream),
    .ack_seq            (ack_seq),
    .ack_nump           (ack_nump),
    .ack_retry          (ack_retry),
    .itp_valid          (itp_valid),
    .itp_timestamp      (itp_timestamp),
    .stat_crc_error     (crc_error_valid)
  );

  // BURST SCHEDULER
  logic        launch_valid;
  logic        launch_ready;
  logic [NUM_STREAMS-1:0] launch_ready_stream;
  logic [1:0]  launch_kind;
  logic [1:0]  launch_stream;
  logic [4:0]  launch_seq;
  logic [4:0]  launch_nump;
  logic [1:0]  launch_bank;
  logic [2:0]  launch_packet;
  logic [10:0] launch_bytes;
  logic        launch_eob;
  logic [NUM_STREAMS-1:0] flow_control_ended;
  logic [NUM_STREAMS-1:0] erdy_ended;
  logic [NUM_STREAMS-1:0] tag_lost;
  logic        ack_drop_valid;
  logic [1:0]  ack_drop_stream;

  burst_scheduler #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_burst_scheduler (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .line_done_valid    (line_done_valid),
    .line_done_stream   (line_done_stream),
    .line_done_bank     (line_done_bank),
    .line_done_bytes    (line_done_bytes),
    .ack_valid          (ack_valid),
    .ack_stream         (ack_stream),
    .ack_seq            (ack_seq),
    .ack_nump           (ack_nump),
    .ack_retry          (ack_retry),
    .launch_valid       (launch_valid),
    .launch_ready       (launch_ready),
    .launch_ready_stream (launch_ready_stream),
    .flow_control_ended (flow_control_ended),
    .erdy_ended         (erdy_ended),
    .tag_lost           (tag_lost),
    .launch_kind        (launch_kind),
    .launch_stream      (launch_stream),
    .launch_seq         (launch_seq),
    .launch_nump        (launch_nump),
    .launch_bank        (launch_bank),
    .launch_packet      (launch_packet),
    .launch_bytes       (launch_bytes),
    .launch_eob         (launch_eob),
    .bank_release_valid (bank_release_valid),
    .bank_release_bank  (bank_release_bank),
    .cfg_stream_enable  (cfg_stream_enable[NUM_STREAMS-1:0]),
    .cfg_zlp_enable     (cfg_zlp_enable[NUM_STREAMS-1:0]),
    .cfg_clear_halt     (cfg_clear_halt[NUM_STREAMS-1:0]),
    .stat_halted        (stat_halted[NUM_STREAMS-1:0]),
    .stat_next_sequence (stat_next_sequence[NUM_STREAMS-1:0]),
    .stat_credit        (stat_credit[NUM_STREAMS-1:0]),
    .ack_drop_valid     (ack_drop_valid),
    .ack_drop_stream    (ack_drop_stream)
  );

  // PAYLOAD BUILDER
  logic [NUM_BANKS-1:0][95:0] bank_header;
  logic                       frame_done_valid;

  payload_builder #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_payload_builder (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .scan_en           (scan_en),
    .line_start_valid  (line_start_valid),
    .line_start_stream (line_start_stream),
    .line_start_bank   (line_start_bank),
    .line_start_sof    (line_start_sof),
    .line_start_eof    (line_start_eof),
    .line_start_close  (line_start_close),
    .line_done_valid   (line_done_valid),
    .line_done_stream  (line_done_stream),
    .line_done_bank    (line_done_bank),
    .line_drop_valid   (line_drop_valid),
    .line_drop_stream  (line_drop_stream),
    .line_drop_sof     (line_drop_sof),
    .line_drop_error   (line_drop_error),
    .close_request_valid  (close_request_valid),
    .close_request_stream (close_request_stream),
    .close_request_sof    (close_request_sof),
    .bank_release_valid (bank_release_valid),
    .bank_release_bank (bank_release_bank),
    .itp_valid         (itp_valid),
    .itp_timestamp     (itp_timestamp),
    .bank_header       (bank_header),
    .stat_frame_id     (stat_frame_id[NUM_STREAMS-1:0]),
    .stat_frame_done   (frame_done_valid)
  );

  // TRANSMIT PATH
  logic         hq_wr_valid;
  logic         hq_wr_ready;
  logic [protocol_pkg::HEADER_ENTRY_BITS-1:0] hq_wr_data;
  logic [1:0]   hq_wr_stream;
  logic [2:0]   hq_wr_level;
  logic         hq_wr_flush;
  logic         hq_rd_valid;
  logic         hq_rd_ready;
  logic [protocol_pkg::HEADER_ENTRY_BITS-1:0] hq_rd_data;
  logic         hq_rd_flush;
  logic         pf_wr_valid;
  logic         pf_wr_ready;
  logic [72:0]  pf_wr_data;
  logic [5:0]   pf_wr_level;
  logic         pf_wr_flush;
  logic         pf_rd_valid;
  logic         pf_rd_ready;
  logic [72:0]  pf_rd_data;
  logic [5:0]   pf_rd_level;
  logic         pf_rd_flush;
  logic [3:0]   end_gray;

  tx_packetizer #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_tx_packetizer (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .launch_valid       (launch_valid),
    .launch_ready       (launch_ready),
    .launch_ready_stream (launch_ready_stream),
    .flow_control_ended (flow_control_ended),
    .erdy_ended         (erdy_ended),
    .tag_lost           (tag_lost),
    .launch_kind        (launch_kind),
    .launch_stream      (launch_stream),
    .launch_seq         (launch_seq),
    .launch_nump        (launch_nump),
    .launch_bank        (launch_bank),
    .launch_packet      (launch_packet),
    .launch_bytes       (launch_bytes),
    .launch_eob         (launch_eob),
    .cfg_device_address (cfg_device_address),
    .cfg_endpoint       (cfg_endpoint[NUM_STREAMS-1:0]),
    .bank_header        (bank_header),
    .rd_req_valid       (rd_req_valid),
    .rd_req_bank        (rd_req_bank),
    .rd_req_addr        (rd_req_addr),
    .rd_data_valid      (rd_data_valid),
    .rd_data            (rd_data),
    .bank_read_busy     (bank_read_busy),
    .hq_wr_valid        (hq_wr_valid),
    .hq_wr_ready        (hq_wr_ready),
    .hq_wr_data         (hq_wr_data),
    .hq_wr_stream       (hq_wr_stream),
    .hq_wr_level        (hq_wr_level),
    .hq_wr_flush        (hq_wr_flush),
    .pf_wr_valid        (pf_wr_valid),
    .pf_wr_ready        (pf_wr_ready),
    .pf_wr_data         (pf_wr_data),
    .pf_wr_level        (pf_wr_level),
    .pf_wr_flush        (pf_wr_flush),
    .end_gray           (end_gray)
  );

  async_fifo #(
    .WIDTH (protocol_pkg::HEADER_ENTRY_BITS),
    .DEPTH (4)
  ) u_header_queue (
    .scan_en   (scan_en),
    .wr_clk    (clk_core),
    .wr_rst_n  (core_rst_n),
    .wr_peer_reset (link_reset_at_core),
    .wr_valid  (hq_wr_valid),
    .wr_ready  (hq_wr_ready),
    .wr_data   (hq_wr_data),
    .wr_level  (hq_wr_level),
    .wr_flush  (hq_wr_flush),
    .rd_clk    (clk_link),
    .rd_rst_n  (link_rst_n),
    .rd_peer_reset (core_reset_at_link),
    .rd_valid  (hq_rd_valid),
    .rd_ready  (hq_rd_ready),
    .rd_data   (hq_rd_data),
    .rd_level  (),
    .rd_flush  (hq_rd_flush)
  );

  async_fifo #(
    .WIDTH (73),
    .DEPTH (32)
  ) u_payload_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_core),
    .wr_rst_n  (core_rst_n),
    .wr_peer_reset (link_reset_at_core),
    .wr_valid  (pf_wr_valid),
    .wr_ready  (pf_wr_ready),
    .wr_data   (pf_wr_data),
    .wr_level  (pf_wr_level),
    .wr_flush  (pf_wr_flush),
    .rd_clk    (clk_link),
    .rd_rst_n  (link_rst_n),
    .rd_peer_reset (core_reset_at_link),
    .rd_valid  (pf_rd_valid),
    .rd_ready  (pf_rd_ready),
    .rd_data   (pf_rd_data),
    .rd_level  (pf_rd_level),
    .rd_flush  (pf_rd_flush)
  );

  link_transmit u_link_transmit (
    .clk_link    (clk_link),
    .rst_link_n  (link_rst_n),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .hq_rd_valid (hq_rd_valid),
    .hq_rd_ready (hq_rd_ready),
    .hq_rd_data  (hq_rd_data),
    .hq_rd_flush (hq_rd_flush),
    .pf_rd_valid (pf_rd_valid),
    .pf_rd_ready (pf_rd_ready),
    .pf_rd_data  (pf_rd_data),
    .pf_rd_level (pf_rd_level),
    .pf_rd_flush (pf_rd_flush),
    .ltx_valid   (ltx_valid),
    .ltx_ready   (ltx_ready),
    .ltx_data    (ltx_data),
    .ltx_be      (ltx_be),
    .ltx_first   (ltx_first),
    .ltx_last    (ltx_last),
    .ltx_abort   (ltx_abort),
    .end_gray    (end_gray)
  );

  // REGISTERS
  logic        core_request;
  logic        core_write;
  logic [9:0]  core_address;
  logic [16:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_in_reset;
  logic        link_in_reset;
  logic        line_drop_event;
  logic        ack_drop_event;
  logic        crc_error_event;
  logic        frame_done_event;

  ahb_registers #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_ahb_registers (
    .clk              (clk_fabric),
    .rst_n            (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_in_reset    (core_in_reset),
    .link_in_reset    (link_in_reset),
    .line_drop_event  (line_drop_event),
    .ack_drop_event   (ack_drop_event),
    .crc_error_event  (crc_error_event),
    .frame_done_event (frame_done_event)
  );

  register_crossing #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_register_crossing (
    .clk_fabric              (clk_fabric),
    .rst_fabric_n            (fabric_rst_n),
    .fabric_request          (core_request),
    .fabric_write            (core_write),
    .fabric_address          (core_address),
    .fabric_write_data       (core_write_data),
    .fabric_acknowledge      (core_acknowledge),
    .fabric_read_data        (core_read_data),
    .fabric_core_in_reset    (core_in_reset),
    .fabric_link_in_reset    (link_in_reset),
    .fabric_line_drop_event  (line_drop_event),
    .fabric_ack_drop_event   (ack_drop_event),
    .fabric_crc_error_event  (crc_error_event),
    .fabric_frame_done_event (frame_done_event),
    .rst_core_port_n         (rst_core_n),
    .rst_link_port_n         (rst_link_n),
    .clk_core                (clk_core),
    .rst_core_n              (core_rst_n),
    .scan_en                 (scan_en),
    .cfg_device_address      (cfg_device_address),
    .cfg_stall_limit         (cfg_stall_limit),
    .cfg_stream_enable       (cfg_stream_enable),
    .cfg_zlp_enable          (cfg_zlp_enable),
    .cfg_endpoint            (cfg_endpoint),
    .cfg_payload_bytes       (cfg_payload_bytes),
    .cfg_frame_lines         (cfg_frame_lines),
    .cfg_clear_halt          (cfg_clear_halt),
    .cfg_changed             (cfg_changed),
    .stat_banks_held         (stat_banks_held),
    .stat_halted             (stat_halted),
    .stat_next_sequence      (stat_next_sequence),
    .stat_credit             (stat_credit),
    .stat_frame_id           (stat_frame_id),
    .line_drop_valid         (line_drop_valid),
    .line_drop_stream        (line_drop_stream),
    .ack_drop_valid          (ack_drop_valid),
    .ack_drop_stream         (ack_drop_stream),
    .crc_error_valid         (crc_error_valid),
    .frame_done_valid        (frame_done_valid)
  );

  // Streams above NUM_STREAMS read as idle
  for (genvar stream = NUM_STREAMS; stream < MAX_STREAMS; stream++) begin : g_unused_stream
    assign stat_halted[stream]        = 1'b0;
    assign stat_next_sequence[stream] = 5'd0;
    assign stat_credit[stream]        = 5'd0;
    assign stat_frame_id[stream]      = 1'b0;
  end

  // CHECKS
  // The checks look back over several cycles, so they wait until the core has been out of reset
  // for longer than the longest of them. This counter serves the checks alone.
  logic [3:0] cycles_since_reset;
  logic       checks_armed;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycles_since_reset <= 4'd0;
    end else if (cycles_since_reset != 4'd15) begin
      cycles_since_reset <= cycles_since_reset + 4'd1;
    end
  end

  assign checks_armed = cycles_since_reset == 4'd15;

  // Every request returns its word exactly bank_read_latency cycles later, and no word comes unasked
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_read_latency
    read_latency_exact: assert property (@(posedge clk_core) disable iff (!checks_armed)
      $past(rd_req_valid && rd_req_bank == 2'(bank), bank_read_latency(bank)) |-> rd_data_valid);
  end

  read_data_requested: assert property (@(posedge clk_core) disable iff (!checks_armed)
    rd_data_valid
    |-> $past(rd_req_valid && rd_req_bank == 2'd3, bank_read_latency(3))
     || $past(rd_req_valid && rd_req_bank == 2'd2, bank_read_latency(2))
     || $past(rd_req_valid && rd_req_bank == 2'd1, bank_read_latency(1))
     || $past(rd_req_valid && rd_req_bank == 2'd0, bank_read_latency(0)));

  // Every ACK that grants credit and calls for a header must be answered within the bound when its
  // stream has no header waiting: an ACK of every packet sent (data or NRDY), a retry (data) or an
  // ACK to a halted stream (STALL). The parser registers its decode, so the ACK shows one cycle after
  // its last word left the receive FIFO, and the header must be written within nine more. The
  // scheduler flags an ACK outside the window one cycle after it, and such an ACK yields no header.
  // Nothing is launched while a link reset holds the transmit crossing empty.
  logic [3:0]      cycles_since_flush;
  logic [3:0]      halted_by_stream;
  logic [3:0]      enabled_by_stream;
  logic [3:0]      ready_by_stream;
  logic [3:0][4:0] next_sequence_by_stream;
  logic            ack_calls_for_header;
  logic            ack_stream_idle;
  logic            ack_timed;
  logic            header_write;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycles_since_flush <= 4'd0;
    end else if (hq_wr_flush) begin
      cycles_since_flush <= 4'd0;
    end else if (cycles_since_flush != 4'd15) begin
      cycles_since_flush <= cycles_since_flush + 4'd1;
    end
  end

  assign halted_by_stream        = {1'b0, stat_halted};
  assign enabled_by_stream       = {1'b0, cfg_stream_enable & ~cfg_clear_halt};
  assign ready_by_stream         = 4'(launch_ready_stream);
  assign next_sequence_by_stream = {5'd0, stat_next_sequence};
  assign ack_calls_for_header    = halted_by_stream[ack_stream] || ack_retry
                                || ack_seq == next_sequence_by_stream[ack_stream];
  assign ack_stream_idle         = ready_by_stream[ack_stream]
                                && !(launch_valid && launch_stream == ack_stream);
  assign ack_timed               = ack_valid && ack_nump != 5'd0 && enabled_by_stream[ack_stream]
                                && ack_calls_for_header && ack_stream_idle;
  assign header_write            = hq_wr_valid & hq_wr_ready;

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_response_bound
    logic       answered;
    logic [8:0] timed_history;     // bit k: a timed ACK of this stream k + 1 cycles ago
    logic [7:0] dropped_history;
    logic [8:0] answered_history;

    assign answered = header_write && hq_wr_stream == 2'(stream);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        timed_history    <= '0;
        dropped_history  <= '0;
        answered_history <= '0;
      end else begin
        timed_history    <= {timed_history[7:0], ack_timed && ack_stream == 2'(stream)};
        dropped_history  <= {dropped_history[6:0], ack_drop_valid && ack_drop_stream == 2'(stream)};
        answered_history <= {answered_history[7:0], answered};
      end
    end

    response_bound: assert property (@(posedge clk_core) disable iff (!checks_armed)
      cycles_since_flush >= 4'd10 && timed_history[8] && !dropped_history[7]
      |-> answered || answered_history[8:0] != 9'd0);
  end

endmodule
