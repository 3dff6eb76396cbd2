// Clock-crossing FIFO with Gray-coded pointers and a registered read port.
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 scan_en,

  // WRITE SIDE
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_peer_reset,   // read side's reset, synchronized to wr_clk
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [WIDTH-1:0]     wr_data,
  output logic [ADDR_BITS:0]   wr_level,    // words not yet taken, as the write side sees them
  output logic                 wr_flush,    // write side held empty

  // READ SIDE
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_peer_reset,   // write side's reset, synchronized to rd_clk
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [WIDTH-1:0]     rd_data,
  output logic [ADDR_BITS:0]   rd_level,    // words as the read side sees them, output register included
  output logic                 rd_flush     // read side held empty
);

  // SIDE RESETS
  // A reset of either side empties both. Each side sees the other's reset only through a
  // two-flop synchronizer outside, and a pointer that the other side's reset clears must not
  // act here before that flush. The read pointer therefore passes one register more than the
  // synchronizer, and a word that the write pointer brings in just before the flush waits in
  // the output register, whose valid the flush masks before any reader can take the word.
  assign wr_flush = ~wr_rst_n | wr_peer_reset;
  assign rd_flush = ~rd_rst_n | rd_peer_reset;

  // WRITE POINTER
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] rd_gray_resolved;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic [ADDR_BITS:0] rd_binary_synced;
  logic               wr_accept;

  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_resolved)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_synced <= '0;
    end else begin
      rd_gray_synced <= rd_gray_resolved;
    end
  end

  always_comb begin
    rd_binary_synced[ADDR_BITS] = rd_gray_synced[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      rd_binary_synced[i] = rd_binary_synced[i+1] ^ rd_gray_synced[i];
    end
  end

  assign wr_accept      = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + (ADDR_BITS + 1)'(wr_accept);
  assign wr_level       = wr_binary - rd_binary_synced;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_ready  <= 1'b0;
    end else if (wr_peer_reset) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_ready  <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
      wr_ready  <= (wr_binary_next - rd_binary_synced) != (ADDR_BITS + 1)'(DEPTH);
    end
  end

  // STORAGE
  // Each entry has its own clock gate, so the array needs no load multiplexers.
  logic [DEPTH-1:0][WIDTH-1:0] memory;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_accept && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign memory[entry] = word;
  end

  // READ POINTERS
  // The load pointer moves when a word enters the output register, the read
  // pointer when the reader takes it. Only the read pointer crosses, so the
  // write side counts a word until it is taken and never sees a loaded word as
  // free room.
  logic [ADDR_BITS:0] load_binary;
  logic [ADDR_BITS:0] load_gray;
  logic [ADDR_BITS:0] load_binary_next;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic [ADDR_BITS:0] wr_binary_synced;
  logic               memory_has_word;
  logic               load_output;
  logic               output_valid;

  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  always_comb begin
    wr_binary_synced[ADDR_BITS] = wr_gray_synced[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      wr_binary_synced[i] = wr_binary_synced[i+1] ^ wr_gray_synced[i];
    end
  end

  assign memory_has_word  = ~rd_peer_reset & (load_gray != wr_gray_synced);
  assign load_output      = memory_has_word & (~output_valid | rd_ready);
  assign load_binary_next = load_binary + (ADDR_BITS + 1)'(load_output);
  assign rd_binary_next   = rd_binary + (ADDR_BITS + 1)'(rd_valid & rd_ready);
  assign rd_level         = (wr_binary_synced - load_binary) + (ADDR_BITS + 1)'(output_valid);
  assign rd_valid         = output_valid & ~rd_peer_reset;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      load_binary <= '0;
      load_gray   <= '0;
      rd_binary   <= '0;
      rd_gray     <= '0;
      output_valid <= 1'b0;
    end else if (rd_peer_reset) begin
      load_binary <= '0;
      load_gray   <= '0;
      rd_binary   <= '0;
      rd_gray     <= '0;
      output_valid <= 1'b0;
    end else begin
      load_binary <= load_binary_next;
      load_gray   <= load_binary_next ^ (load_binary_next >> 1);
      rd_binary   <= rd_binary_next;
      rd_gray     <= rd_binary_next ^ (rd_binary_next >> 1);
      if (load_output) begin
        output_valid <= 1'b1;
      end else if (rd_ready) begin
        output_valid <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (rd_clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= memory[load_binary[ADDR_BITS-1:0]];
  end

endmodule
