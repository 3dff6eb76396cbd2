// Link side of the receive crossing: port register and skid buffer.
module link_receive (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,

  // LINK
  input  logic        lrx_valid,
  output logic        lrx_ready,
  input  logic [63:0] lrx_data,
  input  logic [7:0]  lrx_be,
  input  logic        lrx_first,
  input  logic        lrx_last,

  // RECEIVE FIFO
  output logic        rx_wr_valid,
  input  logic        rx_wr_ready,
  output logic [73:0] rx_wr_data,
  input  logic        rx_wr_flush
);

  // PORT REGISTER
  logic        port_valid;
  logic [73:0] port_word;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= lrx_valid & lrx_ready & ~rx_wr_flush;
    end
  end

  always_ff @(posedge clk_link) begin
    port_word <= {lrx_last, lrx_first, lrx_be, lrx_data};
  end

  // SKID BUFFER
  // lrx_ready is registered, so a word can still arrive in the cycle after the
  // FIFO fills and one more behind it: two entries take both.
  logic [73:0] skid [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        take;

  assign rx_wr_valid = (skid_count != 2'd0) | port_valid;
  assign rx_wr_data  = (skid_count != 2'd0) ? skid[0] : port_word;
  assign take        = rx_wr_valid & rx_wr_ready;

  always_comb begin
    skid_count_next = skid_count + 2'(port_valid) - 2'(take);
    if (rx_wr_flush) begin
      skid_count_next = 2'd0;
    end
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // A core reset reaches the flush through the link side's synchronizer, so
  // lrx_ready falls two or three link edges after the core reset is first
  // sampled. A word taken before then is emptied with the FIFO.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      lrx_ready <= 1'b0;
    end else if (rx_wr_flush) begin
      lrx_ready <= 1'b0;
    end else begin
      lrx_ready <= skid_count_next == 2'd0;
    end
  end

  // An empty buffer reloads entry 0 only behind a word that may stay in it, because an
  // entry that is not counted is never read.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk_link),
    .enable      (port_valid | (skid_count != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    case (skid_count)
      2'd0: begin
        skid[0] <= port_word;
      end
      2'd1: begin
        if (take) begin
          skid[0] <= port_word;
        end else begin
          skid[1] <= port_word;
        end
      end
      default: begin
        if (take) begin
          skid[0] <= skid[1];
          skid[1] <= port_word;
        end
      end
    endcase
  end

endmodule
