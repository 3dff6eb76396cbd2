// One bank column: two SRAM macros, their port register and one stage of each long bus.
module line_bank #(
  parameter int                    BANK         = 0,
  parameter int                    EVENT_BITS   = 1,
  parameter logic [EVENT_BITS-1:0] EVENT_VALIDS = '1    // the valid bits among the event bits
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,

  // write bus, eastward
  input  logic                  write_in_valid,
  input  logic [1:0]            write_in_bank,
  input  logic [8:0]            write_in_address,
  input  logic [63:0]           write_in_data,
  input  logic [7:0]            write_in_mask,
  input  logic [EVENT_BITS-1:0] write_in_events,
  output logic                  write_out_valid,
  output logic [1:0]            write_out_bank,
  output logic [8:0]            write_out_address,
  output logic [63:0]           write_out_data,
  output logic [7:0]            write_out_mask,
  output logic [EVENT_BITS-1:0] write_out_events,

  // request bus, westward
  input  logic                  request_in_valid,
  input  logic [1:0]            request_in_bank,
  input  logic [8:0]            request_in_address,
  input  logic                  release_in_valid,
  input  logic [1:0]            release_in_bank,
  output logic                  request_out_valid,
  output logic [1:0]            request_out_bank,
  output logic [8:0]            request_out_address,
  output logic                  release_out_valid,
  output logic [1:0]            release_out_bank,

  // read bus, eastward
  input  logic                  read_in_valid,
  input  logic [63:0]           read_in_data,
  output logic                  read_out_valid,
  output logic [63:0]           read_out_data
);

  // WRITE BUS STAGE
  logic write_stage_clk;

  clock_gate u_write_stage_gate (
    .clk         (clk),
    .enable      (write_in_valid),
    .test_enable (scan_en),
    .gated_clk   (write_stage_clk)
  );

  always_ff @(posedge write_stage_clk) begin
    write_out_bank    <= write_in_bank;
    write_out_address <= write_in_address;
    write_out_data    <= write_in_data;
    write_out_mask    <= write_in_mask;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_out_valid <= 1'b0;
    end else begin
      write_out_valid <= write_in_valid;
    end
  end

  // The event fields are read only behind their valid bits, so the stage loads only when an
  // event comes in or one must be cleared. The gate also opens during reset, so that a reset
  // held from the first instant still reaches the stage in a simulator that sees no falling
  // edge on it.
  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      ((|(write_in_events & EVENT_VALIDS)) | (|(write_out_events & EVENT_VALIDS)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_out_events <= '0;
    end else begin
      write_out_events <= write_in_events;
    end
  end

  // REQUEST BUS STAGE
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_in_valid | release_in_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_out_bank    <= request_in_bank;
    request_out_address <= request_in_address;
    release_out_bank    <= release_in_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_out_valid <= 1'b0;
      release_out_valid <= 1'b0;
    end else begin
      request_out_valid <= request_in_valid;
      release_out_valid <= release_in_valid;
    end
  end

  // SRAM PORT REGISTER
  logic        write_hit;
  logic        read_hit;
  logic        port_clk;
  logic        port_select;
  logic        port_write;
  logic [8:0]  port_address;
  logic [7:0]  port_mask;
  logic [63:0] port_data;

  assign write_hit = write_out_valid && (write_out_bank == BANK[1:0]);
  assign read_hit  = request_out_valid && (request_out_bank == BANK[1:0]);

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (write_hit | read_hit),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // A write wins if both arrive, which the read controller and line writer rule out
  always_ff @(posedge port_clk) begin
    port_write <= write_hit;
    if (write_hit) begin
      port_address <= write_out_address;
    end else begin
      port_address <= request_out_address;
    end
    port_mask <= write_out_mask;
    port_data <= write_out_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_select <= 1'b0;
    end else begin
      port_select <= write_hit | read_hit;
    end
  end

  // MACROS
  logic [63:0] sram_data;

  sram_512x32 u_sram_lo (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .select     (port_select),
    .write      (port_write),
    .write_mask (port_mask[3:0]),
    .address    (port_address),
    .write_data (port_data[31:0]),
    .read_data  (sram_data[31:0])
  );

  sram_512x32 u_sram_hi (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .select     (port_select),
    .write      (port_write),
    .write_mask (port_mask[7:4]),
    .address    (port_address),
    .write_data (port_data[63:32]),
    .read_data  (sram_data[63:32])
  );

  // BANK OUTPUT REGISTER
  // The macro drives its data after the falling edge, so it is taken on the next rising edge.
  logic        read_pending;
  logic        output_valid;
  logic        output_clk;
  logic [63:0] output_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      read_pending <= port_select & ~port_write;
      output_valid <= read_pending;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= sram_data;
  end

  // READ BUS STAGE
  logic merge_clk;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (output_valid | read_in_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    read_out_data <= (output_data & {64{output_valid}}) | (read_in_data & {64{read_in_valid}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out_valid <= 1'b0;
    end else begin
      read_out_valid <= output_valid | read_in_valid;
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

  read_bus_single_driver: assert property (@(posedge clk) disable iff (!checks_armed) !(output_valid && read_in_valid));

  port_single_access: assert property (@(posedge clk) disable iff (!checks_armed) !(write_hit && read_hit));

endmodule
