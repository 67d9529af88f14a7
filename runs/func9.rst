func9: function checks of release 1.1, and a fit engine change not taken
========================================================================

- ``.ci/run`` on a clean clone of commit 0cb7899, with an empty ``HOME``:
  ``make ci`` exited 0 after 1,804 s. Sign-off's design (14 of 14), bench
  (17 of 17) and coverage (3 of 3) pass. Mutants is open at 23 of 30 over all
  modules and 18 of 20 in the control logic, as in run final8. ``make
  fit-rate`` passes. The flow through placement, the early check and the
  floorplan check with its deliberate failures pass (placed utilization
  48.7%).
- A change of the fit engine for design review findings D1 and D2 was tried
  on the branch ``fit-move-rule`` (commit ac78354, on top of b88e5f0). Before
  an axis's first set, each step compares the fitted sample's I and Q with a
  reference sample, relative to its distance from the fitted centre, and turns
  skipped looks into forced steps while the sample moves. ``make model`` then
  ends FAIL on 8 listed misses instead of 48, the fit unit bench, ``make
  fit-rate`` and the bench pass, and ``.ci/run`` on a clone with the change
  passed (``make ci`` 1,772 s). Its mutants check fell to 21 of 30, with two
  new survivors: a bit of the new radius logic stuck at 0, and the rest rule's
  ``moved`` compare stuck at 1, which the far-offset run no longer catches.
  A review of the change with the specification alone found, in the fit
  model, that an axis resting with noise before its first set and then moving
  is passed a set soon after the move (17 us in one case) that is 0.041 to
  0.116 turn off (against 1/64), and that the new interface text promises ``sparse`` for small
  far fringes in cases where it does not come. The change was not taken into
  main, and D1 and D2 stay open.

Nothing else was run.
