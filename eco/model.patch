--- a/model/tracker.py
+++ b/model/tracker.py
@@ -19,6 +19,13 @@
 
 # (corrections before the next gear, phase gain shift, frequency gain shift)
 GEARS = [(64, 2, 6), (576, 4, 11), (None, 6, 15)]
+TOGGLE_GEARS = [(64, 2, 7), (1023, 5, 13), (None, 7, 18)]
+
+# the toggle's error is taken modulo half a sample, and half an output LSB is added so that
+# the 16.8 port rounds instead of truncating
+HALF_SAMPLE_MASK = (1 << (FRACTION_BITS - 1)) - 1
+QUARTER = 1 << (FRACTION_BITS - 2)
+ROUNDING = 1 << 15
 
 TIME_MASK = (1 << TIME_BITS) - 1
 INC_MASK = (1 << INC_BITS) - 1
@@ -42,11 +49,20 @@
 
 
 class Tracker:
-    """Register-level mirror of the RTL, stepped once per core clock edge."""
+    """Register-level mirror of the RTL, stepped once per core clock edge.
+
+    With observe="count" the loop measures the word count's steps (release 1.4). With
+    observe="toggle" it measures every edge of the receive unit's adc_clk toggle and uses
+    the count steps only to acquire.
+    """
 
-    def __init__(self):
+    def __init__(self, observe="count"):
+        self.observe = observe
+        self.gears = TOGGLE_GEARS if observe == "toggle" else GEARS
         self.stage1 = 0
         self.stage2 = 0
+        self.toggle1 = 0
+        self.toggle2 = 0
         self.latency = 0
         self.clear()
 
@@ -62,6 +78,8 @@
         self.corrections = 0
         self.time = 0
         self.inc = INC_RESET
+        self.toggle_last = self.toggle2
+        self.quarter = 0
 
     @property
     def sample_time(self):
@@ -71,7 +89,7 @@
     def sample_period_inc(self):
         return self.inc >> 8
 
-    def edge(self, gray_adc, rx_clear=False):
+    def edge(self, gray_adc, rx_clear=False, toggle_adc=0):
         binary = gray_to_binary(self.stage2)
         step = (binary - self.count) & 0xFF
 
@@ -80,8 +98,16 @@
         error = signed(measured - self.time, TIME_BITS)
         far = not (-JUMP_LIMIT <= error < JUMP_LIMIT)
 
+        # error against the measured toggle edge, modulo half a sample. The latency holds a
+        # quarter sample in its low 23 bits, the time of a falling edge, so a rising edge flips
+        # that bit.
+        quarter_error = error & HALF_SAMPLE_MASK
+        if self.toggle_last:
+            quarter_error ^= QUARTER
+        quarter_error = signed(quarter_error, FRACTION_BITS - 1)
+
         # loop update
-        limit, phase_shift, frequency_shift = GEARS[self.gear]
+        limit, phase_shift, frequency_shift = self.gears[self.gear]
         correction = 0
         inc_next = self.inc
         gear_next = self.gear
@@ -94,6 +120,9 @@
             else:
                 correction = self.error >> phase_shift
                 inc_next = (self.inc + (self.error >> frequency_shift)) & INC_MASK
+                if self.observe == "toggle":
+                    # rounded, because a truncating shift by 18 would hold the phase 2^-7 sample late
+                    inc_next = (self.inc + ((self.error + (1 << (frequency_shift - 1))) >> frequency_shift)) & INC_MASK
                 if limit is not None:
                     corrections_next = self.corrections + 1
                     if corrections_next == limit:
@@ -101,17 +130,36 @@
         time_next = (self.time + self.inc + correction) & TIME_MASK
         latency_next = signed((ADC_LATENCY << 16) - (1 << FRACTION_BITS) + 2 * self.inc + (self.inc >> 1),
                               LATENCY_BITS)
+        if self.observe == "toggle":
+            latency_next = signed(latency_next + ROUNDING, LATENCY_BITS)
 
         self.stage1, self.stage2 = gray_adc, self.stage1
+        toggle = self.toggle2
+        self.toggle1, self.toggle2 = toggle_adc, self.toggle1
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
+        if self.observe == "toggle":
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
+        else:
+            self.error_valid = self.step_one and self.armed
+            self.jump = self.step_one and (not self.acquired or far)
+            if self.step_one:
+                self.error = error
+                self.armed = 1
         if self.error_valid:
             self.acquired = 1
         self.count = (self.count + step) & 0xFFFF
@@ -122,7 +170,8 @@
         self.corrections = corrections_next
 
 
-def run(adc_period_ns, seed, duration_us=100.0, start_count=0, preset=None, clear_at_ns=None, record=None):
+def run(adc_period_ns, seed, duration_us=100.0, start_count=0, preset=None, clear_at_ns=None, record=None,
+        observe="count"):
     """Simulate both clocks with random phases and return (time_ns, error) at every core edge.
 
     With clear_at_ns, the receive unit's counter is held at 0 for 100 ns from then and the
@@ -138,7 +187,7 @@
     if clear_at_ns is not None:
         release_ns = clear_at_ns + 100.0
         clear_end_ns = release_ns + 16 * CORE_PERIOD_NS
-    tracker = Tracker()
+    tracker = Tracker(observe)
     if preset is not None:
         preset(tracker)
     trace = []
@@ -163,13 +212,17 @@
             words_stepped -= 1
         count = 0 if held else max(words_stepped, 0) + start_count
         gray_adc = gray(count & 0xFF)
-        tracker.edge(gray_adc, rx_clear=rx_clear)
+
+        # the toggle flips at every adc_clk edge and is 0 after the one that steps the count
+        edges = math.floor((now - adc_phase) / adc_period_ns)
+        toggle = (edges - round((first_word - adc_phase) / adc_period_ns) - 3) & 1 if edges >= 0 else 0
+        tracker.edge(gray_adc, rx_clear=rx_clear, toggle_adc=toggle)
         true_time = (now - first_word) / sample_ns + start_count
         estimate = tracker.sample_time / 256.0
         error = (estimate - true_time + 32768.0) % 65536.0 - 32768.0
         trace.append((now, error))
         if record is not None:
-            record.append((gray_adc, int(rx_clear), tracker.sample_time, tracker.sample_period_inc,
+            record.append((gray_adc, toggle, int(rx_clear), tracker.sample_time, tracker.sample_period_inc,
                            tracker.count))
         edge += 1
     return trace
@@ -184,25 +237,158 @@
     return last_bad
 
 
-def write_vectors(directory):
+def write_vectors(directory, observe="count"):
     """Per-edge input and expected outputs for the RTL bench, with an rx_clear in the middle."""
     record = []
-    trace = run(12.4, 3, duration_us=30.0, clear_at_ns=15000.0, record=record)
+    trace = run(12.4, 3, duration_us=30.0, clear_at_ns=15000.0, record=record, observe=observe)
     relock = lock_time_ns([(now, error) for now, error in trace if now > 15000.0], 0.1) - 15000.0
     os.makedirs(directory, exist_ok=True)
     with open(os.path.join(directory, "tracker_vectors.txt"), "w") as handle:
-        for gray_adc, rx_clear, sample_time, inc, count in record:
-            handle.write(f"{gray_adc:02x} {rx_clear:x} {sample_time:06x} {inc:04x} {count:04x}\n")
+        for gray_adc, toggle, rx_clear, sample_time, inc, count in record:
+            if observe == "toggle":
+                handle.write(f"{gray_adc:02x} {toggle:x} {rx_clear:x} {sample_time:06x} {inc:04x} {count:04x}\n")
+            else:
+                handle.write(f"{gray_adc:02x} {rx_clear:x} {sample_time:06x} {inc:04x} {count:04x}\n")
     print(f"vectors written to {directory}, {len(record)} edges, lock after the rx_clear in "
           f"{relock / 1000.0:.2f} us")
 
 
+# crossing delays in ns, from the adc_clk pin to the first synchronizer stage less the clk pin
+# to its clock pin. The count's bit 1 lags the others by a quarter of a core cycle at slow, well
+# inside the crossing's 7.0 ns set_max_delay, and by 0.45 of that at fast, the ratio of the clk
+# insertion at the two corners in run final12. The toggle's path is bounded to +-0.20 ns, with
+# slow at the top and fast at the bottom, and its rising edge later than its falling edge by
+# the scan flop's clock-to-output skew in the kit's Liberty.
+CROSSING_CORNERS = {
+    "none": {"gray": [0.0] * 8, "toggle": (0.0, 0.0)},
+    "slow": {"gray": [0.0, 1.79, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0], "toggle": (0.20, 0.05)},
+    "fast": {"gray": [0.0, 0.80, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0], "toggle": (-0.15, -0.20)},
+}
+
+RATIO_PPM = [-300, -100, -30, 0, 30, 100, 300]
+RATIO_PERIODS_NS = [12.40 + 0.02 * step for step in range(11)]
+ERROR_LIMIT = 0.025
+LOCK_LIMIT_NS = 10000.0
+SETTLE_NS = 40000.0
+SWEEP_NS = 140000.0
+REFERENCE_NS = 70000.0
+EDGE_MARGIN_NS = 0.001
+
+
+def timed_run(ratio, start_ns, delays, observe, duration_ns=SWEEP_NS):
+    """Release at 0 with adc_clk edges at start_ns + k T, every Gray bit and toggle edge delayed.
+
+    A bit is taken by the synchronizer at the first clk edge after it arrives, so the run is
+    deterministic. Word 0 opens at edge 0 and the toggle rises on even edges.
+    """
+    adc_ns = ratio * CORE_PERIOD_NS / 4.0
+    sample_ns = 4.0 * adc_ns
+    masks = {}
+    for bit, delay in enumerate(delays["gray"]):
+        masks[delay] = masks.get(delay, 0) | (1 << bit)
+    rise, fall = delays["toggle"]
+    early = min(rise, fall)
+    tracker = Tracker(observe)
+    trace = []
+    for edge in range(int(duration_ns / CORE_PERIOD_NS) + 1):
+        now = edge * CORE_PERIOD_NS
+        gray_adc = 0
+        for delay, mask in masks.items():
+            count = max(0, math.ceil((now - delay - start_ns - 3.0 * adc_ns) / sample_ns))
+            gray_adc |= gray(count & 0xFF) & mask
+
+        # latest toggle edge at the synchronizer
+        k = math.ceil((now - early - start_ns) / adc_ns) - 1
+        if k >= 0 and start_ns + k * adc_ns + (rise if k % 2 == 0 else fall) >= now:
+            k -= 1
+        toggle = (k - 3) & 1 if k >= 0 else 0
+
+        tracker.edge(gray_adc, toggle_adc=toggle)
+        error = (tracker.sample_time / 256.0 - (now - start_ns) / sample_ns + 32768.0) % 65536.0 - 32768.0
+        trace.append((now, error))
+    return trace
+
+
+def worst_starts(ratio, delays):
+    """Start phases that put a count step or a toggle edge just either side of a clk edge near
+    the reference time, plus eight spread over one clk period."""
+    adc_ns = ratio * CORE_PERIOD_NS / 4.0
+    reference = round(REFERENCE_NS / adc_ns / 4.0) * 4
+    arrivals = [(reference + 3, delay) for delay in sorted(set(delays["gray"]))]
+    rise, fall = delays["toggle"]
+    arrivals += [(reference + k, rise if k % 2 == 0 else fall) for k in range(4)]
+    starts = [CORE_PERIOD_NS * step / 8.0 for step in range(8)]
+    for k, delay in arrivals:
+        for side in (-EDGE_MARGIN_NS, EDGE_MARGIN_NS):
+            starts.append((side - delay - k * adc_ns) % CORE_PERIOD_NS)
+    return starts
+
+
+def ratio_case(arguments):
+    ratio, corner, start_ns, observe = arguments
+    trace = timed_run(ratio, start_ns, CROSSING_CORNERS[corner], observe)
+    worst = max(abs(error) for now, error in trace if now >= SETTLE_NS)
+    return ratio, corner, worst, lock_time_ns(trace, 0.1)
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
+    if jobs > 1:
+        import multiprocessing
+        with multiprocessing.Pool(jobs) as pool:
+            results = pool.map(ratio_case, cases, chunksize=4)
+    else:
+        results = [ratio_case(case) for case in cases]
+
+    worst = {}
+    for ratio, corner, error, lock in results:
+        error_before, lock_before = worst.get((ratio, corner), (0.0, 0.0))
+        worst[(ratio, corner)] = (max(error_before, error), max(lock_before, lock))
+
+    corners = list(CROSSING_CORNERS)
+    print(f"observe {observe}, {len(cases)} runs of {SWEEP_NS / 1000.0:.0f} us, error from {SETTLE_NS / 1000.0:.0f} us "
+          f"(sample) and lock within 0.1 sample (us) per crossing corner")
+    print("R          adc_clk        " + "".join(f"{corner:>17}" for corner in corners))
+    failures = []
+    for ratio, label in ratios:
+        cells = ""
+        for corner in corners:
+            error, lock = worst[(ratio, corner)]
+            locked = f"{lock / 1000.0:6.2f}" if lock < SWEEP_NS - 2 * CORE_PERIOD_NS else " never"
+            cells += f"   {error:.4f} {locked}"
+            if error > ERROR_LIMIT or lock > LOCK_LIMIT_NS:
+                failures.append(f"{label}/{corner}")
+        print(f"{ratio:.6f}   {ratio * CORE_PERIOD_NS / 4.0:.5f} ns {label:>12}{cells}")
+    error = max(value[0] for value in worst.values())
+    lock = max(value[1] for value in worst.values())
+    locked = f"{lock / 1000.0:.2f} us" if lock < SWEEP_NS - 2 * CORE_PERIOD_NS else f"none within {SWEEP_NS / 1000.0:.0f} us"
+    print(f"worst error {error:.4f} sample (limit {ERROR_LIMIT}), worst lock {locked} (limit {LOCK_LIMIT_NS / 1000.0:.0f} us)")
+    if failures:
+        print(f"FAIL: {len(failures)} of {len(worst)} ratio and corner pairs, " + ", ".join(failures))
+        return 1
+    print("PASS")
+    return 0
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--vectors", help="write bench vectors to this directory")
+    parser.add_argument("--observe", choices=["count", "toggle"], default="count",
+                        help="count steps (release 1.4) or adc_clk toggle edges (sample time ECO)")
+    parser.add_argument("--check-ratios", action="store_true",
+                        help="sweep the ratios around 7 at the worst start phases and crossing corners")
+    parser.add_argument("--jobs", type=int, default=1)
     arguments = parser.parse_args()
+    if arguments.check_ratios:
+        return check_ratios(arguments.observe, arguments.jobs)
     if arguments.vectors:
-        write_vectors(arguments.vectors)
+        write_vectors(arguments.vectors, arguments.observe)
 
     limit = 0.1
     settle_ns = 40000.0
@@ -213,7 +399,7 @@
         worst_lock = 0.0
         worst_error = 0.0
         for seed in seeds:
-            trace = run(period, seed, duration_us=120.0)
+            trace = run(period, seed, duration_us=120.0, observe=arguments.observe)
             worst_lock = max(worst_lock, lock_time_ns(trace, limit))
             worst_error = max(worst_error, max(abs(error) for now, error in trace if now > settle_ns))
         print(f"{period:.2f} ns  {worst_lock / 1000.0:6.2f} us      {worst_error:.4f} sample")
@@ -226,13 +412,13 @@
         tracker.count = 0xFFF0
         tracker.stage1 = tracker.stage2 = gray(0xF0)
 
-    trace = run(12.4, 99, duration_us=60.0, start_count=0xFFF0, preset=near_wrap)
+    trace = run(12.4, 99, duration_us=60.0, start_count=0xFFF0, preset=near_wrap, observe=arguments.observe)
     wrap_error = max(abs(error) for now, error in trace if now > 20000.0)
     print(f"index wrap at 65536: error after 20 us {wrap_error:.4f} sample")
     if wrap_error > limit:
         failures.append("wrap")
 
-    print(f"gears {GEARS}, INC_RESET {INC_RESET}")
+    print(f"gears {GEARS if arguments.observe == 'count' else TOGGLE_GEARS}, INC_RESET {INC_RESET}")
     if failures:
         print(f"FAIL: {failures}")
         return 1
