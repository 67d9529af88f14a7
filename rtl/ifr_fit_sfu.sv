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
  output logic        result_valid,
  output logic [4:0]  result_destination,
  output logic [47:0] result,
  output logic [2:0]  bad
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

  logic        p1_valid;
  logic [2:0]  p1_operation;
  logic [1:0]  p1_tag;
  logic [47:0] p1_operand;
  logic [4:0]  p1_destination;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_operation <= '0;
      p1_tag <= '0;
      p1_operand <= '0;
      p1_destination <= '0;
    end else begin
      p1_valid <= issue && !clear;
      if (issue) begin
        p1_operation <= operation;
        p1_tag <= tag;
        p1_operand <= operand;
        p1_destination <= destination;
      end
    end
  end

  // normalise: x = m * 4^k with m in [1, 4)
  logic [5:0]        leading;
  logic              positive;
  logic signed [5:0] exponent;
  logic [5:0]        left;
  logic [47:0]       mantissa;

  always_comb begin
    leading = 6'd46;
    for (int i = 0; i <= 46; i++) begin
      if (p1_operand[i]) begin
        leading = 6'(46 - i);
      end
    end
    positive = !p1_operand[47] && (p1_operand != '0);
    exponent = 6'($signed(7'(18 - leading)) >>> 1);
    left = leading[0] ? (leading - 6'd1) : (leading - 6'd2);
    if (leading == 6'd0) begin
      mantissa = p1_operand >> 2;
    end else begin
      mantissa = p1_operand << left;
    end
    if (!positive) begin
      mantissa = 48'd1 << 44;
    end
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
    seed = (p1_operation == SFU_SEED_LOW) ? SEED_EDGE[seed_index] : SEED_CENTRE[seed_index];
  end

  // denormalise: y * 2^-k
  logic signed [5:0] exponents [3];
  logic signed [6:0] scale;
  logic [55:0]       widened;
  logic [47:0]       scaled;

  always_comb begin
    widened = '0;
    scale = -7'sd6 - 7'(exponents[p1_tag]);
    if (scale >= 0) begin
      widened = {{8{p1_operand[47]}}, p1_operand} << scale[3:0];
      if (widened[55:47] != '0 && widened[55:47] != '1) begin
        scaled = widened[55] ? {1'b1, 47'b0} : {1'b0, {47{1'b1}}};
      end else begin
        scaled = widened[47:0];
      end
    end else begin
      scaled = 48'($signed(p1_operand) >>> (-scale));
    end
  end

  always_comb begin
    case (p1_operation)
      SFU_NORM: result = mantissa;
      SFU_SEED: result = {1'b0, seed, 36'b0};
      SFU_SEED_LOW: result = {1'b0, seed, 36'b0};
      default: result = scaled;
    endcase
  end

  assign result_valid = p1_valid;
  assign result_destination = p1_destination;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        exponents[i] <= '0;
      end
      bad <= '0;
    end else if (clear || step_start) begin
      bad <= '0;
    end else if (p1_valid && p1_operation == SFU_NORM && p1_tag != 2'd3) begin
      exponents[p1_tag] <= positive ? exponent : 6'sd0;
      bad[p1_tag] <= bad[p1_tag] || !positive;
    end
  end

endmodule
