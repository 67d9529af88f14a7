--- a/tb/ifr_tb.sv
+++ b/tb/ifr_tb.sv
@@ -114,6 +114,11 @@
     end
   end
 
+  real clk_rise_ns = 0.0;
+
+  always @(posedge clk)
+    clk_rise_ns = $realtime;
+
   always @(negedge clk)
     if (rst_n === 1'b0 && $realtime > rst_fall_ns + 1.0 && irq !== 1'b0)
       fail("irq not 0 during rst_n");
@@ -570,6 +575,10 @@
     wait_settled();
     #(2000.0);
     expect_status(16'h0000, 16'h00FF, "position_lost and doppler_over after the last rst_n");
+
+    // position history across rst_n and dropped words
+    stop_strobes();
+    run_history(1);
   endtask
 
   // soft resets alone, together, and released at several adc_clk phases
@@ -581,10 +590,25 @@
   endtask
 
   task automatic test_reset_soft();
-    logic [15:0] value;
-    watchdog_ns = 400000.0;
+    watchdog_ns = 800000.0;
     circles(0.3, -0.25, 0.2, -0.35);
     start_run(150.0);
+    soft_reset_cases();
+
+    // again at the long end of the adc_clk range, switched under rx_reset
+    stop_strobes();
+    set_control(RUN | FIXED_PARAMS | RX_RESET);
+    adc.restart(12.6, $realtime + 200.0);
+    #(1000.0);
+    soft_reset_cases();
+
+    // position history across receive resets and dropped words
+    stop_strobes();
+    run_history(0);
+  endtask
+
+  task automatic soft_reset_cases();
+    logic [15:0] value;
     restart_traffic();
     set_offsets(16'h0000, 16'h1480, 16'h0340, 16'h7800);
     #(3000.0);
@@ -643,6 +667,168 @@
     expect_status(16'h000F, 16'h00FF, "after the phase sweep");
   endtask
 
+  // sample time at the ratios R = 4 T_adc / T_clk around 7, one rx_reset release each. An adc_clk
+  // edge lies 1 ps from a rising edge of clk at a set time after the release, the time of each ratio
+  // at which the tracker model's error from 40 us to 50 us peaks. Strobes rise midway between rising
+  // edges of clk, where their own synchronization adds no error, so the frames show the sample time's.
+  localparam real SAMPLE_RELEASE_NS = 2000.0;
+  localparam real SAMPLE_MEASURED_NS = 50000.0;
+  localparam real SAMPLE_LOCK_SPAN_NS = 12000.0;
+  localparam int DENSE_STROBE_CYCLES = 29;
+  localparam int SPARSE_STROBE_CYCLES = 140;
+  // A stop of 8 cycles (57 ns) leaves the loop about a quarter sample off at this step's phases, and
+  // gear 0 lasts 32 corrections of a sample each (1.6 us), so the error stays above the lock limit
+  // for at least 1 us after the restart (specification, Sample time base).
+  localparam int STOP_CYCLES = 8;
+  localparam real STOP_HELD_NS = 1000.0;
+
+  task automatic strobe_midway(input real until_ns, input int cycles);
+    real spacing_ns = cycles * clk_period_ns;
+    real at_ns = strobes.last_rise_ns + spacing_ns;
+    if (at_ns < $realtime) begin
+      @(negedge clk);
+      at_ns = $realtime;
+    end
+    for (; at_ns < until_ns; at_ns += spacing_ns) begin
+      #(at_ns - $realtime);
+      strobes.pulse(30.0);
+    end
+  endtask
+
+  // A step with stop_cycles above 0 stops clk for that many cycles stop_after_ns after the release,
+  // and judges the error and the lock from the restart instead. held_ns above 0 is the specification's
+  // course after such a stop: the jump lands in gear 0, which is left out of the edge check, so the
+  // loop stays about a quarter sample off until gear 1 checks its edges; the error must then still
+  // be above the lock limit held_ns after the restart.
+  task automatic sample_time_step(input string label, input real period, input real side_ns,
+                                  input real after_release_ns, output real worst, output real lock_ns,
+                                  input int stop_cycles = 0, input real stop_after_ns = 0.0,
+                                  input real held_ns = 0.0);
+    real crossing_ns;
+    real start_ns;
+    real release_ns;
+    real from_ns;
+    real held_until_ns = 0.0;
+    int first;
+    int judged = 0;
+    #(500.0);
+    set_control(RUN | FIXED_PARAMS | RX_RESET);
+
+    // new schedule, its edge nearest the crossing time side_ns from a clk edge
+    begin
+      real edges = nearest_integer((SAMPLE_RELEASE_NS + after_release_ns) / period);
+      real earliest = $realtime + 200.0 + edges * period - side_ns;
+      crossing_ns = clk_rise_ns + $ceil((earliest - clk_rise_ns) / clk_period_ns) * clk_period_ns + side_ns;
+      start_ns = crossing_ns - edges * period;
+    end
+    adc.restart(period, start_ns);
+    align_write_edge(word_start_after(start_ns + SAMPLE_RELEASE_NS) + period / 2.0);
+    set_control(RUN | FIXED_PARAMS);
+    release_ns = spi.last_edge24_ns;
+
+    from_ns = release_ns;
+    if (stop_cycles > 0) begin
+      // no strobe or frame in flight when the clock stops, as in the stall test
+      strobe_midway(release_ns + stop_after_ns - 600.0, DENSE_STROBE_CYCLES);
+      if (strobes.last_rise_ns + 600.0 > $realtime)
+        #(strobes.last_rise_ns + 600.0 - $realtime);
+      @(negedge clk);
+      clock_running = 0;
+      #(clk_period_ns / 2.0 + stop_cycles * clk_period_ns - clk_period_ns / 4.0);
+      clock_running = 1;
+      #(clk_period_ns / 4.0);
+      from_ns = $realtime;
+      note_clock_restart();
+    end
+
+    first = strobe_total;
+    strobe_midway(from_ns + SAMPLE_LOCK_SPAN_NS, DENSE_STROBE_CYCLES);
+    strobe_midway(from_ns + SAMPLE_TIME_SETTLE_NS - 1000.0, SPARSE_STROBE_CYCLES);
+    strobe_midway(from_ns + SAMPLE_MEASURED_NS, DENSE_STROBE_CYCLES);
+    #(600.0);
+
+    // lock at the first frame of the last stretch within the limit
+    worst = 0.0;
+    lock_ns = NEVER;
+    for (int index = first; index < strobe_total; index++) begin
+      real error = abs_real(sample_time_error[index]);
+      if (!sample_time_seen[index])
+        continue;
+      if (error > SAMPLE_TIME_LOCK_LIMIT) begin
+        lock_ns = NEVER;
+        held_until_ns = strobe_time[index] - from_ns;
+      end else if (lock_ns == NEVER)
+        lock_ns = strobe_time[index] - from_ns;
+      if (strobe_time[index] >= from_ns + SAMPLE_TIME_SETTLE_NS) begin
+        judged++;
+        if (error > worst)
+          worst = error;
+      end
+    end
+    $display("%s: adc_clk %0.6f ns, R %0.7f, edge %0.3f ns from clk %0.1f us after the release: error %0.4f sample from 40 us (%0d frames), lock %0.2f us%s",
+             label, period, 4.0 * period / clk_period_ns, side_ns, (crossing_ns - release_ns) / 1000.0, worst,
+             judged, lock_ns == NEVER ? -1.0 : lock_ns / 1000.0,
+             stop_cycles > 0 ? $sformatf(" after the restart, above the lock limit until %0.2f us", held_until_ns / 1000.0) : "");
+    if (judged == 0)
+      fail($sformatf("%s: no frame showed the sample time from 40 us after the %s", label,
+                     stop_cycles > 0 ? "restart" : "release"));
+    if (worst > SAMPLE_TIME_LIMIT)
+      fail($sformatf("%s: sample time error %0.4f sample from 40 us after the %s, limit %0.3f", label, worst,
+                     stop_cycles > 0 ? "restart" : "rx_reset", SAMPLE_TIME_LIMIT));
+    if (lock_ns > SAMPLE_TIME_LOCK_NS)
+      fail($sformatf("%s: sample time not within %0.1f sample from %0.0f us after the %s (%s)", label,
+                     SAMPLE_TIME_LOCK_LIMIT, SAMPLE_TIME_LOCK_NS / 1000.0, stop_cycles > 0 ? "restart" : "rx_reset",
+                     lock_ns == NEVER ? "never" : $sformatf("from %0.2f us", lock_ns / 1000.0)));
+    if (held_ns > 0.0 && held_until_ns < held_ns)
+      fail($sformatf("%s: the sample time came within %0.1f sample %0.2f us after the restart, before gear 1's edge check (%0.2f us)",
+                     label, SAMPLE_TIME_LOCK_LIMIT, held_until_ns / 1000.0, held_ns / 1000.0));
+  endtask
+
+  task automatic test_sample_time();
+    real ratio[10] = '{4.0 * 12.40 / clk_period_ns, 7.0 * (1.0 - 300.0e-6), 7.0 * (1.0 - 100.0e-6),
+                       7.0 * (1.0 - 30.0e-6), 7.0, 7.0, 7.0 * (1.0 + 30.0e-6), 7.0 * (1.0 + 100.0e-6),
+                       7.0 * (1.0 + 300.0e-6), 4.0 * 12.60 / clk_period_ns};
+    real side[10] = '{0.001, 0.001, 0.001, 0.001, -0.001, 0.001, 0.001, 0.001, 0.001, -0.001};
+    real crossing[10] = '{43000.0, 46500.0, 45500.0, 43500.0, 43000.0, 43000.0, 43000.0, 47500.0, 47500.0, 43000.0};
+    string label[10] = '{"12.40 ns", "7 -300 ppm", "7 -100 ppm", "7 -30 ppm", "7", "7", "7 +30 ppm",
+                         "7 +100 ppm", "7 +300 ppm", "12.60 ns"};
+    real worst = 0.0;
+    real slowest = 0.0;
+    watchdog_ns = 700000.0;
+    start_motion(0, random_real(0.0, 1.0), 0.45);
+    start_motion(1, random_real(0.0, 1.0), -0.45);
+    start_motion(2, random_real(0.0, 1.0), 0.3);
+    start_motion(3, random_real(0.0, 1.0), -0.1);
+    for (int axis = 0; axis < AXES; axis++)
+      set_ellipse(axis, 0.6, 0, 0, 16384, 0);
+    start_run(150.0);
+    program_true_parameters();
+    set_offsets(16'h0800, 16'h0800, 16'h0800, 16'h0000);
+    sample_time_probe = 1;
+
+    for (int step = 0; step < 10; step++) begin
+      real error;
+      real lock_ns;
+      sample_time_step(label[step], ratio[step] * clk_period_ns / 4.0, side[step], crossing[step], error, lock_ns);
+      if (error > worst)
+        worst = error;
+      if (lock_ns > slowest)
+        slowest = lock_ns;
+    end
+
+    // clk stopped for STOP_CYCLES 2 us after a release at R = 7, in gear 1. The step is judged by
+    // the same bounds from the restart and by the course after the stop; the figures stay those of
+    // the releases.
+    begin
+      real error;
+      real lock_ns;
+      sample_time_step($sformatf("7, clk stopped %0d cycles", STOP_CYCLES), 7.0 * clk_period_ns / 4.0, 0.001, 43000.0,
+                       error, lock_ns, STOP_CYCLES, 2000.0, STOP_HELD_NS);
+    end
+    $display("FIGURE sample_time_error %0.4f", worst);
+    $display("FIGURE sample_time_lock_us %0.2f", slowest == NEVER ? SAMPLE_MEASURED_NS / 1000.0 : slowest / 1000.0);
+  endtask
+
   // register access, SPI edge cases and irq
   task automatic test_spi();
     logic [15:0] value;
@@ -1024,6 +1210,309 @@
     expect_status(16'h0000, 16'h00F0, "doppler_over with the stage at rest");
   endtask
 
+  // position history across dropped words
+  // The history holds an entry for each sample kept since the last reset, among the 254 up to
+  // its newest entry. A target whose entry or next entry lies in a gap of dropped words reports
+  // valid 0, also where its address still holds an entry of an earlier epoch, or one 65,536
+  // samples older, with the same 16-bit index; a target whose two entries were kept before the
+  // gap reports valid 1 and the interpolated position.
+  localparam real ENABLE_EARLY_NS = 25.0;
+  localparam real ENABLE_LATE_NS = 150.0;
+  localparam real INDEX_WRAP_SAMPLES = 65536.0;
+  localparam int SPAN_SAMPLES = 254;
+
+  string history_case;
+  real history_release_ns;
+  real history_kept_ns;
+  int history_first_strobe;
+  real gap_from_ns[AXES];
+  real gap_to_ns[AXES];
+  int history_expected[MAX_STROBES][AXES];
+  bit history_before_gap[MAX_STROBES][AXES];
+
+  function automatic real mid_sample(real at_ns);
+    return word_start_after(at_ns) + sample_period_ns / 2.0;
+  endfunction
+
+  // kept_ns: the start of the first sample that every axis surely kept since the last reset
+  task automatic history_begin(input string label, input real release_ns, input real kept_ns);
+    history_case = label;
+    history_release_ns = release_ns;
+    history_kept_ns = kept_ns;
+    history_first_strobe = strobe_total;
+    for (int axis = 0; axis < AXES; axis++) begin
+      gap_from_ns[axis] = NEVER;
+      gap_to_ns[axis] = NEVER;
+    end
+  endtask
+
+  // a write that clears or sets axis_enable bits, noted at its edge 24. An axis enabled again
+  // has its phase moved on unseen, so its whole-turn offset is learned again.
+  task automatic write_enables(input logic [15:0] value, input real edge_ns);
+    logic [15:0] previous = control_word;
+    real edge_before = spi.last_edge24_ns;
+    align_write_edge(edge_ns);
+    fork
+      set_control(value);
+      begin
+        wait (spi.last_edge24_ns != edge_before);
+        for (int axis = 0; axis < AXES; axis++) begin
+          if (previous[4 + axis] && !value[4 + axis])
+            gap_from_ns[axis] = spi.last_edge24_ns;
+          if (!previous[4 + axis] && value[4 + axis]) begin
+            gap_to_ns[axis] = spi.last_edge24_ns;
+            kept_from_ns[axis] = spi.last_edge24_ns + ENABLE_LATE_NS;
+            epoch[axis]++;
+          end
+        end
+      end
+    join
+  endtask
+
+  // 1 valid, 0 invalid, -1 either, for an axis whose gap has ended. Words from 25 ns before
+  // to 150 ns after edge 24 may be kept or dropped, the newest entry is 0 to
+  // HISTORY_LATENCY_SAMPLES samples old, and the target may be off by a core cycle and the
+  // sample time's error from 10 us after a release. Sample n starts at or before the target,
+  // less than a sample before it.
+  function automatic int history_expectation(int axis, int index, output bit before_gap);
+    real target = strobe_target[index][axis];
+    real margin = clk_period_ns + SAMPLE_TIME_LOCK_LIMIT * sample_period_ns;
+    real period = sample_period_ns;
+    real kept_to = word_start_after(gap_from_ns[axis] - ENABLE_EARLY_NS) - period;
+    real last_before = word_start_after(gap_from_ns[axis] + ENABLE_LATE_NS) - period;
+    real first_after = word_start_after(gap_to_ns[axis] - ENABLE_EARLY_NS);
+    real first_sure = word_start_after(gap_to_ns[axis] + ENABLE_LATE_NS);
+    real newest_earliest = strobe_time[index] - (HISTORY_LATENCY_SAMPLES + 1.0) * period;
+    bit landed = strobe_time[index] > first_sure + (2.0 + HISTORY_LATENCY_SAMPLES) * period;
+    before_gap = 0;
+    if (target != strobe_target_other[index][axis])
+      return -1;
+
+    // older than the reset or than the span up to the newest entry
+    if (target + margin < history_kept_ns - period
+        || (landed && target + margin + period < newest_earliest - $itor(SPAN_SAMPLES) * period))
+      return 0;
+    // both entries kept before the gap, since the reset, and inside the span of any newest
+    // entry up to the strobe
+    if (target - margin > history_kept_ns && target + margin + period <= kept_to
+        && target - margin > strobe_time[index] - $itor(SPAN_SAMPLES - 2) * period) begin
+      before_gap = 1;
+      return 1;
+    end
+    // an entry needed in the gap, once a word after it is kept or past the extrapolation
+    // range of the last entry before it
+    if (target - margin >= last_before + period && target + margin <= first_after - period
+        && (landed || target - margin > last_before + EXTRAPOLATION_SAMPLES * period))
+      return 0;
+    if (landed && target - margin > first_sure + 2.0 * period)
+      return 1;
+    return -1;
+  endfunction
+
+  // one strobe, whose targets on an axis with a gap behind it are judged after the frame; only
+  // those surely after the gap keep the frame checks of accuracy and whole-turn offset, and
+  // valid targets before the gap are judged against the true phase within a whole turn
+  task automatic history_strobe(input real at_ns);
+    int index;
+    strobes.pulse_at(at_ns);
+    index = strobe_total - 1;
+    for (int axis = 0; axis < AXES; axis++) begin
+      history_expected[index][axis] = -1;
+      history_before_gap[index][axis] = 0;
+      if (gap_to_ns[axis] > strobe_time[index])
+        continue;
+      history_expected[index][axis] = history_expectation(axis, index, history_before_gap[index][axis]);
+      strobe_valid[index][axis] = -1;
+      if (history_expected[index][axis] != 1 || history_before_gap[index][axis]) begin
+        strobe_accurate[index][axis] = 0;
+        strobe_other_set[index][axis] = 0;
+        strobe_steady[index][axis] = 0;
+        strobe_rest[index][axis] = 0;
+        strobe_oldest[index][axis] = 0;
+        strobe_newest[index][axis] = 0;
+      end
+    end
+  endtask
+
+  task automatic history_strobes(input real from_ns, input real to_ns);
+    for (real at_ns = from_ns; at_ns < to_ns; at_ns += STROBE_INTERVAL_NS + random_real(0.0, clk_period_ns))
+      history_strobe(at_ns);
+  endtask
+
+  // positions reported for valid targets before the gap, and for targets after it before the
+  // sample time settles, are held to the accuracy bound widened by the sample time's error from
+  // 10 us after a release. before_needed: the case must judge valid targets before the gap.
+  task automatic judge_history(input bit before_needed);
+    int judged[2] = '{0, 0};
+    int judged_before = 0;
+    int wrong[AXES] = '{0, 0, 0, 0};
+    string first_wrong[AXES];
+    #(1000.0);
+    for (int index = history_first_strobe; index < strobe_total; index++) begin
+      if (!strobe_reported[index]) begin
+        fail($sformatf("%s: no frame for the strobe at %0.3f ns", history_case, strobe_time[index]));
+        continue;
+      end
+      for (int axis = 0; axis < AXES; axis++) begin
+        int expected = history_expected[index][axis];
+        bit valid = strobe_seen_valid[index][axis];
+        logic [47:0] position = strobe_seen_position[index][axis];
+        real target = strobe_target[index][axis];
+        real first_after = word_start_after(gap_to_ns[axis] - ENABLE_EARLY_NS);
+        string where;
+        if (expected < 0)
+          continue;
+        judged[expected]++;
+        if (history_before_gap[index][axis])
+          judged_before++;
+        where = $sformatf("%s: axis %0d, strobe at %0.3f ns, target %0.2f samples from the release, %0.1f samples %s the first word kept after the gap (%0.2f to %0.2f)",
+                          history_case, axis, strobe_time[index], (target - history_release_ns) / sample_period_ns,
+                          abs_real(target - first_after) / sample_period_ns, target < first_after ? "before" : "after",
+                          (gap_from_ns[axis] - history_release_ns) / sample_period_ns,
+                          (gap_to_ns[axis] - history_release_ns) / sample_period_ns);
+        if (valid != 1'(expected)) begin
+          if (wrong[axis] == 0)
+            first_wrong[axis] = $sformatf("%s: valid %0d with position %h (%0.4f turn), expected valid %0d", where,
+                                          valid, position, $itor($signed(position)) / 65536.0, expected);
+          wrong[axis]++;
+          continue;
+        end
+        if (valid && (!strobe_settled[index] || history_before_gap[index][axis])) begin
+          real error = $itor($signed(position)) / 65536.0 - true_phase(axis, target);
+          real bound = accuracy_bound(axis, index) + SAMPLE_TIME_LOCK_LIMIT * abs_real(velocity_at(axis, target));
+          error = error - nearest_integer(error);
+          positions_checked++;
+          if (abs_real(error) > bound)
+            fail($sformatf("%s: position %0.5f turn, error %0.5f turn beyond %0.5f", where,
+                           $itor($signed(position)) / 65536.0, error, bound));
+        end
+      end
+    end
+    for (int axis = 0; axis < AXES; axis++)
+      if (wrong[axis] > 0)
+        fail($sformatf("%s (the first of %0d wrong valid bits on this axis)", first_wrong[axis], wrong[axis]));
+    $display("%s: %0d targets judged valid 0, %0d valid 1, %0d of them before the gap", history_case, judged[0],
+             judged[1], judged_before);
+    if (judged[0] == 0 || judged[1] == 0 || (before_needed && judged_before == 0))
+      fail($sformatf("%s: targets judged %0d valid 0, %0d valid 1 and %0d valid 1 before the gap, too few",
+                     history_case, judged[0], judged[1], judged_before));
+  endtask
+
+  // two receive resets, the first epoch long enough to write every address of the later gap
+  task automatic history_receive_reset();
+    real enable_ns;
+    set_offsets(16'h41B0, 16'h0300, 16'h1400, 16'hC800);
+    set_control(RUN | FIXED_PARAMS | RX_RESET);
+    set_control(RUN | FIXED_PARAMS);
+    align_write_edge(spi.last_edge24_ns + 572.0 * sample_period_ns);
+    set_control(RUN | FIXED_PARAMS | RX_RESET);
+    set_control(RUN | FIXED_PARAMS);
+    history_begin("receive reset", spi.last_edge24_ns, spi.last_edge24_ns + 100.0 + 2.0 * sample_period_ns);
+    write_enables(FIXED_PARAMS, mid_sample(history_release_ns + 147.0 * sample_period_ns));
+    enable_ns = mid_sample(history_release_ns + 505.0 * sample_period_ns);
+    write_enables(RUN | FIXED_PARAMS, enable_ns);
+    history_strobes(enable_ns + 260.0, enable_ns + 3000.0);
+    judge_history(0);
+
+    // a short gap in the same epoch, 48 samples: targets before it whose two entries were
+    // kept are still in the history
+    set_offsets(16'h6467, 16'h0300, 16'h1400, 16'hC800);
+    history_begin("short gap", history_release_ns, word_start_after(enable_ns + ENABLE_LATE_NS));
+    write_enables(FIXED_PARAMS, mid_sample(history_release_ns + 1087.0 * sample_period_ns));
+    enable_ns = mid_sample(history_release_ns + 1135.0 * sample_period_ns);
+    write_enables(RUN | FIXED_PARAMS, enable_ns);
+    history_strobes(enable_ns + 260.0, enable_ns + 3000.0);
+    judge_history(1);
+  endtask
+
+  // the same across rst_n, with the configuration written again after each release. Axes 0
+  // and 1 come back after 50 samples, axes 2 and 3 after 80.
+  task automatic history_hard_reset();
+    real first_ns;
+    real second_ns;
+    pulse_reset_at_phase(100.0, random_real(RELEASE_PHASE_FROM_NS, RELEASE_PHASE_TO_NS));
+    program_true_parameters();
+    #(rst_rise_ns + 330.0 * sample_period_ns - $realtime);
+    pulse_reset_at_phase(100.0, random_real(RELEASE_PHASE_FROM_NS, RELEASE_PHASE_TO_NS));
+    history_begin("rst_n", rst_rise_ns, rst_rise_ns + 100.0 + 2.0 * sample_period_ns);
+    program_true_parameters();
+    set_offsets(16'h2D00, 16'h6400, 16'h3C00, 16'h0200);
+    write_enables(FIXED_PARAMS, mid_sample(history_release_ns + 200.0 * sample_period_ns));
+    first_ns = mid_sample(history_release_ns + 250.0 * sample_period_ns);
+    second_ns = mid_sample(history_release_ns + 280.0 * sample_period_ns);
+    fork
+      begin
+        write_enables(16'h0030 | FIXED_PARAMS, first_ns);
+        write_enables(RUN | FIXED_PARAMS, second_ns);
+      end
+      history_strobes(first_ns + 260.0, second_ns + 3000.0);
+    join
+    judge_history(0);
+  endtask
+
+  // index wrap at adc_clk 12.6 ns
+  // Every axis is disabled after 400 samples and enabled again in the middle of a sample, axis
+  // 1 after 65,376 samples, axis 0 after 65,436, axis 2 after 65,476 and axis 3 after exactly
+  // 65,536, whose first word then carries the index that follows its newest entry. The strobes
+  // start 40 samples before axis 3 comes back, while its newest entry is about 65,536 samples
+  // old and the 16-bit index alone would put its target inside the history.
+  task automatic history_wrap();
+    real disable_ns;
+    real enable_ns;
+    set_control(RUN | FIXED_PARAMS | RX_RESET);
+    adc.restart(12.6, $realtime + 200.0);
+    #(1000.0);
+    set_control(RUN | FIXED_PARAMS);
+    history_begin("index wrap", spi.last_edge24_ns, spi.last_edge24_ns + 100.0 + 2.0 * sample_period_ns);
+    set_offsets(16'h9600, 16'hC800, 16'h6400, 16'h3C00);
+    disable_ns = mid_sample(history_release_ns + 400.0 * sample_period_ns);
+    enable_ns = disable_ns + INDEX_WRAP_SAMPLES * sample_period_ns;
+    write_enables(FIXED_PARAMS, disable_ns);
+    write_enables(16'h0020 | FIXED_PARAMS, enable_ns - 160.0 * sample_period_ns);
+    write_enables(16'h0030 | FIXED_PARAMS, enable_ns - 100.0 * sample_period_ns);
+    write_enables(16'h0070 | FIXED_PARAMS, enable_ns - 60.0 * sample_period_ns);
+    fork
+      write_enables(RUN | FIXED_PARAMS, enable_ns);
+      history_strobes(enable_ns - 40.0 * sample_period_ns, enable_ns + 5000.0);
+    join
+    judge_history(0);
+  endtask
+
+  // The cases run in a process of their own, so that Verilator does not build their code into
+  // the function of the test process, whose compile time grows faster than its size.
+  int history_request = -1;
+
+  initial forever begin
+    wait (history_request >= 0);
+    case (history_request)
+      0: history_receive_reset();
+      1: history_hard_reset();
+      default: history_wrap();
+    endcase
+    history_request = -1;
+  end
+
+  task automatic run_history(input int which);
+    history_request = which;
+    wait (history_request < 0);
+  endtask
+
+  task automatic test_history();
+    circles(0.09, -0.21, 0.3, -0.02);
+    start_run(150.0);
+    program_true_parameters();
+    run_history(0);
+    run_history(1);
+  endtask
+
+  task automatic test_history_wrap();
+    watchdog_ns = 4000000.0;
+    circles(0.09, -0.21, 0.3, -0.02);
+    start_run(150.0);
+    program_true_parameters();
+    run_history(2);
+  endtask
+
   // phase steps just inside and just past DOPPLER_LIMIT, at the reset limit and at another
   task automatic test_doppler();
     logic [15:0] value;
@@ -1573,6 +2062,10 @@
     void'($urandom(seed));
     if ($value$plusargs("period_ns=%f", period))
       clk_period_ns = period;
+    if ($value$plusargs("adc_period_ns=%f", period)) begin
+      adc_period_ns = period;
+      sample_period_ns = 4.0 * period;
+    end
     for (int axis = 0; axis < AXES; axis++) begin
       axis_enabled[axis] = 1;
       accurate_from_ns[axis] = NEVER;
@@ -1595,8 +2088,11 @@
       "reset_hard": test_reset_hard();
       "reset_soft": test_reset_soft();
       "spi": test_spi();
+      "sample_time": test_sample_time();
       "strobe": test_strobe();
       "offsets": test_offsets();
+      "history": test_history();
+      "history_wrap": test_history_wrap();
       "doppler": test_doppler();
       "bist": test_bist();
       "fit_rate": test_fit_rate();
--- a/tb/ifr_tb_adc.sv
+++ b/tb/ifr_tb_adc.sv
@@ -12,6 +12,11 @@
 
   logic [15:0] channel_word[8];
 
+  // a new schedule, taken at the end of a word
+  bit restart_pending = 0;
+  real restart_period_ns;
+  real restart_at_ns;
+
   // words whose cycle 0 starts in a window
   function automatic int words_between(real from_ns, real to_ns);
     int from_index = $rtoi($ceil((from_ns - first_word_ns) / sample_period_ns));
@@ -19,12 +24,27 @@
     return to_index - from_index;
   endfunction
 
+  // A wait under half a picosecond rounds to #0, which leaves the edge after the design's
+  // evaluation of its time step in Verilator, so the core's adc_clk mux output rises only at the
+  // next clk edge. Such waits are skipped.
+  task automatic wait_until(input real at_ns);
+    if (at_ns > $realtime + 0.0005)
+      #(at_ns - $realtime);
+  endtask
+
+  // the next word starts at a given time with a new period; returns once the old word has ended
+  task automatic restart(input real period, input real at_ns);
+    restart_period_ns = period;
+    restart_at_ns = at_ns;
+    restart_pending = 1;
+    wait (!restart_pending);
+  endtask
+
+  // rising edge k of a schedule comes at first_word_ns + k adc_period_ns, so that each edge is
+  // rounded to the picosecond on its own and the mean period stays exact
   initial begin
-    real period;
-    if ($value$plusargs("adc_period_ns=%f", period)) begin
-      adc_period_ns = period;
-      sample_period_ns = 4.0 * period;
-    end
+    real rising = 0.0;
+    real rise_ns;
     adc_clk = 0;
     adc_frame = 0;
     adc_d = '0;
@@ -34,20 +54,34 @@
     first_word_ns = $realtime;
 
     forever begin
+      if (restart_pending) begin
+        if (restart_at_ns < $realtime)
+          fail("adc_clk restart placed in the past");
+        $display("%0.3f ns: adc_clk period %0.6f ns from %0.3f ns", $realtime, restart_period_ns, restart_at_ns);
+        change_adc_period(restart_period_ns);
+        first_word_ns = restart_at_ns;
+        rising = 0.0;
+        restart_pending = 0;
+        wait_until(first_word_ns);
+      end
+
       for (int axis = 0; axis < AXES; axis++)
         adc_sample(axis, $realtime, channel_word[2 * axis], channel_word[2 * axis + 1]);
 
       for (int cycle = 0; cycle < 4; cycle++) begin
+        rise_ns = first_word_ns + rising * adc_period_ns;
+        wait_until(rise_ns);
         adc_clk = 1;
-        #(launch_ns);
+        wait_until(rise_ns + launch_ns);
         adc_frame = cycle == 0;
         for (int channel = 0; channel < 8; channel++)
           for (int lane = 0; lane < 4; lane++)
             adc_d[4 * channel + lane] = channel_word[channel][15 - 4 * cycle - lane];
-        #(adc_period_ns / 2.0 - launch_ns);
+        wait_until(rise_ns + adc_period_ns / 2.0);
         adc_clk = 0;
-        #(adc_period_ns / 2.0);
+        rising += 1.0;
       end
+      wait_until(first_word_ns + rising * adc_period_ns);
     end
   end
 
--- a/tb/ifr_tb_frames.sv
+++ b/tb/ifr_tb_frames.sv
@@ -213,11 +213,46 @@
       if (latency > worst_latency_cycles)
         worst_latency_cycles = latency;
     end
-    for (int axis = 0; axis < AXES; axis++)
+    strobe_reported[index] = 1;
+    for (int axis = 0; axis < AXES; axis++) begin
+      strobe_seen_valid[index][axis] = words[0][axis];
+      strobe_seen_position[index][axis] = {words[1 + 3 * axis], words[2 + 3 * axis], words[3 + 3 * axis]};
       check_axis(axis, index);
+    end
     frames_checked++;
   endfunction
 
+  // the sample time error at the strobe's pin edge, from how far the reported position has moved
+  // from the true phase at the target. Axis 3 moves slowly enough to resolve the whole turns of
+  // the fast axes, which give the figure.
+  localparam int COARSE_AXIS = 3;
+
+  function automatic void measure_sample_time(int index);
+    real difference;
+    real velocity;
+    real coarse;
+    real error;
+    bit fine = 0;
+    if (!words[0][COARSE_AXIS])
+      return;
+    difference = reported_turns(COARSE_AXIS) - true_phase(COARSE_AXIS, strobe_target[index][COARSE_AXIS]);
+    coarse = (difference - nearest_integer(difference)) / velocity_at(COARSE_AXIS, strobe_target[index][COARSE_AXIS]);
+    error = coarse;
+    for (int axis = 0; axis < COARSE_AXIS; axis++) begin
+      real seen;
+      if (!words[0][axis])
+        continue;
+      velocity = velocity_at(axis, strobe_target[index][axis]);
+      difference = reported_turns(axis) - true_phase(axis, strobe_target[index][axis]);
+      seen = (difference - nearest_integer(difference - velocity * coarse)) / velocity;
+      if (!fine || abs_real(seen) > abs_real(error))
+        error = seen;
+      fine = 1;
+    end
+    sample_time_seen[index] = 1;
+    sample_time_error[index] = error;
+  endfunction
+
   // frames come in strobe order; a strobe passed over by a later one sent no frame
   function automatic void match_frame();
     int last = next_strobe;
@@ -240,6 +275,8 @@
         fail($sformatf("no frame for the strobe at %0.3f ns", strobe_time[index]));
     end
     check_frame(index);
+    if (sample_time_probe)
+      measure_sample_time(index);
     next_strobe = index + 1;
   endfunction
 
--- a/tb/ifr_tb_pkg.sv
+++ b/tb/ifr_tb_pkg.sv
@@ -16,6 +16,7 @@
   localparam real SOFT_ACT_NS = 50.0;
   localparam real OFFSET_SETTLE_NS = 100.0;
   localparam real SAMPLE_TIME_SETTLE_NS = 40000.0;
+  localparam real SAMPLE_TIME_LOCK_NS = 10000.0;
   localparam real EXTRAPOLATION_SAMPLES = 16.0;
 
   // phase window of a rst_n release after a clk edge, and the clk edge after the release on
@@ -79,16 +80,19 @@
   real rest_phase[AXES];
   real rest_from_ns[AXES];
 
-  // fringe motion: piecewise constant velocity, phase in turns
+  // fringe motion: piecewise constant velocity, phase in turns. Each segment keeps the sample
+  // period of its own time, so that a change of adc_clk leaves earlier phases where they were
   real segment_start_ns[AXES][MAX_SEGMENTS];
   real segment_phase[AXES][MAX_SEGMENTS];
   real segment_velocity[AXES][MAX_SEGMENTS];
+  real segment_sample_ns[AXES][MAX_SEGMENTS];
   int segment_count[AXES];
 
   function automatic void start_motion(int axis, real phase, real velocity);
     segment_start_ns[axis][0] = 0.0;
     segment_phase[axis][0] = phase;
     segment_velocity[axis][0] = velocity;
+    segment_sample_ns[axis][0] = sample_period_ns;
     segment_count[axis] = 1;
     rest_from_ns[axis] = NEVER;
   endfunction
@@ -98,7 +102,7 @@
     while (index > 0 && segment_start_ns[axis][index] > at_ns)
       index--;
     return segment_phase[axis][index]
-      + segment_velocity[axis][index] * (at_ns - segment_start_ns[axis][index]) / sample_period_ns;
+      + segment_velocity[axis][index] * (at_ns - segment_start_ns[axis][index]) / segment_sample_ns[axis][index];
   endfunction
 
   function automatic real velocity_at(int axis, real at_ns);
@@ -117,6 +121,7 @@
     segment_phase[axis][index] = true_phase(axis, $realtime);
     segment_start_ns[axis][index] = $realtime;
     segment_velocity[axis][index] = velocity;
+    segment_sample_ns[axis][index] = sample_period_ns;
     segment_count[axis] = index + 1;
     rest_from_ns[axis] = NEVER;
   endfunction
@@ -131,10 +136,19 @@
     segment_phase[axis][index] = phase;
     segment_start_ns[axis][index] = $realtime;
     segment_velocity[axis][index] = velocity_at(axis, $realtime);
+    segment_sample_ns[axis][index] = sample_period_ns;
     segment_count[axis] = index + 1;
     rest_from_ns[axis] = NEVER;
   endfunction
 
+  // a new adc_clk period: every axis keeps its velocity in turns per sample from now on
+  function automatic void change_adc_period(real period_ns);
+    adc_period_ns = period_ns;
+    sample_period_ns = 4.0 * period_ns;
+    for (int axis = 0; axis < AXES; axis++)
+      set_velocity(axis, velocity_at(axis, $realtime));
+  endfunction
+
   // linear interpolation and extrapolation are exact only away from a velocity step
   function automatic bit velocity_steady(int axis, real at_ns);
     real margin = 10.0 * sample_period_ns;
@@ -501,6 +515,11 @@
   real strobe_rest_phase[MAX_STROBES][AXES];
   int strobe_total = 0;
 
+  // what each strobe's frame reported, for runs that judge it after the frame
+  bit strobe_reported[MAX_STROBES];
+  bit strobe_seen_valid[MAX_STROBES][AXES];
+  logic [47:0] strobe_seen_position[MAX_STROBES][AXES];
+
   // 1 sure, 0 sure not, -1 either
   function automatic int frame_expected(real at_ns);
     if (rst_held || at_ns < rst_rise_ns + RST_RELEASE_NS)
@@ -625,16 +644,20 @@
     return velocity * clk_period_ns / sample_period_ns + 1.0 / 64.0;
   endfunction
 
-  // the sample time settles to 0.015 sample at every ADC clock period but 12.5 ns, where the
-  // crossing's quantization cannot be averaged and 0.11 sample is left
-  function automatic real tracker_error_samples();
-    return abs_real(adc_period_ns - 12.5) < 0.03 ? 0.11 : 0.015;
-  endfunction
+  // sample time error from 40 us after a release, at every adc_clk period from 12.40 to 12.60 ns,
+  // and the error within which it counts as locked from 10 us after it
+  localparam real SAMPLE_TIME_LIMIT = 0.025;
+  localparam real SAMPLE_TIME_LOCK_LIMIT = 0.1;
 
   function automatic real age_limit_samples();
-    return 0.5 * clk_period_ns / sample_period_ns + tracker_error_samples() + TIME_RESOLUTION_SAMPLES;
+    return 0.5 * clk_period_ns / sample_period_ns + SAMPLE_TIME_LIMIT + TIME_RESOLUTION_SAMPLES;
   endfunction
 
+  // sample time error seen in the frame of each strobe, in samples
+  bit sample_time_probe = 0;
+  bit sample_time_seen[MAX_STROBES];
+  real sample_time_error[MAX_STROBES];
+
   // figures
   real worst_latency_cycles = 0.0;
   int rest_checked = 0;
--- /dev/null
+++ b/tb/ifr_tb_scrub_check.sv
@@ -0,0 +1,93 @@
+// Check of the position history's scrub, bound into ifr_core by tb/run.sh. It reaches inside
+// the design, so it is no part of the sign-off bench (design.json lists it not), and tb/run.sh
+// fails a run whose log lacks its pass line.
+// After rst_n or a receive reset, while the sample index runs through its first 256 values,
+// each macro's slot of index j must hold a scrub word (stored index bit 0 unlike the
+// address's) or this epoch's entry by the time the index steps on from j + 8 to j + 9, when a
+// kept sample's entry has surely landed, and no scrub word may land on a slot after this
+// epoch's entry. A slot whose index the sample index passes by a jump, as after a clock stop,
+// is not judged, nor is a first lap that meets test_mode, whose 25 ns core clock leaves
+// two cycles a sample and no function.
+module ifr_tb_scrub_check (
+  input logic             clk,
+  input logic             rst_n,
+  input logic             rx_clear,
+  input logic             test_mode,
+  input logic             lap,
+  input logic [15:0]      sample_index_next,
+  input logic [3:0]       mem_wen,
+  input logic [3:0][7:0]  mem_addr,
+  input logic [3:0][63:0] mem_din
+);
+
+  int judged = 0;
+  int missed = 0;
+  int late = 0;
+  string first = "";
+  bit scrubbed[4][256];
+  bit written[4][256];
+  logic [15:0] index_last = '0;
+  bit first_lap = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n || rx_clear) begin
+      first_lap = 1;
+      for (int macro = 0; macro < 4; macro++)
+        for (int slot = 0; slot < 256; slot++) begin
+          scrubbed[macro][slot] = 0;
+          written[macro][slot] = 0;
+        end
+    end else begin
+      for (int macro = 0; macro < 4; macro++)
+        if (mem_wen[macro]) begin
+          if (mem_din[macro][0] != mem_addr[macro][0]) begin
+            if (lap && written[macro][mem_addr[macro]]) begin
+              if (late == 0 && missed == 0)
+                first = $sformatf("scrub word on the entry of slot %0d, macro %0d, at %0.3f ns", mem_addr[macro], macro,
+                                  $realtime);
+              late++;
+            end
+            scrubbed[macro][mem_addr[macro]] = 1;
+          end else begin
+            written[macro][mem_addr[macro]] = 1;
+          end
+        end
+      if (first_lap && sample_index_next == index_last + 16'd1 && index_last >= 16'd8 && index_last < 16'd264) begin
+        logic [7:0] slot;
+        slot = 8'(index_last - 16'd8);
+        judged++;
+        for (int macro = 0; macro < 4; macro++)
+          if (!scrubbed[macro][slot] && !written[macro][slot]) begin
+            if (missed == 0 && late == 0)
+              first = $sformatf("slot %0d of macro %0d neither scrubbed nor written at %0.3f ns", slot, macro, $realtime);
+            missed++;
+          end
+      end
+      if (sample_index_next >= 16'd264 || test_mode)
+        first_lap = 0;
+    end
+    index_last = sample_index_next;
+  end
+
+  final begin
+    $display("position history scrub: %0d first-lap indices judged, %0d slots missed, %0d scrub words on an entry",
+             judged, missed, late);
+    if (judged == 0 || missed > 0 || late > 0)
+      $display("SCRUB CHECK FAIL: %s", judged == 0 ? "no index judged" : first);
+    else
+      $display("SCRUB CHECK PASS");
+  end
+
+endmodule
+
+bind ifr_core ifr_tb_scrub_check u_tb_scrub_check (
+  .clk               (clk_g1),
+  .rst_n             (rst_core_n),
+  .rx_clear          (u_lane.u_history_writer.rx_clear),
+  .test_mode         (test_mode),
+  .lap               (u_lane.u_history_writer.lap),
+  .sample_index_next (sample_index_next),
+  .mem_wen           (ph_wen),
+  .mem_addr          (ph_addr),
+  .mem_din           (ph_din)
+);
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -9,11 +9,16 @@
 kit=$PDK_ROOT/ihp-sg13g2/libs.ref
 build=${TB_BUILD:-build/tb}
 
-# TB_RTL replaces the RTL, for example with a synthesized netlist
+# TB_RTL replaces the RTL, for example with a synthesized netlist. The position history's scrub
+# check (tb/ifr_tb_scrub_check.sv) is bound into the core and its pass line is required, except
+# with TB_NO_SCRUB_CHECK=1, for RTL or a netlist without the scrub
 rtl=${TB_RTL:-rtl/*.sv}
 
 mkdir -p "$build"
 
+scrub_check=tb/ifr_tb_scrub_check.sv
+[ "${TB_NO_SCRUB_CHECK:-0}" = 1 ] && scrub_check=
+
 # verilator ignores specify blocks, which leaves the timing-check copies of clock, data and
 # reset in the kit's flop models undriven, so the build takes a copy wired to the pins
 sed -e 's/delayed_\([A-Za-z_]*\)/\1/g' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
@@ -30,10 +35,11 @@
   "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
   $rtl \
   tb/ifr_tb_pkg.sv tb/ifr_tb_adc.sv tb/ifr_tb_spi.sv tb/ifr_tb_strobe.sv tb/ifr_tb_frames.sv \
-  tb/ifr_tb_out_check.sv tb/ifr_tb.sv > "$build/build.log" 2>&1 || {
+  tb/ifr_tb_out_check.sv tb/ifr_tb.sv $scrub_check > "$build/build.log" 2>&1 || {
   tail -n 40 "$build/build.log"
   exit 1
 }
 
 "$build/obj/ifr_tb" "$@" +period_ns=7.142 | tee "$build/run.log"
 grep -q '^BENCH PASS$' "$build/run.log"
+[ -z "$scrub_check" ] || grep -q '^SCRUB CHECK PASS$' "$build/run.log"
