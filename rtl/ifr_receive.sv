module ifr_receive (
  input  logic             clk_adc,
  input  logic             rst_adc_n,
  input  logic             rx_clear_adc,
  input  logic             dp_hold_adc,
  input  logic [3:0]       axis_enable,
  input  logic             adc_frame,
  input  logic [31:0]      adc_d,

  input  logic             scan_shift,

  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             rx_clear,
  input  logic             dp_clear,
  input  logic [3:0]       fifo_pop,
  output logic [3:0]       fifo_i_empty,
  output logic [3:0]       fifo_q_empty,
  output logic [3:0][23:0] fifo_i_data,
  output logic [3:0][15:0] fifo_q_data,

  output logic [7:0]       sample_gray_adc,
  output logic [3:0]       overflow_toggle_adc
);

  logic [31:0]      fall_d_q;
  logic             fall_frame_q;
  logic [31:0]      rise_d_q;
  logic             rise_frame_q;
  logic [2:0]       frame_delay_q;
  logic [7:0][3:0]  nibble;
  logic [7:0][11:0] shift_q;
  logic [7:0][15:0] word;
  logic             word_done;
  logic [7:0]       index_q;
  logic [7:0]       index_next;
  logic [7:0]       word_tag_q;
  logic [3:0]       enable_adc;
  logic             accept;
  logic [3:0]       i_full;
  logic [3:0]       q_full;
  logic [3:0]       axis_write;
  logic [3:0]       axis_drop;
  logic [3:0]       axis_pop;

  // pin capture
  // the pin and retiming registers have no reset, since in capture the release of rst_n
  // cannot meet recovery at the falling edge. They sample the pins while in reset, and
  // rise_frame_q keeps its reset, so no word starts before a frame bit has been taken.
  always_ff @(negedge clk_adc) begin
    fall_d_q     <= adc_d;
    fall_frame_q <= adc_frame;
  end

  always_ff @(posedge clk_adc) begin
    rise_d_q <= fall_d_q;
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      rise_frame_q <= 1'b0;
    end else begin
      rise_frame_q <= fall_frame_q;
    end
  end

  // word assembly
  // lane 0 of a channel carries the most significant bit of each nibble
  for (genvar c = 0; c < 8; c++) begin : g_channel
    assign nibble[c] = {rise_d_q[4*c], rise_d_q[4*c+1], rise_d_q[4*c+2], rise_d_q[4*c+3]};
    assign word[c]   = {shift_q[c], nibble[c]};
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      shift_q <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        shift_q[c] <= {shift_q[c][7:0], nibble[c]};
      end
    end
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      frame_delay_q <= '0;
    end else if (rx_clear_adc) begin
      frame_delay_q <= '0;
    end else begin
      frame_delay_q <= {frame_delay_q[1:0], rise_frame_q};
    end
  end

  assign word_done = frame_delay_q[2];

  // sample index
  // the count steps three cycles after the word's first edge, the point the
  // sample-time tracker takes as its crossing latency
  assign index_next = index_q + 8'd1;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      index_q         <= '0;
      word_tag_q      <= '0;
      sample_gray_adc <= '0;
    end else if (rx_clear_adc) begin
      index_q         <= '0;
      word_tag_q      <= '0;
      sample_gray_adc <= '0;
    end else if (frame_delay_q[0]) begin
      index_q         <= index_next;
      word_tag_q      <= index_q;
      sample_gray_adc <= index_next ^ (index_next >> 1);
    end
  end

  // axis write decision
  ifr_sync #(
    .WIDTH (4)
  ) u_enable_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (axis_enable),
    .q     (enable_adc)
  );

  // both FIFOs of an axis take the word or neither does, because their read
  // pointers cross separately and one lone write would pair I and Q of different samples
  assign accept     = word_done && !dp_hold_adc && !rx_clear_adc;
  assign axis_write = {4{accept}} & enable_adc & ~i_full & ~q_full;
  assign axis_drop  = {4{accept}} & enable_adc & (i_full | q_full);

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      overflow_toggle_adc <= '0;
    end else begin
      overflow_toggle_adc <= overflow_toggle_adc ^ axis_drop;
    end
  end

  // read side
  // while the datapath is cleared the read side drains whole pairs, so the FIFOs
  // hold no old samples at release
  assign axis_pop = (fifo_pop | {4{dp_clear}}) & ~fifo_i_empty & ~fifo_q_empty;

  // channel FIFOs
  for (genvar a = 0; a < 4; a++) begin : g_axis
    ifr_async_fifo #(
      .WIDTH (24)
    ) u_fifo_i (
      .wr_clk     (clk_adc),
      .wr_rst_n   (rst_adc_n),
      .wr_clear   (rx_clear_adc),
      .wr_en      (axis_write[a]),
      .wr_data    ({word_tag_q, word[2*a]}),
      .wr_full    (i_full[a]),
      .scan_shift (scan_shift),
      .rd_clk     (clk_core),
      .rd_rst_n   (rst_core_n),
      .rd_clear   (rx_clear),
      .rd_pop     (axis_pop[a]),
      .rd_data    (fifo_i_data[a]),
      .rd_empty   (fifo_i_empty[a])
    );

    ifr_async_fifo #(
      .WIDTH (16)
    ) u_fifo_q (
      .wr_clk     (clk_adc),
      .wr_rst_n   (rst_adc_n),
      .wr_clear   (rx_clear_adc),
      .wr_en      (axis_write[a]),
      .wr_data    (word[2*a+1]),
      .wr_full    (q_full[a]),
      .scan_shift (scan_shift),
      .rd_clk     (clk_core),
      .rd_rst_n   (rst_core_n),
      .rd_clear   (rx_clear),
      .rd_pop     (axis_pop[a]),
      .rd_data    (fifo_q_data[a]),
      .rd_empty   (fifo_q_empty[a])
    );
  end

endmodule
