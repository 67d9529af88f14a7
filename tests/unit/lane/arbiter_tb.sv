`timescale 1ns/1ps

module arbiter_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  logic             flush = 1'b0;
  logic [3:0]       fifo_i_empty;
  logic [3:0]       fifo_q_empty;
  logic [3:0][23:0] fifo_i_data;
  logic [3:0][15:0] fifo_q_data;
  logic [3:0]       fifo_pop;
  logic             pair_valid;
  logic [1:0]       pair_axis;
  logic [7:0]       pair_tag;
  logic [15:0]      pair_i;
  logic [15:0]      pair_q;

  ifr_lane_arbiter dut (.*);

  // I and Q FIFOs of every axis, filled separately so that one can be empty alone
  int i_count [4];
  int q_count [4];
  int i_serial [4];
  int q_serial [4];

  always_comb begin
    for (int axis = 0; axis < 4; axis++) begin
      fifo_i_empty[axis] = i_count[axis] == 0;
      fifo_q_empty[axis] = q_count[axis] == 0;
      fifo_i_data[axis] = {8'(i_serial[axis]), 4'(axis), 12'(i_serial[axis])};
      fifo_q_data[axis] = {4'(axis), 12'(q_serial[axis])};
    end
  end

  int         errors = 0;
  int         cycle = 0;
  int         last_served = 3;
  int         same_axis_run = 0;
  int         longest_run = 0;
  logic       expect_valid = 1'b0;
  logic [1:0] expect_axis;
  int         expect_serial;
  int         pops = 0;
  string      order = "";

  // reference round robin, checked every cycle
  task automatic step();
    int chosen;
    #1;
    if (expect_valid != pair_valid ||
        (expect_valid && (pair_axis != expect_axis || pair_i[15:12] != 4'(expect_axis) ||
                          pair_i[11:0] != 12'(expect_serial) || pair_q != {4'(expect_axis), 12'(expect_serial)} ||
                          pair_tag != 8'(expect_serial)))) begin
      $display("ERROR: cycle %0d pair valid %0d axis %0d i %04x q %04x tag %02x", cycle, pair_valid, pair_axis,
               pair_i, pair_q, pair_tag);
      errors++;
    end

    chosen = -1;
    for (int offset = 1; offset <= 4; offset++) begin
      int axis;
      axis = (last_served + offset) % 4;
      if (chosen < 0 && !flush && i_count[axis] > 0 && q_count[axis] > 0) begin
        chosen = axis;
      end
    end
    if (chosen < 0 && fifo_pop != '0) begin
      $display("ERROR: cycle %0d pop %b with no axis ready", cycle, fifo_pop);
      errors++;
    end
    if (chosen >= 0 && fifo_pop != 4'(1 << chosen)) begin
      $display("ERROR: cycle %0d pop %b, expected axis %0d", cycle, fifo_pop, chosen);
      errors++;
    end
    expect_valid = chosen >= 0;
    if (chosen >= 0) begin
      expect_axis = 2'(chosen);
      expect_serial = i_serial[chosen];
    end

    @(posedge clk);
    @(negedge clk);
    if (chosen >= 0) begin
      i_count[chosen]--;
      q_count[chosen]--;
      i_serial[chosen]++;
      q_serial[chosen]++;
      same_axis_run = (chosen == last_served && pops > 0) ? same_axis_run + 1 : 1;
      if (same_axis_run > longest_run) begin
        longest_run = same_axis_run;
      end
      last_served = chosen;
      pops++;
      order = {order, $sformatf("%0d", chosen)};
    end
    if (flush) begin
      last_served = 3;
    end
    cycle++;
  endtask

  task automatic fill(int axis, int i_words, int q_words);
    i_count[axis] += i_words;
    q_count[axis] += q_words;
  endtask

  initial begin
    for (int axis = 0; axis < 4; axis++) begin
      i_count[axis] = 0;
      q_count[axis] = 0;
      i_serial[axis] = 0;
      q_serial[axis] = 0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // all axes waiting: strict rotation from axis 0
    for (int axis = 0; axis < 4; axis++) begin
      fill(axis, 3, 3);
    end
    repeat (14) step();
    if (order != "012301230123") begin
      $display("ERROR: rotation %s", order);
      errors++;
    end

    // after a stall only axis 2 holds words: it is served on consecutive cycles
    fill(2, 6, 6);
    repeat (8) step();
    if (longest_run < 6) begin
      $display("ERROR: axis 2 served %0d times in a row, expected 6", longest_run);
      errors++;
    end

    // two axes after a stall alternate
    order = "";
    fill(0, 3, 3);
    fill(2, 3, 3);
    repeat (7) step();
    if (order != "020202") begin
      $display("ERROR: order %s, expected 020202", order);
      errors++;
    end

    // an axis with only one FIFO filled is skipped until the other catches up
    order = "";
    fill(1, 2, 0);
    fill(3, 1, 1);
    repeat (3) step();
    fill(1, 0, 2);
    repeat (4) step();
    if (order != "311") begin
      $display("ERROR: order %s, expected 311", order);
      errors++;
    end

    // no pops while flushed, and the rotation restarts at axis 0
    order = "";
    fill(0, 2, 2);
    fill(3, 2, 2);
    flush = 1'b1;
    repeat (3) step();
    flush = 1'b0;
    repeat (6) step();
    if (order != "0303") begin
      $display("ERROR: order after flush %s, expected 0303", order);
      errors++;
    end

    // random fill
    for (int trial = 0; trial < 2000; trial++) begin
      int axis;
      axis = $urandom % 4;
      if ($urandom % 3 == 0) begin
        fill(axis, 1, 1);
      end
      if (trial % 300 == 100) begin
        fill(axis, 5, 5);
      end
      step();
    end

    $display("arbiter: %0d pops, longest run of one axis %0d", pops, longest_run);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
