`timescale 1ns/1ps

module windup_tb #(
  parameter int FIT_MACS = 1
);

  localparam int ENTRIES = 4096;
  localparam int SKIP_WAIT = 3000;
  localparam int STEP_TIMEOUT = 4000;

  localparam int KIND_UPDATE = 1;
  localparam int KIND_REJECT = 2;
  localparam int KIND_SKIP = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_clear = 1'b1;

  always #3.571 clk = !clk;

  logic [3:0][15:0] newest_index;
  logic [3:0][8:0]  hist_count;
  logic [3:0][15:0] newest_phase;

  logic        lane_we;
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
    .lane_axis (2'd0),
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
    .bist_done        (1'b0),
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

  // vectors from model/fit.py: {kind, I, Q, phase, p, q, g, s, c}; the result file holds the
  // entry count, the largest covariance diagonal, the steps without write-back and the last
  // diagonals of the model
  logic [131:0] entries [ENTRIES];
  logic [47:0]  result [8];

  int count;
  int pointer;
  int waited;
  int errors;
  int checked_updates;
  int checked_rejects;
  int checked_steps;
  int current_entry;
  bit step_open;
  bit event_seen;
  logic [47:0] largest;
  int unwritten;

  function automatic int kind_of(input int number);
    return int'(entries[number][131:128]);
  endfunction

  // axis 0 alone, its history kept one lap ahead of the newest entry
  always_comb begin
    newest_index = '0;
    newest_phase = '0;
    hist_count = '0;
    newest_index[0] = 16'(pointer);
    newest_phase[0] = entries[pointer < count ? pointer : count - 1][95:80];
    hist_count[0] = (pointer < count) ? 9'd256 : 9'd0;
  end

  logic preload;
  int   preload_count;
  int   lap_next;
  int   lap_entry;
  logic lap_we;

  always_comb begin
    lane_we = 1'b0;
    lane_addr = '0;
    lane_data = '0;
    if (preload) begin
      lane_we = 1'b1;
      lane_addr = 8'(preload_count);
      lane_data = entries[preload_count][127:96];
    end else if (lap_we) begin
      lane_we = 1'b1;
      lane_addr = 8'(lap_entry);
      lane_data = entries[lap_entry][127:96];
    end
  end

  // the entry that replaces the one just left behind, written in a cycle of its own
  always @(posedge clk) begin
    lap_we <= 1'b0;
    if (!preload && !lap_we && lap_next < count && lap_next <= pointer + 255) begin
      lap_we <= 1'b1;
      lap_entry <= lap_next;
      lap_next <= lap_next + 1;
    end
  end

  always @(posedge clk) begin
    if (sample_req && sample_grant) begin
      if (step_open && !event_seen && kind_of(current_entry) inside {KIND_UPDATE, KIND_REJECT}) begin
        $display("ERROR entry %0d: expected %s, nothing came", current_entry,
                 kind_of(current_entry) == KIND_UPDATE ? "an update" : "a rejection");
        errors++;
      end
      current_entry = pointer;
      if (int'(sample_axis) != 0 || int'(sample_addr) != (current_entry % 256)) begin
        $display("ERROR entry %0d: read axis %0d address %0d", current_entry, sample_axis, sample_addr);
        errors++;
      end
      if (kind_of(current_entry) == KIND_SKIP) begin
        $display("ERROR entry %0d: stepped on a sample the model skips", current_entry);
        errors++;
      end
      step_open = 1'b1;
      event_seen = 1'b0;
      checked_steps++;
      pointer = pointer + 1;
      waited = 0;
    end
    if (param_update) begin
      event_seen = 1'b1;
      if (kind_of(current_entry) != KIND_UPDATE || {param_p, param_q, param_g, param_s, param_c} != entries[current_entry][79:0]) begin
        $display("ERROR entry %0d: update %h %h %h %h %h, model kind %0d %h", current_entry, param_p, param_q, param_g, param_s,
                 param_c, kind_of(current_entry), entries[current_entry][79:0]);
        errors++;
      end else begin
        checked_updates++;
      end
    end
    if (fit_rejected_set) begin
      event_seen = 1'b1;
      if (kind_of(current_entry) != KIND_REJECT) begin
        $display("ERROR entry %0d: rejection the model does not make", current_entry);
        errors++;
      end else begin
        checked_rejects++;
      end
    end
    if (!preload && !dp_clear && pointer < count) begin
      waited = waited + 1;
      if (kind_of(pointer) == KIND_SKIP && waited >= SKIP_WAIT) begin
        pointer = pointer + 1;
        waited = 0;
      end else if (kind_of(pointer) != KIND_SKIP && waited >= STEP_TIMEOUT) begin
        $display("ERROR entry %0d: no step within %0d cycles", pointer, STEP_TIMEOUT);
        errors++;
        pointer = pointer + 1;
        waited = 0;
      end
    end
  end

  // covariance diagonals of axis 0 as they are written
  always @(posedge clk) begin
    if (state_men && state_wen && !dp_clear && state_addr inside {8'd0, 8'd5, 8'd9, 8'd12, 8'd14}) begin
      if ($signed(state_din) > $signed(largest)) begin
        largest = state_din;
      end
    end
    if (u_fit.state == 4'd7 && !u_fit.finish_rls_ok) begin
      unwritten++;
    end
  end

  initial begin
    $readmemh("tests/cases/fit/windup.hex", entries);
    $readmemh("tests/cases/fit/windup_result.hex", result);
    count = int'(result[0]);
    errors = 0;
    checked_updates = 0;
    checked_rejects = 0;
    checked_steps = 0;
    unwritten = 0;
    largest = '0;
    pointer = 0;
    waited = 0;
    step_open = 1'b0;
    event_seen = 1'b0;
    lap_next = 256;
    lap_entry = 0;
    preload = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    preload = 1'b1;
    for (preload_count = 0; preload_count < 256; preload_count++) begin
      @(negedge clk);
    end
    preload = 1'b0;
    @(negedge clk);
    dp_clear = 1'b0;
    wait (pointer >= count);
    repeat (400) @(posedge clk);
    if (step_open && !event_seen && kind_of(current_entry) inside {KIND_UPDATE, KIND_REJECT}) begin
      $display("ERROR entry %0d: last step made no event", current_entry);
      errors++;
    end
    for (int k = 0; k < 5; k++) begin
      logic [47:0] word;
      word = u_state.mem[k == 0 ? 0 : k == 1 ? 5 : k == 2 ? 9 : k == 3 ? 12 : 14];
      if (word != result[3 + k]) begin
        $display("ERROR diagonal %0d: %h, model %h", k, word, result[3 + k]);
        errors++;
      end
    end
    if (largest != result[1] || unwritten != int'(result[2]) || fit_sparse[0] !== 1'b1) begin
      $display("ERROR largest diagonal %h, model %h; %0d steps without write-back, model %0d; sparse %b", largest, result[1],
               unwritten, result[2], fit_sparse[0]);
      errors++;
    end
    $display("windup: %0d entries, %0d steps, %0d updates, %0d rejections; largest diagonal %0.1f (model %0.1f), %0d steps without write-back, sparse %b",
             count, checked_steps, checked_updates, checked_rejects, $itor($signed(largest)) / 4294967296.0,
             $itor($signed(result[1])) / 4294967296.0, unwritten, fit_sparse[0]);
    if (errors == 0 && checked_steps > 0) begin
      $display("WINDUP UNIT PASS");
    end else begin
      $display("WINDUP UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("WINDUP UNIT FAIL: watchdog");
    $finish;
  end

endmodule
