`timescale 1ns / 1ps

// stand-in for rtl/ifr_sync.sv in the receive bench
// a first stage whose input changes on this edge takes the old or the new value at
// random, as a metastable flop resolves, so two synchronizers of one crossing can
// differ by a cycle
module ifr_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      late = WIDTH'($urandom);
      stage1_q <= (d & ~late) | (stage1_q & late);
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
