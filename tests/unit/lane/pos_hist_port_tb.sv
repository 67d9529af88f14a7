`timescale 1ns/1ps

module pos_hist_port_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  logic             dp_clear = 1'b0;
  logic [3:0]       wr_en = '0;
  logic [7:0]       wr_addr = '0;
  logic [63:0]      wr_data = '0;
  logic [3:0]       ph_re = '0;
  logic [3:0][7:0]  ph_raddr = '0;
  logic [3:0][63:0] ph_rdata;
  logic [3:0]       mem_men;
  logic [3:0]       mem_wen;
  logic [3:0]       mem_ren;
  logic [3:0][7:0]  mem_addr;
  logic [3:0][63:0] mem_din;
  logic [3:0][63:0] mem_dout;

  ifr_pos_hist_port dut (.*);

  for (genvar axis = 0; axis < 4; axis++) begin : g_memory
    ifr_sram_256x64 u_memory (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (mem_men[axis]),
      .wen       (mem_wen[axis]),
      .ren       (mem_ren[axis]),
      .addr      (mem_addr[axis]),
      .din       (mem_din[axis]),
      .dout      (mem_dout[axis]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (8'h00),
      .bist_din  (64'h0)
    );
  end

  // reference contents: every write request counts from the cycle it is presented
  logic [63:0] reference [4][256];
  logic        known [4][256];

  int errors = 0;
  int reads_checked = 0;
  int bypassed = 0;
  int writes_sent = 0;

  // expected read data, two cycles after the request
  logic [63:0] expect_data [4][3];
  logic        expect_valid [4][3];
  logic        expect_known [4][3];
  logic [7:0]  expect_addr [4][3];

  function automatic logic [63:0] word_of(int axis, int serial);
    return {16'(axis), 16'(serial), 32'(serial * 32'h9E3779B1)};
  endfunction

  task automatic present(logic [3:0] write_axes, int serial, logic [3:0] read_axes, logic [3:0][7:0] read_addr);
    wr_en = write_axes;
    wr_addr = 8'(serial);
    for (int axis = 0; axis < 4; axis++) begin
      if (write_axes[axis]) begin
        wr_data = word_of(axis, serial);
      end
    end
    ph_re = read_axes;
    ph_raddr = read_addr;
  endtask

  // checks and reference update at each rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      for (int axis = 0; axis < 4; axis++) begin
        if (expect_valid[axis][2]) begin
          if (expect_known[axis][2] && ph_rdata[axis] !== expect_data[axis][2]) begin
            $display("ERROR: axis %0d read of %02x returned %016x, expected %016x", axis, expect_addr[axis][2],
                     ph_rdata[axis], expect_data[axis][2]);
            errors++;
          end
          reads_checked++;
        end
        expect_valid[axis][2] = expect_valid[axis][1];
        expect_data[axis][2] = expect_data[axis][1];
        expect_known[axis][2] = expect_known[axis][1];
        expect_addr[axis][2] = expect_addr[axis][1];
        expect_valid[axis][1] = 1'b0;
        if (wr_en[axis] && !dp_clear) begin
          reference[axis][wr_addr] = wr_data;
          known[axis][wr_addr] = 1'b1;
          writes_sent++;
        end
        if (ph_re[axis] && !dp_clear) begin
          expect_valid[axis][1] = 1'b1;
          expect_data[axis][1] = reference[axis][ph_raddr[axis]];
          expect_known[axis][1] = known[axis][ph_raddr[axis]];
          expect_addr[axis][1] = ph_raddr[axis];
        end
      end
    end
  end

  // reads answered from a write buffer
  always @(posedge clk) begin
    bypassed += $countones(dut.hit_2[0]);
  end

  task automatic idle(int cycles);
    repeat (cycles) begin
      present('0, 0, '0, '0);
      @(negedge clk);
    end
  endtask

  int serial;
  logic [3:0][7:0] read_addr;
  logic [3:0] subset;

  initial begin
    for (int axis = 0; axis < 4; axis++) begin
      for (int address = 0; address < 256; address++) begin
        known[axis][address] = 1'b0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        expect_valid[axis][stage] = 1'b0;
      end
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // fill the history of every axis, one write per cycle, axes in turn
    serial = 0;
    for (int round = 0; round < 256; round++) begin
      for (int axis = 0; axis < 4; axis++) begin
        present(4'(1 << axis), round, '0, '0);
        @(negedge clk);
      end
    end
    idle(4);

    // a burst of writes to axis 1 on consecutive cycles, with two reads in its middle
    for (int trial = 0; trial < 40; trial++) begin
      serial = 256 + trial * 8;
      for (int step = 0; step < 8; step++) begin
        read_addr = '0;
        if (step == (trial % 5) + 1 || step == (trial % 5) + 2) begin
          // newest and the one before it, as the extrapolator reads them
          read_addr[1] = 8'(serial + step - 1 - (trial % 3));
          read_addr[0] = 8'(serial + step);
          present(4'b0010, serial + step, 4'b0011, read_addr);
        end else begin
          present(4'b0010, serial + step, '0, '0);
        end
        @(negedge clk);
      end
      idle(2 + trial % 4);
    end
    idle(4);

    // reads that hit the entry presented in the same cycle and entries still waiting
    for (int trial = 0; trial < 20; trial++) begin
      serial = 600 + trial * 4;
      present(4'b0100, serial, 4'b0100, {8'h00, 8'(serial), 8'h00, 8'h00});
      @(negedge clk);
      present(4'b0100, serial + 1, 4'b0100, {8'h00, 8'(serial), 8'h00, 8'h00});
      @(negedge clk);
      present(4'b0100, serial + 2, '0, '0);
      @(negedge clk);
      present('0, 0, 4'b0100, {8'h00, 8'(serial + 1), 8'h00, 8'h00});
      @(negedge clk);
      idle(2);
    end

    // two axes waiting; the newer entry is read while the older one drains, so it moves to entry 0
    for (int trial = 0; trial < 8; trial++) begin
      serial = 700 + trial * 4;
      present(4'b0001, serial, 4'b0011, '0);
      @(negedge clk);
      present(4'b0010, serial + 1, 4'b0011, '0);
      @(negedge clk);
      case (trial % 4)
        0: present(4'b0000, serial + 2, 4'b0010, {8'h00, 8'h00, 8'(serial + 1), 8'h00});
        1: present(4'b0010, serial + 2, 4'b0010, {8'h00, 8'h00, 8'(serial + 1), 8'h00});
        2: present(4'b0010, serial + 2, 4'b0010, {8'h00, 8'h00, 8'(serial + 2), 8'h00});
        default: present(4'b0100, serial + 2, 4'b0010, {8'h00, 8'h00, 8'(serial + 1), 8'h00});
      endcase
      @(negedge clk);
      idle(3);
    end

    // random traffic within the port's rule: at most two reads of one axis per strobe interval,
    // every axis read in the first half, a random subset of axes in the second
    for (int trial = 0; trial < 800; trial++) begin
      logic [3:0] writes;
      logic [3:0] reads;
      int axis_written;
      axis_written = $urandom % 4;
      writes = ($urandom % 4 != 0) ? 4'(1 << axis_written) : '0;
      if (trial % 28 == 5) begin
        subset = (trial < 400) ? 4'b1111 : 4'($urandom);
      end
      reads = (trial % 28 == 5 || trial % 28 == 6) ? subset : '0;
      read_addr = '0;
      for (int axis = 0; axis < 4; axis++) begin
        read_addr[axis] = 8'(1000 + trial - ($urandom % 6));
      end
      present(writes, 1000 + trial, reads, read_addr);
      @(negedge clk);
    end
    idle(6);

    // read everything back
    for (int address = 0; address < 256; address++) begin
      present('0, 0, 4'b1111, {4{8'(address)}});
      @(negedge clk);
    end
    idle(4);

    // dp_clear empties the buffers and keeps the macros idle
    present(4'b1000, 7, '0, '0);
    @(negedge clk);
    present(4'b1000, 8, 4'b1000, '0);
    dp_clear = 1'b1;
    @(negedge clk);
    for (int cycle = 0; cycle < 4; cycle++) begin
      present(4'b1000, 9, 4'b1111, '0);
      #1;
      if (mem_men != '0) begin
        $display("ERROR: macro enabled during dp_clear");
        errors++;
      end
      @(negedge clk);
    end
    dp_clear = 1'b0;
    idle(4);

    $display("pos_hist_port: %0d writes, %0d reads checked, %0d answered from a write buffer",
             writes_sent, reads_checked, bypassed);
    if (reads_checked < 1000 || bypassed < 50) begin
      $display("ERROR: too few reads checked or too few buffer hits");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
