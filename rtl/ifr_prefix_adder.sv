module ifr_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Sklansky carry tree
  // The levels are kept as nets, because the area mapping of the flow otherwise folds the
  // tree back into a ripple chain, which is too slow for 32 bits and more at the slow corner.
  localparam int LEVELS = $clog2(WIDTH + 1);

  (* keep *) logic [WIDTH:0] generate_bits [LEVELS+1];
  (* keep *) logic [WIDTH:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = {a & b, carry_in};
  assign propagate_bits[0] = {a ^ b, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      localparam int SOURCE = ((i >> level) << level) - 1;
      if ((i >> level) % 2 == 1) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][SOURCE]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][SOURCE];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = a ^ b ^ generate_bits[LEVELS][WIDTH-1:0];

endmodule
