--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -437,7 +437,13 @@
 ---------
 
 Every crossing and asynchronous input is bounded by ``set_max_delay`` of at
-most 7.0 ns with ``set_false_path -hold``.
+most 7.0 ns with ``set_false_path -hold``, except the sample toggle. Its path
+from the toggle flop to the first synchronizer stage is bounded at both ends,
+from -0.20 ns to +0.20 ns with the insertion of both clocks counted, by
+``set_max_delay`` and ``set_min_delay`` without ``-ignore_clock_latency``, and
+its hold check is kept. Every edge of the toggle is a measurement of the sample
+time, and the window is the share of the sample time's error that the
+crossing may take (section Sample time base).
 
 .. list-table::
    :header-rows: 1
@@ -455,8 +461,12 @@
      - Gray code through a two-flop ``ifr_sync``
    * - Sample count (8 bits)
      - ``adc_clk`` to core
-     - Gray code through ``ifr_sync``, extended to 16 bits and filtered by the
-       tracker
+     - Gray code through ``ifr_sync``, extended to 16 bits. The tracker
+       acquires on it
+   * - Sample toggle
+     - ``adc_clk`` to core
+     - One bit through a two-flop ``ifr_sync``, edge-detected in the tracker,
+       which measures the sample time at every edge
    * - FIFO overflow events, one per axis
      - ``adc_clk`` to core
      - Toggle through ``ifr_sync``, edge-detected in ``ifr_config``
@@ -572,67 +582,238 @@
 Sample ``n`` is acquired at the ``adc_clk`` rising edge that opens word ``n``
 (the cycle with ``adc_frame`` high). The receive unit counts words in 8 bits
 and passes the count as Gray code, which changes three ``adc_clk`` cycles
-(0.75 sample) after the word begins. The tracker (``ifr_sample_time``) extends
-the synchronized count to 16 bits and runs a second-order loop (phase and
-increment) every core cycle. Its output ``sample_time`` is
-``s(t) = n + (t - t_n) / T_sample``, unsigned 16.8, compensated for the 0.75
-sample of word assembly and the 2.5 core cycles of synchronization. It also
-gives ``sample_period_inc``, samples per core cycle as unsigned 0.16, and the
+(0.75 sample) after the word begins. Beside the count it keeps a toggle
+(``sample_toggle_adc``) that changes at every rising edge of ``adc_clk`` and is
+forced to 0 at the edge that steps the count, so it rises at the first and
+third edge of a word and falls at the second and fourth. The tracker
+(``ifr_sample_time``) extends the synchronized count to 16 bits and runs a
+second-order loop (phase and increment) every core cycle. Its output
+``sample_time`` is ``s(t) = n + (t - t_n) / T_sample``, unsigned 16.8,
+compensated for the 0.75 sample of word assembly and the 2.5 core cycles of
+synchronization, and rounded to the nearest 1/256 sample. It also gives
+``sample_period_inc``, samples per core cycle as unsigned 0.16, and the
 extended count with which the lane widens the 8-bit FIFO tags to 16-bit sample
-indices.
+indices. The extended count comes from the Gray count alone, so the tags keep
+their meaning.
 
 The loop keeps ``s`` as unsigned 16.24 and the increment as unsigned 0.24,
-starting at the nominal 7.142 / 50 samples per cycle. Only count steps of
-exactly one are measurements. The first arms the loop and the second makes it
-jump to the measurement, so a catch-up after reset is never taken as a
-measurement. Each error, measured value less ``s``, corrects ``s`` by a
-proportional share and the increment by an integral share. An error of two
-samples or more makes it jump again. The gains shift down in three gears (2^-2
-and 2^-6 for 64 corrections, then 2^-4 and 2^-11 up to 576, then 2^-6 and
-2^-15), so it locks fast and then averages the half-cycle quantization of the
+starting at the nominal 7.142 / 50 samples per cycle. The count serves to
+acquire, and only its steps of exactly one are measurements. The first arms the
+loop and the second makes it jump to the measurement, so a catch-up after reset
+is never taken as a measurement, and a later step two samples or more from
+``s`` makes it jump again. After the first jump every toggle edge is a
+measurement. The direction of an edge gives its time modulo half a sample (a
+rising edge at a whole or half sample, a falling edge a quarter later), so its
+error, measured time less ``s``, is taken modulo half a sample, between -1/4
+and +1/4 sample. The jump leaves ``s`` within half a core cycle plus the count
+crossing's delay of the true time, 0.21 sample at most with the 7.0 ns bound,
+which leaves 1.8 ns inside that range for the difference of the two clocks'
+insertion, so an edge is never taken for its neighbour. The toggle's error
+needs no adder of its own, since it is the low 23 bits of the count's error
+with bit 22 inverted for a rising edge, sign-extended. Each error corrects
+``s`` by a proportional share and the increment by an integral share. The
+integral share is rounded to the nearest LSB, because a truncating shift by 18
+would hold the phase 2^-7 sample late. The gains shift down in three gears, so
+the loop locks within a few samples and then averages the quantization of the
 crossing.
 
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
+   * - Gear
+     - Corrections
+     - Phase gain
+     - Increment gain
+   * - 0
+     - first 64
+     - 2^-2
+     - 2^-7
+   * - 1
+     - up to 1,023
+     - 2^-5
+     - 2^-13
+   * - 2
+     - after that
+     - 2^-7
+     - 2^-18
+
+The change from release 1.4 adds five flops (the toggle in the receive unit,
+two synchronizer stages, the last synchronized level and the edge flag), a
+select of the upper 18 bits of the registered error, the rounding carry of the
+increment and a few gates of control. At about 64 um2 per scan flop the flops take
+320 um2 and the logic about 500 um2, an estimate of 820 um2 before repair,
+inside the 6,700 um2 that the 52% utilization leaves to the change. The new
+flops join their groups' segments of the shortest chain, and no chain ends on
+the toggle's first synchronizer stage.
+
+Error of the sample time
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+The error is set by the ratio ``R = 4 T_adc / T_clk`` of a sample to a core
+cycle. An ``adc_clk`` period is ``R / 4`` cycles. Where that is a fraction
+``a / b`` in lowest terms, the edges meet ``clk`` at only ``b`` phases, and as
+every measurement is quantized to a whole cycle, their average can be off by
+up to ``1 / (2b)`` cycle. At ``R = 7`` (``adc_clk`` 12.4985 ns with ``clk`` at
+7.142 ns) the period is 7/4 cycles, so the edges fall at four phases a quarter
+cycle apart, and the average is off by up to 0.125 cycle (0.893 ns,
+0.0179 sample) at the worst start phase. Off 7 the phases drift by
+``7 |R / 7 - 1|`` cycle per sample, and the bias jumps by a quarter cycle
+whenever one of them crosses a ``clk`` edge, every ``0.25 / (7 |R / 7 - 1|)``
+samples. Within about 45 ppm of 7 that is more than 800 samples (40 us),
+longer than a loop that locks within 10 us can average, so the 0.125 cycle
+holds over that band. Elsewhere between 12.40 ns and 12.60 ns no fraction has
+``b`` below 19, which bounds the bias at 1/38 cycle (0.004 sample). The count
+steps, one per sample, meet ``clk`` at a single phase at ``R = 7``, with a bias
+of up to 0.5 cycle (0.071 sample), which is why they now serve only to
+acquire.
+
+The toggle's edges reach the first synchronizer stage after an offset, the
+delay from the ``adc_clk`` pin through its tree, the toggle flop and the wire,
+less the delay from the ``clk`` pin to that stage's clock pin. The loop takes
+the offset as 0, its value in RTL simulation, so an offset moves every
+measurement by its own amount. Rising and falling edges differ by the flop's
+clock-to-output skew (0.02 ns to 0.22 ns at slow and 0.01 ns to 0.10 ns at
+fast in the kit's Liberty of ``sg13g2_sdfrbp_1``), which moves two of the four
+phases, so the gaps become a quarter cycle plus and minus the skew and the bias
+grows by half the skew. Together the offset and the skew add no more than the
+larger offset of the two directions. A crossing of several bits loses phases
+instead. Two Gray bits whose delays differ by a quarter cycle (1.79 ns, well
+inside a 7.0 ns ``set_max_delay``) put alternate count steps on two phases,
+with a bias of up to 0.25 cycle (0.036 sample). One bit is therefore observed,
+and its path is bounded at both ends.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Term
+     - Error (sample)
+   * - Phase bias at ``R = 7``, four phases, 0.125 cycle
+     - 0.0179
+   * - Rounding of ``sample_time`` to 1/256 sample
+     - 0.0020
+   * - Correction step of gear 2, 2^-7 of half a cycle
+     - 0.0006
+   * - Offset of either toggle direction, slow and fast, within -0.20 ns to
+       +0.20 ns
+     - 0.0040
+   * - Sum, against the specification's 0.025 sample
+     - 0.0245
+
+The toggle's crossing is constrained to that window with the insertion of both
+clocks counted (section Crossings). At full Doppler 0.025 sample is 0.011 turn,
+which with the strobe's 0.032 turn leaves 0.043 turn against the accuracy
+bound's 0.080 turn.
+
+The jump comes at the second count step, within about three samples of a
+release, and leaves ``s`` within 0.21 sample. Gear 0 removes a quarter of the
+remaining error at each toggle edge, four per sample, so three edges bring it
+within 0.1 sample, about 0.2 us after a release against the 10 us of the
+specification.
+
+.. list-table::
+   :header-rows: 1
+
+   * - ``R``
+     - ``adc_clk`` period
+     - Worst error from 40 us, release 1.4
+     - Lock, release 1.4
+     - Worst error from 40 us
+     - Lock
+   * - 6.9448
+     - 12.40 ns
+     - 0.0195 sample
+     - 5.62 us
+     - 0.0064 sample
+     - 0.16 us
+   * - 6.9896
+     - 12.48 ns
+     - 0.0373 sample
+     - 32.12 us
+     - 0.0075 sample
+     - 0.16 us
+   * - 7, -300 ppm
+     - 12.4948 ns
+     - 0.0817 sample
+     - 37.37 us
+     - 0.0160 sample
+     - 0.16 us
+   * - 7, -100 ppm
+     - 12.4973 ns
+     - 0.0955 sample
+     - 35.85 us
+     - 0.0230 sample
+     - 0.16 us
+   * - 7, -30 ppm
+     - 12.4981 ns
+     - 0.1062 sample
+     - 139.45 us
+     - 0.0241 sample
+     - 0.16 us
+   * - 7
+     - 12.4985 ns
+     - 0.0815 sample
+     - 5.16 us
+     - 0.0241 sample
+     - 0.16 us
+   * - 7, +30 ppm
+     - 12.4989 ns
+     - 0.1116 sample
+     - none in 140 us
+     - 0.0241 sample
+     - 0.16 us
+   * - 7, +100 ppm
+     - 12.4998 ns
+     - 0.1013 sample
+     - 133.01 us
+     - 0.0231 sample
+     - 0.16 us
+   * - 7.0008
+     - 12.50 ns
+     - 0.0983 sample
+     - 36.45 us
+     - 0.0224 sample
+     - 0.16 us
+   * - 7, +300 ppm
+     - 12.5023 ns
+     - 0.0761 sample
+     - 37.60 us
+     - 0.0160 sample
+     - 0.16 us
+   * - 7.0120
+     - 12.52 ns
+     - 0.0282 sample
+     - 7.43 us
+     - 0.0077 sample
+     - 0.16 us
+   * - 7.0568
+     - 12.60 ns
+     - 0.0184 sample
+     - 5.66 us
+     - 0.0069 sample
+     - 0.16 us
+
+The figures come from the reference model's ratio check, which runs every
+period from 12.40 ns to 12.60 ns in steps of 0.02 ns and ``R`` of 7 and 7 with
+30, 100 and 300 ppm either side, with ``adc_clk`` edges at ``t0 + k T``. Each
+ratio runs 140 us from a release at 20 start phases, eight spread over a cycle
+and twelve that put a count step or a toggle edge 1 ps either side of a ``clk``
+edge at 70 us, and with three sets of crossing offsets: none, slow (Gray bit 1
+1.79 ns late, the toggle +0.20 ns rising and +0.05 ns falling) and fast
+(0.80 ns, -0.15 ns and -0.20 ns). Each figure is the worst over the phases and
+the three sets. At the periods left out of the table the changed tracker
+stays within 0.0077 sample. It settles to 0.025 sample by 30 us after a
+release (the same check from 30 us passes, from 25 us it does not), and with
+every Gray bit at the full 7.0 ns it still locks within 0.18 us.
+
+Release 1.4 measures the count steps alone, with gains of 2^-6 and 2^-15 in
+its last gear and truncated corrections. Its specification gives 0.015 sample
+away from 12.5 ns and 0.11 sample within 0.03 ns of it. A sweep of its RTL over
+1,792 releases per period (run tracker12) found 0.105 sample with no lock
+within 120 us at 12.498 ns, and a worst position error of 0.0785 turn from
+40 us on against a bound of 0.0799 turn. At its fixed worst start phases the
+ratio check also finds release 1.4 above 0.015 sample at 12.44 ns, 12.46 ns
+and 12.54 ns (up to 0.0190 sample with no crossing offsets). Release 1.4 stays
+buildable, and these are its figures.
 
 On the synchronized strobe edge the extrapolator takes
 ``T_strobe = s(now) - 2.5 cycles``, the strobe pin time in samples, within half
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -240,11 +240,12 @@
 the core, and the time of its pin edge is taken as ``T_strobe`` in sample
 units (fractional sample index, resolution 1/256 sample). Its error is at
 most half a core cycle for the synchronization plus the error of the core's
-sample time. From 40 us after the last release of ``rst_n`` or ``rx_reset``
-the sample time is within 0.015 sample at every ``adc_clk`` period except
-within 0.03 ns of 12.5 ns, where within 0.11 sample. Near 12.5 ns a sample
-lasts 7.0008 core cycles, so the crossing's quantization drifts too slowly to
-be averaged. For each axis the target time is
+sample time. At every ``adc_clk`` period from 12.40 ns to 12.60 ns, with
+``clk`` at 7.142 ns, the sample time is within 0.1 sample from 10 us after the
+last release of ``rst_n`` or ``rx_reset`` and within 0.025 sample from 40 us
+after it. The error is largest where a sample lasts exactly seven core cycles
+(``adc_clk`` at 12.4985 ns), because the ``adc_clk`` edges then meet ``clk`` at
+only four phases. For each axis the target time is
 
 ``T = T_strobe - OFFSET[a]``
 
