`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_HALF_NS = 3.571;
  localparam int OPERATIONS = 2560;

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

  logic             fault_enable = 1'b0;
  logic [8:0][7:0]  fault_address;
  int               fault_bit [9];
  logic [8:0]       fault_value;
  logic [8:0]       fault_on;
  int               operation = 0;
  int               protocol_errors [9];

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

  // memories 0..3 sample histories, 4 fit state, 5..8 position histories
  for (genvar m = 0; m < 4; m++) begin : g_sample
    bist_memory #(.WIDTH(32)) u_memory (
      .clk             (clk),
      .bist_en         (port_en[m]),
      .bist_men        (port_men[m]),
      .bist_wen        (port_wen[m]),
      .bist_ren        (port_ren[m]),
      .bist_addr       (port_addr[m]),
      .bist_din        ({32{port_data[m]}}),
      .dout            (sample_hist_dout[m]),
      .fault_enable    (fault_on[m]),
      .fault_address   (fault_address[m]),
      .fault_bit       (fault_bit[m]),
      .fault_value     (fault_value[m]),
      .protocol_errors (protocol_errors[m])
    );
  end

  bist_memory #(.WIDTH(48)) u_fit_state (
    .clk             (clk),
    .bist_en         (port_en[4]),
    .bist_men        (port_men[4]),
    .bist_wen        (port_wen[4]),
    .bist_ren        (port_ren[4]),
    .bist_addr       (port_addr[4]),
    .bist_din        ({48{port_data[4]}}),
    .dout            (fit_state_dout),
    .fault_enable    (fault_on[4]),
    .fault_address   (fault_address[4]),
    .fault_bit       (fault_bit[4]),
    .fault_value     (fault_value[4]),
    .protocol_errors (protocol_errors[4])
  );

  for (genvar m = 0; m < 4; m++) begin : g_position
    bist_memory #(.WIDTH(64)) u_memory (
      .clk             (clk),
      .bist_en         (port_en[5 + m]),
      .bist_men        (port_men[5 + m]),
      .bist_wen        (port_wen[5 + m]),
      .bist_ren        (port_ren[5 + m]),
      .bist_addr       (port_addr[5 + m]),
      .bist_din        ({64{port_data[5 + m]}}),
      .dout            (pos_hist_dout[m]),
      .fault_enable    (fault_on[5 + m]),
      .fault_address   (fault_address[5 + m]),
      .fault_bit       (fault_bit[5 + m]),
      .fault_value     (fault_value[5 + m]),
      .protocol_errors (protocol_errors[5 + m])
    );
  end

  // faults of the second run: stuck at 1 and at 0, inside and at both ends
  logic [8:0] faulty = 9'b1_0101_0100;

  initial begin
    for (int m = 0; m < 9; m++) begin
      fault_address[m] = '0;
      fault_bit[m] = 0;
      fault_value[m] = 1'b0;
    end
    fault_address[2] = 8'hC3;
    fault_bit[2] = 3;
    fault_value[2] = 1'b0;
    fault_address[4] = 8'h00;
    fault_bit[4] = 47;
    fault_value[4] = 1'b1;
    fault_address[6] = 8'h5A;
    fault_bit[6] = 37;
    fault_value[6] = 1'b1;
    fault_address[8] = 8'hFF;
    fault_bit[8] = 0;
    fault_value[8] = 1'b0;
    fault_address[7] = 8'h33;
    fault_bit[7] = 12;
    fault_value[7] = 1'b1;
    fault_address[5] = 8'hFF;
    fault_bit[5] = 63;
    fault_value[5] = 1'b1;
  end

  // late faults appear in the final up r0 element only, where no write shares
  // the read's address, and at its very last read
  logic [8:0] late_faulty = '0;
  logic       late;

  assign late = (operation >= OPERATIONS - 256);
  assign fault_on = ({9{fault_enable}} & faulty) | ({9{late}} & late_faulty);

  // reference march sequence
  int   errors = 0;
  int   busy_cycles = 0;
  int   done_count = 0;
  int   fail_count = 0;
  logic reference_write [OPERATIONS];
  logic [7:0] reference_address [OPERATIONS];
  logic reference_data [OPERATIONS];

  task automatic add_operation(input logic write, input int address, input logic data);
    reference_write[operation] = write;
    reference_address[operation] = 8'(address);
    reference_data[operation] = data;
    operation++;
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      add_operation(1'b1, i, 1'b0);
    end
    for (int i = 0; i < 256; i++) begin
      add_operation(1'b0, i, 1'b0);
      add_operation(1'b1, i, 1'b1);
    end
    for (int i = 0; i < 256; i++) begin
      add_operation(1'b0, i, 1'b1);
      add_operation(1'b1, i, 1'b0);
    end
    for (int i = 255; i >= 0; i--) begin
      add_operation(1'b0, i, 1'b0);
      add_operation(1'b1, i, 1'b1);
    end
    for (int i = 255; i >= 0; i--) begin
      add_operation(1'b0, i, 1'b1);
      add_operation(1'b1, i, 1'b0);
    end
    for (int i = 0; i < 256; i++) begin
      add_operation(1'b0, i, 1'b0);
    end
    operation = 0;
  end

  always @(negedge clk) begin
    if (busy) begin
      busy_cycles++;
    end
    if (copies_differ) begin
      $display("FAIL port register copies differ");
      errors++;
    end
    if (done) begin
      done_count++;
    end
    if (fail) begin
      fail_count++;
    end
    if (bist_men) begin
      if (!bist_en || (bist_wen == bist_ren)) begin
        $display("FAIL bad port controls at operation %0d", operation);
        errors++;
      end else if (operation >= OPERATIONS) begin
        $display("FAIL extra operation");
        errors++;
      end else if (bist_wen != reference_write[operation] || bist_addr != reference_address[operation]) begin
        $display("FAIL operation %0d: write %0b address 0x%02h", operation, bist_wen, bist_addr);
        errors++;
      end else if (bist_wen && bist_din != {64{reference_data[operation]}}) begin
        $display("FAIL operation %0d: data 0x%016h", operation, bist_din);
        errors++;
      end
      operation++;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  task automatic run_bist(input int stray_start_cycle);
    operation = 0;
    busy_cycles = 0;
    done_count = 0;
    fail_count = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(busy, "busy after start");
    repeat (stray_start_cycle) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (busy) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    check(operation == OPERATIONS, $sformatf("%0d operations", operation));
    check(done_count == 1, $sformatf("%0d done pulses", done_count));
    check(!bist_en, "bist_en after done");
    $display("busy for %0d cycles", busy_cycles);
  endtask

  initial begin
    #(200_000.0);
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(50.0);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(!busy && !bist_en && !bist_men && fail_flag == '0, "idle after reset");

    $display("test pass");
    run_bist(1000);
    check(fail_count == 0, "fail pulse on good memories");
    check(fail_flag == '0, $sformatf("fail flags 0x%03h on good memories", fail_flag));
    for (int i = 0; i < 256; i++) begin
      check(g_sample[1].u_memory.store[i] == '0 && g_position[2].u_memory.store[i] == '0, "memory not left at 0");
    end

    $display("test stuck bits");
    fault_enable = 1'b1;
    run_bist(2000);
    check(fail_count == 1, "no fail pulse with stuck bits");
    check(fail_flag == faulty, $sformatf("fail flags 0x%03h", fail_flag));
    for (int m = 0; m < 9; m++) begin
      if (faulty[m]) begin
        check(fail_address[m] == fault_address[m], $sformatf("macro %0d: address 0x%02h, expected 0x%02h", m, fail_address[m], fault_address[m]));
      end else begin
        check(fail_address[m] == 8'h00, $sformatf("macro %0d: address 0x%02h on a good macro", m, fail_address[m]));
      end
    end

    $display("test fault in the last element");
    fault_enable = 1'b0;
    late_faulty = 9'b0_1000_0000;
    run_bist(10);
    check(fail_count == 1, "no fail pulse with a late fault");
    check(fail_flag == 9'b0_1000_0000, $sformatf("fail flags 0x%03h with a late fault", fail_flag));
    check(fail_address[7] == 8'h33, $sformatf("late fault address 0x%02h", fail_address[7]));

    $display("test fault at the last read");
    late_faulty = 9'b0_0010_0000;
    run_bist(10);
    check(fail_count == 1, "no fail pulse with a fault at the last read");
    check(fail_flag == 9'b0_0010_0000 && fail_address[5] == 8'hFF, "fault at the last read");

    $display("test pass after fail");
    late_faulty = '0;
    run_bist(10);
    check(fail_count == 0 && fail_flag == '0 && fail_address == '0, "flags not cleared by a new start");

    for (int m = 0; m < 9; m++) begin
      check(protocol_errors[m] == 0, $sformatf("macro %0d: enables high around a bist_en change", m));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
