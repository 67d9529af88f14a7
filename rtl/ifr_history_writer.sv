module ifr_history_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dp_clear,
  input  logic             rx_clear,

  input  logic             sample_valid,
  input  logic [1:0]       sample_axis,
  input  logic [7:0]       sample_tag,
  input  logic [15:0]      sample_i,
  input  logic [15:0]      sample_q,

  input  logic             in_valid,
  input  logic [1:0]       in_axis,
  input  logic [7:0]       in_tag,
  input  logic [15:0]      in_phase,
  input  logic [47:0]      in_position,
  input  logic [15:0]      in_delta,
  input  logic             in_first,

  input  logic [15:0]      sample_index_next,
  input  logic [15:0]      doppler_limit,

  output logic [3:0]       sh_we,
  output logic [3:0][7:0]  sh_addr,
  output logic [3:0][31:0] sh_wdata,

  output logic [3:0]       ph_we,
  output logic [7:0]       ph_waddr,
  output logic [63:0]      ph_wdata,

  output logic [3:0][15:0] newest_index,
  output logic [3:0][8:0]  hist_count,
  output logic [3:0][15:0] newest_phase,
  output logic [3:0]       newest_valid,
  output logic [3:0][15:0] sample_count,
  output logic [3:0]       doppler_over_set
);

  logic flush;

  assign flush = dp_clear || rx_clear;

  // raw pair to the sample history as soon as it leaves the arbiter
  logic [7:0]  sample_address;
  logic [31:0] sample_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sh_we <= '0;
      sample_address <= '0;
      sample_word <= '0;
    end else begin
      sh_we <= '0;
      if (sample_valid && !flush) begin
        sh_we[sample_axis] <= 1'b1;
        sample_address <= sample_tag;
        sample_word <= {sample_i, sample_q};
      end
    end
  end

  assign sh_addr = {4{sample_address}};
  assign sh_wdata = {4{sample_word}};

  // 16-bit index from the tag and the tracker's count, which is at most a few samples away
  logic [7:0]  tag_offset;
  logic [15:0] index;

  assign tag_offset = in_tag - sample_index_next[7:0];
  assign index = sample_index_next + {{8{tag_offset[7]}}, tag_offset};

  // doppler check
  logic [16:0] magnitude;
  logic        over_limit;

  assign magnitude = in_delta[15] ? 17'h10000 - 17'(in_delta) : 17'(in_delta);
  assign over_limit = !in_first && magnitude > 17'(doppler_limit);

  // position history and per-axis state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_we <= '0;
      ph_waddr <= '0;
      ph_wdata <= '0;
      newest_index <= '0;
      hist_count <= '0;
      newest_phase <= '0;
      newest_valid <= '0;
      sample_count <= '0;
      doppler_over_set <= '0;
    end else begin
      ph_we <= '0;
      newest_valid <= '0;
      doppler_over_set <= '0;
      if (flush) begin
        newest_index <= '0;
        hist_count <= '0;
        newest_phase <= '0;
        if (dp_clear) begin
          sample_count <= '0;
        end
      end else if (in_valid) begin
        ph_we[in_axis] <= 1'b1;
        ph_waddr <= in_tag;
        ph_wdata <= {in_position, index};
        newest_index[in_axis] <= index;
        newest_phase[in_axis] <= in_phase;
        newest_valid[in_axis] <= 1'b1;
        doppler_over_set[in_axis] <= over_limit;
        sample_count[in_axis] <= sample_count[in_axis] + 16'd1;
        if (!hist_count[in_axis][8]) begin
          hist_count[in_axis] <= hist_count[in_axis] + 9'd1;
        end
      end
    end
  end

endmodule
