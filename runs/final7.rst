final7: whole build and sign-off of commit 0bd865e
==================================================

A clean clone of commit 02b49ee started ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record RUN=final7``. Its timing-driven global placement
stopped OpenSTA in its first pass (``RequiredCmp::requiredsSave``, the crash
that run trial7 met in its second), so commit 0bd865e turned it off, and the
same clone, pulled to 0bd865e, ran ``make signoff`` again from placement.
Synthesis and the floorplan were kept, since their inputs had not changed.
The RTL is that of commit 02b49ee: the fit engine's constant-rate change and
the ADC pin registers without reset.

``make signoff`` ended after 201 minutes (from placement) with one failed
step, the clock report, whose misses are listed below; every other step
passed, the hand-off views included.

Flow (eight threads): synthesis 1.3 min, placement 9 min, clock tree 5 min,
mode repair 1 min, global route 8 min (overflow 0), detailed route 43 min
(0 violations after antenna repair), final report 4 min, seal ring and fill
about 8 min. Eight chains of 1,447 and 1,448 flops, 11,580 scan flops in all.
Utilization 51.29% against 52%, 1,566 hold cells (1.69% of cell area).

At the tree the receive FIFOs' gated registers moved from 2.296 to 2.878 ns
against the ungated mean of 2.904 ns, 299 channel registers moved to their
own leaves, and the mode repair found ``capture`` at -0.02 ns (slow) and
-0.08 ns (fast) and left every scene at +0.15 ns or more with 172 buffers.
The ``adc_clk`` port registers' branch buffers found no tree net near them
early enough: their clock inputs ended at 2.809 to 3.230 ns against an aim of
2.073 ns (run final6's per-cluster hanging reached 1.793 to 2.932 ns).

The tool's lines
----------------

::

    SIGNOFF OPEN ifr (not signed off): 23 passed; open: mutants, routing, slack, clocks, electrical
    PASS  design, placement, structure, antenna, size, grid, equiv, bench, parasitics, corners,
          crossings, coverage, constrained, exceptions, sdc, macros, gatesim, power, rtl, ir, lvs, goals
    PASS  drc          3 of 3 items passed, 5101 s (1089 markers inside the pad cells not counted)
    OPEN  mutants: fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
    fail setup/func/slow_1p08V_125C: -0.56458 ns (at least 0), u_core.u_pos_hist_port.entry_axis[2]$_DFFE_PN0P_/Q
         to u_core.u_pos_hist_3.u_macro/A_DIN[48]; 42 of 24316 endpoints miss, by 6.399 ns in all
    fail hold/capture/slow_1p08V_125C: -0.090634 ns (at least 0), spi_mosi to u_core.u_spi.shift[0]$_DFF_PN0_/D;
         4 of 24313 endpoints miss
    fail port_skew/func/slow_1p08V_125C/adc_clk: 0.9152 ns (at most 0.5), u_core.u_receive.fall_d_q[23]$_DFF_N_/CLK
         at 3.409, mean 2.494; 33 of 33 port registers over
    fail port_skew/capture/slow_1p08V_125C/clk: 1.0283 ns (at most 0.75), u_core.u_extrap.first_position[13]$_DFF_PN0_/CLK
         at 4.145, mean 3.117; 17 of 11548 port registers over
    fail port_skew/shift/slow_1p08V_125C/clk: 0.90094 ns (at most 0.75), u_core.u_receive.fall_d_q[23]$_DFF_N_/CLK
    fail slew/func/typ_1p20V_25C: 151.02 ps (at most 150), u_core.u_pos_hist_2.dout[1]$_DFF_PN0_/CLK; 1 of 11613 pins over
    fail slew/func/slow_1p08V_125C: 8 pins over; worst wire14027/A 2.554 ns (at most 2.507)
    fail top_layer: 62 nets above Metal5: adc_clk on TopMetal2 at 105.000 1347.000 um, ...

No recovery or removal check fails in any mode: the ``rst_n`` recovery miss
of 4.5 ns at the ADC pin registers is gone with their reset. The mutants check
missed the fit engine's rest-rule mutant (96), which the far-offset run of
commit 052c3df now catches. Sign-off's IR analysis spread 113 mW over the grid
and found 13.65 mV on VDD and 12.47 mV on VSS (``doc/power.rst``).

Project checks
--------------

These ran on the final database in the same clone while sign-off ran, with
the same commands that ``make signoff`` runs after it, and the deliberate
failures of the netlist simulations ran beside them
(``tests/cases/scan/broken_chain.py``, ``raw_select.py``,
``tests/cases/mbist/stuck_bit.py``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation
     - pass, 1,386 core cycles, no control output unknown
   * - Memory BIST on the netlist
     - pass; a stuck bit at address 0xA5 of the fit state fails macro 4 alone
   * - Utilization, hold share
     - 51.29% (52%), 1.69% (8%)
   * - Shift IR drop at 1.25 times its 96.4 mW
     - 1.28% on VDD, 1.26% on VSS (2%)
   * - Routing layers
     - pass, no signal wire above Metal5
   * - Pad ring DRC
     - pass, 0 violations
   * - Scan shift simulation
     - pass, every chain's lag its length less one; a chain with one flop
       bypassed fails alone
   * - Scan mode-change simulation
     - pass, nine runs with the delay line equal on all 11,904 bits and to the
       zero-delay run outside the 432 masked bits; the raw scan request on the
       group muxes makes three runs differ
   * - Clock report
     - fails, see below

Clock report (slow corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - final6
     - final7
     - Target
   * - functional insertion, groups 1, 2, 3
     - 3.390, 3.557, 4.143 ns
     - 3.328, 3.743, 4.197 ns
     - 3.5 ns
   * - shift skew, groups 0 to 3
     - 1.461, 0.556, 0.642, 1.318 ns
     - 0.440, 0.535, 0.805, 1.356 ns
     - 0.6 ns
   * - offsets 0 to 1, 1 to 2, 2 to 3
     - 1.774, 1.835, 2.038 ns
     - 1.517, 2.005, 1.913 ns
     - 2.0 +- 0.3 ns

Diagnosis
---------

Group 0 closed: its skew came from the clock gates' subtree, which now meets
the ungated mean. Its gated registers arrive later than before, which takes
offset 0 to 1 down to 1.517 ns, under its range; a longer first delay-line tap,
or a delay cell ahead of group 1's mux input in ``shift`` only, would restore
it.

Group 3 and the setup misses did not close. As in run trial7, the channel
branch buffers hang on fourth-level tree nets near the channels' mouths,
0.3 to 0.5 ns later when routed than the placement estimate that chose them,
and the registers behind them arrive up to 0.9 ns after the tree's mean. The
setup misses start or end at those registers or at the position histories'
macro pins. A trunk buffer from each group's second level to each channel's
mouth, placed before the tree is built, is the next step.

The ``adc_clk`` port skew is worse than final6's: one branch buffer for each
side of the core could reach only tree nets within 1.2 mm of the side's middle,
which arrive too late. The per-cluster hanging of final6 should come back,
with a wider search.

The ``capture`` hold misses are four ``spi_mosi`` paths that the tester's
0 ns minimum input delay reaches through the three delay cells after the pad;
the mode repair saw them met with placement parasitics.

Hand-off views
--------------

``make handoff RUN=final7`` wrote the GDS, LEF, both netlists, Liberty and
SPEF at the three corners and the three modes' SDC under ``build/handoff``,
with ``MANIFEST.txt``: 13 files, commit 0bd865e, the checkout not clean for
``runs/signoff.csv``, which the run's ``--record`` had rewritten.

Release bars
------------

``signoff run signoff/ifr.toml --release -j 4`` ran on the same database
beside the main run::

    SIGNOFF FAIL ifr (not signed off): 23 passed; failed: mutants, routing, slack, clocks, electrical, record

The first five fail on the items above, which a release does not admit as
open. ``record`` failed because that run compared with run final5's figures
(setup -4.674 ns recorded for -0.565, cell area 1.482 mm2 for 1.515, and
``power_mw`` not yet recorded); the main run's ``--record`` wrote final7's.
