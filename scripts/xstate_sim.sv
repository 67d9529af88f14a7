`timescale 1ns/1ps

module xstate_sim;

  // inputs stay unknown until 1 ns, so that the resets' first edge comes after every process has started
  reg         clk;
  reg         adc_clk;
  reg         rst_n;
  reg         adc_frame;
  reg  [31:0] adc_d;
  reg         spi_sclk;
  reg         spi_cs_n;
  reg         spi_mosi;
  wire        spi_miso;
  wire        irq;
  wire        out_clk;
  wire        out_frame;
  wire [15:0] out_d;

  reg         checking = 1'b0;
  integer     unknown = 0;
  integer     samples = 0;
  integer     out_clk_edges = 0;
  integer     adc_cycle = 0;
  reg  [15:0] data;

  ifr_chip dut (
    .adc_clk   (adc_clk),
    .adc_frame (adc_frame),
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
    .adc_d     (adc_d),
    .out_d     (out_d)
  );

  initial begin
    #1;
    clk = 1'b0;
    adc_clk = 1'b0;
    rst_n = 1'b0;
    adc_frame = 1'b0;
    adc_d = 32'd0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    forever #3.571 clk = !clk;
  end

  initial begin
    #1;
    forever #6.2 adc_clk = !adc_clk;
  end

  // adc words with random data, driven 5 ns after the rising edge
  always @(posedge adc_clk) begin
    #5;
    adc_frame <= (adc_cycle == 0);
    adc_d <= $random;
    adc_cycle <= (adc_cycle + 1) % 4;
  end

  always @(posedge out_clk) begin
    if (checking) begin
      out_clk_edges = out_clk_edges + 1;
    end
  end

  // outputs sampled in the middle of every core cycle
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      check_bit("out_clk", out_clk);
      check_bit("out_frame", out_frame);
      check_bit("spi_miso", spi_miso);
      check_bit("irq", irq);
      if (^out_d === 1'bx) begin
        report("out_d", $sformatf("%b", out_d));
      end
    end
  end

  task check_bit(input string name, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        report(name, $sformatf("%b", value));
      end
    end
  endtask

  task report(input string name, input string value);
    begin
      unknown = unknown + 1;
      if (unknown <= 20) begin
        $display("UNKNOWN %0.3f ns %0s %0s", $realtime, name, value);
      end
    end
  endtask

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

  initial begin
    #201;
    rst_n = 1'b1;
    checking = 1'b1;
    #1000;

    spi_access(1'b1, 7'h00, 16'h0000, data);
    $display("ID 0x%04x", data);
    spi_access(1'b0, 7'h03, 16'h3fff, data);
    spi_access(1'b1, 7'h03, 16'h0000, data);
    $display("IRQ_MASK 0x%04x", data);
    spi_access(1'b1, 7'h02, 16'h0000, data);
    $display("STATUS 0x%04x", data);
    #2000;

    $display("SAMPLES %0d UNKNOWN %0d OUT_CLK_EDGES %0d", samples, unknown, out_clk_edges);
    $finish;
  end

endmodule
