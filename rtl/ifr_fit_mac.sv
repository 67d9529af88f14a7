module ifr_fit_mac #(
  parameter int ACCUMULATORS = 2,
  parameter int TAG_BITS = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        issue,
  input  logic [1:0]  acc_index,
  input  logic        first,
  input  logic        last,
  input  logic        negate,
  input  logic        forget,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [47:0] addend,
  input  logic [4:0]  shift,
  input  logic [TAG_BITS-1:0] tag,
  output logic        busy,
  output logic        next_valid,
  output logic [TAG_BITS-1:0] next_tag,
  output logic        result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [47:0] result
);

  localparam int WIDTH = 70;
  localparam int DIGITS = 16;

  // Each Booth row is kept unsigned with its sign bit inverted; the constant
  // below takes back the 2^33 that every inverted sign adds.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (33 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();
  localparam int INDEX_BITS = ACCUMULATORS > 1 ? $clog2(ACCUMULATORS) : 1;

  // operand stage; data is taken every cycle and only the valid bit follows issue
  logic        p1_valid;
  logic        p1_first;
  logic        p1_last;
  logic        p1_negate;
  logic        p1_forget;
  logic [1:0]  p1_index;
  logic [31:0] p1_a;
  logic [31:0] p1_b;
  logic [47:0] p1_c;
  logic [4:0]  p1_shift;
  logic [TAG_BITS-1:0] p1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_first <= 1'b0;
      p1_last <= 1'b0;
      p1_negate <= 1'b0;
      p1_forget <= 1'b0;
      p1_index <= '0;
      p1_a <= '0;
      p1_b <= '0;
      p1_c <= '0;
      p1_shift <= '0;
      p1_tag <= '0;
    end else begin
      p1_valid <= issue && !clear;
      p1_first <= first;
      p1_last <= last;
      p1_negate <= negate;
      p1_forget <= forget;
      p1_index <= acc_index;
      p1_a <= operand_a;
      p1_b <= operand_b;
      p1_c <= addend;
      p1_shift <= shift;
      p1_tag <= tag;
    end
  end

  // booth rows
  logic [WIDTH-1:0] rows [DIGITS+1];

  always_comb begin
    logic [33:0] multiplicand;
    logic [33:0] magnitude;
    logic [33:0] partial;
    logic [2:0]  window;
    logic        one;
    logic        two;
    logic        minus;
    logic [WIDTH-1:0] carry_in;
    multiplicand = {{2{p1_a[31]}}, p1_a};
    carry_in = CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      if (i == 0) begin
        window = {p1_b[1], p1_b[0], 1'b0};
      end else begin
        window = {p1_b[2*i+1], p1_b[2*i], p1_b[2*i-1]};
      end
      one = window[1] ^ window[0];
      two = (window == 3'b100) || (window == 3'b011);
      minus = window[2] ^ p1_negate;
      magnitude = '0;
      if (one) begin
        magnitude = multiplicand;
      end
      if (two) begin
        magnitude = {multiplicand[32:0], 1'b0};
      end
      partial = minus ? ~magnitude : magnitude;
      partial[33] = ~partial[33];
      rows[i] = WIDTH'(partial) << (2 * i);
      carry_in[2*i] = minus;
    end
    rows[DIGITS] = carry_in;
  end

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // first tree stage: 17 rows to 4
  logic [WIDTH-1:0] level1 [12];
  logic [WIDTH-1:0] level2 [8];
  logic [WIDTH-1:0] level3 [6];
  logic [WIDTH-1:0] level4 [4];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      level1[2*i] = csa_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level1[2*i+1] = csa_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int i = 0; i < 4; i++) begin
      level2[2*i] = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[2*i] = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      level4[2*i] = csa_sum(level3[3*i], level3[3*i+1], level3[3*i+2]);
      level4[2*i+1] = csa_carry(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
  end

  // the addend is scaled to the product's weight, so that one floor shift at
  // the end gives C + floor(sum / 2^shift) exactly
  logic [48:0] addend_forget;

  ifr_fit_adder #(
    .WIDTH (49)
  ) u_forget (
    .a        ({p1_c[47], p1_c}),
    .b        (p1_forget ? {{9{p1_c[47]}}, p1_c[47:8]} : 49'd0),
    .carry_in (1'b0),
    .sum      (addend_forget)
  );

  logic        p2_valid;
  logic        p2_first;
  logic        p2_last;
  logic [1:0]  p2_index;
  logic [4:0]  p2_shift;
  logic [TAG_BITS-1:0] p2_tag;
  logic [48:0] p2_addend;
  logic [WIDTH-1:0] p2_rows [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
      p2_index <= '0;
      p2_shift <= '0;
      p2_tag <= '0;
      p2_addend <= '0;
      for (int i = 0; i < 4; i++) begin
        p2_rows[i] <= '0;
      end
    end else begin
      p2_valid <= p1_valid && !clear;
      p2_first <= p1_first;
      p2_last <= p1_last;
      p2_index <= p1_index;
      p2_shift <= p1_shift;
      p2_tag <= p1_tag;
      p2_addend <= addend_forget;
      for (int i = 0; i < 4; i++) begin
        p2_rows[i] <= level4[i];
      end
    end
  end

  // second tree stage: 4 rows to 2
  logic [WIDTH-1:0] level5 [3];
  logic [WIDTH-1:0] level6 [2];

  always_comb begin
    level5[0] = csa_sum(p2_rows[0], p2_rows[1], p2_rows[2]);
    level5[1] = csa_carry(p2_rows[0], p2_rows[1], p2_rows[2]);
    level5[2] = p2_rows[3];
    level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    level6[1] = csa_carry(level5[0], level5[1], level5[2]);
  end

  logic [WIDTH-1:0] addend_scaled;

  assign addend_scaled = {{(WIDTH-49){p2_addend[48]}}, p2_addend} << p2_shift;

  logic        p3_valid;
  logic        p3_first;
  logic        p3_last;
  logic [1:0]  p3_index;
  logic [4:0]  p3_shift;
  logic [TAG_BITS-1:0] p3_tag;
  logic [WIDTH-1:0] p3_addend;
  logic [WIDTH-1:0] p3_sum;
  logic [WIDTH-1:0] p3_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_first <= 1'b0;
      p3_last <= 1'b0;
      p3_index <= '0;
      p3_shift <= '0;
      p3_tag <= '0;
      p3_addend <= '0;
      p3_sum <= '0;
      p3_carry <= '0;
    end else begin
      p3_valid <= p2_valid && !clear;
      p3_first <= p2_first;
      p3_last <= p2_last;
      p3_index <= p2_index;
      p3_shift <= p2_shift;
      p3_tag <= p2_tag;
      p3_addend <= addend_scaled;
      p3_sum <= level6[0];
      p3_carry <= level6[1];
    end
  end

  // accumulate
  logic [WIDTH-1:0] accumulator [ACCUMULATORS];
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;
  logic [WIDTH-1:0] accumulated;

  always_comb begin
    base = p3_first ? p3_addend : accumulator[p3_index[INDEX_BITS-1:0]];
    merged_sum = csa_sum(base, p3_sum, p3_carry);
    merged_carry = csa_carry(base, p3_sum, p3_carry);
  end

  ifr_fit_adder #(
    .WIDTH (WIDTH)
  ) u_accumulate (
    .a        (merged_sum),
    .b        (merged_carry),
    .carry_in (1'b0),
    .sum      (accumulated)
  );

  logic        p4_valid;
  logic [1:0]  p4_index;
  logic [4:0]  p4_shift;
  logic [TAG_BITS-1:0] p4_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_index <= '0;
      p4_shift <= '0;
      p4_tag <= '0;
      for (int i = 0; i < ACCUMULATORS; i++) begin
        accumulator[i] <= '0;
      end
    end else begin
      p4_valid <= p3_valid && p3_last && !clear;
      p4_index <= p3_index;
      p4_shift <= p3_shift;
      p4_tag <= p3_tag;
      if (p3_valid) begin
        accumulator[p3_index[INDEX_BITS-1:0]] <= accumulated;
      end
    end
  end

  // format: one floor shift and saturation to 48 bits
  logic signed [WIDTH-1:0] shifted;
  logic                    overflow;

  always_comb begin
    shifted = $signed(accumulator[p4_index[INDEX_BITS-1:0]]) >>> p4_shift;
    overflow = (shifted[WIDTH-1:47] != '0) && (shifted[WIDTH-1:47] != '1);
    if (overflow) begin
      result = shifted[WIDTH-1] ? {1'b1, 47'b0} : {1'b0, {47{1'b1}}};
    end else begin
      result = shifted[47:0];
    end
  end

  assign next_valid = p3_valid && p3_last;
  assign next_tag = p3_tag;
  assign result_valid = p4_valid;
  assign result_tag = p4_tag;
  assign busy = p1_valid || p2_valid || p3_valid || p4_valid;

endmodule
