// Clock gate on a size of the kit cell that the kit does not have.
module kit_cell_unknown (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_3 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (1'b0),
    .GCLK (gated_clk)
  );

endmodule
