func8: function checks of the release series
============================================

Two runs on the tests and models of the release, without a layout.

- ``.ci/run`` on a clean clone of commit 1a62e53, with an empty ``HOME``:
  ``make ci`` exited 0 after 1,567 s. Sign-off's design (14 of 14), bench
  (17 of 17) and coverage (3 of 3) pass. Mutants is open: 23 of 30 caught over
  all modules (2 proved equivalent, 1 set aside) and 18 of 20 in the control
  logic. The survivors are 10, 12, 13, 15, 25, 27 and 28 over all modules and
  97 and 98 in the control logic. Against run final7, which had 17 of 20, the
  far-offset constant-rate run of commit 052c3df catches the fit engine's
  rest-rule mutant. ``make fit-rate`` passes its seven runs and meets its
  listed miss on its own error line. The flow through placement, the early
  check and the floorplan check with its deliberate failures pass.
- ``make model`` at commit 3c2242f, 98 s: every model passes except the fit
  model's constant-rate check, which ends FAIL on 48 listed misses and nothing
  else. There are 32 runs of small fringes far from the origin with neither a
  set nor ``sparse`` in 1,829 us (design review D1). There are also 16 of 216
  slow-rate runs on offset ellipses, at 0.00125 to 0.00375 turn per sample. Of
  those, 2 pass no set, and the worst set passed is 0.0293 turn off against
  1/64 (design review D2).

Nothing else was run.
