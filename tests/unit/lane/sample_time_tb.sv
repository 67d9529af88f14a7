`timescale 1ns/1ps

module sample_time_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real LOCK_LIMIT_NS = 10000.0;
  localparam real CLEAR_AT_NS = 30000.0;
  localparam real END_NS = 60000.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_clear = 1'b0;
  logic [7:0]  sample_gray_adc;
  logic [7:0]  gray_vector = '0;
  logic        vector_mode = 1'b0;
  logic [23:0] sample_time;
  logic [15:0] sample_period_inc;
  logic [15:0] sample_index_next;

  ifr_sample_time dut (.*);

  int errors = 0;

  // vectors from the model, one line per core edge
  task automatic run_vectors();
    int handle;
    int fields;
    int edges;
    logic [7:0]  gray_value;
    logic [3:0]  clear_value;
    logic [23:0] expect_time;
    logic [15:0] expect_inc;
    logic [15:0] expect_count;
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/lane";
    end
    handle = $fopen({directory, "/tracker_vectors.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open tracker_vectors.txt");
    end
    fork
      forever #(CORE_PERIOD / 2.0) clk = ~clk;
    join_none
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h %h %h\n", gray_value, clear_value, expect_time, expect_inc, expect_count);
      if (fields != 5) begin
        break;
      end
      gray_vector = gray_value;
      rx_clear = clear_value[0];
      @(posedge clk);
      #0.1;
      if (sample_time !== expect_time || sample_period_inc !== expect_inc || sample_index_next !== expect_count) begin
        if (errors < 10) begin
          $display("ERROR: edge %0d: time %06x inc %04x count %04x, model %06x %04x %04x", edges, sample_time,
                   sample_period_inc, sample_index_next, expect_time, expect_inc, expect_count);
        end
        errors++;
      end
      edges++;
      @(negedge clk);
    end
    $fclose(handle);
    $display("tracker vectors: %0d edges compared, %0d mismatches", edges, errors);
    if (edges < 1000) begin
      $display("ERROR: too few vectors");
      errors++;
    end
  endtask

  // free-running clocks: the receive unit's counter steps to n+1 three adc_clk cycles after word n begins
  logic adc_clk = 1'b0;
  logic adc_hold = 1'b0;
  logic started = 1'b0;
  int   word_cycle = 0;
  logic [7:0] adc_count = '0;
  real  first_word_ns = 0.0;
  real  adc_period = 12.4;

  always @(posedge adc_clk) begin
    if (adc_hold) begin
      started <= 1'b0;
      word_cycle <= 0;
      adc_count <= '0;
    end else begin
      if (!started) begin
        first_word_ns = $realtime;
        started <= 1'b1;
      end
      if (word_cycle == 3) begin
        adc_count <= adc_count + 8'd1;
      end
      word_cycle <= (word_cycle + 1) % 4;
    end
  end

  assign sample_gray_adc = vector_mode ? gray_vector : adc_count ^ (adc_count >> 1);

  task automatic run_clocks();
    int   seed;
    int   adc_period_ps;
    real  now;
    real  true_time;
    real  error;
    real  worst_after_lock;
    real  last_bad_ns;
    real  last_bad_after_clear_ns;
    real  start_ns;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("adc_period_ps=%d", adc_period_ps)) begin
      adc_period = adc_period_ps / 1000.0;
    end
    void'($urandom(seed));
    start_ns = ($urandom % 7142) / 1000.0;
    fork
      begin
        #(($urandom % 12400) / 1000.0);
        forever #(adc_period / 2.0) adc_clk = ~adc_clk;
      end
      begin
        #(start_ns);
        forever #(CORE_PERIOD / 2.0) clk = ~clk;
      end
    join_none
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    worst_after_lock = 0.0;
    last_bad_ns = 0.0;
    last_bad_after_clear_ns = CLEAR_AT_NS;
    forever begin
      @(posedge clk);
      now = $realtime;
      #0.1;
      if (now >= END_NS) begin
        break;
      end
      if (now >= CLEAR_AT_NS && now < CLEAR_AT_NS + 100.0) begin
        adc_hold = 1'b1;
        rx_clear = 1'b1;
      end else if (now >= CLEAR_AT_NS + 100.0 && now < CLEAR_AT_NS + 100.0 + 16 * CORE_PERIOD) begin
        adc_hold = 1'b0;
        rx_clear = 1'b1;
      end else begin
        rx_clear = 1'b0;
      end
      if (!started) begin
        continue;
      end
      true_time = (now - first_word_ns) / (4.0 * adc_period);
      error = sample_time / 256.0 - true_time;
      if (error > 32768.0) begin
        error = error - 65536.0;
      end
      if (error < -32768.0) begin
        error = error + 65536.0;
      end
      if (error < 0.0) begin
        error = -error;
      end
      if (error > 0.1) begin
        if (now < CLEAR_AT_NS) begin
          last_bad_ns = now;
        end else begin
          last_bad_after_clear_ns = now;
        end
      end
      if ((now > LOCK_LIMIT_NS && now < CLEAR_AT_NS) || now > CLEAR_AT_NS + LOCK_LIMIT_NS) begin
        if (error > worst_after_lock) begin
          worst_after_lock = error;
        end
      end
    end
    $display("tracker at adc_clk %.3f ns, seed %0d: lock %.2f us, after rx_clear %.2f us, worst error after lock %.4f sample",
             adc_period, seed, last_bad_ns / 1000.0, (last_bad_after_clear_ns - CLEAR_AT_NS) / 1000.0,
             worst_after_lock);
    if (last_bad_ns > LOCK_LIMIT_NS || last_bad_after_clear_ns > CLEAR_AT_NS + LOCK_LIMIT_NS) begin
      $display("ERROR: no lock within %.0f us", LOCK_LIMIT_NS / 1000.0);
      errors++;
    end
    if (worst_after_lock > 0.1) begin
      $display("ERROR: error after lock above 0.1 sample");
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("vectors")) begin
      vector_mode = 1'b1;
      run_vectors();
    end else begin
      run_clocks();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(END_NS * 2.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
