eco20: the sample time ECO closes timing on the frozen layout
=============================================================

Run sign19g left revision 3e's layout (run ecolayout19g) 0.924 ns short at
slow on 88 endpoints. A short OpenSTA script outside the repository on
sign19g's own extraction and constraints (run paths19g) grouped them: 40 bits
of ``error_q``, 22 of ``geared_correction``, 12 of ``inc_q``, the time step's
jump and gear choices, the edge count and the marks. The worst ran from
``latency_q`` through release 1.4's count adder (3.4 ns, its sign bit buffered
to fifteen loads), the count window's two AND trees (1.0 ns), four gates of
the jump decision (1.2 ns) and the jump's fanout to the select of the error
register's 40-bit multiplexer (0.8 ns).

Revision 3g
-----------

Revision 3g changes the RTL alone; its ports match the model bit for bit over
the 18,238 tracker vector edges (``make eco-units``, runs units20c and
units20d), so the model's ratio and stop figures of revision 3e stand.

* The four-edge sum gets an 18-bit register of its own (``edge_sum_q``), and
  the error register goes back to release 1.4's count error, loaded at every
  count step. The jump selects no multiplexer of either any more; it only
  chooses, a cycle later, between the whole error and the geared one.
* The gear (``gear_zero_q``, ``gear_one_q``), the armed count step
  (``step_armed_q``), the unlocked count check (``unlocked_q``, in place of
  the wide-edge mark) and the sum's emptiness (``sum_empty_q``, three copies
  of six loads each) get registers of their own, so that those decisions start
  from flops.
* Each side of the count window is one AND of the adder's top bits with the
  middle bits' term, and the jump, kept as a wire, is one gate behind them.
  Every register that the jump sets or clears takes its next value without the
  jump from flops, also kept apart, and the jump in its last gate.

A module synthesis of ``ifr_sample_time`` (Yosys with its default ABC mapping
and the slow Liberty, run modsyn20) gives 33,103 um2 against 33,381 um2 for
revision 3e, an estimate. On the layout, synthesis merges the geared
correction's sign-extension flops, which the sum now feeds alike, and the jump
register, which equals the time step's jump choice: 48 flops are added and 18
of release 1.4's removed.

Layout stage
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repair's estimate
     - Routed, at slow
     - Utilization
   * - ecolayout20
     - 3g's sum register and decoded registers; the report's extraction
       scaled to the corners' RC
     - +0.020 ns
     - -1.135 ns
     - 51.95%
   * - ecolayout20b
     - three copies of the sum's emptiness, the window kept as one term,
       scan buffers
     - -0.510 ns
     - stopped before routing
     - not reached
   * - ecolayout20c
     - the jump in the last gate of each register it sets or clears
     - -0.210 ns
     - -1.269 ns
     - 51.94%
   * - ecolayout20d
     - each side of the window one AND; the detailed placer's improvement for
       the new cells; the repair aims 0.8 ns above its estimate
     - +0.020 ns
     - +0.128 ns
     - 51.96%

Routed timing is the report step's, on the flow's extraction of the routed
wires with sign-off's via resistances and the capacitance scaled 1.12 at slow
and 0.88 at fast, as sign-off scales the kit's rules. Unscaled, the report had
given -0.594 ns on ecolayout19g's layout, where sign-off gave -0.924 ns;
scaled, it gives -0.920 ns there.

What each run showed:

* ecolayout20: the worst path had moved to the sum's adder. Its first flop's
  output carried 0.19 pF, most of it the scan wire to a chain successor 229 um
  away. The placement step now gives a new flop whose successor lies more than
  40 um away a buffer of its own for the scan wire (10 or 11 per run).
* ecolayout20b: more loads on the jump made the jump path worse on the
  estimate, so the run was stopped before routing.
* ecolayout20c: the jump path improved, but the sum's adder into the geared
  correction was 1.27 ns short. Its gates sat in two groups about 90 um apart
  and their nets spanned 70 um to 165 um each (a short ``odb`` script outside
  the repository): the placement step's start puts the cells of a cone near
  one point, and legalization spreads them around it without regard to their
  nets. The estimate was 1.06 ns more hopeful than the routed wires.
* ecolayout20d: the detailed placer's improvement (``improve_placement``,
  release 1.4's cells locked) moves the new cells for wire length after
  legalization, 24% less wire length on the change's nets in a trial on
  ecolayout20c's placement (run dpotest20, where no cell of release 1.4 moved;
  a global placement of the new cells alone, run gpltest20, gave three times
  the wire length and was dropped). The repair aims 0.8 ns above its estimate
  for the detours of the change's wires through the frozen routing. The repair
  resized 208 cells of release 1.4 in place and gave 206 their old size back.

The routed sizing pass of the last stop was tried again in two sessions (run
sizetest20): the first sized on the extraction of ecolayout19g's routed wires
and wrote the sizes, the second put them on the routed database. The first
reached -0.443 ns in its first round, but only by sizing up cells of release
1.4 that do not fit in place, and with those given back it stayed at -0.88 ns;
the second route's global routing then ran 36 minutes in
``GlobalRouter::endIncremental`` without a line of output and was stopped. The
pass is not in the stage.

ecolayout20d's layout (``eco20_layout.png``)::

    [INFO FLW-1071] cells added 1303, removed 964, resized 208, moved 0, unchanged 87688
    [INFO FLW-1072] detailed route violations 0 in antenna_drc.rpt
    [INFO FLW-1073] antenna violations 0
    [INFO FLW-1074] func_slow     worst setup 0.128 ns, worst hold 0.294 ns; into new registers setup 0.479 ns, hold 0.470 ns
    [INFO FLW-1074] func_fast     worst setup 0.925 ns, worst hold 0.080 ns; into new registers setup 4.428 ns, hold 0.155 ns
    [INFO FLW-1074] shift_slow    worst setup 2.312 ns, worst hold 0.325 ns; into new registers setup 3.918 ns, hold 0.470 ns
    [INFO FLW-1074] shift_fast    worst setup 2.827 ns, worst hold 0.080 ns; into new registers setup 9.060 ns, hold 0.155 ns
    utilization 51.96%, limit 52%

2,381 nets were routed again. The chains hold 1,452 flops in two and 1,451 in
six. The change's area is in the specification (Sample time base): 48 scan
flops 3,052 um2, copied logic and scan buffers 10,246 um2, the repair's
buffers 532 um2, larger sizes of release 1.4's cells 737 um2, and 9,459 um2 of
release 1.4's logic and flops removed.

Sign-off of the ECO's layout
----------------------------

Run ecosign20 is ``make eco-signoff`` on a clone of adff182 with the patches,
layout stage, [frozen] exceptions and pending list of 17d7c93 and the next
commit, on ecolayout20d's layout; the clone sits outside the project's parent
folder, so the lock check found nothing to compare (N/A). It took 1 h 31 min,
most of it the DRC decks (5,279 s)::

    PASS  frozen       6 of 6 items passed, 380 s
    PASS  slack        57 of 57 items passed, 381 s
    PASS  bench        17 of 17 items passed, 565 s
    PASS  clocks       24 of 24 items passed, 691 s
    PASS  coverage     3 of 3 items passed, 831 s
    OPEN  routing      5 of 6 items passed, 878 s
    PASS  gatesim      24 of 24 items passed, 1414 s
    FAIL  mutants      4 of 5 items passed, 1624 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
            note: survivor 11 (all): ../eco-build/eco_sample/rtl/ifr_sample_time.sv:275: u_core.u_sample_time.gear_zero_q stuck at 0 in '!gear_zero_q', in the logic of u_core.u_sample_time.unlocked_held
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  lvs          25 of 25 items passed, 2239 s
    PASS  drc          3 of 3 items passed, 5279 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ifr_sample: run once with --record, and commit it
    figures: ... bench_sample_time_error=0.0218 bench_sample_time_lock_us=0.51 ... power_mw=134.87 period_ns=7.142 setup_slack_ns=0.12817 hold_slack_ns=0.07986
    SIGNOFF FAIL ifr_sample (not signed off): 27 passed; failed: mutants, record; open: routing; not applicable: lock, rebuilt, levels, faults

The other passing checks are design, structure, size, placement, crossings,
parasitics, corners, electrical, equiv, grid, antenna, exceptions,
constrained, sdc, macros, power and rtl. Routing is open on the tool row that
release 1.4 has too; ``scripts/routing_layers.py`` on the ECO's routed DEF
passes (run routinglayers20). Of the seven surviving mutants one is in the
change: with ``gear_zero_q`` stuck at 0 in the unlocked check a wide edge in
gear 0 unlocks the count check too. The tracker's unit bench catches it
(1,663 of 18,238 vector edges differ), the top-level bench does not, and no
better top-level test is written yet; it is the pending row
``ifr_sample:mutants``. The other six are in release 1.4's logic. The record
check needs a run with ``--record``.

The offset check in the same run::

    slow_1p08V_125C rise: offset 0.2762 ns (ok, window -0.05 to 0.30 ns)
    slow_1p08V_125C fall: offset 0.2810 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C rise: offset 0.0897 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C fall: offset 0.0888 ns (ok, window -0.05 to 0.30 ns)
    offsets 0.0888 to 0.2810 ns, middle 0.1849 ns, compensation 0.1250 ns
    worst error 0.0242 sample (limit 0.025), worst lock 0.24 us (limit 10 us)
    PASS

The slow offsets leave 0.019 ns to the window's edge. Design review W9
(``TOGGLE_OFFSET`` at the measured middle) stays open.

The project's own steps
-----------------------

Each ran on ecolayout20d's database in the same clone, with the Makefile of
2491f83 (``VARIANT=sample``) or the script directly:

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Result
   * - xstate20
     - ``scripts/xstate_sim.py``
     - pass: no unknown control output in 1,386 core cycles after reset
   * - scanshift20
     - ``scripts/scan_shift_sim.py`` with the ECO's chain table
     - pass: chains of 1,452 and 1,451 flops shifted in 3,104 cycles
   * - scanmode20
     - ``scripts/scan_mode_sim.py``
     - pass: 0 of 9 runs with the delay line differ from the run at 5.0 ns
   * - scantimed20
     - ``make scan-timed VARIANT=sample``
     - pass: worst hop hold 0.379 ns at slow, 0.149 ns at fast; the copy
       with a lockup latch bypassed fails at fast as it must
   * - holdshare20
     - ``scripts/hold_share.tcl``
     - pass: 1.91% (limit 8%)
   * - shiftir20
     - ``scripts/shift_ir.py`` with the flow's extraction
     - pass: 1.30% on VDD, 1.17% on VSS with the 1.25 factor (limit 2%)
   * - mbist20
     - ``scripts/mbist_sim.py``
     - pass
   * - routinglayers20
     - ``scripts/routing_layers.py`` on the routed DEF
     - pass
   * - padring20
     - ``make check-pad-ring VARIANT=sample``
     - pass, 0 violations
   * - clocks20
     - ``make clocks VARIANT=sample`` with sign-off's extraction
     - pass, and the clock cases 6 of 6
   * - supply20
     - ``make check-supply-current VARIANT=sample``
     - pass
   * - handoff20
     - ``make handoff VARIANT=sample``
     - the views and their manifest written (the clone's checkout is not
       clean, which the manifest says)

The memory BIST at speed (``make mbist-speed``) was not run on this layout.

CI
--

A dry run of ``.ci/run`` on a clean clone of 03dbb51 with an empty ``HOME``
(run ci20) passed; ``make ci`` took 1035 s, ``make eco-units`` in it.
