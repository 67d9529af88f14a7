`timescale 1ns / 1ps

module chip_tb;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic adc_frame = 1'b0;
  logic [31:0] adc_d = '0;
  logic strobe = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  wire out_clk;
  wire out_frame;
  wire [15:0] out_d;

  always #3.571 clk = !clk;

  initial begin
    #1.7;
    forever #6.2 adc_clk = !adc_clk;
  end

  ifr_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .adc_clk   (adc_clk),
    .adc_frame (adc_frame),
    .adc_d     (adc_d),
    .strobe    (strobe),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .out_clk   (out_clk),
    .out_frame (out_frame),
    .out_d     (out_d)
  );

  // adc: every axis turns at 0.01 turn per sample on a circle of radius 0.5
  int unsigned sent = 0;
  int phase = 0;
  logic [7:0][15:0] words;

  always @(posedge adc_clk) begin
    #1;
    if (phase == 0) begin
      for (int a = 0; a < 4; a++) begin
        real angle;
        angle = 6.283185307 * (0.01 * sent + 0.2 * a);
        words[2*a]   = 16'($rtoi(16384.0 * $cos(angle)));
        words[2*a+1] = 16'($rtoi(16384.0 * $sin(angle)));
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

  // spi master, mode 0 at 20 MHz
  task automatic spi_access(input logic read, input logic [6:0] address,
                            input logic [15:0] write_data, output logic [15:0] read_data);
    logic [31:0] frame;
    int edges;
    frame = {read, address, read ? 8'h00 : write_data[15:8], read ? 8'h00 : write_data[7:0], 8'h00};
    edges = read ? 32 : 24;
    read_data = '0;
    spi_cs_n = 1'b0;
    #25;
    for (int i = 0; i < edges; i++) begin
      spi_mosi = frame[31-i];
      #25;
      spi_sclk = 1'b1;
      if (i >= 16) begin
        read_data = {read_data[14:0], spi_miso};
      end
      #25;
      spi_sclk = 1'b0;
    end
    #25;
    spi_cs_n = 1'b1;
    #100;
  endtask

  int errors = 0;
  logic [15:0] value;
  logic [15:0] count_first;
  logic [15:0] count_second;
  int header_cycle;
  int strobe_cycle;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    #200;
    rst_n = 1'b1;
    #2000;

    spi_access(1'b1, 7'h00, 16'h0000, value);
    $display("ID %h", value);
    if (value != 16'h4946) begin
      errors++;
      $display("error: ID reads %h", value);
    end

    spi_access(1'b1, 7'h60, 16'h0000, count_first);
    #5000;
    spi_access(1'b1, 7'h60, 16'h0000, count_second);
    $display("SAMPLE_COUNT[0] %0d then %0d", count_first, count_second);
    // the two reads sample the register about 6.75 us apart, 136 samples at 12.4 ns
    if (16'(count_second - count_first) < 16'd126 || 16'(count_second - count_first) > 16'd146) begin
      errors++;
      $display("error: %0d samples in about 6.75 us", 16'(count_second - count_first));
    end

    @(posedge clk);
    #2;
    strobe = 1'b1;
    strobe_cycle = cycle;
    #30;
    strobe = 1'b0;
    header_cycle = -1;
    repeat (40) begin
      @(posedge clk);
      #1;
      if (header_cycle < 0 && out_frame && out_d[15:12] == 4'b1010) begin
        header_cycle = cycle;
      end
    end
    if (header_cycle < 0) begin
      errors++;
      $display("error: no frame header within 40 cycles of the strobe");
    end else begin
      $display("frame header %0d cycles after the strobe", header_cycle - strobe_cycle);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
