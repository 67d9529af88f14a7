module ifr_strobe_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic dp_clear,
  input  logic strobe,
  output logic strobe_pulse
);

  logic strobe_sync;
  logic strobe_last;

  ifr_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (strobe),
    .q     (strobe_sync)
  );

  // rising edge, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_last  <= 1'b0;
      strobe_pulse <= 1'b0;
    end else begin
      strobe_last  <= strobe_sync;
      strobe_pulse <= strobe_sync && !strobe_last && !dp_clear;
    end
  end

endmodule
