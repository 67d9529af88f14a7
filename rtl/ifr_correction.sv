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

  // partial products split by multiplier byte, since a 17x16 product does not fit the cycle
  logic               valid_2;
  logic [1:0]         axis_2;
  logic [7:0]         tag_2;
  logic signed [16:0] x_2;
  logic [15:0]        c_2;
  logic signed [24:0] gain_high_2;
  logic signed [24:0] gain_low_2;
  logic signed [24:0] skew_high_2;
  logic signed [24:0] skew_low_2;
  logic signed [8:0]  g_high;
  logic signed [8:0]  g_low;
  logic signed [7:0]  s_high;
  logic signed [8:0]  s_low;

  assign g_high = signed'({1'b0, g_1[15:8]});
  assign g_low = signed'({1'b0, g_1[7:0]});
  assign s_high = signed'(s_1[15:8]);
  assign s_low = signed'({1'b0, s_1[7:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      axis_2 <= '0;
      tag_2 <= '0;
      x_2 <= '0;
      c_2 <= '0;
      gain_high_2 <= '0;
      gain_low_2 <= '0;
      skew_high_2 <= '0;
      skew_low_2 <= '0;
    end else begin
      valid_2 <= valid_1 && !flush;
      axis_2 <= axis_1;
      tag_2 <= tag_1;
      x_2 <= x_1;
      c_2 <= c_1;
      gain_high_2 <= dq_1 * g_high;
      gain_low_2 <= dq_1 * g_low;
      skew_high_2 <= x_1 * s_high;
      skew_low_2 <= x_1 * s_low;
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
      gain_3 <= (33'(gain_high_2) <<< 8) + 33'(gain_low_2);
      skew_3 <= (33'(skew_high_2) <<< 8) + 33'(skew_low_2);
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

  assign combined = (35'(gain_3) <<< 1) - 35'(skew_3) + 35'sd16384;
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
  logic signed [26:0] scaled_high_5;
  logic signed [26:0] scaled_low_5;
  logic signed [8:0]  c_high;
  logic signed [8:0]  c_low;

  assign c_high = signed'({1'b0, c_4[15:8]});
  assign c_low = signed'({1'b0, c_4[7:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      axis_5 <= '0;
      tag_5 <= '0;
      x_5 <= '0;
      scaled_high_5 <= '0;
      scaled_low_5 <= '0;
    end else begin
      valid_5 <= valid_4 && !flush;
      axis_5 <= axis_4;
      tag_5 <= tag_4;
      x_5 <= x_4;
      scaled_high_5 <= u_4 * c_high;
      scaled_low_5 <= u_4 * c_low;
    end
  end

  // y = u c, rounded and saturated to Q3.15
  logic signed [34:0] scaled;
  logic signed [20:0] scaled_rounded;
  logic signed [17:0] scaled_saturated;

  assign scaled = (35'(scaled_high_5) <<< 8) + 35'(scaled_low_5) + 35'sd8192;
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
