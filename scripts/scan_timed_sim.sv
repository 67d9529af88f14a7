`timescale 1ns/1ps

module scan_timed_sim;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] adc_d = '0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  wire  [15:0] out_d;
  int          cycles;
  int          measured_cycle;
  string       sdf;
  realtime     clk_rise;
  logic        measuring = 1'b0;

  ifr_chip dut (
    .adc_clk   (1'b0),
    .adc_frame (1'b0),
    .clk       (clk),
    .irq       (),
    .out_clk   (),
    .out_frame (),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .spi_cs_n  (1'b1),
    .spi_miso  (),
    .spi_mosi  (1'b0),
    .spi_sclk  (1'b0),
    .strobe    (1'b0),
    .test_mode (test_mode),
    .adc_d     (adc_d),
    .out_d     (out_d)
  );

  initial begin
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $fatal(1, "no +sdf given");
    end
    $sdf_annotate(sdf, dut);
    $display("ANNOTATED");
  end

  always #12.5 clk = !clk;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      adc_d[4*k] = scan_in[k];
      scan_out[k] = out_d[2*k];
    end
  end

  // clock arrivals at the first flop of each group, and data and clock edges at every chain hop
  `include "probes.svh"

  // scan inputs at the late end of the tester's window, outputs read 10 ns before the next edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    measured_cycle = cycles / 2;

    repeat (3) @(posedge clk);
    #5 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      measuring = cycle == measured_cycle;
      #10 scan_in = 8'($urandom);
      #5 $display("SHIFT %0d %02x %02x", cycle, scan_in, scan_out);
      @(posedge clk);
    end
    measuring = 1'b0;
    report_probes();
    $display("DONE");
    $finish;
  end

endmodule
