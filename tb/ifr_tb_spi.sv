`timescale 1ns/1ps

module ifr_tb_spi (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);
  import ifr_tb_pkg::*;

  // master changes its outputs this long after a falling edge (at most 20 ns allowed)
  real drive_ns = 10.0;

  real last_edge8_ns = 0.0;
  real last_edge24_ns = 0.0;

  // one process runs every transfer, callers post a request and wait for it
  bit request = 0;
  logic [47:0] request_bits;
  int request_edges;
  bit request_early;
  bit request_read;
  logic [15:0] response;

  initial begin
    spi_sclk = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
  end

  // edges is the count of rising edges given before spi_cs_n rises, early raises it at the
  // falling edge after the last one, the earliest time allowed
  task automatic serve(input logic [47:0] bits, input int edges, input bit early,
                       input bit is_read, output logic [15:0] data);
    real half = SPI_PERIOD_NS / 2.0;
    data = '0;
    spi_cs_n = 0;
    spi_mosi = bits[47];

    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      #(half - 20.0);
      if (is_read && edge_number >= 17)
        data = {data[14:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b before rising edge %0d, where no read data is shifted",
                       spi_miso, edge_number));
      if (edge_number > 1) begin
        #(drive_ns - half + 20.0);
        spi_mosi = edge_number <= 48 ? bits[48 - edge_number] : 1'b0;
        #(half - drive_ns);
      end
      else
        #(20.0);
      spi_sclk = 1;
      if (edge_number == 8)
        last_edge8_ns = $realtime;
      if (edge_number == 24 && !bits[47]) begin
        last_edge24_ns = $realtime;
        note_write(bits[46:40], bits[39:24], $realtime);
      end
      #(half);
      spi_sclk = 0;
    end

    if (!early)
      #(drive_ns);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(drive_ns);
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b after the access", spi_miso));
    #(SPI_PERIOD_NS - drive_ns);
  endtask

  initial
    forever begin
      wait (request);
      serve(request_bits, request_edges, request_early, request_read, response);
      request = 0;
    end

  task automatic transfer(input logic [47:0] bits, input int edges, input bit early,
                          input bit is_read, output logic [15:0] data);
    wait (!request);
    request_bits = bits;
    request_edges = edges;
    request_early = early;
    request_read = is_read;
    request = 1;
    wait (!request);
    data = response;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    transfer({1'b0, address, value, 24'h000000}, 24, 0, 0, unused);
  endtask

  task automatic write_early(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    transfer({1'b0, address, value, 24'h000000}, 24, 1, 0, unused);
  endtask

  task automatic write_cut(input logic [6:0] address, input logic [15:0] value, input int edges);
    logic [15:0] unused;
    transfer({1'b0, address, value, 24'h000000}, edges, 0, 0, unused);
  endtask

  // a write followed by more edges, whose bits would form a second write if it were taken
  task automatic write_long(input logic [6:0] address, input logic [15:0] value,
                            input logic [6:0] second_address, input logic [15:0] second_value);
    logic [15:0] unused;
    transfer({1'b0, address, value, 1'b0, second_address, second_value}, 48, 0, 0, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] value);
    transfer({1'b1, address, 40'h0000000000}, 32, 0, 1, value);
  endtask

  task automatic read_early(input logic [6:0] address, output logic [15:0] value);
    transfer({1'b1, address, 40'h0000000000}, 32, 1, 1, value);
  endtask

  task automatic read_cut(input logic [6:0] address, input int edges);
    logic [15:0] unused;
    transfer({1'b1, address, 40'h0000000000}, edges, 0, 1, unused);
  endtask

endmodule
