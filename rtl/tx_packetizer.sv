// Header builder and payload datapath of the transmit side.
module tx_packetizer #(
  parameter int NUM_STREAMS = 2
) (
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,

  // LAUNCH
  input  logic                        launch_valid,
  output logic                        launch_ready,
  output logic [NUM_STREAMS-1:0]      launch_ready_stream,
  output logic [NUM_STREAMS-1:0]      flow_control_ended,   // last tag ended this cycle: NRDY or EOB
  output logic [NUM_STREAMS-1:0]      erdy_ended,           // last tag ended this cycle: ERDY
  output logic [NUM_STREAMS-1:0]      tag_lost,             // NRDY, EOB or ERDY lost to a link reset
  input  logic [1:0]                  launch_kind,
  input  logic [1:0]                  launch_stream,
  input  logic [4:0]                  launch_seq,
  input  logic [4:0]                  launch_nump,
  input  logic [1:0]                  launch_bank,
  input  logic [2:0]                  launch_packet,
  input  logic [10:0]                 launch_bytes,
  input  logic                        launch_eob,

  // CONFIGURATION
  input  logic [6:0]                  cfg_device_address,
  input  logic [NUM_STREAMS-1:0][3:0] cfg_endpoint,

  // CLASS HEADERS
  input  logic [3:0][95:0]            bank_header,

  // BANK ARRAY
  output logic                        rd_req_valid,
  output logic [1:0]                  rd_req_bank,
  output logic [8:0]                  rd_req_addr,
  input  logic                        rd_data_valid,
  input  logic [63:0]                 rd_data,
  output logic [3:0]                  bank_read_busy,

  // HEADER QUEUE
  output logic                        hq_wr_valid,
  input  logic                        hq_wr_ready,
  output logic [protocol_pkg::HEADER_ENTRY_BITS-1:0] hq_wr_data,
  output logic [1:0]                  hq_wr_stream,
  input  logic [2:0]                  hq_wr_level,
  input  logic                        hq_wr_flush,

  // PAYLOAD FIFO
  output logic                        pf_wr_valid,
  input  logic                        pf_wr_ready,
  output logic [72:0]                 pf_wr_data,
  input  logic [5:0]                  pf_wr_level,
  input  logic                        pf_wr_flush,

  // PACKET ENDS
  input  logic [3:0]                  end_gray
);

  import crc_pkg::*;
  import protocol_pkg::*;

  localparam logic [1:0] PLACE_DATA  = 2'd0;
  localparam logic [1:0] PLACE_TAIL  = 2'd1;
  localparam logic [1:0] PLACE_CRC   = 2'd2;
  localparam logic [1:0] PLACE_EMPTY = 2'd3;

  logic flush;

  assign flush = hq_wr_flush | pf_wr_flush;

  // LAUNCH ACCEPTANCE
  logic       launch_fire;
  logic       launch_data;
  logic [3:0] queue_occupancy;
  logic [2:0] descriptor_count;
  logic       header_valid;
  logic       crc_valid;

  assign queue_occupancy = {1'b0, hq_wr_level} + 4'(header_valid) + 4'(crc_valid);
  assign launch_data     = launch_kind == KIND_DATA;

  always_comb begin
    if (flush) begin
      launch_ready = 1'b0;
    end else if (launch_data) begin
      launch_ready = queue_occupancy < 4'd4 && descriptor_count != 3'd4;
    end else begin
      launch_ready = queue_occupancy < 4'd4;
    end
  end

  assign launch_fire = launch_valid & launch_ready;

  // HEADER FIELDS
  logic           header_clk;
  header_fields_t header_fields;
  logic [1:0]     header_stream;
  logic [2:0]     header_release;
  logic [3:0]     launch_endpoint;
  logic [7:0]     launch_words;

  always_comb begin
    launch_endpoint = cfg_endpoint[0];
    for (int stream = 1; stream < NUM_STREAMS; stream++) begin
      if (launch_stream == 2'(stream)) begin
        launch_endpoint = cfg_endpoint[stream];
      end
    end
  end

  assign launch_words = 8'((launch_bytes + 11'd11) >> 3);

  clock_gate u_header_gate (
    .clk         (clk_core),
    .enable      (launch_fire),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_fields.kind     <= launch_kind;
    header_fields.address  <= cfg_device_address;
    header_fields.endpoint <= launch_endpoint;
    header_fields.seq      <= launch_seq;
    header_fields.nump     <= launch_nump;
    header_fields.eob      <= launch_eob;
    header_fields.bytes    <= launch_bytes;
    header_stream          <= launch_stream;
    header_release         <= (launch_words < 8'd4) ? launch_words[2:0] : 3'd4;
  end

  // HEADER CRC
  logic          crc_clk;
  header_entry_t queue_entry;
  logic [1:0]    entry_stream;

  clock_gate u_crc_gate (
    .clk         (clk_core),
    .enable      (header_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    queue_entry.fields        <= header_fields;
    queue_entry.crc           <= header_crc16(packet_header(header_fields));
    queue_entry.release_words <= header_release;
    entry_stream              <= header_stream;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      header_valid <= 1'b0;
      crc_valid    <= 1'b0;
    end else begin
      header_valid <= launch_fire;
      crc_valid    <= header_valid & ~flush;
    end
  end

  // HEADER QUEUE WRITE
  assign hq_wr_valid  = crc_valid & ~flush;
  assign hq_wr_data   = queue_entry;
  assign hq_wr_stream = entry_stream;

  // DESCRIPTOR QUEUE
  logic [1:0]  descriptor_write;
  logic [1:0]  descriptor_read;
  logic [3:0][15:0] descriptor;
  logic        descriptor_pop;
  logic        descriptor_push;
  logic        desc_ready;

  assign descriptor_push = launch_fire & launch_data;
  assign descriptor_pop  = desc_ready & (descriptor_count != 3'd0);

  for (genvar entry = 0; entry < 4; entry++) begin : g_descriptor
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (descriptor_push && descriptor_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] fields;

    always_ff @(posedge entry_clk) begin
      fields <= {launch_bank, launch_packet, launch_bytes};
    end

    assign descriptor[entry] = fields;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      descriptor_write <= '0;
      descriptor_read  <= '0;
      descriptor_count <= '0;
    end else if (flush) begin
      descriptor_write <= '0;
      descriptor_read  <= '0;
      descriptor_count <= '0;
    end else begin
      descriptor_write <= descriptor_write + 2'(descriptor_push);
      descriptor_read  <= descriptor_read + 2'(descriptor_pop);
      descriptor_count <= descriptor_count + 3'(descriptor_push) - 3'(descriptor_pop);
    end
  end

  // PACKET TAGS
  // Every launch writes its stream and kind into the tag ring, in launch order. The tags from
  // the synchronized packet-end count up to the written count belong to packets whose last
  // word the link has not yet been seen to accept.
  localparam logic [1:0] TAG_NONE         = 2'd0;
  localparam logic [1:0] TAG_FLOW_CONTROL = 2'd1;   // NRDY, or data packet with EOB
  localparam logic [1:0] TAG_ERDY         = 2'd2;

  logic [3:0]       end_gray_synced;
  logic [3:0]       end_count;
  logic [3:0]       tag_write;
  logic [3:0]       outstanding;
  logic [2:0]       tag_index;
  logic [7:0][1:0]  tag_stream;
  logic [7:0][1:0]  tag_kind;
  logic [1:0]       launch_tag;
  logic             flush_q;
  logic             flush_ended;

  sync_2ff #(.WIDTH(4)) u_end_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (end_gray),
    .q     (end_gray_synced)
  );

  // The count is taken in binary one cycle later to keep the verdict's path short. It has
  // settled many cycles before a flush ends.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      end_count <= 4'd0;
    end else begin
      end_count <= {end_gray_synced[3], ^end_gray_synced[3:2], ^end_gray_synced[3:1], ^end_gray_synced};
    end
  end

  assign outstanding = tag_write - end_count;
  assign flush_ended = flush_q & ~flush;

  always_comb begin
    if (launch_kind == KIND_ERDY) begin
      launch_tag = TAG_ERDY;
    end else if (launch_kind == KIND_NRDY || (launch_data && launch_eob)) begin
      launch_tag = TAG_FLOW_CONTROL;
    end else begin
      launch_tag = TAG_NONE;
    end
  end

  // The ring is emptied in the cycle in which the flush ends, and a launch held in the
  // scheduler's register through the flush can fire in that same cycle.
  assign tag_index = flush_ended ? end_count[2:0] : tag_write[2:0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag_write <= 4'd0;
      flush_q   <= 1'b0;
    end else begin
      tag_write <= (flush_ended ? end_count : tag_write) + 4'(launch_fire);
      flush_q   <= flush;
    end
  end

  logic tag_clk;

  clock_gate u_tag_gate (
    .clk         (clk_core),
    .enable      (launch_fire),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_stream[tag_index] <= launch_stream;
    tag_kind[tag_index]   <= launch_tag;
  end

  // HEADERS WAITING PER STREAM
  // The last hq_wr_level tags before those still in the two header stages are the entries
  // that the link side has not yet taken from the header queue, as the core side sees it.
  logic [2:0]             queue_write;
  logic [NUM_STREAMS-1:0] header_held;
  logic [NUM_STREAMS-1:0] header_waiting;

  assign queue_write = tag_write[2:0] - 3'(header_valid) - 3'(crc_valid);

  always_comb begin
    logic [2:0] index;

    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      header_held[stream] = (header_valid && header_stream == 2'(stream))
                         || (crc_valid && entry_stream == 2'(stream));
      for (int age = 0; age < 4; age++) begin
        index = queue_write - 3'd1 - 3'(age);
        if (3'(age) < hq_wr_level && tag_stream[index] == 2'(stream)) begin
          header_held[stream] = 1'b1;
        end
      end
      header_waiting[stream] = header_held[stream] || (launch_fire && launch_stream == 2'(stream));
    end
  end

  // PACKETS ENDED
  // The tags from the retire count up to the end count belong to packets whose last word the
  // link port has accepted since the cycle before. For each stream the newest of them that is
  // not TAG_NONE tells the scheduler whether the host is now in flow control.
  logic [3:0] tag_retire;
  logic [3:0] ended;

  assign ended = end_count - tag_retire;

  always_comb begin
    logic [2:0] index;

    flow_control_ended = '0;
    erdy_ended         = '0;
    for (int age = 0; age < 8; age++) begin
      index = tag_retire[2:0] + 3'(age);
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (4'(age) < ended && tag_stream[index] == 2'(stream) && tag_kind[index] != TAG_NONE) begin
          flow_control_ended[stream] = tag_kind[index] == TAG_FLOW_CONTROL;
          erdy_ended[stream]         = tag_kind[index] == TAG_ERDY;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag_retire <= 4'd0;
    end else begin
      tag_retire <= end_count;
    end
  end

  // PACKETS LOST TO A LINK RESET
  // Nothing is accepted at the link port while the link domain is in reset, so the end count
  // has settled long before the flush ends. The streams with a tag other than TAG_NONE that
  // has not ended are taken from the cycle before and reported once, in the cycle in which
  // the flush ends.
  logic [NUM_STREAMS-1:0] open_tags;
  logic [NUM_STREAMS-1:0] lost_verdict;

  always_comb begin
    logic [2:0] index;

    open_tags = '0;
    for (int age = 0; age < 8; age++) begin
      index = end_count[2:0] + 3'(age);
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (4'(age) < outstanding && tag_stream[index] == 2'(stream) && tag_kind[index] != TAG_NONE) begin
          open_tags[stream] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lost_verdict <= '0;
    end else begin
      lost_verdict <= open_tags;
    end
  end

  assign tag_lost = flush_ended ? lost_verdict : '0;

  // The bits are registered from this cycle's state, so they miss a launch that
  // fires in the next cycle. The scheduler leaves out the stream of its own
  // launch register for that reason.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      launch_ready_stream <= '0;
    end else begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        launch_ready_stream[stream] <= !flush && !header_waiting[stream]
                                    && queue_occupancy + 4'(launch_fire) < 4'd4
                                    && descriptor_count + 3'(descriptor_push) < 3'd4;
      end
    end
  end

  // READ CONTROLLER
  logic       slot_valid;
  logic       slot_read;
  logic       slot_first;
  logic       slot_header;
  logic       slot_header_upper;
  logic [1:0] slot_bank;
  logic       slot_emit;
  logic       slot_crc;
  logic       slot_crc_first;
  logic [1:0] slot_place;
  logic       slot_last;
  logic [2:0] slot_pad;
  logic [2:0] slot_tail;
  logic       fifo_write;
  logic [3:0] controller_busy;

  read_controller u_read_controller (
    .clk_core,
    .rst_core_n,
    .scan_en,
    .flush,
    .desc_valid        (descriptor_count != 3'd0),
    .desc_ready,
    .desc_bank         (descriptor[descriptor_read][15:14]),
    .desc_packet       (descriptor[descriptor_read][13:11]),
    .desc_bytes        (descriptor[descriptor_read][10:0]),
    .fifo_level        (pf_wr_level),
    .fifo_write,
    .rd_req_valid,
    .rd_req_bank,
    .rd_req_addr,
    .rd_data_valid,
    .bank_busy         (controller_busy),
    .slot_valid,
    .slot_read,
    .slot_first,
    .slot_header,
    .slot_header_upper,
    .slot_bank,
    .slot_emit,
    .slot_crc,
    .slot_crc_first,
    .slot_place,
    .slot_last,
    .slot_pad,
    .slot_tail
  );

  // BANKS STILL TO BE READ
  // A bank stays busy from the launch of a data packet until its last request
  // has left the read controller, so that the line writer does not reuse it.
  always_comb begin
    logic [1:0] index;

    bank_read_busy = controller_busy;
    for (int entry = 0; entry < 4; entry++) begin
      index = descriptor_read + 2'(entry);
      if (3'(entry) < descriptor_count) begin
        bank_read_busy[descriptor[index][15:14]] = 1'b1;
      end
    end
  end

  // CAPTURE AND HEADER MERGE
  // The two header slots of a payload's first packet carry the class header in
  // place of bank data: bytes 0 to 3 in the upper half of the first, bytes 4 to 11
  // in the second. The realigner then treats them like bank words.
  logic        capture_clk;
  logic        capture_valid;
  logic [63:0] capture_word;
  logic [63:0] header_word;
  logic [95:0] class_header;
  logic        capture_first;
  logic        capture_emit;
  logic        capture_crc;
  logic        capture_crc_first;
  logic [1:0]  capture_place;
  logic        capture_last;
  logic [2:0]  capture_pad;
  logic [2:0]  capture_tail;

  assign class_header = bank_header[slot_bank];
  assign header_word  = slot_header_upper ? class_header[95:32] : {class_header[31:0], 32'h0};

  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (slot_valid | slot_read),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word      <= slot_header ? header_word : rd_data;
    capture_first     <= slot_first;
    capture_emit      <= slot_emit;
    capture_crc       <= slot_crc;
    capture_crc_first <= slot_crc_first;
    capture_place     <= slot_place;
    capture_last      <= slot_last;
    capture_pad       <= slot_pad;
    capture_tail      <= slot_tail;
  end

  // REALIGNER
  // Line bytes leave four lanes from where they were stored: each output word is
  // the upper half of one input word and the lower half of the next. The CRC-32
  // takes a second view of the same bytes, shifted so that the packet ends in
  // lane 7, with zeros ahead of byte 0 (see crc32_64).
  logic        realign_clk;
  logic        realign_valid;
  logic [63:0] previous_word;
  logic [23:0] older_word;          // bytes 5 to 7, the lowest the CRC view reaches
  logic [63:0] realign_word;
  logic [63:0] realign_crc_word;
  logic [151:0] window;
  logic        realign_crc;
  logic        realign_crc_first;
  logic [2:0]  realign_pad;
  logic [1:0]  realign_place;
  logic        realign_last;
  logic [2:0]  realign_tail;

  assign window = {capture_word, previous_word, older_word};

  clock_gate u_realign_gate (
    .clk         (clk_core),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (realign_clk)
  );

  always_ff @(posedge realign_clk) begin
    if (capture_first) begin
      previous_word <= {capture_word[63:32], 32'h0};
      older_word    <= 24'h0;
    end else begin
      previous_word <= capture_word;
      older_word    <= previous_word[63:40];
    end
    realign_word <= {capture_word[31:0], previous_word[63:32]};
    for (int lane = 0; lane < 8; lane++) begin
      realign_crc_word[8*lane +: 8] <= window[8*(lane + 7 - int'(capture_pad)) +: 8];
    end
    realign_crc       <= capture_crc;
    realign_crc_first <= capture_crc_first;
    realign_pad       <= capture_pad;
    realign_place     <= capture_place;
    realign_last      <= capture_last;
    realign_tail      <= capture_tail;
  end

  // CRC-32
  logic [31:0] payload_crc;

  crc32_64 u_crc32 (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_en,
    .in_valid (realign_valid & realign_crc),
    .in_first (realign_crc_first),
    .in_pad   (realign_pad),
    .in_data  (realign_crc_word),
    .crc      (payload_crc)
  );

  // LANE SELECTS
  // The CRC-32 is placed behind the last data byte, which can be in any lane. The
  // selects are worked out a cycle ahead and kept once per lane.
  logic        delay_clk;
  logic        delay_valid;
  logic [63:0] delay_word;
  logic [1:0]  delay_place;
  logic        delay_last;
  logic [2:0]  delay_tail;

  clock_gate u_delay_gate (
    .clk         (clk_core),
    .enable      (realign_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_word  <= realign_word;
    delay_place <= realign_place;
    delay_last  <= realign_last;
    delay_tail  <= realign_tail;
  end

  logic [7:0]      lane_data;
  logic [7:0]      lane_crc;
  logic [7:0][2:0] lane_crc_byte;
  logic [2:0]      crc_bytes_placed;    // CRC bytes already sent in the word before

  assign crc_bytes_placed = 3'd0 - delay_tail;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_crc_byte[lane] = 3'(lane) - delay_tail;
      case (delay_place)
        PLACE_DATA: begin
          lane_data[lane] = 1'b1;
          lane_crc[lane]  = 1'b0;
        end
        PLACE_TAIL: begin
          lane_data[lane] = 3'(lane) < delay_tail;
          lane_crc[lane]  = 3'(lane) >= delay_tail && !lane_crc_byte[lane][2];
        end
        PLACE_CRC: begin
          lane_data[lane] = 1'b0;
          lane_crc[lane]  = 4'(lane) + 4'(crc_bytes_placed) < 4'd4;
        end
        default: begin
          lane_data[lane] = 1'b0;
          lane_crc[lane]  = 1'b0;
        end
      endcase
    end
  end

  // PLACEMENT
  logic        place_clk;
  logic        place_valid;
  logic [63:0] place_word;
  logic [7:0]  place_data;
  logic [7:0]  place_crc;
  logic [7:0][1:0] place_crc_byte;
  logic [7:0]  place_enable;
  logic        place_last;
  logic [63:0] placed_word;

  clock_gate u_place_gate (
    .clk         (clk_core),
    .enable      (delay_valid),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_word <= delay_word;
    place_data <= lane_data;
    place_crc  <= lane_crc;
    for (int lane = 0; lane < 8; lane++) begin
      place_crc_byte[lane] <= lane_crc_byte[lane][1:0];
    end
    place_enable <= (delay_place == PLACE_EMPTY) ? 8'h0F : (lane_data | lane_crc);
    place_last   <= delay_last;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (place_data[lane]) begin
        placed_word[8*lane +: 8] = place_word[8*lane +: 8];
      end else if (place_crc[lane]) begin
        placed_word[8*lane +: 8] = payload_crc[8*place_crc_byte[lane] +: 8];
      end else begin
        placed_word[8*lane +: 8] = 8'h00;
      end
    end
  end

  assign pf_wr_valid = place_valid & ~flush;
  assign pf_wr_data  = {place_last, place_enable, placed_word};
  assign fifo_write  = pf_wr_valid & pf_wr_ready;

  // STAGE VALIDS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_valid <= 1'b0;
      realign_valid <= 1'b0;
      delay_valid   <= 1'b0;
      place_valid   <= 1'b0;
    end else begin
      capture_valid <= slot_valid & ~flush;
      realign_valid <= capture_valid & capture_emit & ~flush;
      delay_valid   <= realign_valid & ~flush;
      place_valid   <= delay_valid & ~flush;
    end
  end

  // CHECKS
  one_header_per_stream : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    launch_fire |-> !header_held[launch_stream]
  );

  launch_never_waits : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    launch_valid && !flush |-> launch_ready
  );

  // Launched packets not yet seen to end are at most six: four in the header queue and its two
  // header stages, which launch_ready counts together, one data packet whose header the link
  // side has taken and whose last word is still to come, and one for the skew between the read
  // pointer's synchronizer and the end count's. Eight keep the 4-bit counts unambiguous.
  tags_within_ring : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    outstanding <= 4'd8
  );

  // The link port takes at most one last word a link cycle, and the link cycle is longer than the
  // core cycle at both grades, so the verdict reads at most one ended tag a cycle.
  one_end_per_cycle : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    ended <= 4'd1
  );

  header_queue_never_overflows : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    hq_wr_valid |-> hq_wr_ready
  );

  payload_fifo_never_overflows : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    pf_wr_valid |-> pf_wr_ready
  );

endmodule
