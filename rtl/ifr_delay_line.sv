module ifr_delay_line #(
  parameter int STAGES = 3
) (
  input  logic clk_in,
  output logic clk_tap2,
  output logic clk_tap4,
  output logic clk_tap6
);

  // about 0.65 ns a cell at the slow corner, so three cells make one 2 ns step
  logic [3*STAGES:0] chain;

  assign chain[0] = clk_in;

  for (genvar i = 0; i < 3 * STAGES; i++) begin : g_cell
    sg13g2_dlygate4sd3_1 u_delay (
      .A (chain[i]),
      .X (chain[i+1])
    );
  end

  assign clk_tap2 = chain[STAGES];
  assign clk_tap4 = chain[2*STAGES];
  assign clk_tap6 = chain[3*STAGES];

endmodule
