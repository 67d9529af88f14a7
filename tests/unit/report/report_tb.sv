`timescale 1ps / 1ps

module report_tb;

  localparam int CLOCK_PS = 7142;
  localparam int CASES = 240;
  localparam int WORDS = 13;
  localparam int LATENCY_LIMIT = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_clear = 1'b0;
  logic strobe = 1'b0;
  logic out_clk_level;

  logic [23:0]           sample_time;
  logic [15:0]           sample_period_inc;
  logic [3:0][15:0]      offset;
  logic [3:0][15:0]      newest_index;
  logic [3:0][8:0]       hist_count;
  logic [3:0]            ph_re;
  logic [3:0][7:0]       ph_raddr;
  logic [3:0][63:0]      ph_rdata;

  logic                  strobe_pulse;
  logic [1:0]            set_ready;
  logic [1:0][3:0]       set_valid;
  logic [1:0][3:0]       set_extrapolated;
  logic [1:0][3:0][47:0] set_position;
  logic [1:0]            set_release;
  logic                  strobe_overrun_set;
  logic                  age_range_set;
  logic [15:0]           out_d;
  logic                  out_frame;

  ifr_strobe_sync u_strobe_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_clear     (dp_clear),
    .strobe       (strobe),
    .strobe_pulse (strobe_pulse)
  );

  ifr_extrapolator u_extrap (
    .clk                (clk),
    .rst_n              (rst_n),
    .dp_clear           (dp_clear),
    .strobe_pulse       (strobe_pulse),
    .sample_time        (sample_time),
    .sample_period_inc  (sample_period_inc),
    .offset             (offset),
    .newest_index       (newest_index),
    .hist_count         (hist_count),
    .ph_re              (ph_re),
    .ph_raddr           (ph_raddr),
    .ph_rdata           (ph_rdata),
    .set_ready          (set_ready),
    .set_valid          (set_valid),
    .set_extrapolated   (set_extrapolated),
    .set_position       (set_position),
    .set_release        (set_release),
    .strobe_overrun_set (strobe_overrun_set),
    .age_range_set      (age_range_set)
  );

  ifr_framer u_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .dp_clear         (dp_clear),
    .out_clk_level    (out_clk_level),
    .set_ready        (set_ready),
    .set_valid        (set_valid),
    .set_extrapolated (set_extrapolated),
    .set_position     (set_position),
    .set_release      (set_release),
    .out_d            (out_d),
    .out_frame        (out_frame)
  );

  always #(CLOCK_PS / 2) clk = !clk;

  // out_clk divider as in the clocking block
  logic divider_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk_level <= divider_start;
    end else begin
      out_clk_level <= !out_clk_level;
    end
  end

  // position histories, read data two cycles after the read and noise otherwise
  logic [63:0] history [1024];
  logic [3:0]  read_pending;
  logic [3:0][63:0] read_word;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      read_pending[a] <= ph_re[a];
      read_word[a]    <= history[a * 256 + int'(ph_raddr[a])];
      ph_rdata[a]     <= read_pending[a] ? read_word[a] : {$urandom, $urandom};
    end
  end

  // test vectors
  logic [419:0] cases [CASES];
  string        case_dir;
  string        test;
  int           errors = 0;

  function automatic logic [15:0] expected_word(int number, int word, logic [3:0] frame_count);
    logic [419:0] record;
    logic [47:0]  position;
    record = cases[number];
    if (word == 0) begin
      return {4'b1010, frame_count, record[199:196], record[195:192]};
    end
    position = record[(word - 1) / 3 * 48 +: 48];
    case ((word - 1) % 3)
      0:       return position[47:32];
      1:       return position[31:16];
      default: return position[15:0];
    endcase
  endfunction

  task automatic apply_case(int number);
    logic [419:0] record;
    record = cases[number];
    sample_time       = record[419:396];
    sample_period_inc = record[395:380];
    offset            = record[379:316];
    newest_index      = record[315:252];
    for (int a = 0; a < 4; a++) begin
      hist_count[a] = record[204 + 12 * a +: 9];
    end
  endtask

  function automatic bit expect_age_range(int number);
    return cases[number][200];
  endfunction

  // output monitor
  // Words are taken after every clk edge where out_clk rises. A frame is the header and the
  // twelve words after it. Between frames the bus must be 0.
  typedef struct {
    logic [15:0] words [WORDS];
    int          count;
    longint      header_ps;
    int          header_edge;
  } frame_t;

  frame_t      frames [$];
  frame_t      current;
  bit          in_frame = 1'b0;
  int          edge_count = 0;
  logic [15:0] last_d = '0;
  logic        last_frame = 1'b0;
  int          pulse_edges [$];
  int          overruns = 0;
  int          age_flags = 0;
  int          both_busy_overruns = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if ((out_d != last_d || out_frame != last_frame) && !out_clk_level) begin
        $display("ERROR output changed on an edge where out_clk did not rise (%0t)", $time);
        errors++;
      end
      if (out_clk_level) begin
        if (out_frame) begin
          if (in_frame) begin
            frames.push_back(current);
          end
          current.count = 1;
          current.words[0] = out_d;
          current.header_ps = longint'($time) - CLOCK_PS / 2;
          current.header_edge = edge_count;
          in_frame = 1'b1;
        end else if (in_frame) begin
          current.words[current.count] = out_d;
          current.count++;
          if (current.count == WORDS) begin
            frames.push_back(current);
            in_frame = 1'b0;
          end
        end else if (out_d != 16'd0) begin
          $display("ERROR bus not idle between frames (%0t)", $time);
          errors++;
        end
      end
    end
    last_d = out_d;
    last_frame = out_frame;
  end

  always @(posedge clk) begin
    edge_count++;
    // strobe_pulse is read before this edge updates it, so it rose one edge earlier
    if (rst_n && strobe_pulse && !dp_clear) begin
      pulse_edges.push_back(edge_count - 1);
      if (u_extrap.busy == 2'b11) begin
        both_busy_overruns++;
      end
    end
    if (strobe_overrun_set) begin
      overruns++;
    end
    if (age_range_set) begin
      age_flags++;
    end
  end

  // strobe pin
  longint pins [$];

  task automatic pulse_strobe(int high_ps);
    pins.push_back(longint'($time));
    strobe = 1'b1;
    #(high_ps);
    strobe = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    dp_clear = 1'b0;
    strobe = 1'b0;
    apply_case(0);
    #(5 * CLOCK_PS + 1000);
    rst_n = 1'b1;
    wait_cycles(5);
    in_frame = 1'b0;
    frames.delete();
    pins.delete();
    pulse_edges.delete();
    overruns = 0;
    age_flags = 0;
    both_busy_overruns = 0;
  endtask

  function automatic bit frame_matches(int index, int number, logic [3:0] frame_count);
    if (frames[index].count != WORDS) begin
      return 1'b0;
    end
    for (int w = 0; w < WORDS; w++) begin
      if (frames[index].words[w] !== expected_word(number, w, frame_count)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_frame(int index, int number, logic [3:0] frame_count);
    if (frames[index].count != WORDS) begin
      $display("ERROR frame %0d has %0d words", index, frames[index].count);
      errors++;
      return;
    end
    for (int w = 0; w < WORDS; w++) begin
      if (frames[index].words[w] !== expected_word(number, w, frame_count)) begin
        $display("ERROR frame %0d (case %0d) word %0d: %h, expected %h", index, number, w,
                 frames[index].words[w], expected_word(number, w, frame_count));
        errors++;
      end
    end
  endfunction

  // latency from the strobe pin to the header at the output register, in cycles rounded up
  int worst_latency = 0;
  int sync_to_header [$];

  function automatic void check_latency(int index, int pin_index);
    longint elapsed;
    int     cycles;
    int     sync;
    elapsed = frames[index].header_ps - pins[pin_index];
    cycles = int'((elapsed + CLOCK_PS - 1) / CLOCK_PS);
    sync = frames[index].header_edge - pulse_edges[pin_index];
    if (cycles > worst_latency) begin
      worst_latency = cycles;
    end
    if (!(sync inside {sync_to_header})) begin
      sync_to_header.push_back(sync);
    end
    if (cycles > LATENCY_LIMIT) begin
      $display("ERROR frame %0d latency %0d cycles", index, cycles);
      errors++;
    end
  endfunction

  // bit-exact frames, one strobe at a time
  task automatic run_vectors();
    int expected_flags = 0;
    reset_all();
    for (int number = 0; number < CASES; number++) begin
      apply_case(number);
      wait_cycles(4);
      pulse_strobe(3 * CLOCK_PS);
      wait_cycles(45);
      expected_flags += int'(expect_age_range(number));
    end
    if (frames.size() != CASES) begin
      $display("ERROR %0d frames for %0d strobes", frames.size(), CASES);
      errors++;
    end
    for (int index = 0; index < frames.size() && index < CASES; index++) begin
      check_frame(index, index, 4'(index));
      check_latency(index, index);
    end
    if (age_flags != expected_flags || overruns != 0) begin
      $display("ERROR %0d age flags (expected %0d), %0d overruns", age_flags, expected_flags, overruns);
      errors++;
    end
    $display("vectors: %0d cases, %0d frames, %0d age flags", CASES, frames.size(), age_flags);
  endtask

  // strobes at a fixed interval, inputs for the next case set two thirds of the way between
  task automatic run_interval(int interval_ps, int count, bit expect_all, bit expect_both_busy = 1'b0);
    int matched = 0;
    int number = 0;
    int back_to_back = 0;
    reset_all();
    apply_case(0);
    wait_cycles(4);
    for (int k = 0; k < count; k++) begin
      fork
        pulse_strobe(interval_ps / 2);
      join_none
      #(interval_ps * 2 / 3);
      apply_case((k + 1) % CASES);
      #(interval_ps - interval_ps * 2 / 3);
    end
    wait_cycles(80);

    // each frame must be one case, in order, with consecutive frame counts
    for (int index = 0; index < frames.size(); index++) begin
      while (number < count && !frame_matches(index, number, 4'(index))) begin
        number++;
      end
      if (number >= count) begin
        $display("ERROR frame %0d matches no later strobe", index);
        errors++;
        break;
      end
      check_frame(index, number, 4'(index));
      // strobes faster than allowed queue their frames, so latency is not checked there
      if (expect_all) begin
        check_latency(index, number);
      end
      if (index > 0 && frames[index].header_edge - frames[index - 1].header_edge == 2 * WORDS) begin
        back_to_back++;
      end
      number++;
      matched++;
    end
    if (expect_all && (matched != count || overruns != 0)) begin
      $display("ERROR %0d frames, %0d overruns for %0d strobes", matched, overruns, count);
      errors++;
    end
    if (!expect_all && (matched + overruns != count || overruns == 0 || (expect_both_busy && both_busy_overruns != overruns))) begin
      $display("ERROR %0d frames, %0d overruns (%0d with both sets busy) for %0d strobes",
               matched, overruns, both_busy_overruns, count);
      errors++;
    end
    $display("interval %0d ps: %0d strobes, %0d frames, %0d overruns (%0d with both sets busy), %0d back to back",
             interval_ps, count, matched, overruns, both_busy_overruns, back_to_back);
  endtask

  // strobe pairs 11 to 14 cycles apart from an idle start
  // The second of a pair is taken only from 13 cycles after the first, once the strobe time
  // register follows sample_time again. Either way its frame must be its own case.
  task automatic run_pairs();
    int number = 0;
    int matched = 0;
    reset_all();
    for (int k = 0; k < 24; k++) begin
      apply_case(2 * k);
      wait_cycles(4);
      pulse_strobe(3 * CLOCK_PS);
      #(6 * CLOCK_PS);
      apply_case(2 * k + 1);
      #((5 + k / 6) * CLOCK_PS + (k % 6) * 1190 - 3 * CLOCK_PS);
      pulse_strobe(3 * CLOCK_PS);
      wait_cycles(80);
    end
    for (int index = 0; index < frames.size(); index++) begin
      while (number < 48 && !frame_matches(index, number, 4'(index))) begin
        number++;
      end
      if (number >= 48) begin
        $display("ERROR frame %0d matches no later strobe", index);
        errors++;
        break;
      end
      number++;
      matched++;
    end
    if (matched + overruns != 48 || overruns == 0 || overruns == 24) begin
      $display("ERROR pairs: %0d frames, %0d overruns for 48 strobes", matched, overruns);
      errors++;
    end
    $display("pairs: 48 strobes, %0d frames, %0d overruns", matched, overruns);
  endtask

  // pin edges stepped across the core and out_clk phases
  task automatic run_latency();
    reset_all();
    for (int k = 0; k < 40; k++) begin
      apply_case(k);
      #(20 * CLOCK_PS + k * 733);
      pulse_strobe(3 * CLOCK_PS);
      wait_cycles(40);
    end
    if (frames.size() != 40) begin
      $display("ERROR %0d frames for 40 strobes", frames.size());
      errors++;
    end
    for (int index = 0; index < frames.size() && index < 40; index++) begin
      check_frame(index, index, 4'(index));
      check_latency(index, index);
    end
    if (sync_to_header.size() != 2) begin
      $display("ERROR synchronized edge to header took %p cycles, expected two values", sync_to_header);
      errors++;
    end
  endtask

  // offsets written at the edge that ends the pulse cycle must not reach this strobe
  task automatic run_offset_write();
    int first_frame;
    first_frame = frames.size();
    for (int k = 0; k < 8; k++) begin
      apply_case(100 + k);
      wait_cycles(4);
      fork
        pulse_strobe(3 * CLOCK_PS);
      join_none
      @(posedge clk iff strobe_pulse);
      #1;
      offset = cases[120 + k][379:316];
      wait_cycles(45);
    end
    for (int k = 0; k < 8; k++) begin
      if (first_frame + k >= frames.size()) begin
        $display("ERROR offset write: frame %0d missing", k);
        errors++;
      end else begin
        check_frame(first_frame + k, 100 + k, 4'(first_frame + k));
      end
    end
    $display("offset write in the pulse cycle: old offsets used");
  endtask

  // datapath clear in the middle of a frame, and a strobe during the clear
  task automatic run_clear();
    int frames_before;
    reset_all();
    apply_case(1);
    wait_cycles(4);
    pulse_strobe(3 * CLOCK_PS);
    wait_cycles(18);
    dp_clear = 1'b1;
    wait_cycles(2);
    if (out_d != 16'd0 || out_frame) begin
      $display("ERROR bus not idle two cycles into dp_clear");
      errors++;
    end
    wait_cycles(30);
    if (frames.size() != 1 || frames[0].words[12] != 16'd0) begin
      $display("ERROR frame not cut by dp_clear");
      errors++;
    end
    frames_before = frames.size();
    pulse_strobe(3 * CLOCK_PS);
    wait_cycles(40);
    if (frames.size() != frames_before || overruns != 0 || out_d != 16'd0) begin
      $display("ERROR strobe during dp_clear was answered");
      errors++;
    end
    dp_clear = 1'b0;
    wait_cycles(4);
    apply_case(2);
    wait_cycles(4);
    pulse_strobe(3 * CLOCK_PS);
    wait_cycles(45);
    if (frames.size() != frames_before + 1) begin
      $display("ERROR no frame after dp_clear");
      errors++;
    end else begin
      check_frame(frames.size() - 1, 2, 4'd0);
    end
    $display("clear: frame cut, strobe during clear ignored, frame count restarted");
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/report";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "vectors";
    end
    divider_start = $test$plusargs("divider_high") ? 1'b1 : 1'b0;
    $readmemh({case_dir, "/history.hex"}, history);
    $readmemh({case_dir, "/cases.hex"}, cases);

    case (test)
      "vectors": begin
        run_vectors();
      end
      "interval": begin
        run_interval(200000, 120, 1'b1);
        // A first stage that resolves late turns 200 ns into 27 cycles. The pin interval is
        // shortened to 27.5 cycles to reach that interval without metastability.
        run_interval(196400, 120, 1'b1);
      end
      "overrun": begin
        run_interval(100000, 60, 1'b0, 1'b1);
        // Strobes 12 and 13 cycles apart come while the previous one is still computed.
        run_interval(85700, 60, 1'b0);
        run_interval(92900, 60, 1'b0);
        run_pairs();
      end
      "latency": begin
        run_latency();
        run_offset_write();
      end
      "clear": begin
        run_clear();
      end
      default: begin
        $display("ERROR unknown test %s", test);
        errors++;
      end
    endcase

    $display("FIGURE strobe_latency_cycles %0d", worst_latency);
    sync_to_header.sort();
    foreach (sync_to_header[i]) begin
      $display("synchronized edge to header: %0d cycles", sync_to_header[i]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
