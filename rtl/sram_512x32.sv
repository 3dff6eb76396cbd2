// One 512 x 32 single-port view of the dual-port SRAM macro.
module sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic select_n;
  logic write_n;
  logic macro_clk;
  logic [31:0] unused_read_data;

  // The macro draws its clock energy on every edge, selected or not, so its clock runs only in
  // cycles where the registered select is set. The gate's latch takes the select in the low
  // phase, so the edge that samples csb0 and the falling edge of the read both pass.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Deselected in scan mode so that shifting never writes the array
  assign select_n = ~select | scan_mode;
  assign write_n  = ~write;

  // Port 1 is held inactive
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (write_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_read_data)
  );

endmodule
