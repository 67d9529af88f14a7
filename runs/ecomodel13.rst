ecomodel13: the sample time ECO's model against its ratio check
===============================================================

``make eco-model`` at commit dd198c3 patched ``model/tracker.py`` and the two
specification chapters into ``build/eco_sample`` (``eco/apply.sh``, no fuzz)
and ran the tracker model's ratio check on the changed tracker and on release
1.4's. The check steps ``adc_clk`` from 12.40 ns to 12.60 ns in 0.02 ns steps
and through R = 7 exactly and 30, 100 and 300 ppm either side, with ``clk`` at
7.142 ns and edges at ``t0 + k T``. Each ratio runs 140 us from a release at 20
start phases and with three sets of crossing delays (none, slow and fast),
1,044 runs per design. The delays are assumptions of the check: the Gray
count's bits 1.79 ns apart at slow and 0.80 ns at fast, and the toggle within
the +-0.20 ns window that the changed specification sets.

::

    toggle: worst error 0.0241 sample (limit 0.025), worst lock 0.16 us (limit 10 us)
    PASS
    count:  worst error 0.1116 sample (limit 0.025), worst lock none within 140 us (limit 10 us)
    FAIL: 31 of 54 ratio and corner pairs

.. list-table::
   :header-rows: 1

   * - Ratio
     - Release 1.4, worst of the three delay sets
     - ECO
   * - 12.40 ns
     - 0.0195 sample
     - 0.0064 sample
   * - R = 7 - 30 ppm
     - 0.1062
     - 0.0241
   * - R = 7
     - 0.0815
     - 0.0241
   * - R = 7 + 30 ppm
     - 0.1116, no lock
     - 0.0241
   * - 12.50 ns
     - 0.0983
     - 0.0224
   * - 12.60 ns
     - 0.0184
     - 0.0069

The check also shows release 1.4's tracker above the 0.015 sample that the
specification states outside the 12.5 ns band, with no crossing delay at
12.44, 12.46 and 12.54 ns (0.0154, 0.0190 and 0.0175), and at every period
with the assumed spread of the Gray bits. That figure came from six phase
pairs and no crossing delay. The bench runs at 12.40 ns with no crossing
delay, where the check gives 0.0116. The miss stands in ``signoff/pending``
under ``sample_time``.

The change then failed its review (Design review, Review of the sample time
ECO). Between the check's ratios, 1 to 15 ppm off R = 7, the error reaches
0.0266 sample with the check's own delays, and a clock stop leaves
half-sample errors that the changed loop never corrects, so a pass of this
check alone does not hold. Its RTL, the bench run that absorbs one of the
twelve, the ECO stage on release 1.4's database and its sign-off were not
started.

ecomodel13b: the revision
-------------------------

``make eco-model`` on the revised patches (eight phases from a second toggle
on the falling edge of ``adc_clk``, the count and toggle checks that end a
half-sample error, a window of +-0.46 ns) runs a denser ratio check (66
ratios: the period grid, +-100 and +-300 ppm and every 2 ppm within +-50 ppm
of R = 7; 56 start phases, 16 of them with a toggle edge 1 ps from a ``clk``
edge; four sets of toggle delays at the window's edges and Gray bits from 0 to
7.0 ns; lock timed from an ``rx_reset`` released 20 us into each run) and a
clock-stop check (``adc_clk`` stopped 1 to 7 cycles, ``clk`` stopped 20 to
80 ns). It must pass on the revised tracker and fail on release 1.4's and on
the first form of the change:

::

    toggle   ratios  worst error 0.0239 sample (limit 0.025), worst lock 0.26 us (limit 10 us)  PASS
    toggle   stops   worst error 0.0221 sample (limit 0.025), worst lock 1.01 us (limit 10 us)  PASS
    count    ratios  worst error 0.2555 sample, worst lock 65.00 us   FAIL: 241 of 264 pairs
    count    stops   worst error 0.2558 sample, worst lock 55.08 us   FAIL: 44 of 44 pairs
    toggle4  ratios  worst error 0.0318 sample, worst lock 0.28 us    FAIL: 213 of 264 pairs
    toggle4  stops   worst error 1.7456 sample                        FAIL: 44 of 44 pairs

Release 1.4's worst figure here comes from Gray bits up to 7.0 ns apart, the
crossing's ``set_max_delay``, which the frozen layout does not reach. The
revision's bound, 0.0240 sample, leaves 0.001 sample, and its window leaves
about 0.01 ns for placement after the 5% derates; the falling ``adc_clk`` edge
within 0.10 ns of half the period is a new condition on the board and the
ADC. The revision then failed its second review (Design review, U1 to U11),
since the input pad's fall delay follows the board's falling edge, which the
checks never varied.

