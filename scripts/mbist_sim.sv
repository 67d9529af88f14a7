`timescale 1ns/1ps

module mbist_sim;

  // inputs stay unknown until 1 ns, so that the resets' first edge comes after every process has started
  reg         clk;
  reg         rst_n;
  reg         spi_sclk;
  reg         spi_cs_n;
  reg         spi_mosi;
  wire        spi_miso;
  wire        irq;
  wire        out_clk;
  wire        out_frame;
  wire [15:0] out_d;

  reg  [15:0] data;
  integer     polls;
  integer     macro;
  real        half_period;
  string      sdf;
  realtime    clk_rise;

  ifr_chip dut (
    .adc_clk   (1'b0),
    .adc_frame (1'b0),
    .clk       (clk),
    .irq       (irq),
    .out_clk   (out_clk),
    .out_frame (out_frame),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .spi_cs_n  (spi_cs_n),
    .spi_miso  (spi_miso),
    .spi_mosi  (spi_mosi),
    .spi_sclk  (spi_sclk),
    .strobe    (1'b0),
    .test_mode (1'b0),
    .adc_d     (32'd0),
    .out_d     (out_d)
  );

  // the at-speed run names its delay file and clock as plusargs. Without specify blocks icarus warns on the
  // annotation call, so the zero-delay build leaves it out
  initial begin
`ifdef AT_SPEED
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
    end
`endif
    if (!$value$plusargs("half_period=%f", half_period)) begin
      half_period = 3.571;
    end
    #1;
    clk = 1'b0;
    rst_n = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    forever #(half_period) clk = !clk;
  end

  // pad-to-pad delay of the first out_clk rise, so the log shows that the delays took effect
  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  initial begin
    if ($test$plusargs("sdf=")) begin
      wait (rst_n === 1'b1);
      @(posedge out_clk);
      $display("OUT_CLK_DELAY %0.3f ns after clk", $realtime - clk_rise);
    end
  end

  task spi_access(input read, input [6:0] address, input [15:0] write_data, output [15:0] read_data);
    reg [31:0] frame;
    integer edge_count;
    begin
      frame = {read, address, read ? 24'd0 : {write_data, 8'd0}};
      read_data = 16'd0;
      spi_cs_n = 1'b0;
      spi_mosi = frame[31];
      #25;
      for (edge_count = 1; edge_count <= 32; edge_count = edge_count + 1) begin
        spi_sclk = 1'b1;
        if (edge_count >= 17) begin
          read_data = {read_data[14:0], spi_miso};
        end
        #25;
        spi_sclk = 1'b0;
        if (edge_count < 32) begin
          spi_mosi = frame[31 - edge_count];
        end
        #25;
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #100;
    end
  endtask

  // the adc clock is held, so only the core and spi domains leave reset
  initial begin
    #201;
    rst_n = 1'b1;
    #500;

    spi_access(1'b1, 7'h00, 16'h0000, data);
    $display("ID %04x", data);

    // datapath reset first, then the start bit with it still set
    spi_access(1'b0, 7'h01, 16'h00f2, data);
    spi_access(1'b0, 7'h01, 16'h01f2, data);
    spi_access(1'b1, 7'h02, 16'h0000, data);
    $display("STATUS_STARTED %04x at %0.1f ns", data, $realtime);

    polls = 0;
    while (data[12] !== 1'b1 && polls < 30) begin
      #1000;
      spi_access(1'b1, 7'h02, 16'h0000, data);
      polls = polls + 1;
    end
    $display("STATUS_DONE %04x at %0.1f ns", data, $realtime);

    for (macro = 0; macro < 9; macro = macro + 1) begin
      spi_access(1'b1, 7'h50 + macro, 16'h0000, data);
      $display("BIST_RESULT %0d %04x", macro, data);
    end
    $display("END %0.1f ns", $realtime);
    $finish;
  end

endmodule
