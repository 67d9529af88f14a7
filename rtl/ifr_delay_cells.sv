module ifr_delay_cells #(
  parameter int CELLS = 1
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [CELLS:0] chain;

  assign chain[0] = clk_in;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    sg13g2_dlygate4sd3_1 u_delay (
      .A (chain[i]),
      .X (chain[i+1])
    );
  end

  assign clk_out = chain[CELLS];

endmodule
