module ifr_correction (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dp_clear,
  input  logic                    flush,

  input  logic                    in_valid,
  input  logic [1:0]              in_axis,
  input  logic [7:0]              in_tag,
  input  logic [15:0]             in_i,
  input  logic [15:0]             in_q,

  input  logic                    param_update,
  input  logic [1:0]              param_axis,
  input  logic [15:0]             param_update_p,
  input  logic [15:0]             param_update_q,
  input  logic [15:0]             param_update_g,
  input  logic [15:0]             param_update_s,
  input  logic [15:0]             param_update_c,
  input  logic                    fixed_params,
  input  logic [3:0][15:0]        fixed_p,
  input  logic [3:0][15:0]        fixed_q,
  input  logic [3:0][15:0]        fixed_g,
  input  logic [3:0][15:0]        fixed_s,
  input  logic [3:0][15:0]        fixed_c,

  output logic [3:0][15:0]        param_p,
  output logic [3:0][15:0]        param_q,
  output logic [3:0][15:0]        param_g,
  output logic [3:0][15:0]        param_s,
  output logic [3:0][15:0]        param_c,
  output logic [3:0]              fit_in_use,

  output logic                    out_valid,
  output logic [1:0]              out_axis,
  output logic [7:0]              out_tag,
  output logic signed [17:0]      out_x,
  output logic signed [17:0]      out_y
);

  localparam logic [15:0] UNITY = 16'h4000;

  // partial products of a times one nibble, reduced to two rows by full adders
  // A signed nibble takes its top row negated, and the caller adds the missing one as the
  // carry into the final adder.
  function automatic logic [43:0] nibble_rows(input logic signed [17:0] a, input logic [3:0] b, input logic b_signed);
    logic [3:0][21:0] rows;
    logic [2:0][21:0] level_1;
    for (int j = 0; j < 4; j++) begin
      rows[j] = b[j] ? (22'(a) << j) : 22'd0;
    end
    if (b_signed && b[3]) begin
      rows[3] = ~(22'(a) << 3);
    end
    level_1[0] = rows[0] ^ rows[1] ^ rows[2];
    level_1[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    level_1[2] = rows[3];
    return {level_1[0] ^ level_1[1] ^ level_1[2], 22'(((level_1[0] & level_1[1]) | (level_1[0] & level_1[2]) | (level_1[1] & level_1[2])) << 1)};
  endfunction

  // incoming set, swapped in on the next edge
  logic        shadow_valid;
  logic [1:0]  shadow_axis;
  logic [15:0] shadow_p;
  logic [15:0] shadow_q;
  logic [15:0] shadow_g;
  logic [15:0] shadow_s;
  logic [15:0] shadow_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      shadow_axis <= '0;
      shadow_p <= '0;
      shadow_q <= '0;
      shadow_g <= '0;
      shadow_s <= '0;
      shadow_c <= '0;
    end else begin
      shadow_valid <= param_update && !dp_clear;
      if (param_update) begin
        shadow_axis <= param_axis;
        shadow_p <= param_update_p;
        shadow_q <= param_update_q;
        shadow_g <= param_update_g;
        shadow_s <= param_update_s;
        shadow_c <= param_update_c;
      end
    end
  end

  // sets in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_p <= '0;
      param_q <= '0;
      param_g <= {4{UNITY}};
      param_s <= '0;
      param_c <= {4{UNITY}};
      fit_in_use <= '0;
    end else if (dp_clear) begin
      param_p <= '0;
      param_q <= '0;
      param_g <= {4{UNITY}};
      param_s <= '0;
      param_c <= {4{UNITY}};
      fit_in_use <= '0;
    end else if (fixed_params) begin
      param_p <= fixed_p;
      param_q <= fixed_q;
      param_g <= fixed_g;
      param_s <= fixed_s;
      param_c <= fixed_c;
      fit_in_use <= '0;
    end else if (shadow_valid) begin
      param_p[shadow_axis] <= shadow_p;
      param_q[shadow_axis] <= shadow_q;
      param_g[shadow_axis] <= shadow_g;
      param_s[shadow_axis] <= shadow_s;
      param_c[shadow_axis] <= shadow_c;
      fit_in_use[shadow_axis] <= 1'b1;
    end
  end

  // offsets removed, set of this axis taken
  logic               valid_1;
  logic [1:0]         axis_1;
  logic [7:0]         tag_1;
  logic signed [16:0] x_1;
  logic signed [16:0] dq_1;
  logic [15:0]        g_1;
  logic [15:0]        s_1;
  logic [15:0]        c_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      axis_1 <= '0;
      tag_1 <= '0;
      x_1 <= '0;
      dq_1 <= '0;
      g_1 <= '0;
      s_1 <= '0;
      c_1 <= '0;
    end else begin
      valid_1 <= in_valid && !flush;
      axis_1 <= in_axis;
      tag_1 <= in_tag;
      x_1 <= signed'({in_i[15], in_i}) - signed'({param_p[in_axis][15], param_p[in_axis]});
      dq_1 <= signed'({in_q[15], in_q}) - signed'({param_q[in_axis][15], param_q[in_axis]});
      g_1 <= param_g[in_axis];
      s_1 <= param_s[in_axis];
      c_1 <= param_c[in_axis];
    end
  end

  // partial products split by multiplier nibble, since a 17x16 product does not fit the cycle
  logic               valid_2;
  logic [1:0]         axis_2;
  logic [7:0]         tag_2;
  logic signed [16:0] x_2;
  logic [15:0]        c_2;
  logic [3:0][21:0]   gain_2;
  logic [3:0][21:0]   skew_2;

  // each product as two carry-save rows and one carry tree
  logic [3:0][43:0] gain_rows;
  logic [3:0][43:0] skew_rows;
  logic [3:0][21:0] gain_product;
  logic [3:0][21:0] skew_product;

  for (genvar k = 0; k < 4; k++) begin : g_product_2
    assign gain_rows[k] = nibble_rows(18'(dq_1), g_1[4*k +: 4], 1'b0);
    assign skew_rows[k] = nibble_rows(18'(x_1), s_1[4*k +: 4], k == 3);

    ifr_prefix_adder #(
      .WIDTH (22)
    ) u_gain_adder (
      .a        (gain_rows[k][43:22]),
      .b        (gain_rows[k][21:0]),
      .carry_in (1'b0),
      .sum      (gain_product[k])
    );

    ifr_prefix_adder #(
      .WIDTH (22)
    ) u_skew_adder (
      .a        (skew_rows[k][43:22]),
      .b        (skew_rows[k][21:0]),
      .carry_in (k == 3 && s_1[15]),
      .sum      (skew_product[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      axis_2 <= '0;
      tag_2 <= '0;
      x_2 <= '0;
      c_2 <= '0;
      gain_2 <= '0;
      skew_2 <= '0;
    end else begin
      valid_2 <= valid_1 && !flush;
      axis_2 <= axis_1;
      tag_2 <= tag_1;
      x_2 <= x_1;
      c_2 <= c_1;
      gain_2 <= gain_product;
      skew_2 <= skew_product;
    end
  end

  // products in Q4.29 and Q3.30
  logic               valid_3;
  logic [1:0]         axis_3;
  logic [7:0]         tag_3;
  logic signed [16:0] x_3;
  logic [15:0]        c_3;
  logic signed [32:0] gain_3;
  logic signed [32:0] skew_3;
  logic [32:0]        gain_sum;
  logic [32:0]        skew_sum;

  // the four nibble products in carry-save form, then one carry tree
  function automatic logic [65:0] sum_rows(input logic [3:0][21:0] product);
    logic [3:0][32:0] terms;
    logic [32:0]      partial;
    logic [32:0]      carries;
    for (int k = 0; k < 4; k++) begin
      terms[k] = 33'({{11{product[k][21]}}, product[k]} << (4 * k));
    end
    partial = terms[0] ^ terms[1] ^ terms[2];
    carries = ((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1;
    return {partial ^ carries ^ terms[3], 33'(((partial & carries) | (partial & terms[3]) | (carries & terms[3])) << 1)};
  endfunction

  logic [65:0] gain_sum_rows;
  logic [65:0] skew_sum_rows;

  assign gain_sum_rows = sum_rows(gain_2);
  assign skew_sum_rows = sum_rows(skew_2);

  ifr_prefix_adder #(
    .WIDTH (33)
  ) u_gain_adder (
    .a        (gain_sum_rows[65:33]),
    .b        (gain_sum_rows[32:0]),
    .carry_in (1'b0),
    .sum      (gain_sum)
  );

  ifr_prefix_adder #(
    .WIDTH (33)
  ) u_skew_adder (
    .a        (skew_sum_rows[65:33]),
    .b        (skew_sum_rows[32:0]),
    .carry_in (1'b0),
    .sum      (skew_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      axis_3 <= '0;
      tag_3 <= '0;
      x_3 <= '0;
      c_3 <= '0;
      gain_3 <= '0;
      skew_3 <= '0;
    end else begin
      valid_3 <= valid_2 && !flush;
      axis_3 <= axis_2;
      tag_3 <= tag_2;
      x_3 <= x_2;
      c_3 <= c_2;
      gain_3 <= signed'(gain_sum);
      skew_3 <= signed'(skew_sum);
    end
  end

  // u = (Q - q) g - x s, rounded and saturated to Q3.15
  logic               valid_4;
  logic [1:0]         axis_4;
  logic [7:0]         tag_4;
  logic signed [16:0] x_4;
  logic [15:0]        c_4;
  logic signed [17:0] u_4;
  logic signed [34:0] combined;
  logic signed [19:0] combined_rounded;
  logic signed [17:0] combined_saturated;

  logic [34:0] combined_gain;
  logic [34:0] combined_skew;
  logic [34:0] combined_partial;
  logic [34:0] combined_carries;
  logic [34:0] combined_sum;

  assign combined_gain = 35'(gain_3) << 1;
  assign combined_skew = ~35'(skew_3);
  assign combined_partial = combined_gain ^ combined_skew ^ 35'd16384;
  assign combined_carries = ((combined_gain & combined_skew) | ((combined_gain | combined_skew) & 35'd16384)) << 1;

  ifr_prefix_adder #(
    .WIDTH (35)
  ) u_combined_adder (
    .a        (combined_partial),
    .b        (combined_carries),
    .carry_in (1'b1),
    .sum      (combined_sum)
  );

  assign combined = signed'(combined_sum);
  assign combined_rounded = 20'(combined >>> 15);

  always_comb begin
    if (combined_rounded > 20'sd131071) begin
      combined_saturated = 18'sd131071;
    end else if (combined_rounded < -20'sd131072) begin
      combined_saturated = -18'sd131072;
    end else begin
      combined_saturated = combined_rounded[17:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      axis_4 <= '0;
      tag_4 <= '0;
      x_4 <= '0;
      c_4 <= '0;
      u_4 <= '0;
    end else begin
      valid_4 <= valid_3 && !flush;
      axis_4 <= axis_3;
      tag_4 <= tag_3;
      x_4 <= x_3;
      c_4 <= c_3;
      u_4 <= combined_saturated;
    end
  end

  // partial products of u c
  logic               valid_5;
  logic [1:0]         axis_5;
  logic [7:0]         tag_5;
  logic signed [16:0] x_5;
  logic [3:0][21:0]   scaled_5;
  logic [3:0][43:0]   scaled_rows;
  logic [3:0][21:0]   scaled_product;

  for (genvar k = 0; k < 4; k++) begin : g_product_5
    assign scaled_rows[k] = nibble_rows(u_4, c_4[4*k +: 4], 1'b0);

    ifr_prefix_adder #(
      .WIDTH (22)
    ) u_adder (
      .a        (scaled_rows[k][43:22]),
      .b        (scaled_rows[k][21:0]),
      .carry_in (1'b0),
      .sum      (scaled_product[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      axis_5 <= '0;
      tag_5 <= '0;
      x_5 <= '0;
      scaled_5 <= '0;
    end else begin
      valid_5 <= valid_4 && !flush;
      axis_5 <= axis_4;
      tag_5 <= tag_4;
      x_5 <= x_4;
      scaled_5 <= scaled_product;
    end
  end

  // y = u c, rounded and saturated to Q3.15
  logic signed [34:0] scaled;
  logic signed [20:0] scaled_rounded;
  logic signed [17:0] scaled_saturated;

  // the four nibble products and the rounding constant in carry-save form
  logic [3:0][34:0] scaled_terms;
  logic [34:0]      scaled_partial_1;
  logic [34:0]      scaled_carries_1;
  logic [34:0]      scaled_partial_2;
  logic [34:0]      scaled_carries_2;
  logic [34:0]      scaled_partial;
  logic [34:0]      scaled_carries;
  logic [34:0]      scaled_sum;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled_terms[k] = 35'({{13{scaled_5[k][21]}}, scaled_5[k]} << (4 * k));
    end
  end

  assign scaled_partial_1 = scaled_terms[0] ^ scaled_terms[1] ^ scaled_terms[2];
  assign scaled_carries_1 = ((scaled_terms[0] & scaled_terms[1]) | (scaled_terms[0] & scaled_terms[2]) | (scaled_terms[1] & scaled_terms[2])) << 1;
  assign scaled_partial_2 = scaled_terms[3] ^ scaled_partial_1 ^ 35'd8192;
  assign scaled_carries_2 = ((scaled_terms[3] & scaled_partial_1) | ((scaled_terms[3] | scaled_partial_1) & 35'd8192)) << 1;
  assign scaled_partial = scaled_partial_2 ^ scaled_carries_2 ^ scaled_carries_1;
  assign scaled_carries = ((scaled_partial_2 & scaled_carries_2) | (scaled_partial_2 & scaled_carries_1) | (scaled_carries_2 & scaled_carries_1)) << 1;

  ifr_prefix_adder #(
    .WIDTH (35)
  ) u_scaled_adder (
    .a        (scaled_partial),
    .b        (scaled_carries),
    .carry_in (1'b0),
    .sum      (scaled_sum)
  );

  assign scaled = signed'(scaled_sum);
  assign scaled_rounded = 21'(scaled >>> 14);

  always_comb begin
    if (scaled_rounded > 21'sd131071) begin
      scaled_saturated = 18'sd131071;
    end else if (scaled_rounded < -21'sd131072) begin
      scaled_saturated = -18'sd131072;
    end else begin
      scaled_saturated = scaled_rounded[17:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_axis <= '0;
      out_tag <= '0;
      out_x <= '0;
      out_y <= '0;
    end else begin
      out_valid <= valid_5 && !flush;
      out_axis <= axis_5;
      out_tag <= tag_5;
      out_x <= 18'(x_5);
      out_y <= scaled_saturated;
    end
  end

endmodule
