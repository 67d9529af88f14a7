eco21: the sample time ECO's clock-stop step and its at-speed memory BIST
=========================================================================

This record gives the runs between the ECO's sign-off run ecosign20
(``runs/eco20.rst``) and release 1.5 (``runs/final15.rst``): the bench's
eleventh step of ``test=sample_time`` (commit 0edee90), the memory BIST at
speed on the ECO's layout, and the release run final14, which an environment
restart stopped before its end.

The clock-stop step (stopmodel21, stoptest21)
----------------------------------------------

Run ecosign20's mutant check left ``gear_zero_q`` stuck at 0 in the unlocked
check alive: the tracker's unit bench caught it, the top-level bench did not.
The mutant lets a wide edge in gear 0 unlock the count check, so it shows only
when the loop is a quarter sample off in gear 0, which a release never leaves
it, and a clock stop can.

The tracker model (run stopmodel21, commit 0edee90's model patch, ``clk``
stopped for 4 to 14 whole cycles 2 us after a release at ``R = 7``, the four
start phases of the stop check and the slow offsets, 44 pairs of stop and
phase) gives the course that the specification now derives (section Sample
time base): at 14 of the 44 pairs, every stop of 5 to 12 cycles among them,
the error stays above 0.1 sample until 1.64 to 1.69 us after the restart,
where gear 1 checks its edges and the count step makes the second jump; at the
others it is within 0.1 sample by 0.17 us.

The bench's eleventh step (run stoptest21, commit 0edee90's ``eco/tb.patch``)
stops ``clk`` for 8 cycles (57 ns) 2 us after a release at ``R = 7``, one of
those pairs in the RTL, and judges the restart by the ECO's bounds and by that
course (above 0.1 sample until at least 1 us after the restart). A sweep of
the stop alone in the bench found 8, 11 and 12 cycles to tell the mutant from
the design; the step takes 8.

.. list-table::
   :header-rows: 1

   * - RTL
     - Stop step
     - Ten releases
     - Verdict
   * - the ECO's (revision 3g)
     - lock 1.66 us after the restart, last frame above 0.1 sample 1.45 us
       after it, 0.0173 sample from 40 us
     - unchanged, 0.0218 sample, lock 0.51 us
     - pass, 56 s
   * - the ECO's with ``gear_zero_q`` stuck at 0 in the unlocked check
     - within 0.1 sample at the first frame after the restart
     - pass
     - fails the stop step's held check
   * - release 1.4's
     - 0.0402 sample, lock 3.73 us after the restart
     - 0.0855 sample, no lock within 10 us at 7 - 100, 7 + 100 and
       7 + 300 ppm
     - fails

The memory BIST at speed on the ECO (mbistspeed21)
---------------------------------------------------

``make mbist-speed``'s commands with the scripts of commit 0edee90 on run
ecolayout20d's ``sample`` database and run ecosign20's slow extraction, the
database that run final14 then rebuilt byte for byte (its slow SPEF differs
from ecosign20's only in the date line). Icarus with the kit's cell models,
``clk`` at 7.142 ns and the slow corner's late delays, the SRAM models
untimed, as for release 1.4 (``runs/final13.rst``, mbist13):

* all 87,960 timed instances of the ECO's netlist annotated;
* March C- over the nine macros, started over SPI: every ``BIST_RESULT``
  0x0000, MBIST PASS, 6,650 s of simulation;
* the copy with a stuck bit planted in macro 4's model fails at address 0xa5.

Icarus compiles the cell models' timing checks as no-ops, so a setup or hold
miss shows only as a wrong value (README, Open items).

Run final14, stopped
--------------------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 7" RUN=final14`` of
commit 0edee90 in a clean checkout with an empty ``build/`` started at 02:17
UTC. An environment restart stopped it after 07:31 UTC, the last time its log
was read, before its end, so it is not a release run; its figures stand as those of the steps that
ended:

* release 1.4: the build took 1 h 33 min, and its placed, tree, routed and
  ``eco`` databases are byte for byte run final13's. Sign-off ended SIGNOFF
  OPEN with 27 checks passed and mutants (25 of 30) and routing (its
  ``tool:`` row) open, final13's figures (DRC 5,583 s beside the ECO), and
  every project step passed, the hand-off manifest naming final14, 0edee90 and
  a clean checkout;
* the ECO's layout stage (03:50 to 04:54 UTC) wrote a database byte for byte
  run ecolayout20d's, and its picture is ``runs/eco20_layout.png`` byte for
  byte;
* the ECO's sign-off (04:54 to 07:07 UTC, DRC 7,954 s beside release 1.4's
  steps) ended SIGNOFF OPEN for ``ifr_sample`` with 28 checks passed: setup
  +0.12817 ns, hold +0.07986 ns, 134.87 mW, the goals 5 of 5, and mutants (24
  of 30) and routing (the tool row, the 62 bond pads again with signoff 1.6d)
  open; the record check wrote the ECO's 20 figures to ``runs/signoff.csv``;
* of the ECO's project steps, the clock report (offsets 1.742, 1.714 and
  1.800 ns at slow), the four-state simulation, the memory BIST, utilization
  (51.96%) and the hold share (1.91%) passed; the shift IR step was running
  at the stop, and the pad ring, routing layers, supply currents, the scan
  simulations, the drop maps, the hand-off views and the toggle's offset never
  ran.

Its ``runs/signoff.csv`` rows were not kept. Run final15 repeated the whole
command on the same commit.
