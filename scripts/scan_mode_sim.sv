`timescale 1ns/1ps

module scan_mode_sim;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] adc_d = '0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] state = 32'h1234_5678;
  wire  [15:0] out_d;
  int          cycles;
  real         fall_ns;
  real         rise_ns;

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

  always #12.5 clk = !clk;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      adc_d[4*k] = scan_in[k];
      scan_out[k] = out_d[2*k];
    end
  end

  // the pattern is the same in every run, whatever the simulator's seed
  function automatic logic [7:0] next_bits();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7:0];
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("fall_ns=%f", fall_ns)
        || !$value$plusargs("rise_ns=%f", rise_ns)) begin
      $fatal(1, "needs +cycles, +fall_ns and +rise_ns");
    end

    repeat (3) @(posedge clk);
    #5 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // load
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2 scan_in = next_bits();
      @(posedge clk);
    end

    // shift to capture after the last load edge, capture to shift after the capture edge
    // +no_capture keeps shifting, so a run can show what the capture changed
    #(fall_ns) scan_en = $test$plusargs("no_capture");
    @(posedge clk);
    #(rise_ns) scan_en = 1'b1;

    // unload
    #(23.0 - rise_ns);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("UNLOAD %0d %02x", cycle, scan_out);
      @(posedge clk);
      #2 scan_in = next_bits();
      #21;
    end
    $finish;
  end

endmodule
