module ifr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_shift,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_shift),
    .GCLK (clk_gated)
  );

endmodule
