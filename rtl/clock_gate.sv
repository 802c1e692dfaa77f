module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The units hold their gates open while the core reset is asserted. A simulator that starts registers at
  // random values applies a reset that is low from time zero only at a clock edge.
  sg13g2_slgcp_1 u_gate_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
