--- a/model/lane.py
+++ b/model/lane.py
@@ -2,6 +2,7 @@
 """Bit-accurate model of the correction lane: arbiter, correction, CORDIC, unwrap, history words."""
 
 import argparse
+import bisect
 import math
 import os
 import random
@@ -132,6 +133,8 @@
         self.shadow = None
         self.unwrap = Unwrap()
         self.hist_count = [0] * AXES
+        self.newest_index = [0] * AXES
+        self.checked_from = [0] * AXES
         self.sample_count = [0] * AXES
         self.newest_phase = [0] * AXES
         self.sample_writes = []
@@ -191,6 +194,12 @@
     def level_at(timeline, cycle):
         return timeline[max(c for c in timeline if c <= cycle)]
 
+    @staticmethod
+    def levels_between(timeline, start, end):
+        cycles = sorted(timeline)
+        first = max(bisect.bisect_right(cycles, start) - 1, 0)
+        return [timeline[c] for c in cycles[first:bisect.bisect_right(cycles, end)]]
+
     def process(self, cycle, axis, sample_i, sample_q, true_index, parameters):
         tag = true_index & 0xFF
         index = extend_index(tag, self.level_at(self.counts, cycle + WRITER_LATENCY))
@@ -199,7 +208,15 @@
         x, y = correction(sample_i, sample_q, parameters)
         phase = cordic(x, y)
         position, delta, first = self.unwrap.step(axis, phase)
-        self.hist_count[axis] = min(self.hist_count[axis] + 1, 256)
+        # the count of entries since the last flush, up to 255, starts again at 1 once the newest
+        # entry has been 16,384 to 49,151 samples old at some count that the writer saw
+        seen = cycle + WRITER_LATENCY
+        aged = self.hist_count[axis] != 0 and any(
+            (level >> 14) == ((self.newest_index[axis] >> 14) ^ 2)
+            for level in self.levels_between(self.counts, self.checked_from[axis], seen))
+        self.hist_count[axis] = 1 if aged else min(self.hist_count[axis] + 1, 255)
+        self.newest_index[axis] = index
+        self.checked_from[axis] = seen
         self.sample_count[axis] = (self.sample_count[axis] + 1) & 0xFFFF
         # the limit is compared when the sample reaches the history writer
         flag = doppler_over(delta, first, self.level_at(self.limits, cycle + WRITER_LATENCY))
@@ -212,6 +229,7 @@
         if dp_clear or rx_clear:
             self.unwrap.clear()
             self.hist_count = [0] * AXES
+            self.newest_index = [0] * AXES
         if dp_clear:
             self.sample_count = [0] * AXES
 
@@ -284,6 +302,9 @@
         # quiet windows around the clears
         clears = [("dp_clear", 7300, 7360), ("rx_clear", 10300, 10350)]
 
+        # words of one axis dropped with no clear, which leave its count of entries running
+        gaps = [(8200, 8220, 0), (8600, 8607, 0)]
+
         arrivals = []
         for axis in range(AXES):
             count = 0
@@ -308,6 +329,9 @@
                     restart.add((name, axis))
                     if name == "rx_clear":
                         self.index[axis] = 0
+            for begin, end, gap_axis in gaps:
+                if begin <= cycle < end and axis == gap_axis:
+                    quiet = True
             if quiet:
                 self.sample(axis)
                 continue
--- a/model/tracker.py
+++ b/model/tracker.py
@@ -2,6 +2,7 @@
 """Bit-accurate model of the sample-time tracker (ifr_sample_time)."""
 
 import argparse
+import bisect
 import math
 import os
 import random
@@ -19,6 +20,31 @@
 
 # (corrections before the next gear, phase gain shift, frequency gain shift)
 GEARS = [(64, 2, 6), (576, 4, 11), (None, 6, 15)]
+TOGGLE_GEARS = [(64, 2, 7), (1023, 5, 13), (None, 7, 18)]
+EDGE_GEARS = [(128, 3, 8), (2047, 6, 14), (None, 8, 19)]
+WORD_GEARS = [(32, 3, 9), (224, 4, 13), (None, 6, 19)]
+
+# the toggle's error is taken modulo half a sample, and half an output LSB is added so that
+# the 16.8 port rounds instead of truncating
+HALF_SAMPLE_MASK = (1 << (FRACTION_BITS - 1)) - 1
+QUARTER = 1 << (FRACTION_BITS - 2)
+EIGHTH = 1 << (FRACTION_BITS - 3)
+SUSPECT = 3 << (FRACTION_BITS - 4)
+ROUNDING = 1 << 15
+
+# the changed tracker's edge errors drop their low 8 bits, rounded
+EDGE_DROP = 8
+EDGE_ROUNDING = 1 << (EDGE_DROP - 1)
+
+# the toggle reaches its first synchronizer stage 0.19 ns late at slow and 0.06 ns at fast on the leaves
+# chosen for it, so its measured time is taken 0.125 ns later, the middle of the two
+TOGGLE_OFFSET = round(0.125 / NOMINAL_SAMPLE_NS * (1 << FRACTION_BITS))
+
+# the second revision (toggle8) takes the count's time 3.5 ns later, the middle of its crossing's 0
+# to 7.0 ns. The changed tracker (toggle) does not: its count error is the toggle's own error
+# above half a sample, which the release's adder gives, so a jump leaves s up to 0.143 sample
+# early, within the toggle's quarter sample
+COUNT_CENTER = round(3.5 / NOMINAL_SAMPLE_NS * (1 << FRACTION_BITS))
 
 TIME_MASK = (1 << TIME_BITS) - 1
 INC_MASK = (1 << INC_BITS) - 1
@@ -42,11 +68,25 @@
 
 
 class Tracker:
-    """Register-level mirror of the RTL, stepped once per core clock edge."""
+    """Register-level mirror of the RTL, stepped once per core clock edge.
 
-    def __init__(self):
+    With observe="count" the loop measures the word count's steps (release 1.4). With
+    observe="toggle" it measures every edge of the receive unit's adc_clk toggle, sums the
+    errors of four edges and corrects once for the four, and uses the count steps to acquire and
+    to check the toggle's half-sample ambiguity. observe="toggle4" is the first revision of the
+    change (every edge corrects, no count check after acquisition) and observe="toggle8" the
+    second (a second toggle on the falling edge of adc_clk, every edge corrects).
+    """
+
+    def __init__(self, observe="count"):
+        self.observe = observe
+        self.gears = {"count": GEARS, "toggle4": TOGGLE_GEARS, "toggle8": EDGE_GEARS, "toggle": WORD_GEARS}[observe]
         self.stage1 = 0
         self.stage2 = 0
+        self.toggle1 = 0
+        self.toggle2 = 0
+        self.fall1 = 0
+        self.fall2 = 0
         self.latency = 0
         self.clear()
 
@@ -62,6 +102,14 @@
         self.corrections = 0
         self.time = 0
         self.inc = INC_RESET
+        self.toggle_last = self.toggle2
+        self.quarter = 0
+        self.fall_last = self.fall2
+        self.eighth = 0
+        self.suspect = 0
+        self.edges = 0
+        self.measured = 0
+        self.edge_error = 0
 
     @property
     def sample_time(self):
@@ -71,7 +119,7 @@
     def sample_period_inc(self):
         return self.inc >> 8
 
-    def edge(self, gray_adc, rx_clear=False):
+    def edge(self, gray_adc, rx_clear=False, toggle_adc=0, toggle_fall_adc=0):
         binary = gray_to_binary(self.stage2)
         step = (binary - self.count) & 0xFF
 
@@ -79,9 +127,38 @@
         measured = (self.count << FRACTION_BITS) + self.latency
         error = signed(measured - self.time, TIME_BITS)
         far = not (-JUMP_LIMIT <= error < JUMP_LIMIT)
+        count_error = error
+        if self.observe in ("toggle", "toggle8"):
+            if self.observe == "toggle8":
+                count_error = signed(error + COUNT_CENTER, TIME_BITS)
+            far = not (-JUMP_LIMIT <= count_error < JUMP_LIMIT)
+            if self.gear > 0:
+                # from the second gear the count must agree with s to a quarter sample, or it jumps,
+                # because a clock stop can leave s a multiple of half a sample off
+                far = not (-QUARTER <= count_error < QUARTER)
+
+        # error against the measured toggle edge, modulo half a sample. The latency holds a
+        # quarter sample in its low 23 bits, the time of a falling edge, so a rising edge flips
+        # that bit.
+        quarter_error = error & HALF_SAMPLE_MASK
+        if self.toggle_last:
+            quarter_error ^= QUARTER
+        if self.observe == "toggle":
+            # the changed tracker adds the toggle's offset and the rounding to the edge error alone,
+            # which keeps 2^-16 sample, rounded
+            quarter_error = (quarter_error + ROUNDING + TOGGLE_OFFSET + EDGE_ROUNDING) & HALF_SAMPLE_MASK
+        quarter_error = signed(quarter_error, FRACTION_BITS - 1)
+        if self.observe == "toggle":
+            quarter_error = quarter_error >> EDGE_DROP << EDGE_DROP
+
+        # the falling toggle copies the rising one half an adc_clk period later
+        eighth_error = (error + EIGHTH) & HALF_SAMPLE_MASK
+        if self.fall_last:
+            eighth_error ^= QUARTER
+        eighth_error = signed(eighth_error, FRACTION_BITS - 1)
 
         # loop update
-        limit, phase_shift, frequency_shift = GEARS[self.gear]
+        limit, phase_shift, frequency_shift = self.gears[self.gear]
         correction = 0
         inc_next = self.inc
         gear_next = self.gear
@@ -94,6 +171,9 @@
             else:
                 correction = self.error >> phase_shift
                 inc_next = (self.inc + (self.error >> frequency_shift)) & INC_MASK
+                if self.observe != "count":
+                    # rounded, because a truncating shift would hold the phase late by half its LSB
+                    inc_next = (self.inc + ((self.error + (1 << (frequency_shift - 1))) >> frequency_shift)) & INC_MASK
                 if limit is not None:
                     corrections_next = self.corrections + 1
                     if corrections_next == limit:
@@ -101,17 +181,92 @@
         time_next = (self.time + self.inc + correction) & TIME_MASK
         latency_next = signed((ADC_LATENCY << 16) - (1 << FRACTION_BITS) + 2 * self.inc + (self.inc >> 1),
                               LATENCY_BITS)
+        if self.observe not in ("count", "toggle"):
+            latency_next = signed(latency_next + ROUNDING, LATENCY_BITS)
 
         self.stage1, self.stage2 = gray_adc, self.stage1
+        toggle = self.toggle2
+        fall = self.fall2
+        self.toggle1, self.toggle2 = toggle_adc, self.toggle1
+        self.fall1, self.fall2 = toggle_fall_adc, self.fall1
         self.latency = latency_next
         if rx_clear:
             self.clear(count=binary)
             return
-        self.error_valid = self.step_one and self.armed
-        self.jump = self.step_one and (not self.acquired or far)
-        if self.step_one:
-            self.error = error
-            self.armed = 1
+
+        if self.observe == "toggle4":
+            # count steps arm and jump, toggle edges correct once acquired
+            jump = self.step_one and self.armed and (not self.acquired or far)
+            self.error_valid = jump or (self.quarter and self.acquired)
+            self.jump = jump
+            if jump:
+                self.error = error
+            elif self.quarter:
+                self.error = quarter_error
+            if self.step_one:
+                self.armed = 1
+            self.quarter = int(toggle != self.toggle_last)
+            self.toggle_last = toggle
+        elif self.observe == "toggle":
+            # the error register sums the errors of four edges, and only the fourth makes it valid.
+            # An edge's error is registered first (edge_error, measured) and summed a cycle later.
+            jump = self.step_one and self.armed and (not self.acquired or far or self.suspect)
+            measures = self.measured
+            edge_error = self.edge_error
+            self.measured = int(self.quarter and self.acquired)
+            self.edge_error = quarter_error
+            self.jump = jump
+            if jump:
+                self.error = count_error
+                self.error_valid = 1
+                self.edges = 0
+                self.suspect = 0
+            elif measures:
+                self.error = (self.error if self.edges else 0) + edge_error
+                self.error_valid = int(self.edges == 3)
+                self.edges = (self.edges + 1) & 3
+
+                # a settled loop never sees an edge error of 3/16 sample, a loop held a quarter
+                # sample off sees little else
+                if self.gear > 0 and not (-SUSPECT < edge_error < SUSPECT):
+                    self.suspect = 1
+            else:
+                self.error_valid = 0
+            if self.step_one:
+                self.armed = 1
+            self.quarter = int(toggle != self.toggle_last)
+            self.toggle_last = toggle
+        elif self.observe == "toggle8":
+            # edges of both toggles in one cycle correct by the sum of their errors
+            jump = self.step_one and self.armed and (not self.acquired or far or self.suspect)
+            measures = (self.quarter or self.eighth) and self.acquired
+            self.error_valid = jump or measures
+            self.jump = jump
+            if jump:
+                self.error = count_error
+                self.suspect = 0
+            elif measures:
+                self.error = quarter_error * self.quarter + eighth_error * self.eighth
+
+                # a settled loop never sees a toggle error of 3/16 sample, but one held a quarter
+                # sample off, where half the edges wrap, sees little else, so the next count step
+                # makes it jump
+                wide = not (-SUSPECT < quarter_error < SUSPECT) if self.quarter else False
+                wide = wide or (not (-SUSPECT < eighth_error < SUSPECT) if self.eighth else False)
+                if wide and self.gear > 0:
+                    self.suspect = 1
+            if self.step_one:
+                self.armed = 1
+            self.quarter = int(toggle != self.toggle_last)
+            self.toggle_last = toggle
+            self.eighth = int(fall != self.fall_last)
+            self.fall_last = fall
+        else:
+            self.error_valid = self.step_one and self.armed
+            self.jump = self.step_one and (not self.acquired or far)
+            if self.step_one:
+                self.error = error
+                self.armed = 1
         if self.error_valid:
             self.acquired = 1
         self.count = (self.count + step) & 0xFFFF
@@ -122,7 +277,8 @@
         self.corrections = corrections_next
 
 
-def run(adc_period_ns, seed, duration_us=100.0, start_count=0, preset=None, clear_at_ns=None, record=None):
+def run(adc_period_ns, seed, duration_us=100.0, start_count=0, preset=None, clear_at_ns=None, record=None,
+        observe="count"):
     """Simulate both clocks with random phases and return (time_ns, error) at every core edge.
 
     With clear_at_ns, the receive unit's counter is held at 0 for 100 ns from then and the
@@ -138,7 +294,7 @@
     if clear_at_ns is not None:
         release_ns = clear_at_ns + 100.0
         clear_end_ns = release_ns + 16 * CORE_PERIOD_NS
-    tracker = Tracker()
+    tracker = Tracker(observe)
     if preset is not None:
         preset(tracker)
     trace = []
@@ -163,14 +319,20 @@
             words_stepped -= 1
         count = 0 if held else max(words_stepped, 0) + start_count
         gray_adc = gray(count & 0xFF)
-        tracker.edge(gray_adc, rx_clear=rx_clear)
+
+        # the toggle flips at every adc_clk edge and is 0 after the one that steps the count
+        edges = math.floor((now - adc_phase) / adc_period_ns)
+        toggle = (edges - round((first_word - adc_phase) / adc_period_ns) - 3) & 1 if edges >= 0 else 0
+        falls = math.floor((now - adc_phase) / adc_period_ns - 0.5)
+        toggle_fall = (falls - round((first_word - adc_phase) / adc_period_ns) - 3) & 1 if falls >= 0 else 0
+        tracker.edge(gray_adc, rx_clear=rx_clear, toggle_adc=toggle, toggle_fall_adc=toggle_fall)
         true_time = (now - first_word) / sample_ns + start_count
         estimate = tracker.sample_time / 256.0
         error = (estimate - true_time + 32768.0) % 65536.0 - 32768.0
         trace.append((now, error))
         if record is not None:
-            record.append((gray_adc, int(rx_clear), tracker.sample_time, tracker.sample_period_inc,
-                           tracker.count))
+            record.append((gray_adc, toggle, toggle_fall, int(rx_clear), tracker.sample_time,
+                           tracker.sample_period_inc, tracker.count))
         edge += 1
     return trace
 
@@ -184,25 +346,380 @@
     return last_bad
 
 
-def write_vectors(directory):
-    """Per-edge input and expected outputs for the RTL bench, with an rx_clear in the middle."""
+def write_vectors(directory, observe="count"):
+    """Per-edge input and expected outputs for the RTL bench, with an rx_clear in the middle. The changed
+    tracker's vectors go on with releases of rx_reset near R = 7 and a clock stop after each, on the same
+    tracker, so that the count check and the edge check make it jump in the second and last gears."""
     record = []
-    trace = run(12.4, 3, duration_us=30.0, clear_at_ns=15000.0, record=record)
+    trackers = []
+    trace = run(12.4, 3, duration_us=30.0, clear_at_ns=15000.0, record=record, observe=observe,
+                preset=trackers.append)
     relock = lock_time_ns([(now, error) for now, error in trace if now > 15000.0], 0.1) - 15000.0
+    if observe == "toggle":
+        release_ns = 1000.0
+        for ratio, kind, amount, after_ns, start_ns in VECTOR_STOPS:
+            at_ns = release_ns + after_ns
+            if kind == "adc_clk":
+                restart_ns = at_ns + amount * ratio * CORE_PERIOD_NS / 4.0
+                stop = {"adc_stop": (at_ns, amount)}
+            else:
+                restart_ns = at_ns + amount
+                stop = {"clk_stop": (at_ns, amount)}
+            timed_run(ratio, start_ns, CROSSING_CORNERS["slow"], observe, restart_ns + 4000.0, release_ns=release_ns,
+                      tracker=trackers[0], record=record, **stop)
+    name = "tracker_vectors.txt" if observe == "count" else f"tracker_{observe}_vectors.txt"
     os.makedirs(directory, exist_ok=True)
-    with open(os.path.join(directory, "tracker_vectors.txt"), "w") as handle:
-        for gray_adc, rx_clear, sample_time, inc, count in record:
-            handle.write(f"{gray_adc:02x} {rx_clear:x} {sample_time:06x} {inc:04x} {count:04x}\n")
+    with open(os.path.join(directory, name), "w") as handle:
+        for gray_adc, toggle, toggle_fall, rx_clear, sample_time, inc, count in record:
+            if observe == "toggle8":
+                handle.write(f"{gray_adc:02x} {toggle:x} {toggle_fall:x} {rx_clear:x} {sample_time:06x} {inc:04x} "
+                             f"{count:04x}\n")
+            elif observe in ("toggle", "toggle4"):
+                handle.write(f"{gray_adc:02x} {toggle:x} {rx_clear:x} {sample_time:06x} {inc:04x} {count:04x}\n")
+            else:
+                handle.write(f"{gray_adc:02x} {rx_clear:x} {sample_time:06x} {inc:04x} {count:04x}\n")
     print(f"vectors written to {directory}, {len(record)} edges, lock after the rx_clear in "
           f"{relock / 1000.0:.2f} us")
 
 
+# the bench vectors' clock stops after a release (R, clock, cycles or ns, time after the release in ns): a quarter
+# sample in the last gear and half a sample in the second, which the edge check and the count check catch, clk
+# for 40 ns in the second gear and three quarters of a sample in the last. The last four repeat them at other start
+# phases, where a jump falls on a cycle with a registered edge.
+VECTOR_STOPS = [(7.0, "adc_clk", 1, 13000.0, 2.1), (7.0, "adc_clk", 2, 2000.0, 2.1),
+                (7.0 * (1.0 + 2e-6), "clk", 40.0, 2000.0, 2.1), (4.0 * 12.60 / CORE_PERIOD_NS, "adc_clk", 3, 13000.0, 2.1),
+                (7.0, "adc_clk", 1, 13000.0, 5.7), (7.0, "adc_clk", 2, 2000.0, 3.9),
+                (7.0 * (1.0 + 2e-6), "clk", 40.0, 2000.0, 3.9), (4.0 * 12.60 / CORE_PERIOD_NS, "adc_clk", 3, 13000.0, 3.9)]
+
+
+# crossing offsets in ns at the first synchronizer stages' decision, from the adc_clk pin less the
+# clk pin, at the slow and fast corners of release 1.4's layout: the count's bits where they sit, the
+# toggle as (rising, falling) on the leaves chosen for it. The falling toggle of the second revision
+# copies the rising one, and the falling adc_clk edge is DUTY_NS off half the period, a duty cycle of 45%
+# or 55%. The third set holds the count's bits at the change's 3.5 ns bound, on which its jump rests.
+DUTY_NS = 0.625
+CROSSING_CORNERS = {
+    "slow": {"gray": [0.38, 0.38, 0.35, 0.34, 0.34, 0.38, 0.39, 0.42], "rise": (0.19, 0.19),
+             "fall": (0.19, 0.19), "duty": DUTY_NS},
+    "fast": {"gray": [0.15, 0.15, 0.13, 0.13, 0.13, 0.15, 0.15, 0.16], "rise": (0.06, 0.06),
+             "fall": (0.06, 0.06), "duty": -DUTY_NS},
+    "bound": {"gray": [3.5] * 8, "rise": (0.19, 0.19), "fall": (0.19, 0.19), "duty": DUTY_NS},
+}
+
+RATIO_PPM = [-300, -100] + list(range(-50, 51, 2)) + [100, 300]
+RATIO_PERIODS_NS = [12.40 + 0.02 * step for step in range(11)]
+ERROR_LIMIT = 0.025
+LOCK_LIMIT = 0.1
+LOCK_LIMIT_NS = 10000.0
+SETTLE_NS = 40000.0
+RESET_NS = 300.0
+RELEASE_NS = 20000.0
+REFERENCE_NS = 45000.0
+SWEEP_NS = 65000.0
+SPREAD_STARTS = 40
+EDGE_MARGIN_NS = 0.001
+ADC_STOPS = [1, 2, 3, 4, 5, 6, 7]
+CLK_STOPS_NS = [20.0, 40.0, 60.0, 80.0]
+STOP_AFTER_NS = [2000.0, 20000.0]
+STOP_PERIODS = [("12.40 ns", 4.0 * 12.40 / CORE_PERIOD_NS), ("7", 7.0), ("7 +2 ppm", 7.0 * (1.0 + 2e-6)),
+                ("12.60 ns", 4.0 * 12.60 / CORE_PERIOD_NS)]
+STOP_STARTS = [0.3, 2.1, 3.9, 5.7]
+
+
+def timed_run(ratio, start_ns, delays, observe, duration_ns, release_ns=None, adc_stop=None, clk_stop=None,
+              tracker=None, record=None):
+    """adc_clk rises at start_ns + k T and clk at whole periods, with optional rx_reset released at
+    release_ns, adc_clk stopped for whole cycles (at_ns, cycles) or clk stopped (at_ns, gap_ns).
+
+    Frames open at every fourth adc_clk edge throughout, and after an rx_reset the first word is
+    the first frame that opens two edges after rx_clear_adc ends, which follows the reset by two
+    edges. A bit is taken by the synchronizer at the first clk edge after it arrives, so the run
+    is deterministic. Returns (time_ns, error) at every clk edge. A tracker passed in goes on from its
+    own state, and record collects the bench vectors.
+    """
+    adc_ns = ratio * CORE_PERIOD_NS / 4.0
+    edges = []
+    k = 0
+    while True:
+        time = start_ns + k * adc_ns
+        if adc_stop is not None and time >= adc_stop[0]:
+            time += adc_stop[1] * adc_ns
+        if time > duration_ns + 2 * adc_ns:
+            break
+        edges.append(time)
+        k += 1
+
+    # receive unit, edge by edge
+    clear_from = clear_to = None
+    if release_ns is not None:
+        clear_from = bisect.bisect_left(edges, release_ns - RESET_NS) + 2
+        clear_to = bisect.bisect_left(edges, release_ns) + 2
+    count = 0
+    index = 0
+    toggle = 0
+    counts = []
+    toggles = []
+    word_starts = []
+    word_indices = []
+    for k, time in enumerate(edges):
+        step = False
+        if clear_from is not None and clear_from <= k < clear_to:
+            count = 0
+            index = 0
+            toggle = 0
+        else:
+            opened = k - 3
+            valid = opened >= 0 if clear_to is None or k < clear_to else opened >= clear_to + 1
+            if valid and opened % 4 == 0:
+                count = (count + 1) & 0xFF
+                step = True
+                word_starts.append(edges[opened])
+                word_indices.append(index)
+                index = (index + 1) & 0xFFFF
+            toggle = 0 if step else toggle ^ 1
+        counts.append(count)
+        toggles.append(toggle)
+
+    # arrivals at the first synchronizer stages
+    masks = {}
+    for bit, delay in enumerate(delays["gray"]):
+        masks[delay] = masks.get(delay, 0) | (1 << bit)
+    groups = [([time + delay for time in edges], mask) for delay, mask in masks.items()]
+    rise_up, rise_down = delays["rise"]
+    fall_up, fall_down = delays["fall"]
+    rise_arrivals = [time + (rise_up if value else rise_down) for time, value in zip(edges, toggles)]
+    half = adc_ns / 2.0 + delays["duty"]
+    fall_arrivals = [time + half + (fall_up if value else fall_down) for time, value in zip(edges, toggles)]
+
+    clear_core = None
+    if release_ns is not None:
+        clear_core = (release_ns - RESET_NS + CORE_PERIOD_NS, release_ns + 17 * CORE_PERIOD_NS)
+    if tracker is None:
+        tracker = Tracker(observe)
+    pointers = [-1] * len(groups)
+    rise_pointer = fall_pointer = word_pointer = -1
+    last = len(edges) - 1
+    trace = []
+    for cycle in range(int(duration_ns / CORE_PERIOD_NS) + 1):
+        now = cycle * CORE_PERIOD_NS
+        if clk_stop is not None and now >= clk_stop[0]:
+            now += clk_stop[1]
+        gray_adc = 0
+        for number, (arrivals, mask) in enumerate(groups):
+            pointer = pointers[number]
+            while pointer < last and arrivals[pointer + 1] < now:
+                pointer += 1
+            pointers[number] = pointer
+            if pointer >= 0:
+                gray_adc |= gray(counts[pointer]) & mask
+        while rise_pointer < last and rise_arrivals[rise_pointer + 1] < now:
+            rise_pointer += 1
+        while fall_pointer < last and fall_arrivals[fall_pointer + 1] < now:
+            fall_pointer += 1
+        rx_clear = clear_core is not None and clear_core[0] <= now < clear_core[1]
+        toggle = toggles[rise_pointer] if rise_pointer >= 0 else 0
+        toggle_fall = toggles[fall_pointer] if fall_pointer >= 0 else 0
+        tracker.edge(gray_adc, rx_clear=rx_clear, toggle_adc=toggle, toggle_fall_adc=toggle_fall)
+        if record is not None:
+            record.append((gray_adc, toggle, toggle_fall, int(rx_clear), tracker.sample_time,
+                           tracker.sample_period_inc, tracker.count))
+
+        while word_pointer + 1 < len(word_starts) and word_starts[word_pointer + 1] <= now:
+            word_pointer += 1
+        if word_pointer < 0:
+            trace.append((now, math.inf))
+            continue
+        true_time = word_indices[word_pointer] + (now - word_starts[word_pointer]) / (4.0 * adc_ns)
+        error = (tracker.sample_time / 256.0 - true_time + 32768.0) % 65536.0 - 32768.0
+        trace.append((now, error))
+    return trace
+
+
+def settled(trace, since_ns):
+    """Worst error from since_ns, and the time from since_ns after which it stays within LOCK_LIMIT."""
+    worst = 0.0
+    last_bad = since_ns
+    for now, error in trace:
+        if now < since_ns:
+            continue
+        if abs(error) > LOCK_LIMIT:
+            last_bad = now
+        worst = max(worst, abs(error))
+    return worst, last_bad - since_ns
+
+
+def release_for(ratio, start_ns):
+    """Release times step through the frame and a core cycle with the start phase."""
+    adc_ns = ratio * CORE_PERIOD_NS / 4.0
+    step = int(round(start_ns * 1000.0)) % 16
+    return RELEASE_NS + step * adc_ns / 4.0 + start_ns
+
+
+def worst_starts(ratio, delays):
+    """Start phases spread over a clk period, plus those that put each toggle edge of a frame
+    1 ps either side of a clk edge at the reference time after the release."""
+    adc_ns = ratio * CORE_PERIOD_NS / 4.0
+    reference = round((RELEASE_NS + REFERENCE_NS) / adc_ns / 4.0) * 4
+    starts = [CORE_PERIOD_NS * (step + 0.5) / SPREAD_STARTS for step in range(SPREAD_STARTS)]
+    for k in range(4):
+        rise = delays["rise"][0 if k % 2 == 0 else 1]
+        fall = delays["fall"][0 if k % 2 == 0 else 1] + adc_ns / 2.0 + delays["duty"]
+        for offset in (rise, fall):
+            for side in (-EDGE_MARGIN_NS, EDGE_MARGIN_NS):
+                starts.append((side - offset - (reference + k) * adc_ns) % CORE_PERIOD_NS)
+    return starts
+
+
+def ratio_case(arguments):
+    ratio, corner, start_ns, observe = arguments
+    release_ns = release_for(ratio, start_ns)
+    trace = timed_run(ratio, start_ns, CROSSING_CORNERS[corner], observe, release_ns + SWEEP_NS,
+                      release_ns=release_ns)
+    error, _ = settled(trace, release_ns + SETTLE_NS)
+    _, lock = settled(trace, release_ns)
+    return ratio, corner, error, lock
+
+
+def stop_case(arguments):
+    ratio, corner, start_ns, after_ns, kind, amount, observe = arguments
+    release_ns = release_for(ratio, start_ns)
+    at_ns = release_ns + after_ns
+    adc_ns = ratio * CORE_PERIOD_NS / 4.0
+    if kind == "adc_clk":
+        restart_ns = at_ns + amount * adc_ns
+        trace = timed_run(ratio, start_ns, CROSSING_CORNERS[corner], observe, restart_ns + SWEEP_NS - 10000.0,
+                          release_ns=release_ns, adc_stop=(at_ns, amount))
+    else:
+        restart_ns = at_ns + amount
+        trace = timed_run(ratio, start_ns, CROSSING_CORNERS[corner], observe, restart_ns + SWEEP_NS - 10000.0,
+                          release_ns=release_ns, clk_stop=(at_ns, amount))
+    error, _ = settled(trace, restart_ns + SETTLE_NS)
+    _, lock = settled(trace, restart_ns)
+    return ratio, corner, kind, amount, error, lock
+
+
+def pool_map(function, cases, jobs):
+    if jobs > 1:
+        import multiprocessing
+        with multiprocessing.Pool(jobs) as pool:
+            return pool.map(function, cases, chunksize=8)
+    return [function(case) for case in cases]
+
+
+def check_ratios(observe, jobs):
+    ratios = [(4.0 * period / CORE_PERIOD_NS, f"{period:.2f} ns") for period in RATIO_PERIODS_NS]
+    ratios += [(7.0 * (1.0 + ppm * 1e-6), f"7 {ppm:+d} ppm") for ppm in RATIO_PPM]
+    ratios.sort()
+    cases = []
+    for ratio, label in ratios:
+        for corner, delays in CROSSING_CORNERS.items():
+            cases += [(ratio, corner, start, observe) for start in worst_starts(ratio, delays)]
+    results = pool_map(ratio_case, cases, jobs)
+
+    worst = {}
+    for ratio, corner, error, lock in results:
+        error_before, lock_before = worst.get((ratio, corner), (0.0, 0.0))
+        worst[(ratio, corner)] = (max(error_before, error), max(lock_before, lock))
+
+    corners = list(CROSSING_CORNERS)
+    print(f"observe {observe}, {len(cases)} runs, each released from rx_reset mid-run and followed for "
+          f"{SWEEP_NS / 1000.0:.0f} us: error from {SETTLE_NS / 1000.0:.0f} us (sample) and lock within "
+          f"{LOCK_LIMIT} sample (us) per crossing set")
+    print("R          adc_clk        " + "".join(f"{corner:>16}" for corner in corners))
+    failures = []
+    for ratio, label in ratios:
+        cells = ""
+        for corner in corners:
+            error, lock = worst[(ratio, corner)]
+            locked = f"{lock / 1000.0:6.2f}" if lock < SWEEP_NS - 2 * CORE_PERIOD_NS else " never"
+            cells += f"  {error:.4f} {locked}"
+            if error > ERROR_LIMIT or lock > LOCK_LIMIT_NS:
+                failures.append(f"{label}/{corner}")
+        print(f"{ratio:.6f}   {ratio * CORE_PERIOD_NS / 4.0:.5f} ns {label:>12}{cells}")
+    error = max(value[0] for value in worst.values())
+    lock = max(value[1] for value in worst.values())
+    print(f"worst error {error:.4f} sample (limit {ERROR_LIMIT}), worst lock {lock / 1000.0:.2f} us "
+          f"(limit {LOCK_LIMIT_NS / 1000.0:.0f} us)")
+    if failures:
+        listed = ", ".join(failures[:12]) + (f" and {len(failures) - 12} more" if len(failures) > 12 else "")
+        print(f"FAIL: {len(failures)} of {len(worst)} ratio and crossing set pairs, {listed}")
+        return 1
+    print("PASS")
+    return 0
+
+
+def check_stops(observe, jobs):
+    cases = []
+    for label, ratio in STOP_PERIODS:
+        for corner in ("slow", "fast"):
+            for start in STOP_STARTS:
+                for after_ns in STOP_AFTER_NS:
+                    cases += [(ratio, corner, start, after_ns, "adc_clk", cycles, observe) for cycles in ADC_STOPS]
+                    cases += [(ratio, corner, start, after_ns, "clk", gap, observe) for gap in CLK_STOPS_NS]
+    results = pool_map(stop_case, cases, jobs)
+
+    worst = {}
+    for ratio, corner, kind, amount, error, lock in results:
+        error_before, lock_before = worst.get((ratio, kind, amount), (0.0, 0.0))
+        worst[(ratio, kind, amount)] = (max(error_before, error), max(lock_before, lock))
+
+    print(f"observe {observe}, {len(cases)} runs, a clock stopped 2 us or 20 us after a release: "
+          f"error from {SETTLE_NS / 1000.0:.0f} us and lock within {LOCK_LIMIT} sample after the restart")
+    print("stop                " + "".join(f"{label:>18}" for label, ratio in STOP_PERIODS))
+    failures = []
+    stops = [("adc_clk", cycles, f"adc_clk {cycles} cycles") for cycles in ADC_STOPS]
+    stops += [("clk", gap, f"clk {gap:.0f} ns") for gap in CLK_STOPS_NS]
+    for kind, amount, name in stops:
+        cells = ""
+        for label, ratio in STOP_PERIODS:
+            error, lock = worst[(ratio, kind, amount)]
+            locked = f"{lock / 1000.0:6.2f}" if lock < SWEEP_NS - 12000.0 else " never"
+            cells += f"   {error:.4f} {locked}"
+            if error > ERROR_LIMIT or lock > LOCK_LIMIT_NS:
+                failures.append(f"{name}/{label}")
+        print(f"{name:18}{cells}")
+    error = max(value[0] for value in worst.values())
+    lock = max(value[1] for value in worst.values())
+    print(f"worst error {error:.4f} sample (limit {ERROR_LIMIT}), worst lock {lock / 1000.0:.2f} us "
+          f"(limit {LOCK_LIMIT_NS / 1000.0:.0f} us)")
+    if failures:
+        listed = ", ".join(failures[:12]) + (f" and {len(failures) - 12} more" if len(failures) > 12 else "")
+        print(f"FAIL: {len(failures)} of {len(worst)} stop and ratio pairs, {listed}")
+        return 1
+    print("PASS")
+    return 0
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--vectors", help="write bench vectors to this directory")
+    parser.add_argument("--observe", choices=["count", "toggle", "toggle4", "toggle8"], default="count",
+                        help="count steps (release 1.4), the adc_clk toggle's edges four to a correction "
+                             "(sample time ECO), every edge of it (first revision) or of it and a falling "
+                             "toggle (second revision)")
+    parser.add_argument("--check-ratios", action="store_true",
+                        help="sweep the ratios around 7 at the worst start phases and crossing offsets")
+    parser.add_argument("--check-stops", action="store_true",
+                        help="stop adc_clk or clk after a release and check the recovery")
+    parser.add_argument("--toggle-offsets", type=float, nargs=4,
+                        metavar=("SLOW_RISE", "SLOW_FALL", "FAST_RISE", "FAST_FALL"),
+                        help="the ratio check at a layout's toggle offsets in ns (the toggle's rising and falling "
+                             "output at slow and fast), in place of the slow and fast sets, without the bound set")
+    parser.add_argument("--jobs", type=int, default=1)
     arguments = parser.parse_args()
+    if arguments.toggle_offsets:
+        slow = tuple(arguments.toggle_offsets[:2])
+        fast = tuple(arguments.toggle_offsets[2:])
+        CROSSING_CORNERS["slow"] = dict(CROSSING_CORNERS["slow"], rise=slow, fall=slow)
+        CROSSING_CORNERS["fast"] = dict(CROSSING_CORNERS["fast"], rise=fast, fall=fast)
+        del CROSSING_CORNERS["bound"]
+        print(f"toggle offsets {slow[0]:.4f}/{slow[1]:.4f} ns at slow and {fast[0]:.4f}/{fast[1]:.4f} ns at fast")
+    if arguments.check_ratios:
+        return check_ratios(arguments.observe, arguments.jobs)
+    if arguments.check_stops:
+        return check_stops(arguments.observe, arguments.jobs)
     if arguments.vectors:
-        write_vectors(arguments.vectors)
+        write_vectors(arguments.vectors, arguments.observe)
 
     limit = 0.1
     settle_ns = 40000.0
@@ -213,7 +730,7 @@
         worst_lock = 0.0
         worst_error = 0.0
         for seed in seeds:
-            trace = run(period, seed, duration_us=120.0)
+            trace = run(period, seed, duration_us=120.0, observe=arguments.observe)
             worst_lock = max(worst_lock, lock_time_ns(trace, limit))
             worst_error = max(worst_error, max(abs(error) for now, error in trace if now > settle_ns))
         print(f"{period:.2f} ns  {worst_lock / 1000.0:6.2f} us      {worst_error:.4f} sample")
@@ -226,13 +743,13 @@
         tracker.count = 0xFFF0
         tracker.stage1 = tracker.stage2 = gray(0xF0)
 
-    trace = run(12.4, 99, duration_us=60.0, start_count=0xFFF0, preset=near_wrap)
+    trace = run(12.4, 99, duration_us=60.0, start_count=0xFFF0, preset=near_wrap, observe=arguments.observe)
     wrap_error = max(abs(error) for now, error in trace if now > 20000.0)
     print(f"index wrap at 65536: error after 20 us {wrap_error:.4f} sample")
     if wrap_error > limit:
         failures.append("wrap")
 
-    print(f"gears {GEARS}, INC_RESET {INC_RESET}")
+    print(f"gears {Tracker(arguments.observe).gears}, INC_RESET {INC_RESET}")
     if failures:
         print(f"FAIL: {failures}")
         return 1
