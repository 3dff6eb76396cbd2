// Register and clock gate on kit cells that the design does not use yet.
module kit_cell_added (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic d,
  output logic q,
  output logic gated_clk
);

  sky130_fd_sc_hd__dfrtp_1 u_register (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (q)
  );

  sky130_fd_sc_hd__dlclkp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (gated_clk)
  );

endmodule
