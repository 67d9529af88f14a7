Sample time ECO
===============

This functional ECO of release 1.4 changes how the sample-time tracker
(``ifr_sample_time``) measures the ADC clock. Release 1.4 measures only the
steps of the Gray-coded word count, one per sample. A sample at the nominal
clocks lasts almost exactly seven core cycles, so every step meets ``clk`` at
the same phase, the loop cannot average the crossing's quantization, and the
sample time errs by up to 0.11 sample there, the band that every board with
crystal clocks sits in. The ECO adds two toggles of ``adc_clk`` in the receive
unit, one changing at the rising and one at the falling edges, each
synchronized into ``clk`` as one bit, and takes every edge of them as a
measurement at an eighth of a sample. At ``R = 4 T_adc / T_clk = 7`` the edges
fall at eight phases of ``clk``, which leaves 1/16 cycle (0.0089 sample). The
count acquires the loop, and from the second gear a count step a quarter
sample or more from the sample time, or a toggle error of 3/16 sample or more,
makes it jump, which ends the errors of a half or a quarter sample that a
clock stop can leave and the toggles cannot see. The specification bounds the error at
0.025 sample from 40 us after a release or a clock stop and 0.1 sample from
10 us.

``sample_time`` (16.8), ``sample_period_inc`` and the extended count keep
their formats and meaning, and the count alone gives the extended count for
the lane's FIFO tags. The specification's section Sample time base derives the
error bound, the lock, what a clock stop does and the area estimate, and its
section Crossings derives the toggles' window of -0.46 ns to +0.46 ns from
sign-off's timing and gives the change's constraints.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Applies to
     - Content
   * - ``doc.patch``
     - ``doc/plan.rst``, ``doc/interface.rst``
     - The toggles, the loop, its gears and count check, the error
       derivation and the model's figures (Sample time base), the toggles'
       window and constraints (Crossings), and the sample time's error, lock
       and clock stops (Strobe and data age)
   * - ``model.patch``
     - ``model/tracker.py``
     - ``--observe toggle`` for the changed tracker, ``--observe toggle4`` for
       its first revision and release 1.4 as ``--observe count``, the
       default. ``--check-ratios`` sweeps the ratios around 7 from a release
       of ``rx_reset``, and ``--check-stops`` stops either clock after one
   * - ``apply.sh``
     - a folder under ``build/``
     - Copies ``model/`` and ``doc/`` there and applies both patches without
       fuzz, stopping at the first that fails

The frozen ``model/``, ``doc/`` and ``rtl/`` stay as they are, so that release
1.4 rebuilds unchanged. The patches apply to a copy:

.. code-block:: sh

   eco/apply.sh build/eco_sample
   python3 build/eco_sample/model/tracker.py --observe toggle
   python3 build/eco_sample/model/tracker.py --check-ratios --observe toggle --jobs 2
   python3 build/eco_sample/model/tracker.py --check-stops --observe toggle --jobs 2

With ``--observe count`` the patched model is bit for bit the release 1.4
model, and its bench vectors are unchanged. Both checks fail on release 1.4
and on the first revision (``--observe toggle4``), which are the checks' cases
of a bad design.

Checks
------

The ratio check runs every ``adc_clk`` period from 12.40 ns to 12.60 ns in
steps of 0.02 ns, ``R`` of 7 and 100 and 300 ppm either side, and every 2 ppm
within 50 ppm of 7, 66 ratios with ``clk`` at 7.142 ns. Each ratio is
released from ``rx_reset`` 20 us into the run and followed for 65 us, at 56
start phases and four sets of crossing offsets, 14,784 runs per design. The
sets put both toggles' offsets at either end of the window of 0.46 ns, or the
two directions of each toggle at opposite ends, move the falling ``adc_clk``
edge 0.10 ns either way and run the count's Gray bits from 0 to 7.0 ns. A bit
is taken at the first ``clk`` edge after it arrives, so every run is
deterministic. The check passes when the worst error from 40 us after the
release is within 0.025 sample and the error stays within 0.1 sample from
10 us after it, at every ratio and offset set.

The stop check stops ``adc_clk`` for 1 to 7 cycles, with frames still one in
four cycles, or ``clk`` for 20 ns to 80 ns, 2 us or 20 us after a release, at
12.40 ns, ``R`` of 7 and 7 + 2 ppm and 12.60 ns, four start phases and two
offset sets, 704 runs per design. It passes on the same bounds counted from
the restart.

.. list-table::
   :header-rows: 1

   * - Design
     - Ratio check, worst error from 40 us
     - Ratio check, worst lock
     - Stop check, worst error from 40 us
     - Result
   * - Release 1.4 (``--observe count``)
     - 0.2555 sample with every Gray bit at 7.0 ns, 0.1155 sample at ``R``
       = 7 + 4 ppm with every bit at 0 ns
     - none within 65 us near ``R`` = 7
     - 0.2558 sample
     - FAIL, 241 of 264 ratio and offset set pairs, 44 of 44 stop and
       ratio pairs
   * - First revision (``--observe toggle4``)
     - 0.0318 sample at ``R`` = 7 + 2 ppm
     - 0.28 us
     - 1.7456 sample, never within 0.1 sample
     - FAIL, 213 of 264 ratio and offset set pairs, 44 of 44 stop and
       ratio pairs
   * - ECO (``--observe toggle``)
     - 0.0239 sample at ``R`` = 7 + 4 ppm
     - 0.26 us
     - 0.0221 sample, lock 1.01 us after the restart
     - PASS

The ratio check takes about 7 minutes and the stop check about 20 seconds
with two processes. The first revision fails the ratio check over the whole
band within 50 ppm of 7, where its four phases and the wider window leave it
above 0.025 sample, and it ends every clock stop 0.49 to 1.75 sample off.
Release 1.4 fails both, on the quantization of its count near 7 and on the
count crossing's offsets.

Review
------

The first revision failed its review (Design review, Review of the sample time
ECO, T1 to T6). This revision answers it as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Change
   * - T1
     - The bias is halved by the falling toggle, which puts the edges on eight
       phases at ``R = 7``. Taking the one toggle on both edges of ``clk``
       would not do it, since its edges, 7/4 cycle apart, meet the falling
       edges of ``clk`` at the same four phases as the rising ones. The
       falling ``adc_clk`` edge's distance from half the period enters fully,
       and the interface bounds it at 0.10 ns at the pin. The derivation adds
       the last gear's overshoot after a bias step and its ripple
   * - T2
     - The count's measured time is centred on the crossing's 7.0 ns bound,
       and from gear 1 a count step outside a quarter sample makes the loop
       jump. A toggle error of 3/16 sample or more does too, at the next count
       step, since near ``R = 7`` the loop can otherwise rest a quarter sample
       off after a stop of one ``adc_clk`` cycle, where the count cannot see
       it. The specification derives both windows and states what a stop of
       either clock does
   * - T3
     - The window is 0.46 ns either way, what sign-off's timing at slow can
       close with its uncertainty, the first stage's setup and hold and the
       5% derates. The change's constraints bound each toggle with
       ``set_max_delay`` and ``set_min_delay`` with the clocks' insertion
       counted, and narrow the frozen hold false path to exclude them
   * - T4
     - The ratio check is the one above, timed from a release of
       ``rx_reset``, and the stop check is new
   * - T5
     - The drift band follows from the loop's bandwidth, and the alias margin
       adds both quantizations, the count's offset and the window
   * - T6
     - The flop is 68.95 um2, the toggles are 0 under ``rst_adc_n`` and
       during ``rx_clear_adc``, the scan figures are restated, and every
       figure names its own count of start phases

Second review
-------------

The revision failed its second review (Design review, Review of the sample
time ECO, U1 to U11). The falling toggle depends on the shape of the
``adc_clk`` falling edge at the pin: the input pad's fall delay grows with the
board's edge while its rise delay does not, so a 1.0 ns falling edge gives
0.0296 sample at slow and 0.0328 at fast, and the 0.10 ns duty condition is
tighter than a forwarded ADC clock usually offers. The next revision must
bound or remove that dependence, for example by calibrating the falling
toggle's mean offset against the rising one, before any RTL.

Open
----

The RTL and testbench patches, the constraints file, the layout script on the
release 1.4 database, the scan stitching of the twelve new flops (one of them
on the falling edge) and the ECO's sign-off configuration are not part of this
step. The window leaves only 0.01 ns for placing the toggles and their first
stages at slow. Sign-off's rule for crossings names ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, and whether it accepts
the toggles' two-sided bound with the clocks' insertion counted must be
settled with the ECO's sign-off configuration. The 0.10 ns bound on the
falling ``adc_clk`` edge at the pin is a new condition on the board and the
ADC.
