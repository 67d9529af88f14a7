`timescale 1ns/1ps

module mbist_kit_tb;

  localparam real CLK_HALF_NS = 3.571;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  logic            busy;
  logic            done;
  logic            fail;
  logic [8:0]      fail_flag;
  logic [8:0][7:0] fail_address;
  logic            bist_en;
  logic            bist_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [7:0]      bist_addr;
  logic [63:0]     bist_din;

  logic [3:0][31:0] sample_hist_dout;
  logic [47:0]      fit_state_dout;
  logic [3:0][63:0] pos_hist_dout;

  always #(CLK_HALF_NS) clk = !clk;

  ifr_mbist u_mbist (
    .clk              (clk),
    .rst_core_n       (rst_n),
    .start            (start),
    .busy             (busy),
    .done             (done),
    .fail             (fail),
    .fail_flag        (fail_flag),
    .fail_address     (fail_address),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .sample_hist_dout (sample_hist_dout),
    .fit_state_dout   (fit_state_dout),
    .pos_hist_dout    (pos_hist_dout)
  );

  // functional ports stay idle, as the datapath is held in reset during BIST
  for (genvar m = 0; m < 4; m++) begin : g_sample
    ifr_sram_256x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'h00),
      .din       (32'h0),
      .dout      (sample_hist_dout[m]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[31:0])
    );
  end

  ifr_sram_256x48 u_fit_state (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (8'h00),
    .din       (48'h0),
    .dout      (fit_state_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[47:0])
  );

  for (genvar m = 0; m < 4; m++) begin : g_position
    ifr_sram_256x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'h00),
      .din       (64'h0),
      .dout      (pos_hist_dout[m]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  int errors = 0;
  int done_count = 0;
  int fail_count = 0;
  int read_count = 0;

  always @(negedge clk) begin
    if (done) begin
      done_count++;
    end
    if (fail) begin
      fail_count++;
    end
    if (bist_men && bist_ren) begin
      read_count++;
    end
  end

  initial begin
    #(100_000.0);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(50.0);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (busy) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);

    if (done_count != 1 || fail_count != 0 || fail_flag != '0 || read_count != 1280) begin
      $display("FAIL done %0d, fail %0d, flags 0x%03h, reads %0d", done_count, fail_count, fail_flag, read_count);
      errors++;
    end
    if (sample_hist_dout[3] != '0 || fit_state_dout != '0 || pos_hist_dout[0] != '0) begin
      $display("FAIL last read data not 0");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
