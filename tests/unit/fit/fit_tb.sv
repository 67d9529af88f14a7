`timescale 1ns/1ps

module fit_tb #(
  parameter int FIT_MACS = 2
);

  localparam int PHASES = 4;
  localparam int ENTRIES = 256;
  localparam int SKIP_WAIT = 3000;
  localparam int STEP_TIMEOUT = 6000;

  localparam int KIND_NONE = 0;
  localparam int KIND_UPDATE = 1;
  localparam int KIND_REJECT = 2;
  localparam int KIND_SKIP = 3;
  localparam int KIND_PASS = 4;
  localparam int FORCED_LOOK = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_clear = 1'b1;
  logic bist_done = 1'b0;

  always #3.571 clk = !clk;

  logic [3:0][15:0] newest_index;
  logic [3:0][8:0]  hist_count;
  logic [3:0][15:0] newest_phase;

  logic        lane_we;
  logic [1:0]  lane_axis;
  logic [7:0]  lane_addr;
  logic [31:0] lane_data;

  logic        sample_req;
  logic [1:0]  sample_axis;
  logic [7:0]  sample_addr;
  logic        sample_grant;
  logic [31:0] sample_data;

  logic [3:0]       hist_men;
  logic [3:0]       hist_wen;
  logic [3:0]       hist_ren;
  logic [3:0][7:0]  hist_addr;
  logic [3:0][31:0] hist_din;
  logic [3:0][31:0] hist_dout;

  logic        state_men;
  logic        state_wen;
  logic        state_ren;
  logic [7:0]  state_addr;
  logic [47:0] state_din;
  logic [47:0] state_dout;

  logic        param_update;
  logic [1:0]  param_axis;
  logic [15:0] param_p;
  logic [15:0] param_q;
  logic [15:0] param_g;
  logic [15:0] param_s;
  logic [15:0] param_c;
  logic        fit_rejected_set;
  logic [3:0]  fit_coverage;
  logic [3:0]  fit_sparse;
  logic [3:0]  fit_fitted;

  ifr_sample_hist_port u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_we   (lane_we),
    .lane_axis (lane_axis),
    .lane_addr (lane_addr),
    .lane_data (lane_data),
    .fit_req   (sample_req),
    .fit_axis  (sample_axis),
    .fit_addr  (sample_addr),
    .fit_grant (sample_grant),
    .fit_data  (sample_data),
    .hist_men  (hist_men),
    .hist_wen  (hist_wen),
    .hist_ren  (hist_ren),
    .hist_addr (hist_addr),
    .hist_din  (hist_din),
    .hist_dout (hist_dout)
  );

  for (genvar a = 0; a < 4; a++) begin : g_hist
    fit_memory #(.WIDTH(32)) u_hist (
      .clk  (clk),
      .men  (hist_men[a]),
      .wen  (hist_wen[a]),
      .ren  (hist_ren[a]),
      .addr (hist_addr[a]),
      .din  (hist_din[a]),
      .dout (hist_dout[a])
    );
  end

  fit_memory #(.WIDTH(48)) u_state (
    .clk  (clk),
    .men  (state_men),
    .wen  (state_wen),
    .ren  (state_ren),
    .addr (state_addr),
    .din  (state_din),
    .dout (state_dout)
  );

  ifr_fit_engine #(.FIT_MACS(FIT_MACS)) u_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .dp_clear         (dp_clear),
    .bist_done        (bist_done),
    .newest_index     (newest_index),
    .hist_count       (hist_count),
    .newest_phase     (newest_phase),
    .sample_req       (sample_req),
    .sample_axis      (sample_axis),
    .sample_addr      (sample_addr),
    .sample_grant     (sample_grant),
    .sample_data      (sample_data),
    .state_men        (state_men),
    .state_wen        (state_wen),
    .state_ren        (state_ren),
    .state_addr       (state_addr),
    .state_din        (state_din),
    .state_dout       (state_dout),
    .param_update     (param_update),
    .param_axis       (param_axis),
    .param_p          (param_p),
    .param_q          (param_q),
    .param_g          (param_g),
    .param_s          (param_s),
    .param_c          (param_c),
    .fit_rejected_set (fit_rejected_set),
    .fit_coverage     (fit_coverage),
    .fit_sparse       (fit_sparse),
    .fit_fitted       (fit_fitted)
  );

  // vectors from model/fit.py: {offset, kind, I, Q, phase, p, q, g, s, c}
  logic [139:0] entries [PHASES * 4 * ENTRIES];
  logic [13:0]  counts [PHASES * 4];

  int phase_now;
  int errors;
  int checked_updates;
  int checked_rejects;
  int checked_skips;
  int checked_offsets;
  int checked_forced;
  int looks [4];
  int pointer [4];
  int waited [4];
  int current_axis;
  int current_entry;
  bit step_open;
  bit event_seen;
  bit checking;
  int reads_this_phase;
  bit passing [4];
  bit scanned [4];

  function automatic logic [139:0] entry_of(input int phase, input int axis, input int number);
    return entries[(phase * 4 + axis) * ENTRIES + number];
  endfunction

  function automatic int kind_of(input int phase, input int axis, input int number);
    return int'(entry_of(phase, axis, number)[130:128]);
  endfunction

  function automatic bit forced_of(input int phase, input int axis, input int number);
    return entry_of(phase, axis, number)[131];
  endfunction

  function automatic int count_of(input int phase, input int axis);
    return int'(counts[phase * 4 + axis][12:2]);
  endfunction

  // lane side: newest entry of each axis
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic [139:0] entry;
      entry = entry_of(phase_now, a, pointer[a] < ENTRIES ? pointer[a] : ENTRIES - 1);
      newest_index[a] = 16'(pointer[a]);
      newest_phase[a] = entry[95:80];
      hist_count[a] = (pointer[a] < count_of(phase_now, a)) ? 9'(pointer[a] + 1) : 9'd0;
    end
  end

  // lane writes: preload, then rewrites of the same data that make fit reads retry
  logic preload;
  int   preload_count;
  logic [31:0] noise;

  always_ff @(posedge clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
  end

  always_comb begin
    lane_we = 1'b0;
    lane_axis = '0;
    lane_addr = '0;
    lane_data = '0;
    if (preload) begin
      lane_we = 1'b1;
      lane_axis = 2'(preload_count / ENTRIES);
      lane_addr = 8'(preload_count % ENTRIES);
    end else if (noise[2:0] == 3'd0 && checking) begin
      lane_we = 1'b1;
      lane_axis = noise[9:8];
      lane_addr = noise[17:10];
      if (noise[4]) begin
        lane_axis = sample_axis;
        lane_addr = sample_addr;
      end
    end
    if (lane_we) begin
      logic [139:0] entry;
      entry = entry_of(phase_now, int'(lane_axis), int'(lane_addr));
      lane_data = entry[127:96];
    end
  end

  // events of the engine against the model
  always @(posedge clk) begin
    if (checking && sample_req && sample_grant) begin
      if (step_open && !event_seen && kind_of(phase_now, current_axis, current_entry) inside {KIND_UPDATE, KIND_REJECT}) begin
        $display("ERROR phase %0d axis %0d entry %0d: expected %s, nothing came", phase_now, current_axis, current_entry,
                 kind_of(phase_now, current_axis, current_entry) == KIND_UPDATE ? "an update" : "a rejection");
        errors++;
      end
      current_axis = int'(sample_axis);
      current_entry = pointer[current_axis];
      if (sample_addr != 8'(current_entry - int'(entry_of(phase_now, current_axis, current_entry)[139:132]))) begin
        $display("ERROR phase %0d axis %0d: read entry %0d, newest is %0d, model offset %0d", phase_now, current_axis,
                 sample_addr, current_entry, entry_of(phase_now, current_axis, current_entry)[139:132]);
        errors++;
      end else if (entry_of(phase_now, current_axis, current_entry)[139:132] != '0) begin
        checked_offsets++;
      end
      if (kind_of(phase_now, current_axis, current_entry) == KIND_SKIP) begin
        $display("ERROR phase %0d axis %0d entry %0d: stepped on a sample the model skips", phase_now, current_axis, current_entry);
        errors++;
      end
      if (forced_of(phase_now, current_axis, current_entry)) begin
        if (looks[current_axis] != FORCED_LOOK) begin
          $display("ERROR phase %0d axis %0d entry %0d: forced step at look %0d since the previous step, model %0d", phase_now,
                   current_axis, current_entry, looks[current_axis], FORCED_LOOK);
          errors++;
        end else begin
          checked_forced++;
        end
      end
      looks[current_axis] = 0;
      step_open = 1'b1;
      event_seen = 1'b0;
      pointer[current_axis] = pointer[current_axis] + 1;
      waited[current_axis] = 0;
      passing[current_axis] = 1'b1;
      scanned[current_axis] = 1'b0;
      reads_this_phase++;
    end
    if (checking && param_update) begin
      logic [139:0] entry;
      entry = entry_of(phase_now, current_axis, current_entry);
      event_seen = 1'b1;
      if (int'(param_axis) != current_axis || entry[130:128] != 3'(KIND_UPDATE)
          || {param_p, param_q, param_g, param_s, param_c} != entry[79:0]) begin
        $display("ERROR phase %0d axis %0d entry %0d: update %h %h %h %h %h, model kind %0d %h", phase_now, param_axis,
                 current_entry, param_p, param_q, param_g, param_s, param_c, entry[131:128], entry[79:0]);
        errors++;
      end else begin
        checked_updates++;
      end
    end
    if (checking && fit_rejected_set) begin
      event_seen = 1'b1;
      if (kind_of(phase_now, current_axis, current_entry) != KIND_REJECT) begin
        $display("ERROR phase %0d axis %0d entry %0d: rejection the model does not make", phase_now, current_axis, current_entry);
        errors++;
      end else begin
        checked_rejects++;
      end
    end
  end

  // looks at each axis since its previous step
  always @(posedge clk) begin
    if (checking && u_fit.state == 4'd2) begin
      looks[int'(u_fit.select_axis)] = looks[int'(u_fit.select_axis)] + 1;
    end
  end

  // skipped entries: no read may come for them; then the lane moves on
  always @(posedge clk) begin
    if (checking) begin
      for (int a = 0; a < 4; a++) begin
        if (pointer[a] < count_of(phase_now, a)) begin
          waited[a] = waited[a] + 1;
          if (kind_of(phase_now, a, pointer[a]) == KIND_SKIP && waited[a] >= SKIP_WAIT) begin
            pointer[a] = pointer[a] + 1;
            while (pointer[a] < count_of(phase_now, a) && kind_of(phase_now, a, pointer[a]) == KIND_PASS) begin
              pointer[a] = pointer[a] + 1;
            end
            waited[a] = 0;
            checked_skips++;
          end else if (kind_of(phase_now, a, pointer[a]) != KIND_SKIP && waited[a] >= STEP_TIMEOUT) begin
            $display("ERROR phase %0d axis %0d entry %0d: no step within %0d cycles", phase_now, a, pointer[a], STEP_TIMEOUT);
            errors++;
            pointer[a] = pointer[a] + 1;
            waited[a] = 0;
          end
        end
      end
    end
  end

  // Samples that arrive during a step: one more after every scan of the axis,
  // so that the engine scans each of them. The first scan after the read may
  // still have seen the older sample.
  always @(negedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (checking && passing[a] && u_fit.scan_axis == 2'(a + 1)) begin
        if (!scanned[a]) begin
          scanned[a] = 1'b1;
        end else if (pointer[a] < count_of(phase_now, a) && kind_of(phase_now, a, pointer[a]) == KIND_PASS) begin
          pointer[a] = pointer[a] + 1;
        end else begin
          passing[a] = 1'b0;
        end
      end
    end
  end

  // step length: cycles from the selection of an axis to its hand-off
  int step_cycles;
  int step_count;
  int step_length;
  int step_longest;

  always @(posedge clk) begin
    if (u_fit.state == 4'd4 || u_fit.state == 4'd5 || u_fit.state == 4'd6 || u_fit.state == 4'd8) begin
      step_length++;
    end
    if (u_fit.state == 4'd7) begin
      step_cycles += step_length + 3;
      step_count++;
      if (step_length + 3 > step_longest) begin
        step_longest = step_length + 3;
      end
      step_length = 0;
    end
  end

  function automatic bit phase_done();
    bit done;
    done = 1'b1;
    for (int a = 0; a < 4; a++) begin
      if (pointer[a] < count_of(phase_now, a)) begin
        done = 1'b0;
      end
    end
    return done;
  endfunction

  task automatic reset_pointers();
    for (int a = 0; a < 4; a++) begin
      pointer[a] = 0;
      waited[a] = 0;
      passing[a] = 1'b0;
      scanned[a] = 1'b0;
      looks[a] = 0;
    end
    step_open = 1'b0;
    event_seen = 1'b0;
    reads_this_phase = 0;
  endtask

  task automatic load_histories();
    preload = 1'b1;
    for (preload_count = 0; preload_count < 4 * ENTRIES; preload_count++) begin
      @(negedge clk);
    end
    preload = 1'b0;
  endtask

  task automatic finish_phase();
    repeat (400) @(posedge clk);
    if (step_open && !event_seen && kind_of(phase_now, current_axis, current_entry) inside {KIND_UPDATE, KIND_REJECT}) begin
      $display("ERROR phase %0d axis %0d entry %0d: last step made no event", phase_now, current_axis, current_entry);
      errors++;
    end
    for (int a = 0; a < 4; a++) begin
      if (fit_coverage[a] != counts[phase_now * 4 + a][1] || fit_fitted[a] != counts[phase_now * 4 + a][0]
          || fit_sparse[a] != counts[phase_now * 4 + a][13]) begin
        $display("ERROR phase %0d axis %0d: coverage %b fitted %b sparse %b, model %b %b %b", phase_now, a, fit_coverage[a],
                 fit_fitted[a], fit_sparse[a], counts[phase_now * 4 + a][1], counts[phase_now * 4 + a][0],
                 counts[phase_now * 4 + a][13]);
        errors++;
      end
    end
    $display("phase %0d done at %0t: %0d reads", phase_now, $time, reads_this_phase);
  endtask

  initial begin
    $readmemh("tests/cases/fit/entries.hex", entries);
    $readmemh("tests/cases/fit/counts.hex", counts);
    errors = 0;
    step_cycles = 0;
    step_count = 0;
    step_length = 0;
    step_longest = 0;
    checked_updates = 0;
    checked_rejects = 0;
    checked_skips = 0;
    checked_offsets = 0;
    checked_forced = 0;
    checking = 1'b0;
    preload = 1'b0;
    preload_count = 0;
    noise = 32'h1234_5678;
    phase_now = 0;
    reset_pointers();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // phase 0: plain run from the start state
    load_histories();
    @(negedge clk);
    dp_clear = 1'b0;
    checking = 1'b1;
    wait (phase_done());
    finish_phase();

    // phase 1: a clear in the middle of a step, then the whole phase again
    checking = 1'b0;
    dp_clear = 1'b1;
    phase_now = 1;
    reset_pointers();
    load_histories();
    @(negedge clk);
    dp_clear = 1'b0;
    checking = 1'b1;
    wait (reads_this_phase == 6);
    repeat (int'(noise[5:0])) @(negedge clk);
    checking = 1'b0;
    dp_clear = 1'b1;
    repeat (3) @(negedge clk);
    reset_pointers();
    dp_clear = 1'b0;
    checking = 1'b1;
    wait (phase_done());
    finish_phase();

    // phase 2: state memory overwritten as by BIST, then bist_done
    checking = 1'b0;
    dp_clear = 1'b1;
    phase_now = 2;
    reset_pointers();
    load_histories();
    for (int i = 0; i < 256; i++) begin
      u_state.mem[i] = {noise, noise[15:0]} ^ 48'(i * 48'h5A5A_0F0F_3C3C);
      @(negedge clk);
    end
    bist_done = 1'b1;
    @(negedge clk);
    bist_done = 1'b0;
    dp_clear = 1'b0;
    checking = 1'b1;
    wait (phase_done());
    finish_phase();

    // phase 3: one axis after a reset, several new samples at most looks
    checking = 1'b0;
    dp_clear = 1'b1;
    rst_n = 1'b0;
    phase_now = 3;
    reset_pointers();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    load_histories();
    @(negedge clk);
    dp_clear = 1'b0;
    checking = 1'b1;
    wait (phase_done());
    finish_phase();

    $display("step cycles, selection to hand-off: mean %0d, longest %0d, over %0d steps", step_cycles / step_count, step_longest, step_count);
    $display("checked %0d updates, %0d rejections, %0d skips, %0d reads below the newest, %0d forced steps", checked_updates,
             checked_rejects, checked_skips, checked_offsets, checked_forced);
    if (errors == 0 && checked_updates > 0 && checked_rejects > 0 && checked_offsets > 0 && checked_forced > 0) begin
      $display("FIT UNIT PASS");
    end else begin
      $display("FIT UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FIT UNIT FAIL: watchdog");
    $finish;
  end

endmodule
