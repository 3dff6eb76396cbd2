// Bank read requests for the data packets, paced by the payload FIFO.
module read_controller (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        flush,

  // DATA PACKET DESCRIPTOR
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [1:0]  desc_bank,
  input  logic [2:0]  desc_packet,
  input  logic [10:0] desc_bytes,

  // PAYLOAD FIFO ACCOUNTING
  input  logic [5:0]  fifo_level,
  input  logic        fifo_write,

  // BANK ARRAY
  output logic        rd_req_valid,
  output logic [1:0]  rd_req_bank,
  output logic [8:0]  rd_req_addr,
  input  logic        rd_data_valid,
  output logic [3:0]  bank_busy,          // requests of an accepted packet still to leave

  // SLOT AT THE CAPTURE REGISTER, ALIGNED WITH rd_data
  output logic        slot_valid,
  output logic        slot_read,
  output logic        slot_first,
  output logic        slot_header,
  output logic        slot_header_upper,
  output logic [1:0]  slot_bank,
  output logic        slot_emit,
  output logic        slot_crc,
  output logic        slot_crc_first,
  output logic [1:0]  slot_place,
  output logic        slot_last,
  output logic [2:0]  slot_pad,
  output logic [2:0]  slot_tail
);

  import usb3_video_pkg::*;

  localparam int FIFO_DEPTH  = 32;
  localparam int MAX_LATENCY = bank_read_latency(0);

  localparam logic [1:0] PLACE_DATA  = 2'd0;
  localparam logic [1:0] PLACE_TAIL  = 2'd1;
  localparam logic [1:0] PLACE_CRC   = 2'd2;
  localparam logic [1:0] PLACE_EMPTY = 2'd3;

  // A packet is a run of slots, one a cycle. Slot 0 only primes the realigner,
  // and every later slot gives one payload FIFO word. A slot reads a bank word
  // or, for the class header and the CRC-32 words, reads nothing.
  typedef struct packed {
    logic       first;
    logic       header;
    logic       header_upper;
    logic [1:0] bank;
    logic       emit;
    logic       crc;
    logic       crc_first;
    logic [1:0] place;
    logic       last;
    logic [2:0] pad;
    logic [2:0] tail;
  } slot_info_t;

  // DESCRIPTOR DECODE
  logic       next_valid;
  logic [1:0] next_bank;
  logic       next_header;
  logic [7:0] next_last_slot;
  logic [7:0] next_data_words;
  logic       next_has_reads;
  logic [7:0] next_read_last;
  logic [7:0] next_addr_pair;   // first read address, always even
  logic [2:0] next_pad;
  logic [2:0] next_tail;

  logic [7:0] words_out;
  logic [7:0] words_of_data;
  logic [7:0] words_spanned;
  logic       has_reads;
  logic       load_next;
  logic       load_current;

  assign words_out     = 8'((desc_bytes + 11'd11) >> 3);
  assign words_of_data = 8'((desc_bytes + 11'd7) >> 3);
  assign words_spanned = 8'((desc_bytes + 11'd3) >> 3);

  // Packet 0 reads line bytes 0 to bytes - 13 in slots 2 on, packet k reads from
  // byte 1024k - 12 in slots 0 on. Either way the last read is in slot (bytes + 3) / 8.
  assign has_reads = (desc_packet == 3'd0) ? desc_bytes > 11'd12 : desc_bytes != 11'd0;

  assign desc_ready = ~next_valid;
  assign load_next  = desc_valid & desc_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_valid <= 1'b0;
    end else if (flush) begin
      next_valid <= 1'b0;
    end else if (load_next) begin
      next_valid <= 1'b1;
    end else if (load_current) begin
      next_valid <= 1'b0;
    end
  end

  logic next_clk;

  clock_gate u_next_gate (
    .clk         (clk_core),
    .enable      (load_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_bank       <= desc_bank;
    next_header     <= desc_packet == 3'd0;
    next_last_slot  <= words_out;
    next_data_words <= words_of_data;
    next_has_reads  <= has_reads;
    next_read_last  <= words_spanned;
    next_addr_pair  <= (desc_packet == 3'd0) ? 8'd0 : 8'({desc_packet, 6'd0} - 9'd1);
    next_pad        <= 3'd0 - desc_bytes[2:0];
    next_tail       <= desc_bytes[2:0];
  end

  // CURRENT PACKET
  logic       current_active;
  logic [1:0] current_bank;
  logic       current_header;
  logic [7:0] current_last_slot;
  logic [7:0] current_data_words;
  logic       current_has_reads;
  logic [7:0] current_read_last;
  logic [8:0] current_addr;
  logic [2:0] current_pad;
  logic [2:0] current_tail;
  logic [7:0] slot;

  logic       issue;
  logic       issue_read;
  logic       final_slot;
  logic [3:0] latency;
  logic [3:0] horizon;
  logic [5:0] in_flight;
  logic [6:0] committed;
  slot_info_t new_slot;

  assign latency    = 4'(bank_read_latency(int'(current_bank)));
  assign committed  = {1'b0, fifo_level} + {1'b0, in_flight};
  assign final_slot = slot == current_last_slot;
  assign issue_read = current_has_reads && (slot >= 8'd2 || !current_header) && slot <= current_read_last;

  // A slot goes out only if its word has room in the FIFO counting the words
  // still in flight, and only if it lands behind every slot already issued.
  assign issue = current_active
               & ~flush
               & (slot == 8'd0 || committed < 7'(FIFO_DEPTH))
               & (latency >= horizon);

  assign load_current = next_valid & (~current_active | (issue & final_slot));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      current_active <= 1'b0;
    end else if (flush) begin
      current_active <= 1'b0;
    end else if (load_current) begin
      current_active <= 1'b1;
    end else if (issue && final_slot) begin
      current_active <= 1'b0;
    end
  end

  // The packet's fields load once a packet, and the slot and address move on every issue
  logic current_clk;
  logic slot_clk;

  clock_gate u_current_gate (
    .clk         (clk_core),
    .enable      (load_current),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  clock_gate u_slot_gate (
    .clk         (clk_core),
    .enable      (load_current | issue),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge current_clk) begin
    current_bank       <= next_bank;
    current_header     <= next_header;
    current_last_slot  <= next_last_slot;
    current_data_words <= next_data_words;
    current_has_reads  <= next_has_reads;
    current_read_last  <= next_read_last;
    current_pad        <= next_pad;
    current_tail       <= next_tail;
  end

  always_ff @(posedge slot_clk) begin
    if (load_current) begin
      current_addr <= {next_addr_pair, 1'b0};
      slot         <= 8'd0;
    end else begin
      slot <= slot + 8'd1;
      if (issue_read) begin
        current_addr <= current_addr + 9'd1;
      end
    end
  end

  // BANKS STILL TO BE READ
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_busy[bank] = (next_valid && next_bank == 2'(bank))
                     || (current_active && current_bank == 2'(bank))
                     || (rd_req_valid && rd_req_bank == 2'(bank));
    end
  end

  // SLOT DECODE
  always_comb begin
    new_slot.first        = slot == 8'd0;
    new_slot.header       = current_header && slot < 8'd2;
    new_slot.header_upper = slot == 8'd1;
    new_slot.bank         = current_bank;
    new_slot.emit         = slot != 8'd0;
    new_slot.crc          = slot != 8'd0 && slot <= current_data_words;
    new_slot.crc_first    = slot == 8'd1 && current_data_words != 8'd0;
    new_slot.last         = final_slot;
    new_slot.pad          = current_pad;
    new_slot.tail         = current_tail;
    if (current_data_words == 8'd0) begin
      new_slot.place = PLACE_EMPTY;
    end else if (slot == current_data_words && current_tail != 3'd0) begin
      new_slot.place = PLACE_TAIL;
    end else if (slot > current_data_words) begin
      new_slot.place = PLACE_CRC;
    end else begin
      new_slot.place = PLACE_DATA;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_req_valid <= 1'b0;
    end else begin
      rd_req_valid <= issue & issue_read;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (issue & issue_read),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    rd_req_bank <= current_bank;
    rd_req_addr <= current_addr;
  end

  // WORDS IN FLIGHT
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_flight <= '0;
      horizon   <= '0;
    end else begin
      if (flush) begin
        in_flight <= '0;
      end else begin
        in_flight <= in_flight + 6'(issue && slot != 8'd0) - 6'(fifo_write);
      end
      if (issue) begin
        horizon <= latency;
      end else if (horizon != 4'd0) begin
        horizon <= horizon - 4'd1;
      end
    end
  end

  // SLOT DELAY LINE
  // A slot enters at the position of its bank latency and leaves at position 0
  // in the cycle its word is on rd_data. A flush drops the slots but keeps the
  // read marks, because those words still arrive.
  // Each position's fields load only when a slot or a read mark moves into it, and they are
  // read only behind line_valid or line_read, so a position above the bank's latency stays still.
  // The arrays of registers are packed. The sign-off comparison with the netlist did not pair
  // the stages of unpacked one-bit arrays by their index, and an unpacked line_info is read as a
  // memory whose stages load on different clocks, which the mutant proofs cannot model.
  logic [MAX_LATENCY:0]       line_valid;
  logic [MAX_LATENCY:0]       line_read;
  slot_info_t [MAX_LATENCY:0] line_info;
  logic                       line_enter [MAX_LATENCY + 1];

  for (genvar position = 0; position <= MAX_LATENCY; position++) begin : g_line
    logic info_clk;

    assign line_enter[position] = issue && int'(latency) == position;

    if (position == MAX_LATENCY) begin : g_top
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          line_valid[position] <= 1'b0;
          line_read[position]  <= 1'b0;
        end else begin
          line_valid[position] <= line_enter[position];
          line_read[position]  <= line_enter[position] & issue_read;
        end
      end

      clock_gate u_info_gate (
        .clk         (clk_core),
        .enable      (line_enter[position]),
        .test_enable (scan_en),
        .gated_clk   (info_clk)
      );

      always_ff @(posedge info_clk) begin
        line_info[position] <= new_slot;
      end
    end else begin : g_lower
      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          line_valid[position] <= 1'b0;
          line_read[position]  <= 1'b0;
        end else if (line_enter[position]) begin
          line_valid[position] <= ~flush;
          line_read[position]  <= issue_read;
        end else begin
          line_valid[position] <= line_valid[position+1] & ~flush;
          line_read[position]  <= line_read[position+1];
        end
      end

      clock_gate u_info_gate (
        .clk         (clk_core),
        .enable      (line_enter[position] | line_valid[position+1] | line_read[position+1]),
        .test_enable (scan_en),
        .gated_clk   (info_clk)
      );

      always_ff @(posedge info_clk) begin
        line_info[position] <= line_enter[position] ? new_slot : line_info[position+1];
      end
    end
  end

  // The header select is registered a cycle ahead of its slot
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_header <= 1'b0;
    end else begin
      slot_header <= line_valid[1] & line_info[1].header & ~flush;
    end
  end

  assign slot_valid        = line_valid[0];
  assign slot_read         = line_read[0];
  assign slot_first        = line_info[0].first;
  assign slot_header_upper = line_info[0].header_upper;
  assign slot_bank         = line_info[0].bank;
  assign slot_emit         = line_info[0].emit;
  assign slot_crc          = line_info[0].crc;
  assign slot_crc_first    = line_info[0].crc_first;
  assign slot_place        = line_info[0].place;
  assign slot_last         = line_info[0].last;
  assign slot_pad          = line_info[0].pad;
  assign slot_tail         = line_info[0].tail;

  // CHECKS
  payload_fifo_never_overflows : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    committed <= 7'(FIFO_DEPTH)
  );

  read_data_in_its_cycle : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    rd_data_valid == line_read[0]
  );

  logic slot_collision;

  always_comb begin
    slot_collision = 1'b0;
    for (int position = 0; position < MAX_LATENCY; position++) begin
      if (line_enter[position] && (line_valid[position+1] || line_read[position+1])) begin
        slot_collision = 1'b1;
      end
    end
  end

  slots_keep_their_order : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !slot_collision
  );

endmodule
