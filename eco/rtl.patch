--- a/rtl/ifr_core.sv
+++ b/rtl/ifr_core.sv
@@ -55,6 +55,7 @@
   logic [3:0][15:0] fifo_q_data;
   logic [3:0]       fifo_pop;
   logic [7:0]       sample_gray_adc;
+  logic             sample_toggle_adc;
   logic [3:0]       overflow_toggle_adc;
 
   // sample time
@@ -136,6 +137,7 @@
 
   // position histories
   logic [3:0]       ph_we;
+  logic             ph_scrub;
   logic [7:0]       ph_waddr;
   logic [63:0]      ph_wdata;
   logic [3:0]       ph_re;
@@ -268,6 +270,7 @@
     .fifo_i_data         (fifo_i_data),
     .fifo_q_data         (fifo_q_data),
     .sample_gray_adc     (sample_gray_adc),
+    .sample_toggle_adc   (sample_toggle_adc),
     .overflow_toggle_adc (overflow_toggle_adc)
   );
 
@@ -277,6 +280,7 @@
     .rst_n             (rst_core_n),
     .rx_clear          (rx_clear_sample_time),
     .sample_gray_adc   (sample_gray_adc),
+    .sample_toggle_adc (sample_toggle_adc),
     .sample_time       (sample_time),
     .sample_period_inc (sample_period_inc),
     .sample_index_next (sample_index_next)
@@ -319,6 +323,7 @@
     .sh_addr           (sh_addr),
     .sh_wdata          (sh_wdata),
     .ph_we             (ph_we),
+    .ph_scrub          (ph_scrub),
     .ph_waddr          (ph_waddr),
     .ph_wdata          (ph_wdata),
     .newest_index      (newest_index),
@@ -332,6 +337,7 @@
     .rst_n    (rst_core_n),
     .dp_clear (dp_clear_pos_hist),
     .wr_en    (ph_we),
+    .wr_scrub (ph_scrub),
     .wr_addr  (ph_waddr),
     .wr_data  (ph_wdata),
     .ph_re    (ph_re),
--- a/rtl/ifr_extrapolator.sv
+++ b/rtl/ifr_extrapolator.sv
@@ -290,6 +290,7 @@
     end
   end
 
+  // hist_count[a][8] is the writer's aged flag, which leaves the axis with one usable entry.
   assign oldest_age_next = (count_selected >= SPAN_LIMIT) ? 8'(SPAN_LIMIT - 9'd1) : 8'(count_selected - 9'd1);
 
   // age of the target, newest - floor(T), formed here from the terms of T so that the
@@ -344,7 +345,7 @@
       newest_before <= newest_selected - 16'd1;
       oldest        <= newest_selected - {8'd0, oldest_age_next};
       oldest_age    <= oldest_age_next;
-      few           <= count_selected < 9'd2;
+      few           <= count_selected[7:1] == '0 || count_selected[8];
       empty         <= count_selected == 9'd0;
     end
   end
--- a/rtl/ifr_history_writer.sv
+++ b/rtl/ifr_history_writer.sv
@@ -26,6 +26,7 @@
   output logic [3:0][31:0] sh_wdata,
 
   output logic [3:0]       ph_we,
+  output logic             ph_scrub,
   output logic [7:0]       ph_waddr,
   output logic [63:0]      ph_wdata,
 
@@ -78,10 +79,64 @@
   assign over_limit = !in_first && magnitude > 17'(doppler_limit);
 
   // position history and per-axis state
+  // hist_count[a][7:0] counts the entries written since the last flush, up to 255. Bit 8 is set
+  // once the newest entry is 16,384 to 49,151 samples old, so long before its 16-bit index can
+  // alias, and the next entry starts the count again at 1: every entry before it is then out
+  // of the history, and a slot written a whole number of 65,536-sample wraps before a target
+  // is never taken for it.
+  // While the sample index runs through its first 256 values after rst_n or a receive reset
+  // (lap), every cycle with no entry to write writes a scrub word, in each macro that the write
+  // port finds free. Its stored index's low byte is the slot's address with bit 0 inverted, so
+  // it matches no expected index; its position and the index's high byte are those of the last
+  // entry written, whose registers load on a write alone as in release 1.4. The slot is taken from a 4-bit cycle counter within
+  // the group of eight slots after the sample index's own, so every slot of a group is tried
+  // about seven times in the eight samples before its own group comes, and never reached once
+  // its sample can have an entry; during a receive reset, within slots 0 to 15. The scrub goes
+  // on through a datapath reset. An entry from before the reset is then never read as one of
+  // this epoch. Slots 0 to 7 after rst_n belong to samples that are always kept, since
+  // CONTROL's reset value keeps every axis and its first write comes after sample 20.
+  logic        lap;
+  logic        write;
+  logic [3:0]  scrub_cycle;
+  logic        waddr_low;
+  logic [4:0]  scrub_group;
+  logic        scrub;
+  logic [7:0]  count_now;
+  logic [7:0]  count_next;
+
+  assign write = in_valid && !flush;
+  assign count_now = hist_count[in_axis][8] ? 8'd0 : hist_count[in_axis][7:0];
+  assign count_next = count_now + 8'(count_now != 8'hFF);
+
+  // The write address is the stored index's low byte but for bit 0, so that the two keep
+  // sharing their registers as in release 1.4.
+  assign ph_waddr = {ph_wdata[7:1], waddr_low};
+  assign scrub_group = sample_index_next[7:3] + 5'd1;
+  assign scrub = lap && !write && (rx_clear || scrub_group != '0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scrub_cycle <= '0;
+    end else begin
+      scrub_cycle <= scrub_cycle + 4'd1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lap <= 1'b1;
+    end else if (rx_clear) begin
+      lap <= 1'b1;
+    end else if (sample_index_next[15:8] != '0) begin
+      lap <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ph_we <= '0;
-      ph_waddr <= '0;
+      ph_scrub <= 1'b0;
+      waddr_low <= 1'b0;
       ph_wdata <= '0;
       newest_index <= '0;
       hist_count <= '0;
@@ -91,8 +146,19 @@
       doppler_over_set <= '0;
     end else begin
       ph_we <= '0;
+      ph_scrub <= scrub;
       newest_valid <= '0;
       doppler_over_set <= '0;
+      if (write) begin
+        waddr_low <= in_tag[0];
+        ph_wdata <= {in_position, index};
+      end else if (rx_clear) begin
+        waddr_low <= scrub_cycle[0];
+        ph_wdata[7:0] <= {4'd0, scrub_cycle[3:1], !scrub_cycle[0]};
+      end else begin
+        waddr_low <= scrub_cycle[0];
+        ph_wdata[7:0] <= {scrub_group, scrub_cycle[2:1], !scrub_cycle[0]};
+      end
       if (flush) begin
         newest_index <= '0;
         hist_count <= '0;
@@ -100,17 +166,20 @@
         if (dp_clear) begin
           sample_count <= '0;
         end
-      end else if (in_valid) begin
-        ph_we[in_axis] <= 1'b1;
-        ph_waddr <= in_tag;
-        ph_wdata <= {in_position, index};
-        newest_index[in_axis] <= index;
-        newest_phase[in_axis] <= in_phase;
-        newest_valid[in_axis] <= 1'b1;
-        doppler_over_set[in_axis] <= over_limit;
-        sample_count[in_axis] <= sample_count[in_axis] + 16'd1;
-        if (!hist_count[in_axis][8]) begin
-          hist_count[in_axis] <= hist_count[in_axis] + 9'd1;
+      end else begin
+        for (int axis = 0; axis < 4; axis++) begin
+          if (hist_count[axis][7:0] != '0 && sample_index_next[15:14] == (newest_index[axis][15:14] ^ 2'b10)) begin
+            hist_count[axis][8] <= 1'b1;
+          end
+        end
+        if (in_valid) begin
+          ph_we[in_axis] <= 1'b1;
+          newest_index[in_axis] <= index;
+          newest_phase[in_axis] <= in_phase;
+          newest_valid[in_axis] <= 1'b1;
+          doppler_over_set[in_axis] <= over_limit;
+          sample_count[in_axis] <= sample_count[in_axis] + 16'd1;
+          hist_count[in_axis] <= {1'b0, count_next};
         end
       end
     end
--- a/rtl/ifr_lane.sv
+++ b/rtl/ifr_lane.sv
@@ -41,6 +41,7 @@
   output logic [3:0][31:0] sh_wdata,
 
   output logic [3:0]       ph_we,
+  output logic             ph_scrub,
   output logic [7:0]       ph_waddr,
   output logic [63:0]      ph_wdata,
 
@@ -189,6 +190,7 @@
     .sh_addr           (sh_addr),
     .sh_wdata          (sh_wdata),
     .ph_we             (ph_we),
+    .ph_scrub          (ph_scrub),
     .ph_waddr          (ph_waddr),
     .ph_wdata          (ph_wdata),
     .newest_index      (newest_index),
--- a/rtl/ifr_pos_hist_port.sv
+++ b/rtl/ifr_pos_hist_port.sv
@@ -4,6 +4,7 @@
   input  logic             dp_clear,
 
   input  logic [3:0]       wr_en,
+  input  logic             wr_scrub,
   input  logic [7:0]       wr_addr,
   input  logic [63:0]      wr_data,
 
@@ -65,7 +66,9 @@
   // Write address and data are chosen from the entries alone: the oldest waiting entry of the
   // macro's axis if there is one, else the incoming word. That is the word written whenever
   // the macro writes, and it keeps the arbitration out of the wide macro inputs. The write
-  // enable is the same drain and direct-write rule, written per macro.
+  // enable is the same drain and direct-write rule, written per macro. The writer's scrub word
+  // comes in a cycle with no incoming write and goes to every macro that has no read and no
+  // waiting entry, also under dp_clear, which empties the buffer and ends the reads.
   logic [3:0] pick_0;
   logic [3:0] pick_1;
 
@@ -74,7 +77,8 @@
       pick_0[axis] = entry_valid[0] && entry_axis[0] == 2'(axis);
       pick_1[axis] = entry_valid[1] && entry_axis[1] == 2'(axis);
       mem_ren[axis] = read[axis];
-      mem_wen[axis] = !read[axis] && (pick_0[axis] || (pick_1[axis] && !drain_0) || (!pick_1[axis] && wr_en[axis] && !dp_clear));
+      mem_wen[axis] = !read[axis] && (pick_0[axis] || (pick_1[axis] && !drain_0) || (!pick_1[axis] && wr_en[axis] && !dp_clear) ||
+                                      (!pick_0[axis] && !pick_1[axis] && wr_scrub));
       mem_men[axis] = mem_ren[axis] || mem_wen[axis];
       if (read[axis]) begin
         mem_addr[axis] = ph_raddr[axis];
--- a/rtl/ifr_receive.sv
+++ b/rtl/ifr_receive.sv
@@ -20,6 +20,7 @@
   output logic [3:0][15:0] fifo_q_data,
 
   output logic [7:0]       sample_gray_adc,
+  output logic             sample_toggle_adc,
   output logic [3:0]       overflow_toggle_adc
 );
 
@@ -114,6 +115,19 @@
     end
   end
 
+  // adc_clk toggle
+  // it is cleared on the edge that steps the count, so each toggle value belongs to known edges
+  // of the sample
+  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
+    if (!rst_adc_n) begin
+      sample_toggle_adc <= 1'b0;
+    end else if (rx_clear_adc) begin
+      sample_toggle_adc <= 1'b0;
+    end else begin
+      sample_toggle_adc <= !frame_delay_q[0] && !sample_toggle_adc;
+    end
+  end
+
   // axis write decision
   ifr_sync #(
     .WIDTH (4)
--- a/rtl/ifr_sample_time.sv
+++ b/rtl/ifr_sample_time.sv
@@ -6,6 +6,7 @@
   input  logic        rst_n,
   input  logic        rx_clear,
   input  logic [7:0]  sample_gray_adc,
+  input  logic        sample_toggle_adc,
   output logic [23:0] sample_time,
   output logic [15:0] sample_period_inc,
   output logic [15:0] sample_index_next
@@ -24,8 +25,20 @@
   logic [1:0]  gear_q;
   logic [9:0]  corrections_q;
   logic [25:0] latency_q;
+  logic        toggle_last_q;
+  logic        quarter_q;
+  logic        measured_q;
+  logic [22:8] quarter_error_q;
+  logic [25:8] edge_sum_q;
+  logic [1:0]  edges_q;
+  logic        unlocked_q;
+  logic        step_armed_q;
+  logic        gear_zero_q;
+  logic        gear_one_q;
+  logic [2:0]  sum_empty_q;
 
   logic [7:0] gray_sync;
+  logic       toggle_sync;
 
   ifr_sync #(.WIDTH(8)) u_sync (
     .clk   (clk),
@@ -34,6 +47,13 @@
     .q     (gray_sync)
   );
 
+  ifr_sync #(.WIDTH(1)) u_toggle_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (sample_toggle_adc),
+    .q     (toggle_sync)
+  );
+
   // synchronized count, extended to 16 bits
   logic [7:0] binary;
   logic [7:0] step;
@@ -76,61 +96,197 @@
     .sum       (error)
   );
 
-  assign far = !(error[39:25] == '0 || error[39:25] == '1);
+  // from the second gear a clock stop can leave s a multiple of half a sample off, so the count
+  // must then agree to a quarter sample
+  // The window's terms are kept apart, because synthesis for area otherwise chains them behind
+  // the adder's top bits, on the path of the jump. Each side of the window is one AND of the top
+  // bits with the middle bits' term, which gear_zero_q (gear_q == 0 in a register of its own)
+  // holds open in gear 0, so that the jump is one gate behind the two sides.
+  (* keep *) logic middle_zero_open;
+  (* keep *) logic middle_one_open;
+  (* keep *) logic window_positive;
+  (* keep *) logic window_negative;
+
+  assign middle_zero_open = gear_zero_q || error[24:22] == '0;
+  assign middle_one_open = gear_zero_q || error[24:22] == '1;
+  assign window_positive = error[39:25] == '0 && middle_zero_open;
+  assign window_negative = error[39:25] == '1 && middle_one_open;
+  assign far = !(window_positive || window_negative);
+
+  // toggle edge error, modulo half a sample
+  // The count lies above bit 23, so the error's low bits give the toggle's error. Bit 22 is a
+  // quarter sample, and toggle_last_q flips it so that both toggle values are measured against
+  // one point of the sample. It is registered with its edge mark, and summed a cycle later.
+  localparam logic signed [22:0] SUSPECT = 23'sd3145728;
+
+  logic wide;
+
+  // The toggle is measured 0.125 ns late, the middle of its crossing offset at the slow and fast
+  // corners, and half an output LSB makes the 16.8 port round. Both are added to the edge error
+  // alone, modulo half a sample like it, which leaves the count error and the latency as in
+  // release 1.4. The edge error keeps 2^-16 sample, rounded by the last constant.
+  localparam logic [22:0] TOGGLE_OFFSET = 23'd41943;
+  localparam logic [22:0] ROUNDING = 23'h008000;
+  localparam logic [22:0] EDGE_ROUNDING = 23'h000080;
+
+  localparam logic [22:0] QUARTER_TRIM = TOGGLE_OFFSET + ROUNDING + EDGE_ROUNDING;
+
+  logic        quarter_carry;
+  logic [22:8] quarter_error;
+
+  assign quarter_carry = {1'b0, error[7:0]} + {1'b0, QUARTER_TRIM[7:0]} >= 9'd256;
+
+  ifr_prefix_adder #(
+    .WIDTH (15)
+  ) u_trim_adder (
+    .a         ({error[22] ^ toggle_last_q, error[21:8]}),
+    .b         (QUARTER_TRIM[22:8]),
+    .carry_in  (quarter_carry),
+    .sum       (quarter_error)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      quarter_error_q <= '0;
+    end else begin
+      quarter_error_q <= quarter_error;
+    end
+  end
+
+  assign wide = $signed({quarter_error_q, 8'h00}) >= SUSPECT || $signed({quarter_error_q, 8'h00}) <= -SUSPECT;
+
+  // four edge errors summed into one correction
+  // The sum has its own register, so error_q keeps release 1.4's count error, loaded at every
+  // count step, and the count check selects no multiplexer of either. The edge errors' low
+  // bits are zero, so the sum's are too.
+  logic [25:8] sum_previous;
+  logic [25:8] edge_sum;
+
+  // sum_empty_q is edges_q == 0, in three registers of its own that each clear six bits of the sum
+  always_comb begin
+    for (int part = 0; part < 3; part++) begin
+      sum_previous[8 + 6*part +: 6] = sum_empty_q[part] ? 6'd0 : edge_sum_q[8 + 6*part +: 6];
+    end
+  end
+
+  ifr_prefix_adder #(
+    .WIDTH (18)
+  ) u_edge_sum_adder (
+    .a         (sum_previous),
+    .b         ({{3{quarter_error_q[22]}}, quarter_error_q}),
+    .carry_in  (1'b0),
+    .sum       (edge_sum)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      edge_sum_q <= '0;
+    end else if (measured_q) begin
+      edge_sum_q <= edge_sum;
+    end
+  end
+
+  // the correction of four edges, as the loop filter and the time step take it
+  logic [39:3] sum_extended;
+  logic [39:8] stored_sum;
+
+  assign sum_extended = {{14{edge_sum[25]}}, edge_sum, 5'b00000};
+  assign stored_sum = {{14{edge_sum_q[25]}}, edge_sum_q};
 
   // loop filter, gear shifted from fast acquisition to slow tracking
   logic [23:0] frequency_correction;
+  logic        frequency_round;
   logic [9:0]  gear_limit;
   logic [9:0]  corrections_next;
   logic [1:0]  gear_next;
 
+  // The shift is selected by the gear's decoded registers, gear_zero_q and gear_one_q.
+  always_comb begin
+    if (gear_zero_q) begin
+      frequency_correction = stored_sum[32:9];
+      frequency_round = stored_sum[8];
+    end else if (gear_one_q) begin
+      frequency_correction = stored_sum[36:13];
+      frequency_round = stored_sum[12];
+    end else begin
+      frequency_correction = {{3{stored_sum[39]}}, stored_sum[39:19]};
+      frequency_round = stored_sum[18];
+    end
+  end
+
   always_comb begin
     case (gear_q)
-      2'd0: begin
-        frequency_correction = error_q[29:6];
-        gear_limit = 10'd64;
-      end
-      2'd1: begin
-        frequency_correction = error_q[34:11];
-        gear_limit = 10'd576;
-      end
-      default: begin
-        frequency_correction = error_q[38:15];
-        gear_limit = 10'd0;
-      end
+      2'd0: gear_limit = 10'd32;
+      2'd1: gear_limit = 10'd224;
+      default: gear_limit = 10'd0;
     endcase
   end
 
+  // the bit below the shift rounds, as the carry in
+  logic [23:0] inc_next;
+
+  ifr_prefix_adder #(
+    .WIDTH (24)
+  ) u_inc_adder (
+    .a         (inc_q),
+    .b         (frequency_correction),
+    .carry_in  (frequency_round),
+    .sum       (inc_next)
+  );
+
   assign corrections_next = corrections_q + 10'd1;
 
   always_comb begin
     gear_next = gear_q;
     if (error_valid_q && jump_q) begin
       gear_next = '0;
-    end else if (error_valid_q && gear_q != 2'd2 && corrections_next == gear_limit) begin
+    end else if (error_valid_q && gear_q != 2'd2 && corrections_q == gear_limit - 10'd1) begin
       gear_next = gear_q + 2'd1;
     end
   end
 
   // phase correction
-  // The geared correction is registered a cycle ahead from the next error and gear, so the
-  // time step below starts from flops and one multiplexer.
+  // The geared correction is registered a cycle ahead from the next sum and gear, so the
+  // time step below starts from flops and one multiplexer. It is taken from the sum of this
+  // cycle's edge, since it is used only after the fourth edge's sum, which keeps the count
+  // check off its path.
+  logic        measures;
+  (* keep *) logic jump_next;
+  logic        error_valid_next;
   logic [39:0] error_next;
-  logic        jump_next;
   logic [39:0] geared_correction;
   logic [39:0] time_addend;
 
+  assign measures = measured_q;
+  // step_armed_q is step_one_q && armed_q, and unlocked_q is high until the first jump and
+  // from a wide edge to the next jump, each in a register of its own, so the count window
+  // passes two gates to the jump.
+  assign jump_next = step_armed_q && (unlocked_q || far);
+
+  // Each register that a jump sets or clears takes its next value without the jump from flops,
+  // kept apart, and the jump in one gate at its input, since the jump comes last.
+  (* keep *) logic       fourth_edge;
+  (* keep *) logic [1:0] edges_counted;
+  (* keep *) logic       unlocked_held;
+  (* keep *) logic [2:0] sum_empty_held;
+
+  assign fourth_edge = measures && edges_q == 2'd3;
+  assign edges_counted = measures ? edges_q + 2'd1 : edges_q;
+  assign unlocked_held = unlocked_q || measures && !gear_zero_q && wide;
+  assign sum_empty_held = measures ? {3{edges_q == 2'd3}} : sum_empty_q;
+  assign error_valid_next = jump_next || fourth_edge;
+
+  // as in release 1.4, the count error of every count step, which a jump takes whole
   assign error_next = step_one_q ? error : error_q;
-  assign jump_next = step_one_q && (!acquired_q || far);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       geared_correction <= '0;
     end else begin
       case (gear_next)
-        2'd0: geared_correction <= {{2{error_next[39]}}, error_next[39:2]};
-        2'd1: geared_correction <= {{4{error_next[39]}}, error_next[39:4]};
-        default: geared_correction <= {{6{error_next[39]}}, error_next[39:6]};
+        2'd0: geared_correction <= {{3{sum_extended[39]}}, sum_extended[39:3]};
+        2'd1: geared_correction <= {{4{sum_extended[39]}}, sum_extended[39:4]};
+        default: geared_correction <= {{6{sum_extended[39]}}, sum_extended[39:6]};
       endcase
     end
   end
@@ -148,8 +304,19 @@
       take_error <= '0;
       take_geared <= '0;
     end else begin
-      take_error <= {4{step_one_q && armed_q && jump_next}};
-      take_geared <= {4{step_one_q && armed_q && !jump_next}};
+      take_error <= {4{jump_next}};
+      take_geared <= {4{fourth_edge && !jump_next}};
+    end
+  end
+
+  // the sum's emptiness, edges_q == 0, once per six bits of the sum; the copies are kept from being merged
+  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sum_empty_q <= '1;
+    end else if (rx_clear) begin
+      sum_empty_q <= '1;
+    end else begin
+      sum_empty_q <= sum_empty_held | {3{jump_next}};
     end
   end
 
@@ -185,6 +352,17 @@
     end
   end
 
+  // toggle edge flag
+  // The last toggle value follows through rx_clear, so an edge during the clear is flagged in the
+  // first cycle after it, where acquired_q is still low and the flag has no effect.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      toggle_last_q <= 1'b0;
+    end else begin
+      toggle_last_q <= toggle_sync;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       time_q <= '0;
@@ -198,6 +376,13 @@
       error_q <= '0;
       gear_q <= '0;
       corrections_q <= '0;
+      quarter_q <= 1'b0;
+      measured_q <= 1'b0;
+      edges_q <= '0;
+      unlocked_q <= 1'b1;
+      step_armed_q <= 1'b0;
+      gear_zero_q <= 1'b1;
+      gear_one_q <= 1'b0;
     end else if (rx_clear) begin
       time_q <= '0;
       inc_q <= INC_RESET;
@@ -210,25 +395,42 @@
       error_q <= '0;
       gear_q <= '0;
       corrections_q <= '0;
+      quarter_q <= 1'b0;
+      measured_q <= 1'b0;
+      edges_q <= '0;
+      unlocked_q <= 1'b1;
+      step_armed_q <= 1'b0;
+      gear_zero_q <= 1'b1;
+      gear_one_q <= 1'b0;
     end else begin
       count_q <= count_q + {8'h00, step};
       step_one_q <= step == 8'd1;
-      error_valid_q <= step_one_q && armed_q;
+      error_valid_q <= error_valid_next;
       jump_q <= jump_next;
       error_q <= error_next;
       gear_q <= gear_next;
+      gear_zero_q <= gear_next == 2'd0;
+      gear_one_q <= gear_next == 2'd1;
+      step_armed_q <= step == 8'd1 && (armed_q || step_one_q);
+      quarter_q <= toggle_sync != toggle_last_q;
+      measured_q <= quarter_q && acquired_q;
       if (step_one_q) begin
         armed_q <= 1'b1;
       end
-      if (error_valid_q) begin
+      if (jump_next) begin
         acquired_q <= 1'b1;
       end
 
+      // edge count and wide edge mark
+      // A wide edge from the second gear unlocks the count check until the next jump.
+      edges_q <= edges_counted & {2{!jump_next}};
+      unlocked_q <= unlocked_held && !jump_next;
+
       time_q <= time_next;
       if (error_valid_q && jump_q) begin
         corrections_q <= '0;
       end else if (error_valid_q) begin
-        inc_q <= inc_q + frequency_correction;
+        inc_q <= inc_next;
         if (gear_q != 2'd2) begin
           corrections_q <= corrections_next;
         end
