Sample time ECO
===============

This functional ECO of release 1.4 changes how the sample-time tracker
(``ifr_sample_time``) measures the ADC clock. Release 1.4 measures only the
steps of the Gray-coded word count, one per sample. A sample at the nominal
clocks lasts almost exactly seven core cycles, so every step meets ``clk`` at
the same phase, the loop cannot average the crossing's quantization, and the
sample time errs by up to 0.11 sample there, the band that every board with
crystal clocks sits in. The ECO adds a toggle of ``adc_clk`` in the receive
unit, one bit synchronized into ``clk``, and takes every edge of it as a
measurement at a quarter sample. At ``R = 4 T_adc / T_clk = 7`` the edges fall
at four phases of ``clk``, which leaves 0.125 cycle (0.018 sample), and the
specification bounds the whole error at 0.025 sample from 40 us after a release
and 0.1 sample from 10 us.

The count still acquires the loop and gives the extended count for the lane's
FIFO tags. ``sample_time`` (16.8), ``sample_period_inc`` and the extended count
keep their formats and meaning. The specification's section Sample time base
derives the error bound, the crossing window of the toggle (-0.20 ns to
+0.20 ns with both clocks' insertion) and the lock time before the tests, and
gives the area estimate (five flops and about 500 um2 of logic).

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Applies to
     - Content
   * - ``doc.patch``
     - ``doc/plan.rst``, ``doc/interface.rst``
     - The observation, its loop and gears, the error derivation and the
       model's figures (Sample time base), the toggle's crossing (Crossings),
       and the sample time's error and lock (Strobe and data age)
   * - ``model.patch``
     - ``model/tracker.py``
     - ``--observe toggle`` for the changed tracker beside the release 1.4
       one (``--observe count``, the default), and ``--check-ratios``, the
       sweep of ratios around 7 at fixed worst start phases and crossing
       corners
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
   python3 build/eco_sample/model/tracker.py --check-ratios --jobs 2

With ``--observe count`` the patched model is bit for bit the release 1.4
model, and its bench vectors are unchanged. Its ratio check fails, which is
the check's case of a bad design.

Ratio check
-----------

The check runs every ``adc_clk`` period from 12.40 ns to 12.60 ns in steps of
0.02 ns and ``R`` of 7 exactly and 30, 100 and 300 ppm either side, with
``clk`` at 7.142 ns and ``adc_clk`` edges at ``t0 + k T``. Each ratio runs
140 us from a release at 20 start phases and three sets of crossing offsets
(none, slow and fast), 1,044 runs per design. A bit is taken at the first
``clk`` edge after it arrives, so every run is deterministic. It passes when
the worst error from 40 us is within 0.025 sample and the error stays within
0.1 sample from 10 us at every ratio and offset set.

.. list-table::
   :header-rows: 1

   * - Design
     - Worst error from 40 us
     - Worst lock
     - Result
   * - Release 1.4 (``--observe count``)
     - 0.1116 sample at ``R`` = 7 + 30 ppm
     - none within 140 us at 7 + 30 ppm
     - FAIL, 31 of 54 ratio and offset pairs
   * - ECO (``--observe toggle``)
     - 0.0241 sample at ``R`` = 7
     - 0.16 us
     - PASS

The crossing offsets assumed are in ``CROSSING_CORNERS`` of the model. The
count's bit 1 lags the other bits by 1.79 ns at slow and 0.80 ns at fast. The
toggle's rising and falling edges sit at +0.20 ns and +0.05 ns at slow and at
-0.15 ns and -0.20 ns at fast, the ends of the specification's window, with
the rise and fall skew of the kit's scan flop.

Review
------

The change failed its review (Design review, Review of the sample time ECO,
T1 to T6), and must not go on to RTL before its three serious findings are
fixed. About 1 to 15 ppm off R = 7, where the ratio check has no point, the
error reaches 0.0266 sample with the check's own crossing delays. A stop of
either clock leaves the sample time off by a multiple of half a sample for
good, since after acquisition only the toggle measures and it cannot tell
half-sample steps apart. The window of -0.20 ns to +0.20 ns cannot be judged
by sign-off, and under the 5% derate on the two clock trees no layout meets
it. The fixes named there are a smaller bias (eight phases, or a dither), a
count check of the half-sample ambiguity in the second gear, a window
derived from what sign-off judges, and a denser ratio check that times the
lock from a release.

Open
----

The RTL and testbench patches, the constraints of the toggle's window, the
layout script on the release 1.4 database, the scan stitching of the five new
flops and the ECO's sign-off configuration are not part of this step.
