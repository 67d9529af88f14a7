module fit_memory #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  // macro array and output latch, then the wrapper's flop on the macro output
  logic [WIDTH-1:0] mem [256];
  logic [WIDTH-1:0] macro_q;

  always_ff @(posedge clk) begin
    if (men && wen) begin
      mem[addr] <= din;
    end
    if (men && ren) begin
      macro_q <= mem[addr];
    end
    dout <= macro_q;
  end

endmodule
