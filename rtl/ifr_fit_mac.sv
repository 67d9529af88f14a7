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

  // booth digits of operand b, ahead of the operand register
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_minus;

  always_comb begin
    logic [2:0] window;
    for (int i = 0; i < DIGITS; i++) begin
      if (i == 0) begin
        window = {operand_b[1], operand_b[0], 1'b0};
      end else begin
        window = {operand_b[2*i+1], operand_b[2*i], operand_b[2*i-1]};
      end
      digit_one[i] = window[1] ^ window[0];
      digit_two[i] = (window == 3'b100) || (window == 3'b011);
      digit_minus[i] = window[2] ^ negate;
    end
  end

  // operand stage; data is taken every cycle and only the valid bit follows issue
  logic        p1_valid;
  logic        p1_first;
  logic        p1_last;
  logic        p1_forget;
  logic [1:0]  p1_index;
  logic [31:0] p1_a;
  logic [DIGITS-1:0] p1_one;
  logic [DIGITS-1:0] p1_two;
  logic [DIGITS-1:0] p1_minus;
  logic [47:0] p1_c;
  logic [4:0]  p1_shift;
  logic [TAG_BITS-1:0] p1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_first <= 1'b0;
      p1_last <= 1'b0;
      p1_forget <= 1'b0;
      p1_index <= '0;
      p1_a <= '0;
      p1_one <= '0;
      p1_two <= '0;
      p1_minus <= '0;
      p1_c <= '0;
      p1_shift <= '0;
      p1_tag <= '0;
    end else begin
      p1_valid <= issue && !clear;
      p1_first <= first;
      p1_last <= last;
      p1_forget <= forget;
      p1_index <= acc_index;
      p1_a <= operand_a;
      p1_one <= digit_one;
      p1_two <= digit_two;
      p1_minus <= digit_minus;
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
    logic [WIDTH-1:0] carry_in;
    multiplicand = {{2{p1_a[31]}}, p1_a};
    carry_in = CORRECTION;
    for (int i = 0; i < DIGITS; i++) begin
      magnitude = '0;
      if (p1_one[i]) begin
        magnitude = multiplicand;
      end
      if (p1_two[i]) begin
        magnitude = {multiplicand[32:0], 1'b0};
      end
      partial = p1_minus[i] ? ~magnitude : magnitude;
      partial[33] = ~partial[33];
      rows[i] = WIDTH'(partial) << (2 * i);
      carry_in[2*i] = p1_minus[i];
    end
    rows[DIGITS] = carry_in;
  end

  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // first stage: 17 rows to 4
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

  logic        p2_valid;
  logic        p2_first;
  logic        p2_last;
  logic [1:0]  p2_index;
  logic [4:0]  p2_shift;
  logic [TAG_BITS-1:0] p2_tag;
  logic [WIDTH-1:0] p2_addend;
  logic [WIDTH-1:0] p2_forget;
  logic [WIDTH-1:0] p2_rows [4];

  // C + (C >>> 8) enters as two rows beside the products, so no carry chain
  // is needed for the forgetting factor. The rows are scaled to the product's
  // weight, so that one floor shift at the end gives C + floor(sum / 2^shift)
  // exactly.
  logic [47:0]      forget_part;
  logic [WIDTH-1:0] addend_row;
  logic [WIDTH-1:0] forget_row;

  always_comb begin
    forget_part = p1_forget ? {{8{p1_c[47]}}, p1_c[47:8]} : '0;
    addend_row = {{(WIDTH-48){p1_c[47]}}, p1_c} << p1_shift;
    forget_row = {{(WIDTH-48){forget_part[47]}}, forget_part} << p1_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
      p2_index <= '0;
      p2_shift <= '0;
      p2_tag <= '0;
      p2_addend <= '0;
      p2_forget <= '0;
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
      p2_addend <= p1_first ? addend_row : '0;
      p2_forget <= p1_first ? forget_row : '0;
      for (int i = 0; i < 4; i++) begin
        p2_rows[i] <= level4[i];
      end
    end
  end

  logic [WIDTH-1:0] level5 [3];
  logic [WIDTH-1:0] level6 [2];
  logic [WIDTH-1:0] level7 [2];
  logic [WIDTH-1:0] level8 [2];

  always_comb begin
    level5[0] = csa_sum(p2_rows[0], p2_rows[1], p2_rows[2]);
    level5[1] = csa_carry(p2_rows[0], p2_rows[1], p2_rows[2]);
    level5[2] = p2_rows[3];
    level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    level6[1] = csa_carry(level5[0], level5[1], level5[2]);
    level7[0] = csa_sum(level6[0], level6[1], p2_addend);
    level7[1] = csa_carry(level6[0], level6[1], p2_addend);
    level8[0] = csa_sum(level7[0], level7[1], p2_forget);
    level8[1] = csa_carry(level7[0], level7[1], p2_forget);
  end

  logic        p3_valid;
  logic        p3_last;
  logic [ACCUMULATORS-1:0] p3_take;
  logic [ACCUMULATORS-1:0] p3_write;
  logic [4:0]  p3_shift;
  logic [TAG_BITS-1:0] p3_tag;
  logic [WIDTH-1:0] p3_sum;
  logic [WIDTH-1:0] p3_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_last <= 1'b0;
      p3_take <= '0;
      p3_write <= '0;
      p3_shift <= '0;
      p3_tag <= '0;
      p3_sum <= '0;
      p3_carry <= '0;
    end else begin
      p3_valid <= p2_valid && !clear;
      p3_last <= p2_last;
      for (int i = 0; i < ACCUMULATORS; i++) begin
        p3_take[i] <= !p2_first && p2_index[INDEX_BITS-1:0] == INDEX_BITS'(i);
        p3_write[i] <= p2_valid && !clear && p2_index[INDEX_BITS-1:0] == INDEX_BITS'(i);
      end
      p3_shift <= p2_shift;
      p3_tag <= p2_tag;
      p3_sum <= level8[0];
      p3_carry <= level8[1];
    end
  end

  // accumulate in carry-save form, so that the loop holds no carry chain
  logic [WIDTH-1:0] accumulator_sum [ACCUMULATORS];
  logic [WIDTH-1:0] accumulator_carry [ACCUMULATORS];
  logic [WIDTH-1:0] base_sum;
  logic [WIDTH-1:0] base_carry;
  logic [WIDTH-1:0] level9 [2];
  logic [WIDTH-1:0] level10 [2];

  always_comb begin
    base_sum = '0;
    base_carry = '0;
    for (int i = 0; i < ACCUMULATORS; i++) begin
      if (p3_take[i]) begin
        base_sum = base_sum | accumulator_sum[i];
        base_carry = base_carry | accumulator_carry[i];
      end
    end
    level9[0] = csa_sum(base_sum, base_carry, p3_sum);
    level9[1] = csa_carry(base_sum, base_carry, p3_sum);
    level10[0] = csa_sum(level9[0], level9[1], p3_carry);
    level10[1] = csa_carry(level9[0], level9[1], p3_carry);
  end

  // chain total, apart from the accumulators
  logic        p4_valid;
  logic [4:0]  p4_shift;
  logic [TAG_BITS-1:0] p4_tag;
  logic [WIDTH-1:0] p4_sum;
  logic [WIDTH-1:0] p4_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_shift <= '0;
      p4_tag <= '0;
      p4_sum <= '0;
      p4_carry <= '0;
      for (int i = 0; i < ACCUMULATORS; i++) begin
        accumulator_sum[i] <= '0;
        accumulator_carry[i] <= '0;
      end
    end else begin
      p4_valid <= p3_valid && p3_last && !clear;
      p4_shift <= p3_shift;
      p4_tag <= p3_tag;
      p4_sum <= level10[0];
      p4_carry <= level10[1];
      for (int i = 0; i < ACCUMULATORS; i++) begin
        if (p3_write[i]) begin
          accumulator_sum[i] <= level10[0];
          accumulator_carry[i] <= level10[1];
        end
      end
    end
  end

  // Resolve the chain's total in blocks, each added for both carries in, and
  // find the carry into each block; the sums are chosen in the next stage.
  // The two sums of one block must meet only behind a register, or area
  // mapping merges them into one ripple chain.
  localparam int BLOCKS = 4;
  localparam int BLOCK = (WIDTH + BLOCKS - 1) / BLOCKS;

  logic [BLOCKS-1:0][BLOCK:0] block_zero;
  logic [BLOCKS-1:0][BLOCK:0] block_one;

  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    localparam int LOW = k * BLOCK;
    localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

    logic [SIZE:0] sum_zero;
    logic [SIZE:0] sum_one;

    ifr_fit_adder #(
      .WIDTH (SIZE + 1)
    ) u_zero (
      .a        ({1'b0, p4_sum[LOW +: SIZE]}),
      .b        ({1'b0, p4_carry[LOW +: SIZE]}),
      .carry_in (1'b0),
      .sum      (sum_zero)
    );

    if (k == 0) begin : g_first
      assign sum_one = sum_zero;
    end else begin : g_other
      ifr_fit_adder #(
        .WIDTH (SIZE + 1)
      ) u_one (
        .a        ({1'b0, p4_sum[LOW +: SIZE]}),
        .b        ({1'b0, p4_carry[LOW +: SIZE]}),
        .carry_in (1'b1),
        .sum      (sum_one)
      );
    end

    assign block_zero[k] = (BLOCK + 1)'(sum_zero);
    assign block_one[k] = (BLOCK + 1)'(sum_one);
  end

  logic [BLOCKS-1:0] block_carry;

  assign block_carry[0] = 1'b0;

  for (genvar k = 1; k < BLOCKS; k++) begin : g_carry
    assign block_carry[k] = block_carry[k-1] ? block_one[k-1][BLOCK] : block_zero[k-1][BLOCK];
  end

  // shift decode and sign mask
  localparam int SPAN = WIDTH - 47;

  logic [SPAN-1:0] sign_mask;

  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      sign_mask[j] = 5'(j) >= p4_shift;
    end
  end

  logic        p5_valid;
  logic [3:0]  p5_fine;
  logic [7:0]  p5_coarse;
  logic [SPAN-1:0] p5_mask;
  logic [TAG_BITS-1:0] p5_tag;
  logic [BLOCKS-1:0][BLOCK-1:0] p5_zero;
  logic [BLOCKS-1:0][BLOCK-1:0] p5_one;
  logic [BLOCKS-1:0] p5_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p5_fine <= '0;
      p5_coarse <= '0;
      p5_mask <= '0;
      p5_tag <= '0;
      p5_zero <= '0;
      p5_one <= '0;
      p5_carry <= '0;
    end else begin
      p5_valid <= p4_valid && !clear;
      p5_fine <= 4'b1 << p4_shift[1:0];
      p5_coarse <= 8'b1 << p4_shift[4:2];
      p5_mask <= sign_mask;
      p5_tag <= p4_tag;
      for (int k = 0; k < BLOCKS; k++) begin
        p5_zero[k] <= block_zero[k][BLOCK-1:0];
        p5_one[k] <= block_one[k][BLOCK-1:0];
      end
      p5_carry <= block_carry;
    end
  end

  // The saturation test is made for each carry into the two upper blocks,
  // which hold every bit above 47, and picked by those carries last.
  localparam int UPPER = (BLOCKS - 2) * BLOCK;

  logic [3:0] overflow_case;

  always_comb begin
    logic [WIDTH-UPPER-1:0] upper;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < WIDTH - UPPER; j++) begin
        if (j < BLOCK) begin
          upper[j] = c[0] ? p5_one[BLOCKS-2][j] : p5_zero[BLOCKS-2][j];
        end else begin
          upper[j] = c[1] ? p5_one[BLOCKS-1][j-BLOCK] : p5_zero[BLOCKS-1][j-BLOCK];
        end
      end
      overflow_case[c] = ((upper[WIDTH-UPPER-1:47-UPPER] ^ {SPAN{upper[WIDTH-UPPER-1]}}) & p5_mask) != '0;
    end
  end

  // carry select, then one floor shift and saturation to 48 bits
  logic [WIDTH-1:0]        value;
  logic signed [WIDTH-1:0] fine;
  logic signed [WIDTH-1:0] shifted;
  logic                    overflow;
  logic [47:0]             formatted;

  always_comb begin
    value = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      for (int j = 0; j < BLOCK; j++) begin
        if (k * BLOCK + j < WIDTH) begin
          value[k * BLOCK + j] = p5_carry[k] ? p5_one[k][j] : p5_zero[k][j];
        end
      end
    end
    fine = '0;
    for (int b = 0; b < 4; b++) begin
      if (p5_fine[b]) begin
        fine = fine | ($signed(value) >>> b);
      end
    end
    shifted = '0;
    for (int a = 0; a < 8; a++) begin
      if (p5_coarse[a]) begin
        shifted = shifted | (fine >>> (4 * a));
      end
    end
    overflow = overflow_case[{p5_carry[BLOCKS-1], p5_carry[BLOCKS-2]}];
    if (overflow) begin
      formatted = value[WIDTH-1] ? {1'b1, 47'b0} : {1'b0, {47{1'b1}}};
    end else begin
      formatted = shifted[47:0];
    end
  end

  logic p6_valid;
  logic [TAG_BITS-1:0] p6_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
      p6_tag <= '0;
      result <= '0;
    end else begin
      p6_valid <= p5_valid && !clear;
      p6_tag <= p5_tag;
      result <= formatted;
    end
  end

  // the busy bit of a destination clears two cycles before its result
  assign next_valid = p4_valid;
  assign next_tag = p4_tag;
  assign result_valid = p6_valid;
  assign result_tag = p6_tag;
  assign busy = p1_valid || p2_valid || p3_valid || p4_valid || p5_valid || p6_valid;

endmodule
