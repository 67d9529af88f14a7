module ifr_fit_sfu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step_start,
  input  logic        issue,
  input  logic [2:0]  operation,
  input  logic [1:0]  tag,
  input  logic [47:0] operand,
  input  logic [4:0]  destination,
  output logic        next_valid,
  output logic [4:0]  next_destination,
  output logic        result_valid,
  output logic [4:0]  result_destination,
  output logic [47:0] result,
  output logic [2:0]  bad,
  output logic        busy
);

  localparam logic [2:0] SFU_NORM = 3'd1;
  localparam logic [2:0] SFU_SEED = 3'd2;
  localparam logic [2:0] SFU_SEED_LOW = 3'd3;
  localparam logic [2:0] SFU_DENORM = 3'd4;

  // seed tables, computed at elaboration by an integer square root
  function automatic logic [63:0][10:0] seed_table(input bit low);
    logic [63:0][10:0] table_value;
    longint numerator;
    longint denominator;
    longint trial;
    longint root;
    for (int index = 0; index < 64; index++) begin
      if (low) begin
        numerator = (index < 32) ? (64'd1 << 25) : (64'd1 << 24);
        denominator = 33 + longint'(index) % 32;
      end else begin
        numerator = (index < 32) ? (64'd1 << 28) : (64'd1 << 27);
        denominator = 65 + 2 * (longint'(index) % 32);
      end
      root = 0;
      for (int bit_index = 10; bit_index >= 0; bit_index--) begin
        trial = root | (64'd1 << bit_index);
        if (low) begin
          if (trial * trial * denominator <= numerator) begin
            root = trial;
          end
        end else begin
          if ((2 * trial - 1) * (2 * trial - 1) * denominator <= numerator) begin
            root = trial;
          end
        end
      end
      table_value[index] = root[10:0];
    end
    return table_value;
  endfunction

  localparam logic [63:0][10:0] SEED_CENTRE = seed_table(1'b0);
  localparam logic [63:0][10:0] SEED_EDGE = seed_table(1'b1);

  // Two stages: the leading-zero count, the seed and the denormalisation in
  // the first, the normalising shift in the second. The shift of the
  // denormalisation is found ahead of the operand register.
  logic signed [5:0] exponents [3];
  logic signed [6:0] scale;

  assign scale = -7'sd6 - 7'(exponents[tag]);

  logic        p1_valid;
  logic [2:0]  p1_operation;
  logic        p1_norm;
  logic        p1_seed;
  logic        p1_seed_low;
  logic [1:0]  p1_tag;
  logic [47:0] p1_operand;
  logic [4:0]  p1_destination;
  logic [4:0]  p1_scale_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_operation <= '0;
      p1_norm <= 1'b0;
      p1_seed <= 1'b0;
      p1_seed_low <= 1'b0;
      p1_tag <= '0;
      p1_operand <= '0;
      p1_destination <= '0;
      p1_scale_right <= '0;
    end else begin
      p1_valid <= issue && !clear;
      p1_operation <= operation;
      p1_norm <= operation == SFU_NORM;
      p1_seed <= operation == SFU_SEED || operation == SFU_SEED_LOW;
      p1_seed_low <= operation == SFU_SEED_LOW;
      p1_tag <= tag;
      p1_operand <= operand;
      p1_destination <= destination;
      p1_scale_right <= 5'(7'sd8 - scale);
    end
  end

  // Leading zeros as a tree of pairwise merges; a priority loop gives a
  // 47-gate chain.
  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [5:0] count [64];
    logic       found [64];
    for (int i = 0; i < 64; i++) begin
      found[i] = value[63 - i];
      count[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int k = 0; k < (32 >> level); k++) begin
        if (found[2 * k]) begin
          count[k] = count[2 * k];
        end else begin
          count[k] = count[2 * k + 1] | (6'd1 << level);
        end
        found[k] = found[2 * k] || found[2 * k + 1];
      end
    end
    return count[0];
  endfunction

  // normalise: x = m * 4^k with m in [1, 4)
  logic [5:0]        leading;
  logic              positive;
  logic signed [5:0] exponent;

  always_comb begin
    leading = leading_zeros({p1_operand[46:0], 1'b1, 16'b0});
    positive = !p1_operand[47] && (p1_operand != '0);
    exponent = 6'($signed(7'(18 - leading)) >>> 1);
  end

  // seed lookup on the normalised mantissa
  logic [5:0]  seed_index;
  logic [10:0] seed;

  always_comb begin
    if (p1_operand[45]) begin
      seed_index = {1'b1, p1_operand[44:40]};
    end else begin
      seed_index = {1'b0, p1_operand[43:39]};
    end
    seed = p1_seed_low ? SEED_EDGE[seed_index] : SEED_CENTRE[seed_index];
  end

  // denormalise: y * 2^-k, with the scale from -15 to 8 taken as one right
  // shift of the operand placed 8 bits up, then saturated
  logic signed [63:0] placed;
  logic signed [63:0] shifted;
  logic [47:0]        scaled;

  always_comb begin
    placed = {{8{p1_operand[47]}}, p1_operand, 8'b0};
    shifted = placed >>> p1_scale_right;
    if (shifted[63:47] != '0 && shifted[63:47] != '1) begin
      scaled = shifted[63] ? {1'b1, 47'b0} : {1'b0, {47{1'b1}}};
    end else begin
      scaled = shifted[47:0];
    end
  end

  logic        p2_valid;
  logic        p2_norm;
  logic        p2_positive;
  logic [5:0]  p2_leading;
  logic [47:0] p2_operand;
  logic [47:0] p2_other;
  logic [4:0]  p2_destination;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_norm <= 1'b0;
      p2_positive <= 1'b0;
      p2_leading <= '0;
      p2_operand <= '0;
      p2_other <= '0;
      p2_destination <= '0;
    end else begin
      p2_valid <= p1_valid && !clear;
      p2_norm <= p1_norm;
      p2_positive <= positive;
      p2_leading <= leading;
      p2_operand <= p1_operand;
      p2_other <= p1_seed ? {1'b0, seed, 36'b0} : scaled;
      p2_destination <= p1_destination;
    end
  end

  // an even left shift of leading - 1 or leading - 2, as a shift by the count
  // and a fixed step back; the leading one cannot be lost on the way
  logic [47:0] normalised;
  logic [47:0] mantissa;

  always_comb begin
    normalised = p2_operand << p2_leading;
    mantissa = p2_leading[0] ? (normalised >> 1) : (normalised >> 2);
    if (!p2_positive) begin
      mantissa = 48'd1 << 44;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_destination <= '0;
      result <= '0;
    end else begin
      result_valid <= p2_valid && !clear;
      result_destination <= p2_destination;
      result <= p2_norm ? mantissa : p2_other;
    end
  end

  // the busy bit of a destination clears two cycles before its result
  assign next_valid = p1_valid;
  assign next_destination = p1_destination;
  assign busy = p1_valid || p2_valid || result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        exponents[i] <= '0;
      end
      bad <= '0;
    end else if (clear || step_start) begin
      bad <= '0;
    end else if (p1_valid && p1_norm && p1_tag != 2'd3) begin
      exponents[p1_tag] <= positive ? exponent : 6'sd0;
      bad[p1_tag] <= bad[p1_tag] || !positive;
    end
  end

  // a denormalisation reads its exponent one cycle before its own stage, which
  // the program never places right behind the normalisation of the same tag
  always_ff @(posedge clk) begin
    if (issue && operation == SFU_DENORM) begin
      assert (!(p1_valid && p1_operation == SFU_NORM && p1_tag == tag));
    end
  end

endmodule
