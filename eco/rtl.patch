--- a/rtl/ifr_core.sv
+++ b/rtl/ifr_core.sv
@@ -55,6 +55,7 @@
   logic [3:0][15:0] fifo_q_data;
   logic [3:0]       fifo_pop;
   logic [7:0]       sample_gray_adc;
+  logic             sample_toggle_adc;
   logic [3:0]       overflow_toggle_adc;
 
   // sample time
@@ -268,6 +269,7 @@
     .fifo_i_data         (fifo_i_data),
     .fifo_q_data         (fifo_q_data),
     .sample_gray_adc     (sample_gray_adc),
+    .sample_toggle_adc   (sample_toggle_adc),
     .overflow_toggle_adc (overflow_toggle_adc)
   );
 
@@ -277,6 +279,7 @@
     .rst_n             (rst_core_n),
     .rx_clear          (rx_clear_sample_time),
     .sample_gray_adc   (sample_gray_adc),
+    .sample_toggle_adc (sample_toggle_adc),
     .sample_time       (sample_time),
     .sample_period_inc (sample_period_inc),
     .sample_index_next (sample_index_next)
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
@@ -24,8 +25,15 @@
   logic [1:0]  gear_q;
   logic [9:0]  corrections_q;
   logic [25:0] latency_q;
+  logic        toggle_last_q;
+  logic        quarter_q;
+  logic        measured_q;
+  logic [22:8] quarter_error_q;
+  logic [1:0]  edges_q;
+  logic        suspect_q;
 
   logic [7:0] gray_sync;
+  logic       toggle_sync;
 
   ifr_sync #(.WIDTH(8)) u_sync (
     .clk   (clk),
@@ -34,6 +42,13 @@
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
@@ -76,10 +91,91 @@
     .sum       (error)
   );
 
-  assign far = !(error[39:25] == '0 || error[39:25] == '1);
+  // from the second gear a clock stop can leave s a multiple of half a sample off, so the count
+  // must then agree to a quarter sample
+  // The window's terms are kept apart, because synthesis for area otherwise chains them behind
+  // the adder's top bits, on the path of the jump.
+  (* keep *) logic high_zero;
+  (* keep *) logic high_one;
+  (* keep *) logic middle_zero;
+  (* keep *) logic middle_one;
+
+  assign high_zero = error[39:25] == '0;
+  assign high_one = error[39:25] == '1;
+  assign middle_zero = error[24:22] == '0;
+  assign middle_one = error[24:22] == '1;
+
+  always_comb begin
+    if (gear_q == 2'd0) begin
+      far = !(high_zero || high_one);
+    end else begin
+      far = !(high_zero && middle_zero || high_one && middle_one);
+    end
+  end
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
+  logic [25:0] sum_previous;
+  logic [25:0] edge_sum;
+
+  assign sum_previous = edges_q == 2'd0 ? 26'd0 : error_q[25:0];
+
+  // the edge error's low bits are zero, so the sum's are the previous sum's
+  ifr_prefix_adder #(
+    .WIDTH (18)
+  ) u_edge_sum_adder (
+    .a         (sum_previous[25:8]),
+    .b         ({{3{quarter_error_q[22]}}, quarter_error_q}),
+    .carry_in  (1'b0),
+    .sum       (edge_sum[25:8])
+  );
+
+  assign edge_sum[7:0] = sum_previous[7:0];
 
   // loop filter, gear shifted from fast acquisition to slow tracking
   logic [23:0] frequency_correction;
+  logic        frequency_round;
   logic [9:0]  gear_limit;
   logic [9:0]  corrections_next;
   logic [1:0]  gear_next;
@@ -87,50 +183,73 @@
   always_comb begin
     case (gear_q)
       2'd0: begin
-        frequency_correction = error_q[29:6];
-        gear_limit = 10'd64;
+        frequency_correction = error_q[32:9];
+        frequency_round = error_q[8];
+        gear_limit = 10'd32;
       end
       2'd1: begin
-        frequency_correction = error_q[34:11];
-        gear_limit = 10'd576;
+        frequency_correction = error_q[36:13];
+        frequency_round = error_q[12];
+        gear_limit = 10'd224;
       end
       default: begin
-        frequency_correction = error_q[38:15];
+        frequency_correction = {{3{error_q[39]}}, error_q[39:19]};
+        frequency_round = error_q[18];
         gear_limit = 10'd0;
       end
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
   // The geared correction is registered a cycle ahead from the next error and gear, so the
-  // time step below starts from flops and one multiplexer.
-  logic [39:0] error_next;
+  // time step below starts from flops and one multiplexer. It is taken ahead of the jump's
+  // multiplexer, since a jump never uses it, which keeps the count check off its path.
+  logic        measures;
   logic        jump_next;
+  logic        error_valid_next;
+  logic [39:0] error_summed;
+  logic [39:0] error_next;
   logic [39:0] geared_correction;
   logic [39:0] time_addend;
 
-  assign error_next = step_one_q ? error : error_q;
-  assign jump_next = step_one_q && (!acquired_q || far);
+  assign measures = measured_q;
+  assign jump_next = step_one_q && armed_q && (!acquired_q || far || suspect_q);
+  assign error_valid_next = jump_next || (measures && edges_q == 2'd3);
+
+  assign error_summed = measures ? {{14{edge_sum[25]}}, edge_sum} : error_q;
+  assign error_next = jump_next ? error : error_summed;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       geared_correction <= '0;
     end else begin
       case (gear_next)
-        2'd0: geared_correction <= {{2{error_next[39]}}, error_next[39:2]};
-        2'd1: geared_correction <= {{4{error_next[39]}}, error_next[39:4]};
-        default: geared_correction <= {{6{error_next[39]}}, error_next[39:6]};
+        2'd0: geared_correction <= {{3{error_summed[39]}}, error_summed[39:3]};
+        2'd1: geared_correction <= {{4{error_summed[39]}}, error_summed[39:4]};
+        default: geared_correction <= {{6{error_summed[39]}}, error_summed[39:6]};
       endcase
     end
   end
@@ -148,8 +267,8 @@
       take_error <= '0;
       take_geared <= '0;
     end else begin
-      take_error <= {4{step_one_q && armed_q && jump_next}};
-      take_geared <= {4{step_one_q && armed_q && !jump_next}};
+      take_error <= {4{jump_next}};
+      take_geared <= {4{error_valid_next && !jump_next}};
     end
   end
 
@@ -185,6 +304,17 @@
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
@@ -198,6 +328,10 @@
       error_q <= '0;
       gear_q <= '0;
       corrections_q <= '0;
+      quarter_q <= 1'b0;
+      measured_q <= 1'b0;
+      edges_q <= '0;
+      suspect_q <= 1'b0;
     end else if (rx_clear) begin
       time_q <= '0;
       inc_q <= INC_RESET;
@@ -210,25 +344,42 @@
       error_q <= '0;
       gear_q <= '0;
       corrections_q <= '0;
+      quarter_q <= 1'b0;
+      measured_q <= 1'b0;
+      edges_q <= '0;
+      suspect_q <= 1'b0;
     end else begin
       count_q <= count_q + {8'h00, step};
       step_one_q <= step == 8'd1;
-      error_valid_q <= step_one_q && armed_q;
+      error_valid_q <= error_valid_next;
       jump_q <= jump_next;
       error_q <= error_next;
       gear_q <= gear_next;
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
+      if (jump_next) begin
+        edges_q <= '0;
+        suspect_q <= 1'b0;
+      end else if (measures) begin
+        edges_q <= edges_q + 2'd1;
+        if (gear_q != 2'd0 && wide) begin
+          suspect_q <= 1'b1;
+        end
+      end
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
