`timescale 1ns / 1ps

module clocking_tb;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic rst_core_n;
  logic rst_adc_n;
  logic clk_adc;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_spi;
  logic scan_shift;
  logic out_clk;
  logic out_clk_level;

  always #3.571 clk = !clk;
  always #6.2 adc_clk = !adc_clk;
  always #25 spi_sclk = !spi_sclk;

  ifr_reset_sync u_reset_sync (
    .clk        (clk_g3),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  ifr_reset_sync u_adc_reset_sync (
    .clk        (clk_adc),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_adc_n)
  );

  ifr_clocking dut (
    .clk           (clk),
    .adc_clk       (adc_clk),
    .spi_sclk      (spi_sclk),
    .rst_n         (rst_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_adc       (clk_adc),
    .clk_g1        (clk_g1),
    .clk_g2        (clk_g2),
    .clk_g3        (clk_g3),
    .clk_spi       (clk_spi),
    .scan_shift    (scan_shift),
    .out_clk       (out_clk),
    .out_clk_level (out_clk_level)
  );

  int errors = 0;

  task automatic expect_bit(string name, logic value, logic wanted);
    if (value !== wanted) begin
      errors++;
      $display("error at %0.1f ns: %s is %b, expected %b", $realtime, name, value, wanted);
    end
  endtask

  // the delay cells have no delay in simulation, so every group clock is clk
  always @(clk or adc_clk or spi_sclk) begin
    #0.01;
    expect_bit("clk_g1", clk_g1, clk);
    expect_bit("clk_g2", clk_g2, clk);
    expect_bit("clk_g3", clk_g3, clk);
    expect_bit("clk_adc", clk_adc, test_mode ? clk : adc_clk);
    expect_bit("clk_spi", clk_spi, test_mode ? clk : spi_sclk);
  end

  // the shift select moves only on a falling clock edge
  logic shift_seen = 1'b0;

  always @(scan_shift) begin
    if (rst_n && clk !== 1'b0) begin
      errors++;
      $display("error at %0.1f ns: scan_shift changed while clk is high", $realtime);
    end
  end

  // out_clk is clk divided by two, rising on the edges where the divider was 0
  logic level_before;
  logic running;
  int rises = 0;

  always @(posedge clk) begin
    level_before = out_clk_level;
    running = rst_core_n;
    #0.5;
    if (running && rst_core_n) begin
      expect_bit("out_clk_level", out_clk_level, !level_before);
      expect_bit("out_clk", out_clk, out_clk_level);
      rises += int'(!level_before);
    end
  end

  initial begin
    #100;
    rst_n = 1'b1;
    #500;
    expect_bit("scan_shift", scan_shift, 1'b0);

    // scan_en alone in functional mode selects nothing
    scan_en = 1'b1;
    #100;
    expect_bit("scan_shift", scan_shift, 1'b0);
    scan_en = 1'b0;

    // test mode, with scan_en changing at several points of the clock cycle
    rst_n = 1'b0;
    #10;
    test_mode = 1'b1;
    #10;
    rst_n = 1'b1;
    for (int k = 0; k < 7; k++) begin
      @(posedge clk);
      #(k * 1.0);
      scan_en = 1'b1;
      @(negedge clk);
      #0.1;
      expect_bit("scan_shift", scan_shift, 1'b1);
      repeat (3) @(posedge clk);
      #(k * 1.0);
      scan_en = 1'b0;
      @(negedge clk);
      #0.1;
      expect_bit("scan_shift", scan_shift, 1'b0);
    end

    // back to functional mode
    rst_n = 1'b0;
    #10;
    test_mode = 1'b0;
    #10;
    rst_n = 1'b1;
    #500;

    if (rises < 20) begin
      errors++;
      $display("error: out_clk rose only %0d times", rises);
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
    #20000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
