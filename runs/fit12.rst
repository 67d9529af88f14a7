fit12: model changes for design review findings D1 and D2 and the fit_rate miss
===============================================================================

The fit model's constant-rate check ends FAIL on 48 listed misses (D1 and D2),
and ``make fit-rate`` lists a miss: an axis fitted at one rate and moved to
1/4 turn per sample raises no ``sparse`` within 500 us. The first attempt at
D1 and D2 (branch ``fit-move-rule``, run func9) was not taken. This run is the
second, made in the model alone (``model/fit.py``), with the RTL frozen. It is
kept on the branch ``fit-sector-rule`` (commit b491987) and is not in main,
because the fit unit bench draws its vectors from the model and would fail
against the frozen RTL until the change is ported.

Causes
------

- D1: before the first set the rest rule looks at the uncorrected phase, which
  on a small fringe far from the origin never moves 1/32 turn. Only forced
  steps are made, they never count, and no window ends.
- D2: a set is passed once every covariance diagonal is below 1/8 of its
  start value, when the start state (a unit circle) still pulls the fit by up
  to 1/8 of the difference. The set error follows the diagonal (0.0288 turn
  at 1,630, 0.0011 at 100). A lower threshold alone raised the misses to 47 to
  125, since small ellipses never reach it with forgetting. Steps and draws
  also start only where the uncorrected phase crosses a 1/32-turn level, so
  the fitted phases bunch together, which gave the two slow runs with no set.
- fit_rate: after a set the only guard against too few phases is the
  covariance test. The unseen direction grows only by forgetting, a factor of
  1.0039 per step, which takes milliseconds.

Change
------

Before the first set every look steps, the sample is drawn from the whole
span since the previous look, and a step counts and marks its octant only if
its sample moved from the last counted one by at least 1/8 of its distance
from the fitted centre, and at least 512 LSB (128 LSB let noise at rest
count). The first window is 16 counted steps, is still dropped, and resets the
covariance at its end while keeping the parameters. After the first set,
counted samples also mark 32 sectors around the fitted centre, and the
coverage rule fails, with ``sparse``, when the present and previous windows
together mark at most 8 sectors in at most 4 runs of neighbours.

Two checks were added to the model: noise at rest before the first set, then a
move (80 runs at noise 3e-4, and 80 at 3e-3 where no set may come within
73 us of the move and every set must be within 1/32 turn), and a switch of a
fitted axis to another rate (66 runs on 11 ellipses). With the movement floor
at 128 LSB the first failed 26 of 80, and with the sector rule off the second
failed 51 of 66.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case group (model)
     - Frozen model: latest set / worst set
     - Change: latest set / worst set
   * - 5 or more phases
     - 233 us / 0.0138 turn
     - 274 us / 0.0053 turn
   * - 1/4 and 1/3, ``sparse``
     - 471 us
     - 274 us
   * - 1/2
     - never
     - ``sparse`` at 434 us
   * - Slow rates on offset ellipses
     - 1,371 us / 0.0156 turn, 16 misses (worst 0.0293 turn, 2 with no set)
     - 192 us / 0.0050 turn, none
   * - Inside the bands
     - 283 us / 0.0393 turn
     - 370 us / 0.0317 turn
   * - Far fringes
     - 32 misses, neither a set nor ``sparse`` in 1,829 us
     - 31 of 32 pass (23 by a set, latest 773 us, worst 0.0142 turn; 8 by
       ``sparse`` at about 220 us)
   * - Rest, then move
     - 3 of 160 fail
     - none fail (worst 0.0176 turn)
   * - Rate switch
     - 51 of 66 fail
     - none fail (latest ``sparse`` 297 us after the switch)

The ``fit-move-rule`` form failed 5 of the 80 rest-then-move runs at noise
3e-3 (first sets 18 to 41 us after the move, worst 0.0184 turn), which
reproduces the fault found in run func9 in kind but not its 0.041 to
0.116 turn.

Two runs still fail. The smallest centred ellipse (amplitude 0.1, gain 1.4,
20 degrees) at +0.35 turn per sample gets its first set at 274 us, over the
model's own limit of 250 us though under the 300 us that the specification
states, because the covariance reset costs about 30 steps. The far ellipse
centred on (0.5, 0.5) at +0.11 turn per sample has every result rejected,
since its fitted centre settles at 0.5002, just outside the check of 0.5, and
it ends with ``fit_rejected`` but neither a set nor ``sparse``.

Cost and what is left
---------------------

The RTL cost is estimated at about 356 more flops and 1,500 to 1,800 cells
(no synthesis was run), with no multiplier, no change of the microcode and
possibly one more cycle per step. The unit bench, the top-level bench, the
mutants check and the interface text were not run or changed with it. The
change was then reviewed, as below.

Review
------

The change was reviewed against the interface specification alone, with the
reviewer's own cases run on the changed and the frozen model. It clears D2
(slow rates with six start phases and noise: 0 of 144 fail, worst 0.0053 turn,
against 40 of 144 and 0.0337 turn on the frozen model), D1 (``sparse`` within
229 us and no set) and the rate switch (660 switches, latest ``sparse`` at
306 us), and it raised no false ``sparse`` in 432 runs at exact fractions and
beside them. It also has these faults:

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - Case
     - Failing case
     - Severity
     - Figure
   * - R1
     - Move, rest, move: the ellipse (0.9, 0, 0, 1.0, 0 degrees) at
       -0.11 turn per sample for 100 us, at rest for 500 us, then at +0.3,
       noise 3e-3
     - serious
     - Sets 0.0563 and 0.0908 turn off 4.6 and 9.1 us after the second move
       (frozen model 0.0008), up to 0.1348 turn over 240 runs, 16 of them
       over 1/64; at noise 1e-3, 0.0265 turn. Every look steps before the
       first set, so the rest fits one noisy point about 109 times while the
       first move's octants already complete the coverage
   * - R2
     - Small centred ellipse (0.07, 0, 0, 1.0, 0 degrees) at constant rates
     - moderate
     - First set at 302 to 352 us against 300 us (frozen model 206 to
       274 us), since the covariance reset can come before the fit settles
   * - R3
     - Well-covered rates on the model's case 8
     - minor
     - A transient ``sparse`` at 183 to 233 us in 33 of 36 runs
   * - R4
     - Standard cases
     - minor
     - ``coverage_complete`` after 19 counted samples, against at least 24
   * - R5
     - (0.9, 0, 0.1, 1.4, 20 degrees) at +0.02 turn per sample, noise 3e-3
     - minor
     - First set 0.0166 turn off (frozen model 0.0005)

The change was therefore not taken.

Revision
--------

A revision (branch ``fit-sector-rule2``, commit 149b312, model only) took the
review's cases into the model's checks and changed three rules at their
causes. Before the first set a look steps only when its sample moved 384 LSB
from the last counted one, so a rest adds nothing (R1). The covariance reset
at the end of the first window is made only when the fitted centre lies
outside the ellipse, as on the offset and far ellipses of D1 and D2, so
centred ellipses keep their covariance (R2, R3). Until a window after the
first has ended, coverage also needs more than 8 counted samples in the
present window, so ``coverage_complete`` needs at least 25 (R4, R5).

.. list-table::
   :header-rows: 1

   * - Model check
     - b491987
     - Revision
   * - R1, 40 move-rest-move runs at noise 1e-3 and 3e-3
     - 37 fail, worst 0.1350 turn
     - none fail, worst 0.0141 turn
   * - R2, 72 small centred runs
     - 67 fail, latest first set 389 us
     - 4 fail, latest 338 us
   * - R3, 36 runs on the smallest model ellipse
     - ``sparse`` in 33
     - none
   * - R5, 180 runs at noise 3e-3
     - 1 fails (0.0166 turn)
     - 1 fails (0.0160 turn, another run)
   * - Rest then move (160) and rate switch (66)
     - none fail
     - none fail

D2 (0 of 144) and the rate switch (660 runs, latest ``sparse`` 297 us after
the switch) still pass on the review's drivers. The model check still ends
FAIL on seven runs: two on the far ellipse (0.1, 0.5, 0.5, 1.9, 20 degrees),
whose centre sits on the 0.5 check (a first set at 1,659 us against 1.5 ms,
and a last set 0.0076 turn off against 1/512), four on (0.08, 0, 0, 1.4,
20 degrees) with first sets at 311 to 338 us against 300 us, and the R5 run.
On the review's drivers a back-and-forth sweep of 0.6 turn on (0.1, 0.3, -0.3,
0.7, 20 degrees) passed sets 0.031 turn off, outside the constant velocity
that the accuracy bound needs. The RTL cost is estimated at about 360 to 400
flops and 1,700 to 2,150 cells. The revision was neither ported nor reviewed
again, so the frozen RTL keeps D1, D2 and the fit_rate miss, after three
changes tried (``fit-move-rule``, ``fit-sector-rule`` and
``fit-sector-rule2``).

RTL port of the first change
----------------------------

The change of b491987 was also ported to ``rtl/ifr_fit_engine.sv`` on the
branch ``fit-sector-port`` (commit a9abab3), before its review was known. The
unit bench matches the model bit for bit for one and two MAC units and the
windup case, and caught 17 of 18 faults planted in a copy of the RTL. The step
keeps its length (136 cycles at two MAC units). On the top-level bench 19 of
20 runs pass, the switch run that ``make fit-rate`` lists as a miss among
them (``sparse`` 222 us after the switch), and ``test=strobe`` fails, since
the bench expects the first window of 24 counted steps. The fit engine alone,
synthesized with plain Yosys at the slow corner, grows by 573 flops and 3,986
cells (15.9% of its area, 63,132 um2), far over the estimate and more than the
0.16% of utilization that run final12 leaves under the 52% limit. The port
carries the faults that the review found, and neither the revision's rules,
the flow, gate-level simulation nor the mutants check was run on it.
