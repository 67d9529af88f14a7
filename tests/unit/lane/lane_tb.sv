`timescale 1ns/1ps

module lane_tb;

  localparam int MAX_EVENTS = 20000;
  localparam int MAX_WRITES = 10000;
  localparam int QUEUE_DEPTH = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  logic             dp_clear = 1'b0;
  logic             rx_clear = 1'b0;
  logic [3:0]       fifo_i_empty;
  logic [3:0]       fifo_q_empty;
  logic [3:0][23:0] fifo_i_data;
  logic [3:0][15:0] fifo_q_data;
  logic [3:0]       fifo_pop;
  logic [15:0]      sample_index_next = '0;
  logic             param_update = 1'b0;
  logic [1:0]       param_axis = '0;
  logic [15:0]      param_update_p = '0;
  logic [15:0]      param_update_q = '0;
  logic [15:0]      param_update_g = '0;
  logic [15:0]      param_update_s = '0;
  logic [15:0]      param_update_c = '0;
  logic             fixed_params = 1'b0;
  logic [3:0][15:0] fixed_p = '0;
  logic [3:0][15:0] fixed_q = '0;
  logic [3:0][15:0] fixed_g = '0;
  logic [3:0][15:0] fixed_s = '0;
  logic [3:0][15:0] fixed_c = '0;
  logic [15:0]      doppler_limit = 16'h7333;
  logic [3:0][15:0] param_p;
  logic [3:0][15:0] param_q;
  logic [3:0][15:0] param_g;
  logic [3:0][15:0] param_s;
  logic [3:0][15:0] param_c;
  logic [3:0]       fit_in_use;
  logic [3:0][15:0] sample_count;
  logic [3:0]       doppler_over_set;
  logic [3:0]       sh_we;
  logic [3:0][7:0]  sh_addr;
  logic [3:0][31:0] sh_wdata;
  logic [3:0]       ph_we;
  logic [7:0]       ph_waddr;
  logic [63:0]      ph_wdata;
  logic [3:0][15:0] newest_index;
  logic [3:0][8:0]  hist_count;
  logic [3:0][15:0] newest_phase;
  logic [3:0]       newest_valid;

  ifr_lane dut (.*);

  // vectors
  logic [31:0] event_field [MAX_EVENTS][9];
  int          event_count;
  logic [31:0] sample_expect [MAX_WRITES][3];
  int          sample_expect_count;
  logic [63:0] position_expect [MAX_WRITES][7];
  int          position_expect_count;

  task automatic load_vectors();
    int handle;
    int fields;
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/lane";
    end

    handle = $fopen({directory, "/stimulus.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/stimulus.txt", directory);
    end
    event_count = 0;
    while (!$feof(handle) && event_count < MAX_EVENTS) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n",
                       event_field[event_count][0], event_field[event_count][1],
                       event_field[event_count][2], event_field[event_count][3],
                       event_field[event_count][4], event_field[event_count][5],
                       event_field[event_count][6], event_field[event_count][7],
                       event_field[event_count][8]);
      if (fields == 9) begin
        event_count++;
      end
    end
    $fclose(handle);

    handle = $fopen({directory, "/sample_writes.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open sample_writes.txt");
    end
    sample_expect_count = 0;
    while (!$feof(handle) && sample_expect_count < MAX_WRITES) begin
      fields = $fscanf(handle, "%h %h %h\n", sample_expect[sample_expect_count][0],
                       sample_expect[sample_expect_count][1], sample_expect[sample_expect_count][2]);
      if (fields == 3) begin
        sample_expect_count++;
      end
    end
    $fclose(handle);

    handle = $fopen({directory, "/position_writes.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open position_writes.txt");
    end
    position_expect_count = 0;
    while (!$feof(handle) && position_expect_count < MAX_WRITES) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h\n",
                       position_expect[position_expect_count][0], position_expect[position_expect_count][1],
                       position_expect[position_expect_count][2], position_expect[position_expect_count][3],
                       position_expect[position_expect_count][4], position_expect[position_expect_count][5],
                       position_expect[position_expect_count][6]);
      if (fields == 7) begin
        position_expect_count++;
      end
    end
    $fclose(handle);
  endtask

  // FIFO heads as the receive unit shows them (first-word fall-through)
  logic [39:0] queue [4][QUEUE_DEPTH];
  int          queue_head [4];
  int          queue_tail [4];

  always_comb begin
    for (int axis = 0; axis < 4; axis++) begin
      fifo_i_empty[axis] = queue_head[axis] == queue_tail[axis];
      fifo_q_empty[axis] = queue_head[axis] == queue_tail[axis];
      fifo_i_data[axis] = queue[axis][queue_head[axis] % QUEUE_DEPTH][39:16];
      fifo_q_data[axis] = queue[axis][queue_head[axis] % QUEUE_DEPTH][15:0];
    end
  end

  int errors = 0;
  int sample_seen = 0;
  int position_seen = 0;
  int consecutive_same_axis = 0;
  int param_checks = 0;
  int max_depth = 0;

  task automatic check_outputs();
    int axis;
    if ($countones(sh_we) > 1 || $countones(ph_we) > 1) begin
      $display("ERROR: more than one write enable: sh_we %b ph_we %b", sh_we, ph_we);
      errors++;
    end
    for (axis = 0; axis < 4; axis++) begin
      if (sh_we[axis]) begin
        if (sample_seen >= sample_expect_count) begin
          $display("ERROR: unexpected sample history write");
          errors++;
        end else if (sample_expect[sample_seen][0] != 32'(axis) ||
                     sample_expect[sample_seen][1] != 32'(sh_addr[axis]) ||
                     sample_expect[sample_seen][2] != sh_wdata[axis]) begin
          $display("ERROR: sample write %0d: axis %0d addr %02x data %08x, expected axis %0d addr %02x data %08x",
                   sample_seen, axis, sh_addr[axis], sh_wdata[axis], sample_expect[sample_seen][0],
                   sample_expect[sample_seen][1], sample_expect[sample_seen][2]);
          errors++;
        end
        sample_seen++;
      end
    end
    if (newest_valid != ph_we) begin
      $display("ERROR: newest_valid %b differs from ph_we %b", newest_valid, ph_we);
      errors++;
    end
    if ((doppler_over_set & ~ph_we) != '0) begin
      $display("ERROR: doppler_over_set %b without a write", doppler_over_set);
      errors++;
    end
    for (axis = 0; axis < 4; axis++) begin
      if (ph_we[axis]) begin
        if (position_seen >= position_expect_count) begin
          $display("ERROR: unexpected position history write");
          errors++;
        end else if (position_expect[position_seen][0] != 64'(axis) ||
                     position_expect[position_seen][1] != 64'(ph_waddr) ||
                     position_expect[position_seen][2] != ph_wdata ||
                     position_expect[position_seen][3] != 64'(doppler_over_set[axis]) ||
                     position_expect[position_seen][4] != 64'(hist_count[axis]) ||
                     position_expect[position_seen][5] != 64'(sample_count[axis]) ||
                     position_expect[position_seen][6] != 64'(newest_phase[axis]) ||
                     newest_index[axis] != ph_wdata[15:0]) begin
          $display("ERROR: position write %0d: axis %0d addr %02x data %016x doppler %0d count %0d samples %0d phase %04x index %04x",
                   position_seen, axis, ph_waddr, ph_wdata, doppler_over_set[axis], hist_count[axis],
                   sample_count[axis], newest_phase[axis], newest_index[axis]);
          $display("       expected axis %0d addr %02x data %016x doppler %0d count %0d samples %0d phase %04x",
                   position_expect[position_seen][0], position_expect[position_seen][1],
                   position_expect[position_seen][2], position_expect[position_seen][3],
                   position_expect[position_seen][4], position_expect[position_seen][5],
                   position_expect[position_seen][6]);
          errors++;
        end
        position_seen++;
      end
    end
  endtask

  // same axis at the unwrap on consecutive cycles
  logic       unwrap_valid_last = 1'b0;
  logic [1:0] unwrap_axis_last = '0;

  always @(posedge clk) begin
    if (dut.u_unwrap.in_valid && unwrap_valid_last && dut.u_unwrap.in_axis == unwrap_axis_last) begin
      consecutive_same_axis++;
    end
    unwrap_valid_last <= dut.u_unwrap.in_valid;
    unwrap_axis_last <= dut.u_unwrap.in_axis;
  end

  int         cycle;
  int         next_event;
  logic [3:0] pop_taken;
  logic [39:0] pushes [64];
  logic [1:0]  push_axis [64];
  int          push_count;

  initial begin
    load_vectors();
    for (int axis = 0; axis < 4; axis++) begin
      queue_head[axis] = 0;
      queue_tail[axis] = 0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    next_event = 0;
    pop_taken = '0;
    forever begin
      check_outputs();

      // pops decided in the previous cycle
      for (int axis = 0; axis < 4; axis++) begin
        if (pop_taken[axis]) begin
          queue_head[axis]++;
        end
      end

      param_update = 1'b0;
      push_count = 0;
      while (next_event < event_count && event_field[next_event][1] == 32'(cycle)) begin
        case (event_field[next_event][0])
          0: begin
            if (sample_seen != sample_expect_count || position_seen != position_expect_count) begin
              $display("ERROR: %0d of %0d sample writes and %0d of %0d position writes seen",
                       sample_seen, sample_expect_count, position_seen, position_expect_count);
              errors++;
            end
            if (consecutive_same_axis < 10) begin
              $display("ERROR: only %0d samples of one axis on consecutive cycles at the unwrap",
                       consecutive_same_axis);
              errors++;
            end
            $display("lane: %0d sample writes, %0d position writes, %0d same-axis back-to-back at the unwrap, %0d parameter checks, FIFO depth up to %0d",
                     sample_seen, position_seen, consecutive_same_axis, param_checks, max_depth);
            if (errors == 0) begin
              $display("BENCH PASS");
            end else begin
              $display("BENCH FAIL: %0d errors", errors);
            end
            $finish;
          end
          1: begin
            pushes[push_count] = {event_field[next_event][5][7:0], event_field[next_event][3][15:0],
                                  event_field[next_event][4][15:0]};
            push_axis[push_count] = event_field[next_event][2][1:0];
            push_count++;
          end
          2: begin
            param_update = 1'b1;
            param_axis = event_field[next_event][2][1:0];
            param_update_p = event_field[next_event][3][15:0];
            param_update_q = event_field[next_event][4][15:0];
            param_update_g = event_field[next_event][5][15:0];
            param_update_s = event_field[next_event][6][15:0];
            param_update_c = event_field[next_event][7][15:0];
          end
          3: begin
            fixed_p[event_field[next_event][2][1:0]] = event_field[next_event][3][15:0];
            fixed_q[event_field[next_event][2][1:0]] = event_field[next_event][4][15:0];
            fixed_g[event_field[next_event][2][1:0]] = event_field[next_event][5][15:0];
            fixed_s[event_field[next_event][2][1:0]] = event_field[next_event][6][15:0];
            fixed_c[event_field[next_event][2][1:0]] = event_field[next_event][7][15:0];
          end
          4: fixed_params = event_field[next_event][2][0];
          5: dp_clear = event_field[next_event][2][0];
          6: rx_clear = event_field[next_event][2][0];
          7: doppler_limit = event_field[next_event][2][15:0];
          8: begin
            if (param_p[event_field[next_event][2][1:0]] != event_field[next_event][3][15:0] ||
                param_q[event_field[next_event][2][1:0]] != event_field[next_event][4][15:0] ||
                param_g[event_field[next_event][2][1:0]] != event_field[next_event][5][15:0] ||
                param_s[event_field[next_event][2][1:0]] != event_field[next_event][6][15:0] ||
                param_c[event_field[next_event][2][1:0]] != event_field[next_event][7][15:0] ||
                fit_in_use[event_field[next_event][2][1:0]] != event_field[next_event][8][0]) begin
              $display("ERROR: cycle %0d axis %0d parameters in use differ from the model", cycle,
                       event_field[next_event][2]);
              errors++;
            end
            param_checks++;
          end
          9: sample_index_next = event_field[next_event][2][15:0];
          default: begin
            $display("ERROR: unknown event kind %0d", event_field[next_event][0]);
            errors++;
          end
        endcase
        next_event++;
      end

      // the receive unit drops words and flushes pairs while either clear is held
      if (dp_clear || rx_clear) begin
        for (int axis = 0; axis < 4; axis++) begin
          queue_head[axis] = queue_tail[axis];
        end
      end else begin
        for (int index = 0; index < push_count; index++) begin
          queue[push_axis[index]][queue_tail[push_axis[index]] % QUEUE_DEPTH] = pushes[index];
          queue_tail[push_axis[index]]++;
        end
      end
      for (int axis = 0; axis < 4; axis++) begin
        if (queue_tail[axis] - queue_head[axis] > max_depth) begin
          max_depth = queue_tail[axis] - queue_head[axis];
        end
      end

      #1;
      pop_taken = fifo_pop;
      if ((dp_clear || rx_clear) && fifo_pop != '0) begin
        $display("ERROR: pop during a clear");
        errors++;
      end
      for (int axis = 0; axis < 4; axis++) begin
        if (fifo_pop[axis] && fifo_i_empty[axis]) begin
          $display("ERROR: pop of an empty FIFO");
          errors++;
        end
      end
      @(negedge clk);
      cycle++;
      if (cycle > 100000) begin
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
