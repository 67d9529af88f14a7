`timescale 1ns/1ps

module spi_config_tb;

  localparam real CLK_HALF_NS = 3.571;
  real sclk_half_ns = 25.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic rst_core_n;

  logic        reg_write;
  logic [6:0]  reg_write_address;
  logic [15:0] reg_write_data;
  logic        reg_read;
  logic [6:0]  reg_read_address;
  logic        reg_read_valid;
  logic [15:0] reg_read_data;

  logic             rx_reset;
  logic             dp_reset;
  logic             fixed_params;
  logic [3:0]       axis_enable;
  logic             bist_start;
  logic             irq;
  logic [15:0]      doppler_limit;
  logic [3:0][15:0] offset;
  logic [3:0][15:0] fixed_p;
  logic [3:0][15:0] fixed_q;
  logic [3:0][15:0] fixed_g;
  logic [3:0][15:0] fixed_s;
  logic [3:0][15:0] fixed_c;

  logic [3:0][15:0] param_p;
  logic [3:0][15:0] param_q;
  logic [3:0][15:0] param_g;
  logic [3:0][15:0] param_s;
  logic [3:0][15:0] param_c;
  logic [3:0][15:0] sample_count;
  logic [3:0]       fit_in_use = 4'b1010;
  logic [3:0]       fit_coverage = 4'b0110;
  logic [3:0]       position_lost_set = '0;
  logic [3:0]       doppler_over_set = '0;
  logic             strobe_overrun_set = 1'b0;
  logic             age_range_set = 1'b0;
  logic             fit_rejected_set = 1'b0;
  logic [3:0]       overflow_toggle_adc = '0;
  logic             bist_busy = 1'b0;
  logic             bist_done = 1'b0;
  logic             bist_fail = 1'b0;
  logic [8:0]       bist_fail_flag = 9'b1_0000_0100;
  logic [8:0][7:0]  bist_fail_address;

  always #(CLK_HALF_NS) clk = !clk;

  ifr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_core_n)
  );

  ifr_spi_slave u_spi (
    .clk_spi           (spi_sclk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_read          (reg_read),
    .reg_read_address  (reg_read_address),
    .reg_read_valid    (reg_read_valid),
    .reg_read_data     (reg_read_data)
  );

  ifr_config u_config (
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .reg_write           (reg_write),
    .reg_write_address   (reg_write_address),
    .reg_write_data      (reg_write_data),
    .reg_read            (reg_read),
    .reg_read_address    (reg_read_address),
    .reg_read_valid      (reg_read_valid),
    .reg_read_data       (reg_read_data),
    .rx_reset            (rx_reset),
    .dp_reset            (dp_reset),
    .fixed_params        (fixed_params),
    .axis_enable         (axis_enable),
    .bist_start          (bist_start),
    .irq                 (irq),
    .doppler_limit       (doppler_limit),
    .offset              (offset),
    .fixed_p             (fixed_p),
    .fixed_q             (fixed_q),
    .fixed_g             (fixed_g),
    .fixed_s             (fixed_s),
    .fixed_c             (fixed_c),
    .param_p             (param_p),
    .param_q             (param_q),
    .param_g             (param_g),
    .param_s             (param_s),
    .param_c             (param_c),
    .fit_in_use          (fit_in_use),
    .fit_coverage        (fit_coverage),
    .sample_count        (sample_count),
    .position_lost_set   (position_lost_set),
    .doppler_over_set    (doppler_over_set),
    .strobe_overrun_set  (strobe_overrun_set),
    .age_range_set       (age_range_set),
    .fit_rejected_set    (fit_rejected_set),
    .overflow_toggle_adc (overflow_toggle_adc),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_flag      (bist_fail_flag),
    .bist_fail_address   (bist_fail_address)
  );

  // readback sources
  initial begin
    for (int a = 0; a < 4; a++) begin
      param_p[a] = 16'h1000 + 16'(16 * a);
      param_q[a] = 16'h1001 + 16'(16 * a);
      param_g[a] = 16'h1002 + 16'(16 * a);
      param_s[a] = 16'h1003 + 16'(16 * a);
      param_c[a] = 16'h1004 + 16'(16 * a);
      sample_count[a] = 16'hC000 + 16'(a);
    end
    for (int m = 0; m < 9; m++) begin
      bist_fail_address[m] = 8'h10 + 8'(3 * m);
    end
  end

  // access monitors
  int errors = 0;
  int write_count = 0;
  int read_count = 0;
  int bist_start_count = 0;
  logic [6:0]  last_write_address;
  logic [15:0] last_write_data;

  always @(negedge clk) begin
    if (reg_write) begin
      write_count++;
      last_write_address = reg_write_address;
      last_write_data = reg_write_data;
    end
    if (reg_read) begin
      read_count++;
    end
    if (bist_start) begin
      bist_start_count++;
    end
  end

  always @(negedge clk) begin
    if (spi_cs_n && spi_miso) begin
      $display("FAIL spi_miso high while spi_cs_n is high at %0t", $time);
      errors++;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  // one spi_cs_n low period
  // bits leave MSB first from bits[63]. cs_release_ns counts from the last
  // rising edge, and rst_n is low from edge reset_from to edge reset_to.
  task automatic spi_frame(
    input  logic [63:0] bits,
    input  int          edges,
    input  real         cs_release_ns,
    input  int          reset_from,
    input  int          reset_to,
    output logic [15:0] miso_word,
    output int          miso_early
  );
    miso_word = '0;
    miso_early = 0;
    spi_mosi = bits[63];
    spi_cs_n = 1'b0;
    #(sclk_half_ns);
    for (int n = 1; n <= edges; n++) begin
      if (n >= 17 && n <= 32) begin
        miso_word = {miso_word[14:0], spi_miso};
      end else if (spi_miso) begin
        miso_early++;
      end
      spi_sclk = 1'b1;
      if (n == reset_from) begin
        rst_n = 1'b0;
      end
      if (n == reset_to) begin
        rst_n = 1'b1;
      end
      if (n == edges) begin
        if (cs_release_ns < sclk_half_ns) begin
          #(cs_release_ns);
          spi_cs_n = 1'b1;
          #(sclk_half_ns - cs_release_ns);
          spi_sclk = 1'b0;
        end else begin
          #(sclk_half_ns);
          spi_sclk = 1'b0;
          #(cs_release_ns - sclk_half_ns);
          spi_cs_n = 1'b1;
        end
      end else begin
        #(sclk_half_ns);
        spi_sclk = 1'b0;
        #(0.8 * sclk_half_ns);
        spi_mosi = bits[63 - n];
        #(0.2 * sclk_half_ns);
      end
    end
    spi_mosi = 1'b0;
    #(100.0);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input real cs_release_ns);
    logic [15:0] unused_word;
    int unused_early;
    int writes_before;
    writes_before = write_count;
    spi_frame({1'b0, address, data, 40'h0}, 24, cs_release_ns, 0, 0, unused_word, unused_early);
    clocks(8);
    check(write_count == writes_before + 1, $sformatf("write 0x%02h: %0d accesses", address, write_count - writes_before));
    check(last_write_address == address && last_write_data == data, $sformatf("write 0x%02h: got 0x%02h 0x%04h", address, last_write_address, last_write_data));
  endtask

  task automatic spi_read(input logic [6:0] address, input real cs_release_ns, output logic [15:0] data);
    int reads_before;
    int writes_before;
    int early;
    reads_before = read_count;
    writes_before = write_count;
    spi_frame({1'b1, address, 56'h0}, 32, cs_release_ns, 0, 0, data, early);
    clocks(8);
    check(read_count == reads_before + 1, $sformatf("read 0x%02h: %0d accesses", address, read_count - reads_before));
    check(write_count == writes_before, $sformatf("read 0x%02h made a write", address));
    check(early == 0, $sformatf("read 0x%02h: spi_miso high before data", address));
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] data;
    spi_read(address, 2.0, data);
    check(data == expected, $sformatf("read 0x%02h: 0x%04h, expected 0x%04h", address, data, expected));
  endtask

  task automatic pulse_status(input int bit_index);
    @(negedge clk);
    case (bit_index)
      0, 1, 2, 3: position_lost_set[bit_index] = 1'b1;
      4, 5, 6, 7: doppler_over_set[bit_index - 4] = 1'b1;
      8: strobe_overrun_set = 1'b1;
      9: age_range_set = 1'b1;
      10: fit_rejected_set = 1'b1;
      12: bist_done = 1'b1;
      13: bist_fail = 1'b1;
      default: ;
    endcase
    @(negedge clk);
    position_lost_set = '0;
    doppler_over_set = '0;
    strobe_overrun_set = 1'b0;
    age_range_set = 1'b0;
    fit_rejected_set = 1'b0;
    bist_done = 1'b0;
    bist_fail = 1'b0;
  endtask

  // a status set lands in the very cycle of the next write to STATUS
  logic arm_collision = 1'b0;

  always @(negedge clk) begin
    if (arm_collision && reg_write && reg_write_address == 7'h02) begin
      doppler_over_set[2] = 1'b1;
      arm_collision = 1'b0;
      @(negedge clk);
      doppler_over_set[2] = 1'b0;
    end
  end

  logic [15:0] word;
  int          early;
  int          writes_before;
  int          reads_before;

  initial begin
    #(2_000_000.0);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // rst_n falls after time 0, because spi_sclk is stopped during reset and
  // the SPI domain only sees the falling edge
  initial begin
    #(1.0);
    rst_n = 1'b0;
    #(150.0);
    rst_n = 1'b1;
    #(200.0);

    $display("test reset values");
    expect_read(7'h00, 16'h4946);
    expect_read(7'h01, 16'h00F0);
    expect_read(7'h02, 16'h0000);
    expect_read(7'h03, 16'h0000);
    expect_read(7'h04, 16'h7333);
    for (int a = 0; a < 4; a++) begin
      expect_read(7'h08 + 7'(a), 16'h0000);
      expect_read(7'h10 + 7'(8 * a), 16'h0000);
      expect_read(7'h12 + 7'(8 * a), 16'h4000);
      expect_read(7'h14 + 7'(8 * a), 16'h4000);
    end
    check(!irq && !rx_reset && !dp_reset && !fixed_params && axis_enable == 4'hF, "reset levels");

    $display("test earliest spi_cs_n release");
    spi_write(7'h04, 16'h1234, 0.5);
    expect_read(7'h04, 16'h1234);
    spi_write(7'h04, 16'hA5C3, 25.0);
    spi_read(7'h04, 0.5, word);
    check(word == 16'hA5C3, $sformatf("read with early release: 0x%04h", word));
    check(doppler_limit == 16'hA5C3, "doppler_limit port");

    $display("test cut transactions");
    writes_before = write_count;
    reads_before = read_count;
    spi_frame({1'b0, 7'h04, 16'h0F0F, 40'h0}, 23, 10.0, 0, 0, word, early);
    clocks(8);
    check(write_count == writes_before, "write cut at edge 23 was taken");
    spi_frame({1'b1, 7'h04, 56'h0}, 7, 10.0, 0, 0, word, early);
    clocks(8);
    check(read_count == reads_before, "read cut at edge 7 was taken");
    spi_frame({1'b1, 7'h00, 56'h0}, 12, 10.0, 0, 0, word, early);
    clocks(8);
    check(read_count == reads_before + 1, "read cut at edge 12 not requested once");
    // ID bit 14 is 1 and is on spi_miso when this frame is cut after edge 17
    spi_frame({1'b1, 7'h00, 56'h0}, 17, 10.0, 0, 0, word, early);
    clocks(8);
    check(read_count == reads_before + 2, "read cut at edge 17 not requested once");
    check(write_count == writes_before, "cut read made a write");
    expect_read(7'h04, 16'hA5C3);
    expect_read(7'h00, 16'h4946);

    $display("test read faster than the acknowledge");
    // at 333 MHz the acknowledge cannot cross back before edge 16, so the
    // word must be zeros and never the stale holding register
    sclk_half_ns = 1.5;
    spi_read(7'h00, 0.5, word);
    sclk_half_ns = 25.0;
    check(word == 16'h0000, $sformatf("unacknowledged read gave 0x%04h", word));
    expect_read(7'h04, 16'hA5C3);

    $display("test write during rst_n");
    writes_before = write_count;
    rst_n = 1'b0;
    #(100.0);
    spi_frame({1'b0, 7'h04, 16'h0BAD, 40'h0}, 24, 30.0, 0, 0, word, early);
    #(100.0);
    rst_n = 1'b1;
    #(1.0);
    clocks(20);
    check(write_count == writes_before, "write while rst_n low was taken");
    expect_read(7'h04, 16'h7333);

    $display("test access right after rst_n");
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    #(1.0);
    spi_write(7'h04, 16'h2222, 0.5);
    expect_read(7'h04, 16'h2222);

    $display("test rst_n inside a transaction");
    writes_before = write_count;
    reads_before = read_count;
    // without the frame_open guard, the 24 bits after the pulse would frame a write
    spi_frame({5'b00000, 1'b0, 7'h04, 16'h5555, 35'h0}, 40, 2.0, 2, 5, word, early);
    clocks(20);
    check(write_count == writes_before, "remainder of a frame cut by rst_n was taken");
    check(read_count == reads_before, "remainder of a frame cut by rst_n was read");
    expect_read(7'h04, 16'h7333);
    spi_write(7'h04, 16'h3333, 2.0);

    $display("test register map");
    spi_write(7'h01, 16'h0054, 2.0);
    check(rx_reset == 1'b0 && fixed_params == 1'b1 && axis_enable == 4'h5, "control fields");
    expect_read(7'h01, 16'h0054);
    expect_read(7'h02, 16'h000A);
    spi_write(7'h01, 16'h00F4, 2.0);
    expect_read(7'h02, 16'h000A);
    spi_write(7'h02, 16'h000F, 2.0);
    expect_read(7'h02, 16'h0000);
    spi_write(7'h01, 16'h0074, 2.0);
    expect_read(7'h02, 16'h0008);
    spi_write(7'h02, 16'h0008, 2.0);
    spi_write(7'h03, 16'hFFFF, 2.0);
    expect_read(7'h03, 16'h3FFF);
    spi_write(7'h03, 16'h0000, 2.0);
    for (int a = 0; a < 4; a++) begin
      spi_write(7'h08 + 7'(a), 16'h0800 + 16'(a), 2.0);
    end
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 5; k++) begin
        spi_write(7'h10 + 7'(8 * a + k), 16'h2000 + 16'(16 * a + k), 2.0);
      end
    end
    for (int a = 0; a < 4; a++) begin
      expect_read(7'h08 + 7'(a), 16'h0800 + 16'(a));
      check(offset[a] == 16'h0800 + 16'(a), "offset port");
      for (int k = 0; k < 5; k++) begin
        expect_read(7'h10 + 7'(8 * a + k), 16'h2000 + 16'(16 * a + k));
        expect_read(7'h30 + 7'(8 * a + k), 16'h1000 + 16'(16 * a + k));
      end
      check(fixed_p[a] == 16'h2000 + 16'(16 * a) && fixed_q[a] == 16'h2001 + 16'(16 * a), "fixed ports p, q");
      check(fixed_g[a] == 16'h2002 + 16'(16 * a) && fixed_s[a] == 16'h2003 + 16'(16 * a), "fixed ports g, s");
      check(fixed_c[a] == 16'h2004 + 16'(16 * a), "fixed port c");
      expect_read(7'h60 + 7'(a), 16'hC000 + 16'(a));
    end
    expect_read(7'h0C, 16'h006A);
    for (int m = 0; m < 9; m++) begin
      expect_read(7'h50 + 7'(m), {bist_fail_flag[m], 7'h00, 8'h10 + 8'(3 * m)});
    end
    expect_read(7'h05, 16'h0000);
    expect_read(7'h0D, 16'h0000);
    expect_read(7'h15, 16'h0000);
    expect_read(7'h35, 16'h0000);
    expect_read(7'h59, 16'h0000);
    expect_read(7'h64, 16'h0000);
    expect_read(7'h7F, 16'h0000);
    spi_write(7'h00, 16'h1111, 2.0);
    spi_write(7'h30, 16'h1111, 2.0);
    spi_write(7'h60, 16'h1111, 2.0);
    expect_read(7'h00, 16'h4946);
    expect_read(7'h30, 16'h1000);
    expect_read(7'h60, 16'hC000);

    $display("test status and irq");
    for (int b = 0; b < 14; b++) begin
      if (b != 11) begin
        pulse_status(b);
      end
    end
    clocks(2);
    expect_read(7'h02, 16'h37FF);
    check(!irq, "irq with mask 0");
    spi_write(7'h03, 16'h0020, 2.0);
    clocks(2);
    check(irq, "irq with doppler_over[1] unmasked");
    spi_write(7'h02, 16'h0020, 2.0);
    clocks(2);
    check(!irq, "irq after W1C");
    expect_read(7'h02, 16'h37DF);
    arm_collision = 1'b1;
    spi_write(7'h02, 16'h0040, 2.0);
    expect_read(7'h02, 16'h37DF);
    spi_write(7'h02, 16'h3FFF, 2.0);
    expect_read(7'h02, 16'h0000);
    check(!arm_collision, "collision not exercised");

    $display("test overflow and rx_reset");
    overflow_toggle_adc[2] = 1'b1;
    #(100.0);
    expect_read(7'h02, 16'h0004);
    spi_write(7'h02, 16'h0004, 2.0);
    expect_read(7'h02, 16'h0000);
    overflow_toggle_adc[2] = 1'b0;
    #(100.0);
    expect_read(7'h02, 16'h0004);
    spi_write(7'h02, 16'h0004, 2.0);
    expect_read(7'h02, 16'h0000);
    spi_write(7'h01, 16'h00F1, 2.0);
    check(rx_reset, "rx_reset level");
    spi_write(7'h02, 16'h000F, 2.0);
    expect_read(7'h02, 16'h000F);
    spi_write(7'h01, 16'h00F0, 2.0);
    spi_write(7'h02, 16'h000F, 2.0);
    expect_read(7'h02, 16'h0000);

    $display("test bist_start");
    spi_write(7'h01, 16'h01F0, 2.0);
    check(bist_start_count == 0, "bist_start without dp_reset");
    spi_write(7'h01, 16'h01F2, 2.0);
    check(bist_start_count == 0, "bist_start in the write that sets dp_reset");
    check(dp_reset, "dp_reset level");
    expect_read(7'h01, 16'h00F2);
    spi_write(7'h01, 16'h01F2, 2.0);
    check(bist_start_count == 1, "bist_start with dp_reset held");
    bist_busy = 1'b1;
    expect_read(7'h02, 16'h4000);
    spi_write(7'h01, 16'h01F2, 2.0);
    check(bist_start_count == 1, "bist_start while busy");
    spi_write(7'h01, 16'h00F0, 2.0);
    clocks(2);
    check(dp_reset, "dp_reset released while BIST busy");
    bist_busy = 1'b0;
    clocks(2);
    check(!dp_reset, "dp_reset after BIST");

    clocks(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
