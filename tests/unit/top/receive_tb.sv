`timescale 1ns / 1ps

module receive_tb;

  localparam int AXES = 4;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_reset = 1'b0;
  logic dp_reset = 1'b0;
  logic [3:0] axis_enable = 4'hF;
  logic adc_frame = 1'b0;
  logic [31:0] adc_d = '0;
  logic [3:0] fifo_pop = '0;

  logic rst_core_n;
  logic rst_adc_n;
  logic rx_clear;
  logic dp_clear;
  logic rx_clear_adc;
  logic dp_hold_adc;
  logic [3:0] fifo_i_empty;
  logic [3:0] fifo_q_empty;
  logic [3:0][23:0] fifo_i_data;
  logic [3:0][15:0] fifo_q_data;
  logic [7:0] sample_gray_adc;
  logic [3:0] overflow_toggle_adc;

  always #3.571 clk = !clk;

  initial begin
    #2.3;
    forever #6.2 adc_clk = !adc_clk;
  end

  ifr_resets u_resets (
    .clk_core     (clk),
    .clk_adc      (adc_clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .rx_reset     (rx_reset),
    .dp_reset     (dp_reset),
    .rst_core_n   (rst_core_n),
    .rst_adc_n    (rst_adc_n),
    .rx_clear     (rx_clear),
    .dp_clear     (dp_clear),
    .rx_clear_adc (rx_clear_adc),
    .dp_hold_adc  (dp_hold_adc)
  );

  ifr_receive dut (
    .clk_adc             (adc_clk),
    .rst_adc_n           (rst_adc_n),
    .rx_clear_adc        (rx_clear_adc),
    .dp_hold_adc         (dp_hold_adc),
    .axis_enable         (axis_enable),
    .adc_frame           (adc_frame),
    .adc_d               (adc_d),
    .scan_shift          (1'b0),
    .clk_core            (clk),
    .rst_core_n          (rst_core_n),
    .rx_clear            (rx_clear),
    .dp_clear            (dp_clear),
    .fifo_pop            (fifo_pop),
    .fifo_i_empty        (fifo_i_empty),
    .fifo_q_empty        (fifo_q_empty),
    .fifo_i_data         (fifo_i_data),
    .fifo_q_data         (fifo_q_data),
    .sample_gray_adc     (sample_gray_adc),
    .overflow_toggle_adc (overflow_toggle_adc)
  );

  // sample words
  // I is an odd multiple of the sample number, so the number can be recovered from
  // the I word alone and Q checked against it
  localparam logic [15:0] I_STEP = 16'h9E37;
  localparam logic [15:0] I_STEP_INVERSE = 16'h7787;

  function automatic logic [15:0] word_i(int unsigned n, int axis);
    return 16'(n * I_STEP + axis * 16'h3C6F);
  endfunction

  function automatic logic [15:0] word_q(int unsigned n, int axis);
    return 16'((n * 16'h2F1D) ^ (n >> 5) ^ (axis * 16'h51A3) ^ 16'h5A5A);
  endfunction

  function automatic logic [15:0] sample_of_i(logic [15:0] value, int axis);
    return 16'((value - 16'(axis * 16'h3C6F)) * I_STEP_INVERSE);
  endfunction

  // serializer
  int unsigned sent = 0;
  int phase = 0;
  logic [7:0][15:0] words;

  always @(posedge adc_clk) begin
    #1;
    if (phase == 0) begin
      for (int a = 0; a < AXES; a++) begin
        words[2*a]   = word_i(sent, a);
        words[2*a+1] = word_q(sent, a);
      end
    end
    adc_frame = (phase == 0);
    for (int c = 0; c < 8; c++) begin
      for (int l = 0; l < 4; l++) begin
        adc_d[4*c+l] = words[c][15-4*phase-l];
      end
    end
    phase = (phase + 1) % 4;
    if (phase == 0) begin
      sent++;
    end
  end

  // lane
  int errors = 0;
  int pops [AXES];
  bit synced [AXES];
  logic [15:0] last_sample [AXES];
  logic [7:0] tag_offset [AXES];
  bit gap_allowed [AXES];
  int dropped [AXES];
  bit expect_tag_zero [AXES];
  logic [3:0] toggles_seen = '0;
  int drops_total [AXES];
  bit lane_stalled = 1'b0;
  int next_axis = 0;
  int unsigned reset_mark [AXES];
  bit check_fresh [AXES];

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("error at %0.1f ns: %s", $realtime, text);
    end
  endtask

  task automatic take_pair(int a);
    logic [15:0] value_i;
    logic [15:0] value_q;
    logic [7:0] tag;
    logic [15:0] n;
    value_i = fifo_i_data[a][15:0];
    tag = fifo_i_data[a][23:16];
    value_q = fifo_q_data[a];
    n = sample_of_i(value_i, a);
    if (value_q != word_q(32'(n), a)) begin
      fail($sformatf("axis %0d: I of sample %0d paired with Q %h", a, n, value_q));
    end
    if (expect_tag_zero[a] && tag != 8'd0) begin
      fail($sformatf("axis %0d: first tag after receive reset is %0d", a, tag));
    end
    if (synced[a] && !expect_tag_zero[a] && tag != 8'(n[7:0] - tag_offset[a])) begin
      fail($sformatf("axis %0d: sample %0d carries tag %0d", a, n, tag));
    end
    // every missing sample must have been reported as dropped
    if (synced[a] && n != 16'(last_sample[a] + 1) && !gap_allowed[a]) begin
      if (int'(16'(n - last_sample[a] - 1)) > dropped[a]) begin
        fail($sformatf("axis %0d: sample %0d follows %0d with %0d drops reported", a, n, last_sample[a], dropped[a]));
      end else begin
        dropped[a] -= int'(16'(n - last_sample[a] - 1));
      end
    end
    if (synced[a] && 16'(n - last_sample[a]) > 16'd32768) begin
      fail($sformatf("axis %0d: sample %0d older than %0d", a, n, last_sample[a]));
    end
    if (check_fresh[a] && 16'(n - 16'(reset_mark[a])) > 16'd32768) begin
      fail($sformatf("axis %0d: stale sample %0d after datapath reset at %0d", a, n, reset_mark[a]));
    end
    tag_offset[a] = 8'(n[7:0] - tag);
    last_sample[a] = n;
    synced[a] = 1'b1;
    gap_allowed[a] = 1'b0;
    expect_tag_zero[a] = 1'b0;
    check_fresh[a] = 1'b0;
    pops[a]++;
  endtask

  always @(negedge clk) begin
    fifo_pop = '0;
    if (overflow_toggle_adc != toggles_seen) begin
      for (int a = 0; a < AXES; a++) begin
        if (overflow_toggle_adc[a] != toggles_seen[a]) begin
          dropped[a]++;
          drops_total[a]++;
        end
      end
      toggles_seen = overflow_toggle_adc;
    end
    if (rst_core_n && !dp_clear && !rx_clear && !lane_stalled) begin
      for (int k = 0; k < AXES; k++) begin
        int a;
        a = (next_axis + k) % AXES;
        if (fifo_pop == '0 && !fifo_i_empty[a] && !fifo_q_empty[a] && ($urandom % 8 != 0)) begin
          take_pair(a);
          fifo_pop[a] = 1'b1;
          next_axis = (a + 1) % AXES;
        end
      end
    end
  end

  // gray count steps one bit at a time
  logic [7:0] gray_seen = '0;

  always @(posedge adc_clk) begin
    if (rst_adc_n && !rx_clear_adc && sample_gray_adc != gray_seen && $countones(sample_gray_adc ^ gray_seen) != 1) begin
      fail($sformatf("sample gray %h after %h", sample_gray_adc, gray_seen));
    end
    gray_seen = sample_gray_adc;
  end

  // soft resets
  task automatic hold_datapath(int release_phase);
    repeat (2) @(posedge clk);
    dp_reset <= 1'b1;
    for (int a = 0; a < AXES; a++) begin
      reset_mark[a] = sent;
    end
    #1200;
    @(posedge adc_clk);
    #(release_phase * 1.55);
    @(posedge clk);
    dp_reset <= 1'b0;
    for (int a = 0; a < AXES; a++) begin
      gap_allowed[a] = 1'b1;
      check_fresh[a] = 1'b1;
    end
    #1500;
  endtask

  task automatic hold_receive();
    repeat (2) @(posedge clk);
    rx_reset <= 1'b1;
    #1200;
    @(posedge clk);
    rx_reset <= 1'b0;
    for (int a = 0; a < AXES; a++) begin
      gap_allowed[a] = 1'b1;
      expect_tag_zero[a] = 1'b1;
    end
    #1500;
  endtask

  int pops_before [AXES];

  initial begin
    #100;
    rst_n = 1'b1;

    // steady traffic
    #3000;

    // lane stalls fill every FIFO
    for (int k = 0; k < 12; k++) begin
      lane_stalled = 1'b1;
      #(600 + $urandom % 600);
      lane_stalled = 1'b0;
      #(200 + $urandom % 300);
    end
    #1500;
    for (int a = 0; a < AXES; a++) begin
      if (drops_total[a] == 0) begin
        fail($sformatf("axis %0d: no overflow reported after a stall", a));
      end
    end

    // datapath reset under traffic, released at eight adc_clk phases
    for (int p = 0; p < 8; p++) begin
      pops_before = pops;
      hold_datapath(p);
      for (int a = 0; a < AXES; a++) begin
        if (pops[a] - pops_before[a] < 20) begin
          fail($sformatf("axis %0d: %0d pairs after datapath reset %0d", a, pops[a] - pops_before[a], p));
        end
      end
    end

    // receive reset alone, then both together
    hold_receive();
    fork
      hold_receive();
      hold_datapath(3);
    join

    // one axis disabled
    axis_enable = 4'b1011;
    #1000;
    pops_before = pops;
    #1000;
    if (pops[2] != pops_before[2]) begin
      fail("axis 2 popped while disabled");
    end
    axis_enable = 4'hF;
    for (int a = 0; a < AXES; a++) begin
      gap_allowed[a] = 1'b1;
    end
    #1500;

    for (int a = 0; a < AXES; a++) begin
      $display("axis %0d: %0d pairs, %0d dropped on overflow", a, pops[a], drops_total[a]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
