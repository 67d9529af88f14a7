eco18: the sample time ECO from its third model to a passing testbench
======================================================================

The third revision of the change (commit 7569894) takes one toggle of
``adc_clk`` in place of the rising and falling pair, so its error no longer
depends on the board's falling edge. ``make eco-model`` on a clean clone of
3cccdf8 (run ecomodel18, four processes, 794 s) passed, and every bad design
failed both checks by the check's own verdict::

    toggle:  worst error 0.0227 sample (limit 0.025), worst lock 0.31 us    PASS
    toggle:  stops, worst error 0.0193 sample, worst lock 1.76 us           PASS
    count:   worst error 0.2555 sample, FAIL: 184 of 198 ratio and crossing set pairs
    count:   stops, worst error 0.0819 sample, FAIL: 22 of 44
    toggle4: worst error 0.0264 sample, FAIL: 14 of 198
    toggle4: stops, worst error 1.7456 sample, FAIL: 44 of 44
    toggle8: worst error 0.0289 sample, FAIL: 104 of 198
    toggle8: stops, worst error 0.0289 sample, FAIL: 1 of 44

The revision went to a third fresh review (Design review, cases V1 to V6). The
loop held in every case tried, and the review found the crossing offset
unproven: measured with the toggle flop's real load on the chosen leaves it
is 0.37 ns at slow, where the model gives 0.0261 sample, and no check holds
the leaves. Those cases stay open for the layout stage.

Testbench
---------

The patched bench's run ``test=sample_time`` first failed on release 1.4's
RTL, as it must (run tbeco18: 0.0722 sample, no lock within 10 us at 7 + 100
and 300 ppm), and then on the patched RTL too (run benchrtl18)::

    7 -300 ppm: ... error 0.0498 sample from 40 us (48 frames), lock 0.50 us
    ERROR at 115566.206 ns: 7 -300 ppm: sample time error 0.0498 sample from 40 us after rx_reset, limit 0.025
    7 +100 ppm: ... error 0.0326 sample from 40 us (48 frames), lock 0.50 us
    7 +300 ppm: ... error 0.0436 sample from 40 us (48 frames), lock 0.51 us

The model, fed the tracker's own inputs from that simulation, matched its
outputs bit for bit over 7,289 cycles, so the tracker was right and its inputs
were late. The core's ``adc_clk`` (the test mux's output) rose at the next
``clk`` edge, up to 3.5 ns after the pin, on the first edge of every word:
3,748 of 44,080 edges. There the bench's ``adc_clk`` model had waited less
than half a picosecond, which rounds to ``#0``, and under Verilator the edge
then came after the design's evaluation of the time step. With such waits
skipped no edge was late, the error read inside the tracker agreed with the
pins within 0.0024 sample, and sign-off's bench check passed with the ECO's
configuration (run bench18, 362 s)::

    PASS  bench        17 of 17 items passed, 362 s
    figures: ... bench_sample_time_error=0.0212 bench_sample_time_lock_us=0.51

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.4 RTL (tbeco18)
     - Patched RTL, late edges (benchrtl18)
     - Patched RTL (bench18)
   * - 12.40 ns
     - 0.0076
     - 0.0042
     - 0.0042
   * - 7 - 300 ppm
     - 0.0659
     - 0.0498
     - 0.0135
   * - 7 - 100 ppm
     - 0.0177
     - 0.0189
     - 0.0189
   * - 7 - 30 ppm
     - 0.0081
     - 0.0189
     - 0.0189
   * - 7, edge before ``clk``
     - 0.0402
     - 0.0212
     - 0.0212
   * - 7, edge after ``clk``
     - 0.0402
     - 0.0179
     - 0.0179
   * - 7 + 30 ppm
     - 0.0417
     - 0.0148
     - 0.0211
   * - 7 + 100 ppm
     - 0.0429, no lock
     - 0.0326
     - 0.0189
   * - 7 + 300 ppm
     - 0.0722, no lock
     - 0.0436
     - 0.0165
   * - 12.60 ns
     - 0.0044
     - 0.0069
     - 0.0069

The settings' phases were chosen on the changed model (run sweep18, 40 start
phases at each setting with ``tracker.timed_run``, by a script kept outside
the repository), and the bench's placements come within 0.0010 sample of the
worst of them. The tbeco18 column used the earlier placements, one crossing
time for all settings, and the bench's late edges, so it shows only that
release 1.4 fails. The patched bench with both corrections on release 1.4's RTL
is run tbfrozen18: the other eleven runs pass and ``test=sample_time`` fails
at 0.0855 sample (7 + 100 ppm, lock 38.89 us), 0.0402 at ``R = 7`` and 0.0737
at 7 - 300 ppm.

Unit benches and RTL
--------------------

``make eco-units`` (run units18, 64 s) passed: lint, the tracker's vectors
(11,219 edges, no mismatch), the free-running tracker runs and the receive
unit's toggle check. The synthesis and four-state figures in the ECO's
README come from runs of the patched RTL outside ``make`` (module synthesis
alone, and ``make synth`` on a copy followed by ``scripts/xstate_sim.py``).

Crossing offset check
---------------------

``eco/sample_offset.py`` answers case V2. It times the toggle flop and its
first stage on the ECO's database with sign-off's extraction, one corner a
session, without uncertainty, derates or exceptions, and fails unless both
hang on the leaves that the specification names and the offset of both edge
directions lies from -0.05 ns to +0.30 ns at slow and fast. The offset is the
data's arrival at the stage, less the stage's clock arrival, plus the middle
of its setup and hold times. Run offset18 pointed it at axis 1's overflow
toggle and its first stage on release 1.4's database, the pair on the same
two leaves that the review measured, and it failed as it must::

    slow_1p08V_125C rise: offset 0.3862 ns (outside, window -0.05 to 0.30 ns)
    slow_1p08V_125C fall: offset 0.3590 ns (outside, window -0.05 to 0.30 ns)
    fast_1p32V_m40C rise: offset 0.1171 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C fall: offset 0.1067 ns (ok, window -0.05 to 0.30 ns)
    SAMPLE OFFSET FAIL: slow_1p08V_125C rise: offset 0.3862 ns; slow_1p08V_125C fall: offset 0.3590 ns

On release 1.4's database itself it fails for want of the toggle flop.

Layout stage
------------

Run ecolayout18 was ``make eco-sample NUM_CORES=6`` on a clone of c9fa149
with the layout scripts of commit 033877b, in a build folder copied from run
final13's, so the frozen stages were up to date and only the ECO's ran
(1,722 s). Its first two attempts stopped in the comparison: a frozen gate
that matched a patched net under random states failed its proof
(``not proved equal: reuse:_253980_``), and so did three inputs of
``take_error``, whose next value the change alters only in states that random
simulation did not reach. The comparison now copies what fails its proof and
proves the rest again. A third attempt stopped at placement because leaf 29
of group 3 already drives eight loads (``[ERROR FLW-1041]``), so the first
stage went to leaf 31 of group 3, the nearest with a free load::

    [INFO FLW-1042] u_core.u_receive.sample_toggle_adc$_DFF_PN0_ on the named leaf clknet_leaf_68_u_adc_test_mux_root_regs (5 loads)
    [INFO FLW-1042] u_core.u_sample_time.u_toggle_sync.stage1_q$_DFF_PN0_ on the named leaf clknet_leaf_31_u_mux_g3_root (6 loads)
    [INFO FLW-1031] 8 registers stitched, chain lengths 1448 1448 1448 1449 1448 1448 1448 1449
    [INFO FLW-1071] cells added 1414, removed 905, resized 0, moved 0, unchanged 87955
    [INFO FLW-1074] func_slow     worst setup 0.035 ns, worst hold 0.278 ns; into new registers setup 0.035 ns, hold 0.419 ns
    utilization 51.96%, limit 52%

Those timing lines were wrong, because the new nets had no wires. Sign-off
with the ECO's configuration (run ecosign18, stopped after 11 minutes once
this was clear) passed design, size, structure, equivalence, placement,
antenna, bench and grid, and failed on them::

    FAIL  parasitics   0 of 3 items passed, 642 s
            fail slow_1p08V_125C: 1414 of 88608 loaded nets have no or partial parasitics (unrouted or open?): eco_net_061771_, ...
    FAIL  slack        56 of 57 items passed, 682 s
            fail setup/func/slow_1p08V_125C: -0.12624 ns (at least 0), u_core.u_sample_time.latency_q[25]$_DFF_PN0_/Q to u_core.u_sample_time.error_q[31]$_DFF_PN0_/D
    FAIL  frozen       3 of 5 items passed, 269 s
            fail placement: 905 changes: _132078_ (removed), ...
            fail clock_tree: 10 changes: u_core.u_receive.sample_toggle_adc$_DFF_PN0_ (added), ...

The incremental global router had not routed nets made in an earlier
session, and the route report counts no opens. The route step now makes
each new net again inside its session and stops on a touched net without
wires. The frozen exceptions written by ``eco/frozen_except.py`` (913 names)
made the frozen check pass on the same layout (run frozen18, 6 of 6 items).
The crossing offset measured on that layout (0.213 and 0.220 ns at slow,
0.071 ns at fast, inside the window) is void for the same reason, since the
toggle's output had no wire either.

Run ecolayout18b (``NUM_CORES=12``, 2,261 s, from the route step) routed every
net: detailed routing went from 5,862 violations to 0, one antenna round left
none, and sign-off's extraction covered every net (run par18b, 3 of 3). The
timing is far off::

    [INFO FLW-1071] cells added 1451, removed 905, resized 0, moved 0, unchanged 87955
    [INFO FLW-1074] func_slow     worst setup -9.125 ns, worst hold 0.278 ns; into new registers setup -9.125 ns, hold 0.453 ns
        3    0.070    0.900    0.787    3.867 ^ eco_132881_/Y (sg13g2_nor2_1)
       22    0.317    4.018    3.442   14.265 ^ eco_135740_/Y (sg13g2_nor2_1)
       23    0.234    1.544    2.291   16.556 v eco_135744_/Y (sg13g2_inv_2)
                                        -9.529   slack (VIOLATED)

The second set of lines is the worst path from ``time_q[6]`` to
``error_q[10]`` with the flow's extraction and the layout's own constraints.
The copied cones come from synthesis, which leaves high-fanout nets
unbuffered and gates at the smallest size, and the repair step had seen no
wire on them. The crossing offset on this layout fails (run offset18b)::

    slow_1p08V_125C rise: offset 0.4510 ns (outside, window -0.05 to 0.30 ns)
    slow_1p08V_125C fall: offset 0.4192 ns (outside, window -0.05 to 0.30 ns)
    fast_1p32V_m40C rise: offset 0.1382 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C fall: offset 0.1270 ns (ok, window -0.05 to 0.30 ns)
    SAMPLE OFFSET FAIL: slow_1p08V_125C rise: offset 0.4510 ns; slow_1p08V_125C fall: offset 0.4192 ns

The toggle's clock-to-output is 0.500 ns at slow because its output runs
223 um to its own feedback gate, which the placer had put by the receive
unit's frame register, as review case V1 feared. The model's ratio check
with the void offsets of ecolayout18 gave 0.0230 sample (run
modeloffset18); it has not been run with these.

Two changes followed: the placement step puts the new gates that a pinned
register drives beside it, and the repair step repairs slew, load, fanout
and timing of the new logic on placement estimates. A first repair on
estimates (run ecolayout18c) inserted 79 buffers in 34 nets and still read
-7.72 ns at slow, and was stopped during setup repair to take the placement
change as well. Two shorter attempts before it held every cell of release
1.4 with ``dont_touch`` during the repair, and stopped at once: the resizer
cannot buffer a net with a held load (``[ERROR RSZ-3006] Failed to insert
buffer before loads for net u_core.u_sample_time.inc_q\[6\]``), and with
those nets held too it cannot reconnect a new gate on one
(``[ERROR ODB-0372] Attempt to disconnect iterm eco_132837_/B of dont_touch
net _063515_``), so the repair holds nothing and relies on the frozen layout
meeting timing.

Run ecolayout18d (``NUM_CORES=12``, 3,206 s from the placement step) took
both. The estimate went from -7.72 ns to -2.90 ns with 494 cells resized and
366 buffers inserted, and after routing (0 violations, 0 antenna) the flow's
extraction reads -4.07 ns at slow. The offset is now inside its window (run
offset18d), but the repair resized 51 and moved 19 of release 1.4's cells,
and the utilization check fails::

    [INFO FLW-1071] cells added 1893, removed 906, resized 51, moved 19, unchanged 87884
    [INFO FLW-1074] func_slow     worst setup -4.070 ns, worst hold 0.278 ns; into new registers setup -4.070 ns, hold 0.454 ns
    utilization 52.12%, limit 52%
    slow_1p08V_125C rise: offset 0.2686 ns (ok, window -0.05 to 0.30 ns)
    slow_1p08V_125C fall: offset 0.2655 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C rise: offset 0.0838 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C fall: offset 0.0803 ns (ok, window -0.05 to 0.30 ns)
    SAMPLE OFFSET PASS

With these offsets in place of the model's slow and fast sets, the tracker
model's ratio check gives 0.0239 sample and a lock of 0.28 us, within the
target (run modeloffset18d, the check called from a short script kept
outside the repository that replaces the two sets).

The layout picture of run ecolayout18d is ``eco18_layout.png``.

So the copied cones cannot meet 7.142 ns by repair alone within the area
that is left. Their logic is about thirty gates deep from ``time_q`` to
``error_q`` after synthesis for area, where the module synthesized alone for
the RTL estimate kept 1.42 ns on ideal wires. The next step is the cones'
own synthesis (a delay-driven script for the changed module, or a pipeline
stage in the RTL and model between the edge sum and the correction), and a
repair that leaves release 1.4's cells alone.

CI
--

``.ci/run`` on a clean clone of 86e0daf with an empty ``HOME`` (run ci18)
passed, ``make ci`` in 877 s. CI runs none of the ECO's targets.

Not run
-------

A layout that meets timing, the ECO's full sign-off, the project's scripts
on its layout, gate-level and timed simulations, coverage and mutants with
the patched bench, and one uninterrupted ``make signoff`` of the ECO were not
run.
