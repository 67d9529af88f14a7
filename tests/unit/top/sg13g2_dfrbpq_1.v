// stand-in for the kit cell in the top-level benches
// the kit's model is built by Verilator but its sequential primitive never updates Q,
// so this behavioural flop is read ahead of the kit library and replaces it
module sg13g2_dfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule
