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
  logic [8:0]      port_en;
  logic [8:0]      port_men;
  logic [8:0]      port_wen;
  logic [8:0]      port_ren;
  logic [8:0][7:0] port_addr;
  logic [8:0]      port_data;
  logic            bist_en;
  logic            bist_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [7:0]      bist_addr;
  logic [63:0]     bist_din;
  logic            copies_differ;

  // every macro has its own port registers, and all copies must agree
  assign bist_en = port_en[0];
  assign bist_men = port_men[0];
  assign bist_wen = port_wen[0];
  assign bist_ren = port_ren[0];
  assign bist_addr = port_addr[0];
  assign bist_din = {64{port_data[0]}};
  assign copies_differ = port_en != {9{port_en[0]}} || port_men != {9{port_men[0]}} ||
                         port_wen != {9{port_wen[0]}} || port_ren != {9{port_ren[0]}} ||
                         port_addr != {9{port_addr[0]}} || port_data != {9{port_data[0]}};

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
    .bist_en          (port_en),
    .bist_men         (port_men),
    .bist_wen         (port_wen),
    .bist_ren         (port_ren),
    .bist_addr        (port_addr),
    .bist_data        (port_data),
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
      .bist_en   (port_en[m]),
      .bist_men  (port_men[m]),
      .bist_wen  (port_wen[m]),
      .bist_ren  (port_ren[m]),
      .bist_addr (port_addr[m]),
      .bist_din  ({32{port_data[m]}})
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
    .bist_en   (port_en[4]),
    .bist_men  (port_men[4]),
    .bist_wen  (port_wen[4]),
    .bist_ren  (port_ren[4]),
    .bist_addr (port_addr[4]),
    .bist_din  ({48{port_data[4]}})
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
      .bist_en   (port_en[5 + m]),
      .bist_men  (port_men[5 + m]),
      .bist_wen  (port_wen[5 + m]),
      .bist_ren  (port_ren[5 + m]),
      .bist_addr (port_addr[5 + m]),
      .bist_din  ({64{port_data[5 + m]}})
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
    if (copies_differ) begin
      $display("FAIL port register copies differ");
      errors++;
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
