--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -437,7 +437,29 @@
 ---------
 
 Every crossing and asynchronous input is bounded by ``set_max_delay`` of at
-most 7.0 ns with ``set_false_path -hold``.
+most 7.0 ns with ``set_false_path -hold``, except the two sample toggles. Each
+edge of a toggle is a measurement of the sample time, so the offset of its path
+from the ``adc_clk`` pin to the first synchronizer stage, less the delay from
+the ``clk`` pin to that stage's clock pin, takes a share of the sample time's
+error (section Sample time base). The change's own constraints bound it from
+-0.46 ns to +0.46 ns with the insertion of both clocks counted. For each toggle
+they set ``set_max_delay 0.46`` and ``set_min_delay -0.46`` from the toggle
+flop to the first stage's ``D`` pin, without ``-ignore_clock_latency``, and
+the frozen ``set_false_path -hold`` from ``adc_clk`` to ``clk`` is narrowed to
+exclude those two pins, with the reason written beside it. The falling toggle
+is timed from the falling edge of ``adc_clk``.
+
+The window is what sign-off's timing at slow can close. The setup check takes
+off the 0.2 ns setup uncertainty and the first stage's setup (0.19 ns for
+``sg13g2_dfrbp_1``), and the hold check adds the 0.05 ns hold uncertainty and
+the stage's hold (-0.05 ns), so the checked offset must lie from -0.46 ns to
++0.07 ns. The 5% derates move the late offset up and the early one down by
+5% of the two unshared paths, about 2.6 ns of ``adc_clk`` tree, flop and wire
+and 2.5 ns of ``clk`` tree in run final12, 0.26 ns each way. That leaves
+0.01 ns for the placement of the toggles and their first stages. Because the
+setup and hold margins stand for jitter and the stage's aperture, the
+offset at which the stage decides lies within the window. At fast the same sum
+needs 0.27 ns either way, so slow sets the window.
 
 .. list-table::
    :header-rows: 1
@@ -455,8 +477,12 @@
      - Gray code through a two-flop ``ifr_sync``
    * - Sample count (8 bits)
      - ``adc_clk`` to core
-     - Gray code through ``ifr_sync``, extended to 16 bits and filtered by the
-       tracker
+     - Gray code through ``ifr_sync``, extended to 16 bits. The tracker
+       acquires on it and checks the toggles against it
+   * - Sample toggles (2 bits)
+     - ``adc_clk`` to core
+     - Each bit through its own two-flop ``ifr_sync``, edge-detected in the
+       tracker, which measures the sample time at every edge
    * - FIFO overflow events, one per axis
      - ``adc_clk`` to core
      - Toggle through ``ifr_sync``, edge-detected in ``ifr_config``
@@ -572,67 +598,320 @@
 Sample ``n`` is acquired at the ``adc_clk`` rising edge that opens word ``n``
 (the cycle with ``adc_frame`` high). The receive unit counts words in 8 bits
 and passes the count as Gray code, which changes three ``adc_clk`` cycles
-(0.75 sample) after the word begins. The tracker (``ifr_sample_time``) extends
-the synchronized count to 16 bits and runs a second-order loop (phase and
-increment) every core cycle. Its output ``sample_time`` is
-``s(t) = n + (t - t_n) / T_sample``, unsigned 16.8, compensated for the 0.75
-sample of word assembly and the 2.5 core cycles of synchronization. It also
-gives ``sample_period_inc``, samples per core cycle as unsigned 0.16, and the
-extended count with which the lane widens the 8-bit FIFO tags to 16-bit sample
-indices.
+(0.75 sample) after the word begins. Beside the count it keeps two toggles.
+The rising toggle (``sample_toggle_adc``) changes at every rising edge of
+``adc_clk`` and is forced to 0 at the edge that steps the count, so it rises at
+the first and third edge of a word and falls at the second and fourth. The
+falling toggle (``sample_toggle_fall_adc``) takes the value of the rising one
+at every falling edge of ``adc_clk``, so it repeats that pattern half an
+``adc_clk`` period (1/8 sample) later. Both are 0 while ``rst_adc_n`` is
+asserted and while ``rx_clear_adc`` is high, and both leave 0 with the first
+word after that. The tracker (``ifr_sample_time``) extends the synchronized
+count to 16 bits and runs a second-order loop (phase and increment) every core
+cycle. Its output ``sample_time`` is ``s(t) = n + (t - t_n) / T_sample``,
+unsigned 16.8, compensated for the 0.75 sample of word assembly and the 2.5
+core cycles of synchronization, and rounded to the nearest 1/256 sample. It
+also gives ``sample_period_inc``, samples per core cycle as unsigned 0.16, and
+the extended count with which the lane widens the 8-bit FIFO tags to 16-bit
+sample indices. The extended count comes from the Gray count alone, so the
+tags keep their meaning.
 
 The loop keeps ``s`` as unsigned 16.24 and the increment as unsigned 0.24,
-starting at the nominal 7.142 / 50 samples per cycle. Only count steps of
-exactly one are measurements. The first arms the loop and the second makes it
-jump to the measurement, so a catch-up after reset is never taken as a
-measurement. Each error, measured value less ``s``, corrects ``s`` by a
-proportional share and the increment by an integral share. An error of two
-samples or more makes it jump again. The gains shift down in three gears (2^-2
-and 2^-6 for 64 corrections, then 2^-4 and 2^-11 up to 576, then 2^-6 and
-2^-15), so it locks fast and then averages the half-cycle quantization of the
-crossing.
+starting at the nominal 7.142 / 50 samples per cycle. The count serves to
+acquire and to check, and only its steps of exactly one are measurements. The
+first arms the loop and the second makes it jump to the measurement, so a
+catch-up after reset is never taken as a measurement. The count's measured
+time is taken 3.5 ns later than the nominal 2.5 cycles of synchronization,
+half the crossing's 7.0 ns bound, so the jump leaves ``s`` within half a cycle
+plus 3.5 ns (7.07 ns, 0.143 sample at 12.40 ns) of the true time at any Gray
+delay inside the bound.
+
+After the jump every edge of either toggle is a measurement. The direction of
+an edge gives its time modulo half a sample (for the rising toggle a rising
+edge at a whole or half sample and a falling edge a quarter later, for the
+falling toggle the same times plus 1/8 sample), so its error, measured time
+less ``s``, is taken modulo half a sample, between -1/4 and +1/4 sample. A
+single edge adds its own quantization of up to half a cycle and the toggle
+window of 0.46 ns (section Crossings) to the error of ``s``. That is 7.07 ns
+plus 3.57 ns plus 0.46 ns, 11.1 ns against a quarter sample of 12.4 ns, so an
+edge is never taken for its neighbour, even in the first correction after a
+jump. The toggles' errors need no adder of their own. Each is the low 23 bits
+of the count's error with bit 22 inverted for a rising edge, and the falling
+toggle's also has 1/8 sample added, which changes only bits 21 and 22. When
+edges of both toggles are taken in one cycle, the loop corrects by the sum of
+their errors. Each error corrects ``s`` by a proportional share and the
+increment by an integral share. The integral share is rounded to the nearest
+LSB, because a truncating shift would hold the phase late by the share's
+half LSB. The gains shift down in three gears, so the loop locks within a few
+samples and then averages the quantization of the crossing.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Gear
+     - Corrections
+     - Phase gain
+     - Increment gain
+   * - 0
+     - first 128
+     - 2^-3
+     - 2^-8
+   * - 1
+     - up to 2,047
+     - 2^-6
+     - 2^-14
+   * - 2
+     - after that
+     - 2^-8
+     - 2^-19
+
+With eight edges per sample, the last gear has a damping factor of 1.5 and a
+natural frequency of 0.0103 per sample, and it averages over about 32 samples.
+
+A count step that disagrees with ``s`` by two samples or more makes the loop
+jump again. From gear 1 on, which begins 128 corrections (about 0.8 us) after
+a jump, two more cases make it jump at the next count step. The toggles cannot
+tell ``s`` from ``s`` plus a multiple of half a sample. With the 3.5 ns offset
+a correct ``s`` gives count errors within 0.143 sample, and the loop's own
+error is within 0.05 sample by then, while an ``s`` off by half a sample gives
+at least 0.5 less both, 0.307 sample. So a count error of a quarter sample or
+more makes the loop jump. An ``s`` held about a quarter sample off is the other
+case. There about half the edges wrap to the other side of the modulo, and at
+the few phases near ``R = 7`` the loop can rest there, where the count cannot
+tell it from a correct ``s``. A settled loop never sees a toggle error of
+3/16 sample, because half a cycle, the window, the falling edge's error and the
+loop's own 0.05 sample add to 0.13 sample at most, whereas a loop held a
+quarter sample off sees almost nothing else. So a toggle error of 3/16 sample or more marks the
+loop, and the next count step makes it jump. Gear 0 is left out of both checks
+because the loop's error after a jump is still up to 0.143 sample there.
+
+A stop of either clock is what leaves such errors. During a stop of ``clk``
+the loop loses the stopped time, and during a stop of ``adc_clk`` the toggles'
+edges stop while ``s`` runs on, so ``s`` can be any amount off at the restart.
+The toggles then pull it to the nearest multiple of half a sample or hold it
+near a quarter sample off, the next count step makes it jump, and the error
+follows the same course as after a release. A stop of ``clk`` must stay below
+255 samples (12.7 us), or the 8-bit count's step is taken modulo 256 and the
+extended count loses whole multiples of 256.
+
+The change from release 1.4 adds twelve flops: the two toggles in the receive
+unit (the falling one clocked by the inverted ``adc_clk``), two synchronizer
+stages, the last synchronized level and the edge flag for each toggle, one
+more bit of the gear's correction counter and the mark of a wide toggle error.
+Its logic is the adder of the two toggles' errors (24 bits), the 3.5 ns offset
+of the count's measured time (a 26-bit constant add), the checks of the count
+error against a quarter sample and of the toggles' errors against 3/16 sample,
+the select of the error, the rounding carry of the increment and a few gates
+of control. In the kit's Liberty ``sg13g2_sdfrbp_1`` is 68.95 um2, so the
+flops take 827 um2. The logic is estimated at 2,600 um2 from about 64 adder
+bits of two XOR gates and one AND-OR gate each (38 um2 a bit) and about 170
+simple gates, an estimate of 3,400 um2 before repair, inside the 6,700 um2
+that the 52% utilization leaves to the change. The new flops are spread over
+the chains within their groups' segments, two in each of the four chains of
+1,447 flops and one in each of the others, so every chain has 1,449 flops
+(11,592 in all) and one load still takes 36.2 us. No chain ends on a first
+synchronizer stage.
+
+Error of the sample time
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+The error is set by the ratio ``R = 4 T_adc / T_clk`` of a sample to a core
+cycle. Half an ``adc_clk`` period is ``R / 8`` cycles. Where that is a fraction
+``a / b`` in lowest terms, the edges of the two toggles meet ``clk`` at only
+``b`` phases, and as every measurement is quantized to a whole cycle, their
+average can be off by up to ``1 / (2b)`` cycle. At ``R = 7`` (``adc_clk``
+12.4985 ns with ``clk`` at 7.142 ns) half a period is 7/8 cycle, so the edges
+fall at eight phases an eighth of a cycle apart, and the average is off by up
+to 1/16 cycle (0.446 ns, 0.0089 sample) at the worst start phase. Taking the
+rising toggle alone on both edges of ``clk`` would not help there, because a
+whole ``adc_clk`` period of 7/4 cycles puts its edges on the same four phases
+of either edge of ``clk``. Between 12.40 ns and 12.60 ns no other fraction has
+``b`` below 23, so elsewhere the bias is at most 1/46 cycle (0.003 sample) when
+it is averaged.
+
+Off 7 the phases drift by ``7 |R / 7 - 1|`` cycle per sample, and the bias
+steps by 1/8 cycle (0.0179 sample) whenever one of them crosses a ``clk`` edge.
+The last gear follows steps that come more than about 32 samples apart, which
+is every ratio within about 560 ppm of 7. There the error is the bias of the
+moment plus the loop's response to its last step, which overshoots by 7.5% at
+a damping factor of 1.5, 0.0013 sample. Beyond that band the loop averages the
+steps down towards the 0.003 sample of the ratio's own fraction. No ratio in
+the range has fewer phases or larger steps than those near 7, so the sum below
+bounds the error between the ratio check's points as well as at them.
+
+The toggles' edges reach their first synchronizer stages after an offset, the
+delay from the ``adc_clk`` pin through its tree, the toggle flop and the wire,
+less the delay from the ``clk`` pin to that stage's clock pin. The loop takes
+the offset as 0, its value in RTL simulation. Since a later edge is never
+measured earlier, the average with every offset inside the window of
+``+-w`` lies between the averages with all offsets at ``-w`` and at ``+w``, so
+the window adds ``w`` to the bias whatever the offsets of the two toggles and
+their two directions. The falling toggle also carries the error of the falling
+``adc_clk`` edge at the pin, its distance from half the period, and it adds
+fully, half by moving four of the eight phases and half by their mean. The
+tree's own rise and fall delays are in the window, because sign-off times the
+falling toggle from the falling edge.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Term
+     - Error (sample)
+   * - Phase bias at ``R = 7``, eight phases, 1/16 cycle
+     - 0.0089
+   * - Toggle window, 0.46 ns either way
+     - 0.0092
+   * - Falling ``adc_clk`` edge within 0.10 ns of half the period at the pin
+     - 0.0020
+   * - Rounding of ``sample_time`` to 1/256 sample
+     - 0.0020
+   * - Overshoot of the last gear after a bias step, 7.5% of 1/8 cycle
+     - 0.0013
+   * - Ripple of the last gear over eight edges, 2^-8 of one cycle
+     - 0.0006
+   * - Sum, against the specification's 0.025 sample
+     - 0.0240
+
+At full Doppler 0.025 sample is 0.011 turn, which with the strobe's 0.032 turn
+leaves 0.043 turn against the accuracy bound's 0.080 turn. Each further
+0.05 ns of window or of the falling edge's error costs 0.001 sample, so the
+budget leaves no room to widen the window.
+
+The jump comes at the second count step after a release, within about three
+samples, and leaves ``s`` within 0.143 sample. Gear 0 removes an eighth of the
+remaining error at each toggle edge, eight per sample, so about two samples
+bring it within 0.1 sample, about 0.3 us after a release against the 10 us of
+the specification.
 
 .. list-table::
    :header-rows: 1
 
-   * - ``adc_clk`` period
-     - Lock (error within 0.1 sample)
-     - Worst error after 40 us
-   * - 12.40 ns
-     - 5.5 us
-     - 0.011 sample
-   * - 12.45 ns
-     - 5.2 us
-     - 0.015 sample
-   * - 12.50 ns
-     - 26.6 us
-     - 0.099 sample
-   * - 12.55 ns
-     - 5.4 us
-     - 0.014 sample
-   * - 12.60 ns
-     - 5.5 us
-     - 0.009 sample
-
-The figures come from the tracker's reference model over six phase pairs per
-period. At exactly 12.5 ns a sample is 7.0008 core cycles, so the sampling
-phase of the count step drifts through a cycle only every 62 us, the loop
-cannot average the quantization, and the error follows that slow sawtooth up
-to 0.1 sample (0.045 turn at full Doppler). With the strobe's 0.032 turn that
-is 0.077 turn, just inside the bound of 0.080 turn. The accuracy bound of the
-chapter Ports and registers applies from 40 us after a release, which covers
-the lock at every period, and the testbench runs the ADC clock at 12.4 ns.
-
-A sweep of the RTL over 1,792 releases per period (run tracker12, periods
-12.40 to 12.60 ns, axes at up to 0.45 turn per sample) found more near
-12.5 ns than the model. At 12.50 ns the last miss of the accuracy bound came
-38.4 us after a release, so the 40 us keeps only 1.6 us. At 12.498 ns the
-sample time's error reached 0.105 sample with no lock within 120 us, and the
-worst position error from 40 us on was 0.0785 turn against a bound of
-0.0799 turn. The interface states 0.11 sample for this band, and the extra
-testbench runs the strobe test at 12.5 ns. Narrowing the band needs an RTL
-change of the tracker, such as a dither of its phase, which has not been
-tried.
+   * - ``R``
+     - ``adc_clk`` period
+     - Worst error from 40 us, first revision
+     - Worst error from 40 us
+     - Lock
+   * - 6.9448
+     - 12.4000 ns
+     - 0.0123 sample
+     - 0.0130 sample
+     - 0.26 us
+   * - 6.9896
+     - 12.4800 ns
+     - 0.0141 sample
+     - 0.0131 sample
+     - 0.26 us
+   * - 7, -300 ppm
+     - 12.4947 ns
+     - 0.0219 sample
+     - 0.0155 sample
+     - 0.26 us
+   * - 7, -100 ppm
+     - 12.4972 ns
+     - 0.0282 sample
+     - 0.0197 sample
+     - 0.26 us
+   * - 7, -50 ppm
+     - 12.4979 ns
+     - 0.0293 sample
+     - 0.0207 sample
+     - 0.26 us
+   * - 7, -10 ppm
+     - 12.4984 ns
+     - 0.0304 sample
+     - 0.0224 sample
+     - 0.26 us
+   * - 7, -2 ppm
+     - 12.4985 ns
+     - 0.0313 sample
+     - 0.0232 sample
+     - 0.26 us
+   * - 7
+     - 12.4985 ns
+     - 0.0293 sample
+     - 0.0223 sample
+     - 0.26 us
+   * - 7, +2 ppm
+     - 12.4985 ns
+     - 0.0318 sample
+     - 0.0238 sample
+     - 0.26 us
+   * - 7, +4 ppm
+     - 12.4985 ns
+     - 0.0316 sample
+     - 0.0239 sample
+     - 0.26 us
+   * - 7, +10 ppm
+     - 12.4986 ns
+     - 0.0309 sample
+     - 0.0229 sample
+     - 0.26 us
+   * - 7, +50 ppm
+     - 12.4991 ns
+     - 0.0293 sample
+     - 0.0218 sample
+     - 0.26 us
+   * - 7, +100 ppm
+     - 12.4998 ns
+     - 0.0283 sample
+     - 0.0203 sample
+     - 0.26 us
+   * - 7.0008
+     - 12.5000 ns
+     - 0.0283 sample
+     - 0.0198 sample
+     - 0.26 us
+   * - 7, +300 ppm
+     - 12.5023 ns
+     - 0.0217 sample
+     - 0.0156 sample
+     - 0.26 us
+   * - 7.0120
+     - 12.5200 ns
+     - 0.0138 sample
+     - 0.0130 sample
+     - 0.26 us
+   * - 7.0568
+     - 12.6000 ns
+     - 0.0123 sample
+     - 0.0129 sample
+     - 0.26 us
+
+The figures come from the reference model's ratio check. It runs every period
+from 12.40 ns to 12.60 ns in steps of 0.02 ns, ``R`` of 7 and 7 with 100 and
+300 ppm either side, and every 2 ppm from 50 ppm below 7 to 50 ppm above it,
+with ``adc_clk`` rising at ``t0 + k T`` and falling half a period later. Each
+ratio runs from a release of ``rx_reset`` 20 us into the run, after a reset of
+300 ns, for 65 us, at 56 start phases and four sets of crossing offsets. The
+start phases are 40 spread over a cycle and 16 that put an edge of either
+toggle 1 ps either side of a ``clk`` edge 45 us after the release, and the
+release moves through the frame with them. The sets put every offset of both
+toggles at +0.46 ns, every one at -0.46 ns, and the two directions of each
+toggle at opposite ends of the window in both ways. The falling ``adc_clk``
+edge is 0.10 ns late in two sets and early in the other two, and the count's
+Gray bits run from 0 to the full 7.0 ns. Each figure is the worst over the
+phases and the sets. Lock is the time after the release from which the error
+stays within 0.1 sample. The first revision of this change measured the rising
+toggle alone on four phases and had no count check after acquisition.
+
+The model's stop check releases ``rx_reset`` and stops ``adc_clk`` for 1 to 7
+cycles or ``clk`` for 20 ns to 80 ns, 2 us or 20 us later, at 12.40 ns, ``R``
+of 7 and 7 + 2 ppm and 12.60 ns, with four start phases and two offset sets.
+The changed tracker stays within 0.0221 sample from 40 us after the restart and
+within 0.1 sample from 1.01 us after it in all 704 runs. The first revision
+ends 0.49 to 1.75 sample off in every case. Release 1.4 fails it for the same
+reasons as the ratio check.
+
+Release 1.4 measures the count steps alone, with gains of 2^-6 and 2^-15 in
+its last gear and truncated corrections. Its specification gives 0.015 sample
+away from 12.5 ns and 0.11 sample within 0.03 ns of it. A sweep of its RTL over
+1,792 releases per period (run tracker12) found 0.105 sample with no lock
+within 120 us at 12.498 ns, and a worst position error of 0.0785 turn from
+40 us on against a bound of 0.0799 turn. The ratio check finds release 1.4 at
+up to 0.2555 sample, because it measures the count, whose Gray bits may take
+up to 7.0 ns, and at 0.1155 sample with no lock within 65 us at ``R`` of
+7 + 4 ppm with every bit at 0 ns. Release 1.4 stays buildable, and these are
+its figures.
 
 On the synchronized strobe edge the extrapolator takes
 ``T_strobe = s(now) - 2.5 cycles``, the strobe pin time in samples, within half
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -240,11 +240,16 @@
 the core, and the time of its pin edge is taken as ``T_strobe`` in sample
 units (fractional sample index, resolution 1/256 sample). Its error is at
 most half a core cycle for the synchronization plus the error of the core's
-sample time. From 40 us after the last release of ``rst_n`` or ``rx_reset``
-the sample time is within 0.015 sample at every ``adc_clk`` period except
-within 0.03 ns of 12.5 ns, where within 0.11 sample. Near 12.5 ns a sample
-lasts 7.0008 core cycles, so the crossing's quantization drifts too slowly to
-be averaged. For each axis the target time is
+sample time. At every ``adc_clk`` period from 12.40 ns to 12.60 ns, with
+``clk`` at 7.142 ns and the falling edge of ``adc_clk`` within 0.10 ns of half
+its period at the pin, the sample time is within 0.1 sample from 10 us after
+the last release of ``rst_n`` or ``rx_reset`` and within 0.025 sample from
+40 us after it. A stop of ``adc_clk``, or of ``clk`` while ``rst_n`` is high,
+can leave the sample time any amount off. The core corrects it at a count step
+after the restart, and the same bounds then apply from the restart, for a stop
+of ``clk`` shorter than 255 samples (12.7 us) and a stop of ``adc_clk`` of any
+length during which ``adc_frame`` keeps to one word in four cycles. For each
+axis the target time is
 
 ``T = T_strobe - OFFSET[a]``
 
@@ -343,9 +348,9 @@
 - The velocity is constant over the samples used and ``T``, and the fringe's
   ellipse parameters are constant.
 - Strobes keep to the minimum interval.
-- 40 us have passed since the last release of ``rst_n`` or ``rx_reset`` and
-  since ``clk`` last stopped while ``rst_n`` was high, which lets the sample
-  time settle.
+- 40 us have passed since the last release of ``rst_n`` or ``rx_reset``,
+  since ``clk`` last stopped while ``rst_n`` was high and since ``adc_clk``
+  last stopped, which lets the sample time settle.
 - ``fixed_params`` is set with ``FIXED`` holding the true parameters, or
   200 us have passed since the axis's ``coverage_complete`` bit in
   ``FIT_STATUS`` was first set.
