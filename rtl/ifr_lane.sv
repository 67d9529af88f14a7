module ifr_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dp_clear,
  input  logic             rx_clear,

  input  logic [3:0]       fifo_i_empty,
  input  logic [3:0]       fifo_q_empty,
  input  logic [3:0][23:0] fifo_i_data,
  input  logic [3:0][15:0] fifo_q_data,
  output logic [3:0]       fifo_pop,

  input  logic [15:0]      sample_index_next,

  input  logic             param_update,
  input  logic [1:0]       param_axis,
  input  logic [15:0]      param_update_p,
  input  logic [15:0]      param_update_q,
  input  logic [15:0]      param_update_g,
  input  logic [15:0]      param_update_s,
  input  logic [15:0]      param_update_c,
  input  logic             fixed_params,
  input  logic [3:0][15:0] fixed_p,
  input  logic [3:0][15:0] fixed_q,
  input  logic [3:0][15:0] fixed_g,
  input  logic [3:0][15:0] fixed_s,
  input  logic [3:0][15:0] fixed_c,
  input  logic [15:0]      doppler_limit,

  output logic [3:0][15:0] param_p,
  output logic [3:0][15:0] param_q,
  output logic [3:0][15:0] param_g,
  output logic [3:0][15:0] param_s,
  output logic [3:0][15:0] param_c,
  output logic [3:0]       fit_in_use,
  output logic [3:0][15:0] sample_count,
  output logic [3:0]       doppler_over_set,

  output logic [3:0]       sh_we,
  output logic [3:0][7:0]  sh_addr,
  output logic [3:0][31:0] sh_wdata,

  output logic [3:0]       ph_we,
  output logic [7:0]       ph_waddr,
  output logic [63:0]      ph_wdata,

  output logic [3:0][15:0] newest_index,
  output logic [3:0][8:0]  hist_count,
  output logic [3:0][15:0] newest_phase,
  output logic [3:0]       newest_valid
);

  logic flush;

  assign flush = dp_clear || rx_clear;

  logic        pair_valid;
  logic [1:0]  pair_axis;
  logic [7:0]  pair_tag;
  logic [15:0] pair_i;
  logic [15:0] pair_q;

  ifr_lane_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .fifo_i_empty (fifo_i_empty),
    .fifo_q_empty (fifo_q_empty),
    .fifo_i_data  (fifo_i_data),
    .fifo_q_data  (fifo_q_data),
    .fifo_pop     (fifo_pop),
    .pair_valid   (pair_valid),
    .pair_axis    (pair_axis),
    .pair_tag     (pair_tag),
    .pair_i       (pair_i),
    .pair_q       (pair_q)
  );

  logic               corrected_valid;
  logic [1:0]         corrected_axis;
  logic [7:0]         corrected_tag;
  logic signed [17:0] corrected_x;
  logic signed [17:0] corrected_y;

  ifr_correction u_correction (
    .clk            (clk),
    .rst_n          (rst_n),
    .dp_clear       (dp_clear),
    .flush          (flush),
    .in_valid       (pair_valid),
    .in_axis        (pair_axis),
    .in_tag         (pair_tag),
    .in_i           (pair_i),
    .in_q           (pair_q),
    .param_update   (param_update),
    .param_axis     (param_axis),
    .param_update_p (param_update_p),
    .param_update_q (param_update_q),
    .param_update_g (param_update_g),
    .param_update_s (param_update_s),
    .param_update_c (param_update_c),
    .fixed_params   (fixed_params),
    .fixed_p        (fixed_p),
    .fixed_q        (fixed_q),
    .fixed_g        (fixed_g),
    .fixed_s        (fixed_s),
    .fixed_c        (fixed_c),
    .param_p        (param_p),
    .param_q        (param_q),
    .param_g        (param_g),
    .param_s        (param_s),
    .param_c        (param_c),
    .fit_in_use     (fit_in_use),
    .out_valid      (corrected_valid),
    .out_axis       (corrected_axis),
    .out_tag        (corrected_tag),
    .out_x          (corrected_x),
    .out_y          (corrected_y)
  );

  logic        phase_valid;
  logic [1:0]  phase_axis;
  logic [1:0]  phase_next_axis;
  logic [7:0]  phase_tag;
  logic [15:0] phase;

  ifr_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .in_valid      (corrected_valid),
    .in_axis       (corrected_axis),
    .in_tag        (corrected_tag),
    .in_x          (corrected_x),
    .in_y          (corrected_y),
    .out_valid     (phase_valid),
    .out_axis      (phase_axis),
    .out_next_axis (phase_next_axis),
    .out_tag       (phase_tag),
    .out_phase     (phase)
  );

  logic        unwrapped_valid;
  logic [1:0]  unwrapped_axis;
  logic [7:0]  unwrapped_tag;
  logic [15:0] unwrapped_phase;
  logic [47:0] unwrapped_position;
  logic [15:0] unwrapped_delta;
  logic        unwrapped_first;

  ifr_unwrap u_unwrap (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (flush),
    .in_valid     (phase_valid),
    .in_axis      (phase_axis),
    .next_axis    (phase_next_axis),
    .in_tag       (phase_tag),
    .in_phase     (phase),
    .out_valid    (unwrapped_valid),
    .out_axis     (unwrapped_axis),
    .out_tag      (unwrapped_tag),
    .out_phase    (unwrapped_phase),
    .out_position (unwrapped_position),
    .out_delta    (unwrapped_delta),
    .out_first    (unwrapped_first)
  );

  ifr_history_writer u_history_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .dp_clear          (dp_clear),
    .rx_clear          (rx_clear),
    .sample_valid      (pair_valid),
    .sample_axis       (pair_axis),
    .sample_tag        (pair_tag),
    .sample_i          (pair_i),
    .sample_q          (pair_q),
    .in_valid          (unwrapped_valid),
    .in_axis           (unwrapped_axis),
    .in_tag            (unwrapped_tag),
    .in_phase          (unwrapped_phase),
    .in_position       (unwrapped_position),
    .in_delta          (unwrapped_delta),
    .in_first          (unwrapped_first),
    .sample_index_next (sample_index_next),
    .doppler_limit     (doppler_limit),
    .sh_we             (sh_we),
    .sh_addr           (sh_addr),
    .sh_wdata          (sh_wdata),
    .ph_we             (ph_we),
    .ph_waddr          (ph_waddr),
    .ph_wdata          (ph_wdata),
    .newest_index      (newest_index),
    .hist_count        (hist_count),
    .newest_phase      (newest_phase),
    .newest_valid      (newest_valid),
    .sample_count      (sample_count),
    .doppler_over_set  (doppler_over_set)
  );

endmodule
