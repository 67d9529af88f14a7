module ifr_resets (
  input  logic clk_core,
  input  logic clk_adc,
  input  logic rst_n,
  input  logic test_mode,

  input  logic rx_reset,
  input  logic dp_reset,

  output logic rst_core_n,
  output logic rst_adc_n,
  output logic rx_clear,
  output logic dp_clear,
  output logic rx_clear_adc,
  output logic dp_hold_adc
);

  // 16 core cycles cover the 3 adc_clk cycles of the adc-side synchronizer and
  // 4 more adc_clk cycles at 12.4 ns
  localparam logic [4:0] STRETCH_CYCLES = 5'd16;

  logic [1:0] soft_reset;
  logic [1:0] soft_clear_q;
  logic [1:0] soft_adc;

  ifr_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  ifr_reset_sync u_adc_reset_sync (
    .clk        (clk_adc),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_adc_n)
  );

  assign soft_reset = {dp_reset, rx_reset};

  // core clears, stretched
  // the core side is released well after the adc side, so a FIFO read side never
  // leaves its clear while the write pointer behind it is still old
  for (genvar k = 0; k < 2; k++) begin : g_stretch
    logic [4:0] count_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count_q         <= '0;
        soft_clear_q[k] <= 1'b0;
      end else begin
        if (soft_reset[k]) begin
          count_q <= STRETCH_CYCLES;
        end else if (count_q != '0) begin
          count_q <= count_q - 1'b1;
        end
        soft_clear_q[k] <= soft_reset[k] || (count_q != '0);
      end
    end
  end

  assign rx_clear = soft_clear_q[0];
  assign dp_clear = soft_clear_q[1];

  // adc domain copies
  ifr_sync #(
    .WIDTH (2)
  ) u_adc_soft_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (soft_reset),
    .q     (soft_adc)
  );

  assign rx_clear_adc = soft_adc[0];
  assign dp_hold_adc  = soft_adc[1];

endmodule
