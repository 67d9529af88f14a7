module ifr_fit_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone carry tree: the synthesis default for a wide add is a ripple
  // chain, far too slow for one 7.1 ns stage at the slow corner.
  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] generate_bits [LEVELS+1];
  logic [WIDTH:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = {a & b, carry_in};
  assign propagate_bits[0] = {a ^ b, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = a ^ b ^ generate_bits[LEVELS][WIDTH-1:0];

endmodule
