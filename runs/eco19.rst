eco19: the sample time ECO brought near timing within the utilization limit
===========================================================================

Run ecolayout18d left the copied logic 4.07 ns short at slow, at 52.12%
utilization, with 51 of release 1.4's cells resized and 19 moved. Its routed
database, timed again with the flow's extraction (run paths18d), showed where
the time went: the worst path into ``geared_correction[2]`` passed through 24
``sg13g2_buf_1`` cells in series, each driving one load, which the repair's
rebuffering had inserted on placement estimates (3.8 ns of the path)::

     2    0.036    0.263    0.293    6.469 ^ eco_133777_/Y (sg13g2_a21oi_2)
     1    0.017    0.122    0.256    6.729 ^ rebuffer16411/X (sg13g2_buf_1)
     ...
     1    0.003    0.035    0.104   10.267 ^ rebuffer15846/X (sg13g2_buf_1)
                                    -4.070   slack (VIOLATED)

The same repair with sizing, pin swaps and cloning only (run repairtrial19)
left -5.60 ns on the estimate. The logic itself was too deep: a 23-bit edge
adder in series with the 26-bit edge sum, a count adder copied because its
constants had changed, and ripple-carry adders from synthesis for area on the
increment and the latency.

Revisions of the change
-----------------------

A retimed edge adder (its inputs taken from the next time and latency, bit for
bit the same outputs, with a unit-bench check that fails on a mutant with 262
mismatches) cost 4,565 um2 more in a module synthesis of ``ifr_sample_time``
(Yosys with its default ABC mapping and the slow Liberty, an estimate, run
modsyn19), more than the utilization limit leaves, and was dropped. The
revisions that followed change the model and the RTL together, and each was
checked by the model's ratio and stop checks and the tracker's vectors:

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Ratio check, stop check
   * - 3b (3d732f3)
     - The count error from release 1.4's adder with no 3.5 ns centre, the
       toggle's offset and the rounding in the latency, the edge error from
       the same adder's low bits and registered before the edge sum; prefix
       adders for the increment and the latency; the Gray count's crossing
       bounded at 3.5 ns
     - 0.0226 sample, lock 0.38 us; 0.0193 sample, 1.71 us (run ecomodel19,
       third set at 7.0 ns)
   * - 3c (4310383)
     - The offset and the rounding added to the edge error in its register
       stage, so release 1.4's latency logic is kept; the answers to design
       review W1 to W9 (third set at 3.5 ns, 18,238 vector edges)
     - 0.0226 sample, lock 0.32 us; 0.0193 sample, 1.71 us (runs ecomodel19c
       and ecomodel19d)
   * - 3e (ee5d480)
     - The edge error rounded to 2^-16 sample, so its register keeps 15 bits
       and the edge sum 18; the count window's terms kept apart in synthesis
     - 0.0226 sample, lock 0.32 us; 0.0193 sample, 1.71 us (run ecomodel19f,
       ``make eco-model`` with three processes, every bad design failing)

Revision 3b before its adder changes passed the unit benches and sign-off's
bench check (run bench19, 0.0218 sample, lock 0.51 us), and its constraint
file was tried on ecolayout18d's database (run sdccheck19): each pattern
matches its register and pins, and the toggle's path meets its 1.0 ns by
0.239 ns and the Gray bits their 3.5 ns by 2.72 ns at slow without derates.
On revision 3e ``make eco-units`` passes (run units19f, 18,238 vector edges
without a mismatch) and ``make eco-bench`` passes with
``bench_sample_time_error`` 0.0218 sample and ``bench_sample_time_lock_us``
0.51 (run bench19f, 353 s). A fourth review (design review W1 to W9) worked
revision 3b through. A variant of 3e that finds the count window without the
adder's carries (run ecolayout19h) routed to -1.14 ns before its repair and
was dropped.

Layout stage
------------

Three faults of the stage came out on the way. The placement started every
new cell at the core's centre and moved it eight times towards its
neighbours, so the cells deep in a cone stayed pulled towards the centre,
100 um to 200 um from the tracker's registers. It now starts them at the mean
of the kept cells that the new ones connect to and moves them until they
settle (25 rounds). The in-place rule first took every cell of the placed
database as kept, the new ones too, and reverted the repair's own sizing (run
ecolayout19b), and then let a resized kept cell grow into the old footprint
of a neighbour that was later given its size back (run ecolayout19c, an
overlap that legalization stopped on). It now takes release 1.4's cells from
the edit step's record and keeps every kept cell's old footprint free. On the
routed database the resizer calls the global router for each changed net,
which crashed (``GlobalRouter::addDirtyNet``) until an incremental session is
opened first, as in the frozen ECO stage, and closing that session rewrote
wires that the detailed router then refused (``DRT-1010``), so the session is
left open and the route step routes the change again.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision, stage change
     - Cells copied
     - ``func`` setup at slow
     - Utilization
     - Release 1.4's cells
   * - ecolayout18d
     - 3, repair on estimates with buffering
     - 1,406
     - -4.070 ns
     - 52.12%
     - 51 resized, 19 moved
   * - ecolayout19e
     - 3b, new placement start, sizing only, in place
     - 1,309
     - -0.898 ns
     - 52.02%
     - 15 resized, 0 moved
   * - ecolayout19f
     - 3c, load splitting and a 0.2 ns margin
     - 1,181
     - -1.017 ns
     - 52.01%
     - 27 resized, 0 moved
   * - ecolayout19g
     - 3e
     - 1,027
     - -0.594 ns
     - 51.96%
     - 12 resized, 0 moved

Setup is the flow's extraction with the layout's own constraints. Hold keeps
0.278 ns at slow and 0.073 ns at fast in every run, as in release 1.4.

The worst routed paths of ecolayout19g run from ``latency_q`` and ``time_q``
through release 1.4's count adder (reused, about 3.1 ns), the count window's
check and the jump decision (about 2.4 ns), and the jump's fanout to the
select of the error register's 40 bits (about 0.7 ns). A variant that finds
the window without the adder's carries (revision 3f, run ecolayout19h) routed
worse (-1.14 ns) and costs 530 um2 in a module synthesis, so it was dropped.

A repair of the routed wires (run ecolayout19i, commit 4918f07) extracted
ecolayout19g's wires, sized the copied logic in rounds that hold a cell of
release 1.4 once it no longer fits in place, and reached -0.14 ns on the flow's
extraction before the change was routed again::

    [INFO FLW-1041] before func_slow     worst setup  -0.590 ns, worst hold   0.280 ns
        final |       0 |       1 |        0 |      0 |     2 |    +0.0% |   -0.142 | ...
    [INFO FLW-1043] 0 cells added by the repair, 14 cells of release 1.4 resized in place, 20 given their old size back, 88078 locked
    [INFO FLW-1041] after func_slow     worst setup  -0.140 ns, worst hold   0.280 ns

The resizer crashed twice before that, in the global router's callback for a
changed net, once on a pin swap and once on a size change, until an
incremental session of the global router was opened first, as in the frozen
ECO stage. Closing that session rewrote wires that the detailed router then
refused (``DRT-1010``, non-orthogonal wires on untouched nets), and with the
session left open the second route's global routing had not finished after
25 minutes and was stopped. The pass is not in the stage (commit after
4918f07).

Sign-off and the offset
-----------------------

Sign-off with the ECO's configuration, limited to the extraction, the timing
and the frozen check, on ecolayout19g (run sign19g, 12 threads, about
5 minutes)::

    FAIL  frozen       6 of 7 items passed, 112 s
            fail pending/*: nothing fails under the pending row ifr_sample:frozen: remove the row
            note: placement: frozen.except allows 711 changes
            note: clock_tree: frozen.except allows 26 changes
    PASS  parasitics   3 of 3 items passed, 165 s
    OPEN  slack        56 of 57 items passed, 166 s
            fail setup/func/slow_1p08V_125C: -0.92439 ns (at least 0), u_core.u_sample_time.latency_q[25]$_DFF_PN0_/Q to u_core.u_sample_time.error_q[18]$_DFF_PN0_/D; 88 of 24360 endpoints miss, by 47.69 ns in all
    figures: period_ns=7.142 setup_slack_ns=-0.92439 hold_slack_ns=0.079635

Every item of the frozen check passes with the 735 exceptions that
``eco/frozen_except.py`` writes for this layout, so the pending row for it is
removed, and so is the utilization row. ``make eco-offset`` on the same
extraction (run offset19g) passes and runs the model's ratio check at the
measured offsets::

    slow_1p08V_125C rise: offset 0.2610 ns (ok, window -0.05 to 0.30 ns)
    slow_1p08V_125C fall: offset 0.2661 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C rise: offset 0.0843 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C fall: offset 0.0836 ns (ok, window -0.05 to 0.30 ns)
    offsets 0.0836 to 0.2661 ns, middle 0.1749 ns, compensation 0.1250 ns
    SAMPLE OFFSET PASS
    toggle offsets 0.2610/0.2661 ns at slow and 0.0843/0.0836 ns at fast
    worst error 0.0239 sample (limit 0.025), worst lock 0.24 us (limit 10 us)
    PASS

The model's option for measured offsets fails as it must on offsets outside
the window (run offsetbad19, 0.60 ns at slow and 0.45 ns at fast)::

    worst error 0.0307 sample (limit 0.025), worst lock 0.30 us (limit 10 us)
    FAIL: 101 of 132 ratio and crossing set pairs, 7 -300 ppm/slow, 7 -100 ppm/slow, ...

The layout picture of run ecolayout19g is ``eco19_layout.png``.

The four-state simulation (``scripts/xstate_sim.py --odb`` on
ecolayout19g's database, run xstate19) passes: no unknown control output in
1,386 core cycles after reset, 75 s.

CI
--

``.ci/run`` on a clean clone of 7aeb88d with an empty ``HOME`` (run ci19)
passed, ``make ci`` in 932 s, which now runs ``make eco-units`` as well.

Not run
-------

Setup closure, the ECO's full sign-off, the project's other scripts on its
layout, coverage and mutants with the patched bench, and one uninterrupted
``make signoff`` of the ECO were not run.
