`timescale 1ns/1ps

module bist_memory #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_din,
  output logic [WIDTH-1:0] dout,

  input  logic             fault_enable,
  input  logic [7:0]       fault_address,
  input  int               fault_bit,
  input  logic             fault_value,
  output int               protocol_errors
);

  logic [WIDTH-1:0] store [256];
  logic [WIDTH-1:0] macro_dout;
  logic             bist_en_last = 1'b0;
  logic             men_last = 1'b0;

  initial begin
    protocol_errors = 0;
    for (int i = 0; i < 256; i++) begin
      for (int b = 0; b < WIDTH; b++) begin
        store[i][b] = 1'($urandom);
      end
    end
    macro_dout = '0;
    dout = '0;
  end

  // macro with its BIST port selected, then the wrapper's dout register
  always @(posedge clk) begin
    dout <= macro_dout;
    if (bist_en && bist_men && bist_wen) begin
      store[bist_addr] <= bist_din;
    end else if (bist_en && bist_men && bist_ren) begin
      macro_dout <= store[bist_addr];
      if (fault_enable && bist_addr == fault_address) begin
        macro_dout[fault_bit] <= fault_value;
      end
    end
  end

  // enables must be low in the cycles either side of a bist_en change
  always @(posedge clk) begin
    if (bist_en != bist_en_last && (bist_men || men_last)) begin
      protocol_errors++;
    end
    bist_en_last <= bist_en;
    men_last <= bist_men;
  end

endmodule
