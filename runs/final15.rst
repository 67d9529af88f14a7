final15: release 1.5, the uninterrupted build and sign-off of commit 0edee90
============================================================================

A clean checkout of commit 0edee90 ran
``make signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 7" RUN=final15`` once,
from an empty ``build/`` to the hand-off views of both layouts, with nothing
pulled or edited in it during the run. It started at 07:51 UTC and ended at
14:01 UTC, 6 h 10 min in all. Beside it ran only a dry run of ``.ci/run`` (run
ci22, in the first 18 minutes) and, from the routed databases, the drawing of
the two layout pictures.

* Release 1.4: synthesis to the sealed and filled GDS of the ``eco`` variant,
  1 h 38 min (07:51 to 09:29); its sign-off, 1 h 58 min (09:29 to 11:27, DRC
  7,099 s); its project steps, 73 min (to 12:40).
* The sample time ECO, beside release 1.4's sign-off: the layout stage on
  release 1.4's ``eco`` database, 62 min (09:29 to 10:31); its sign-off with
  ``signoff/ifr_sample.toml``, 2 h 22 min (10:31 to 12:53, DRC 8,508 s); its
  project steps, 68 min (to 14:01).

Both layouts are the ones that earlier runs drew. The picture of release 1.4's
``eco`` database, drawn as ``make image`` draws it, is ``runs/final13_layout.png``
byte for byte, and the picture of the ECO's routed DEF is
``runs/eco20_layout.png`` byte for byte, as in run final14 (``runs/eco21.rst``),
whose ECO database was run ecolayout20d's byte for byte. Drawn from the database
itself, as ``make image`` draws it, the ECO's picture differs from that one
only in the kept corner's square, where the database holds six blockages and
the flow's DEF one. Release 1.4's sign-off figures are final13's, and the 18
rows that ``--record`` wrote for it left ``runs/signoff.csv`` unchanged; the
20 rows that it wrote for ``ifr_sample`` are run final14's
(``runs/eco21.rst``).

.. image:: final15_layout.png
   :width: 450

The ECO's routed layout of run final15 (``runs/final15_layout.png``, generated
by ``flow/layout_image.py`` with ``image_size=1600`` from the ``sample``
variant's ``6_final.def``; byte for byte ``runs/eco20_layout.png``); the new
cells lie among release 1.4's, whose picture is ``runs/final13_layout.png``.

Release 1.4 (``signoff/ifr.toml``, variant ``eco``)
---------------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 1187 s
    OPEN  routing      5 of 6 items passed, 2339 s
            fail top_layer: 62 nets above Metal5: adc_clk on TopMetal2 at 105.000 1347.000 um, adc_d[0] on TopMetal2 at 105.000 377...
    PASS  electrical   28 of 28 items passed, 2433 s
    PASS  slack        57 of 57 items passed, 2437 s
    PASS  lvs          25 of 25 items passed, 2800 s
    PASS  bench        17 of 17 items passed, 3166 s
    PASS  gatesim      24 of 24 items passed, 3189 s
    PASS  ir           2 of 2 items passed, 3247 s
    PASS  clocks       24 of 24 items passed, 3257 s
    OPEN  mutants      4 of 5 items passed, 3798 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 7099 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=133.9 setup_slack_ns=0.066239 hold_slack_ns=0.079645 ...
    SIGNOFF OPEN ifr (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

Setup slack 0.066 ns in ``func`` at slow, hold slack 0.080 ns at fast, 133.9 mW,
IR drop 1.29% (13.9 mV), coverage 99.1% of lines and 98.1% of branches and
clock slew 83 ps, the figures of run final13 (``runs/final13.rst``). Routing keeps
its ``tool:`` row: tried again with signoff 1.6d, the check still counts the
62 bond pads on TopMetal2 as signal nets above Metal5.

The project's steps ended with "every step passed"::

    clock shift slow_1p08V_125C skew group 3 0.560 ns over 2473 registers
    clock shift slow_1p08V_125C offset group 0 to 1 1.750 ns
    clock shift slow_1p08V_125C offset group 1 to 2 1.720 ns
    clock shift slow_1p08V_125C offset group 2 to 3 1.794 ns
    XSTATE PASS
    MBIST PASS
    utilization 51.84%, limit 52%
    hold buffers 1820, 29502 um2 (sg13g2_dlygate4sd3_1 1785 sg13g2_buf_16 1 sg13g2_buf_2 34)
    VDD      13    11.20     14.00     1.30     2.00  pass
    VSS      13    10.10     12.62     1.17     2.00  pass
    SHIFT IR PASS
    PAD RING DRC PASS
    ROUTING LAYERS PASS
    VDD functional: pads 106.15 mA, rail 105.98 mA, +0.16% (within 3%): pass
    VSS functional: pads 106.24 mA, rail 105.98 mA, +0.24% (within 3%): pass
    SCAN SHIFT PASS
    SCAN MODE PASS
    hops: 64 receivers, worst chain 6 g185.u_core_scan_lockup_chain6_group2 D: hold 0.379 ns (limit -0.130)
    SCAN TIMED SLOW PASS
    hops: 64 receivers, worst chain 6 g185.u_core_scan_lockup_chain6_group2 D: hold 0.149 ns (limit -0.050)
    SCAN TIMED FAST PASS
    FAIL: chain 3 shifts with lag 1446, not 1447
    MISSING LOCKUP LATCH CAUGHT: chain 3, group 1 to group 2
    build/handoff/MANIFEST.txt: 13 files, commit 0edee90ae3d8, checkout clean

Their figures are final13's, and the lines that ``runs/final13.rst`` quotes
are the same word for word; the hand-off manifest now names run final15 and
commit 0edee90, whose flow inputs are b18a161's.

The sample time ECO (``signoff/ifr_sample.toml``, variant ``sample``)
----------------------------------------------------------------------

::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 859 s
    PASS  electrical   28 of 28 items passed, 1866 s
    PASS  slack        57 of 57 items passed, 1871 s
    PASS  bench        17 of 17 items passed, 2291 s
    PASS  coverage     3 of 3 items passed, 2295 s
    PASS  clocks       24 of 24 items passed, 2487 s
    OPEN  routing      5 of 6 items passed, 3109 s
            fail top_layer: 62 nets above Metal5: adc_clk on TopMetal2 at 105.000 1347.000 um, adc_d[0] on TopMetal2 at 105.000 377...
    PASS  ir           2 of 2 items passed, 3642 s
    PASS  gatesim      24 of 24 items passed, 4043 s
    OPEN  mutants      4 of 5 items passed, 4748 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    PASS  lvs          25 of 25 items passed, 5017 s
    PASS  drc          3 of 3 items passed, 8508 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... bench_sample_time_error=0.0218 bench_sample_time_lock_us=0.51 power_mw=134.87 setup_slack_ns=0.12817 hold_slack_ns...
    SIGNOFF OPEN ifr_sample (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN with 28 checks passed and only mutants and routing
open, each on its row of ``signoff/pending``. Setup slack is 0.128 ns in
``func`` at slow (3.362 ns in ``shift``, 3.340 ns in ``capture``), hold slack
0.080 ns at fast in every mode, IR drop 1.30% on VDD and 1.23% on VSS at
134.9 mW, coverage 99.1% of lines and 98.1% of branches. The frozen check
against release 1.4's database finds no change of pins, pin order, outline,
placement or clock tree beyond the names that ``eco/frozen_except.py`` lists,
and counts 1,294 cells added, 964 removed, 208 resized, none moved and 3,587
nets routed again. The goals hold, the sample time among them:
``bench_sample_time_error`` 0.0218 sample against 0.025 and
``bench_sample_time_lock_us`` 0.51 us against 10 us, the worst over the ten
releases of ``test=sample_time``, whose eleventh step, the clock stop, passed
with them. The mutant check catches 24 of 30 (26 needed): ``gear_zero_q``
stuck at 0 in the unlocked check (11), which run ecosign20 left alive, is
caught by ``test=sample_time`` now, and no mutant in the changed tracker
survives; the six survivors are in release 1.4's logic (``signoff/pending``,
row ``ifr_sample:mutants``). Routing counts the 62 bond pads, as for release
1.4. The figures and the 20 rows that ``--record`` wrote for ``ifr_sample``
in ``runs/signoff.csv`` are run final14's, figure for figure.

The project's steps on the ECO's layout ended with "every step passed"::

    frozen exceptions: 1012 names, as in signoff/ifr_sample.toml
    clock shift slow_1p08V_125C skew group 3 0.560 ns over 2474 registers
    clock shift slow_1p08V_125C offset group 0 to 1 1.742 ns
    clock shift slow_1p08V_125C offset group 1 to 2 1.714 ns
    clock shift slow_1p08V_125C offset group 2 to 3 1.800 ns
    CLOCK REPORT PASS
    checked out_clk, out_frame, spi_miso, irq, out_d in 1386 core cycles after reset, out_clk rose 692 times, ID 0x4946
    XSTATE PASS
    MBIST PASS
    utilization 51.96%, limit 52%
    hold buffer share 1.91%, limit 8%
    VDD      13    11.20     14.00     1.30     2.00  pass
    VSS      13    10.10     12.62     1.17     2.00  pass
    SHIFT IR PASS
    PAD RING DRC PASS
    ROUTING LAYERS PASS
    VDD functional: pads 107.01 mA, rail 106.86 mA, +0.14% (within 3%): pass
    VSS functional: pads 107.11 mA, rail 106.86 mA, +0.24% (within 3%): pass
    SUPPLY CURRENT PASS
    SCAN SHIFT PASS
    runs with the delay line that differ from the run at fall 5.0 ns, rise 5.0 ns, on every bit: 0 of 9
    SCAN MODE PASS
    sdf slow_1p08V_125C.sdf: 87960 cell entries annotated, 9 sram cells left untimed
    hops: 64 receivers, worst chain 6 g185.u_core_scan_lockup_chain6_group2 D: hold 0.379 ns (limit -0.131)
    SCAN TIMED SLOW PASS
    hops: 64 receivers, worst chain 6 g185.u_core_scan_lockup_chain6_group2 D: hold 0.149 ns (limit -0.050)
    SCAN TIMED FAST PASS
        3   1451          1450          1449  FAIL
    MISSING LOCKUP LATCH CAUGHT: chain 3, group 1 to group 2
    build/handoff_sample/MANIFEST.txt: 13 files, commit 0edee90ae3d8, checkout not clean
    slow_1p08V_125C rise: offset 0.2762 ns (ok, window -0.05 to 0.30 ns)
    slow_1p08V_125C fall: offset 0.2810 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C rise: offset 0.0897 ns (ok, window -0.05 to 0.30 ns)
    fast_1p32V_m40C fall: offset 0.0888 ns (ok, window -0.05 to 0.30 ns)
    toggle offsets 0.2762/0.2810 ns at slow and 0.0897/0.0888 ns at fast
    worst error 0.0242 sample (limit 0.025), worst lock 0.24 us (limit 10 us)
    every step passed

Against run final14's ECO steps, which ended at the shift IR step, the clock
report, the four-state simulation, the memory BIST, utilization and the hold
share give the same lines. The ECO's chains hold 1,452 flops in two and 1,451
in six, and every chain's lag is its length less one in the zero-delay shift
and at slow and fast. The mode change runs match the zero-delay run outside
the 432 masked SRAM read-data bits. The timed scan shift annotated all 87,960
cell entries of each SDF; its hop margins are release 1.4's, and the copy with
chain 3's group 1 to 2 lockup latch bypassed shifts one bit short at fast.
The supply currents rise by 0.9 mA a rail in the functional workload
(106.86 mA, worst pads ``vdd_e0`` 27.48 mA and ``vss_e0`` 28.08 mA); the shift
workload is 97.9 mW in the project's grid analysis, against release 1.4's
97.4 mW, with the same drops to 0.01 mV.

The toggle's crossing offset on the layout is 0.276 and 0.281 ns at slow and
0.090 and 0.089 ns at fast, inside the window of -0.05 to 0.30 ns, and the
tracker model's ratio check at these offsets (7,392 runs) gives 0.0242 sample
at worst against 0.025 and a lock within 0.24 us: the figures of run
ecosign20 (``runs/eco20.rst``).

The two manifests
-----------------

Release 1.4's manifest names run final15, commit 0edee90 and a clean
checkout, and the ECO's the same run and commit and "checkout not clean: 1
tracked files changed". That file is ``runs/signoff.csv``: the ECO's sign-off
ran with ``--record`` and wrote its 20 rows there at 12:53 UTC, about an hour before
the ECO's hand-off step, while release 1.4's record wrote rows equal to the committed
ones. Nothing else in the checkout changed during the run. The manifests give
each database's digest, for later runs to compare:

::

    database  build/flow/results/ihp-sg13g2/ifr/eco/6_final.odb     160977184 bytes  sha256 552fbbde23c336fd7d43c10ef3fbf3d74445f17aaa80ca918e99b0e4ad94a349
    database  build/flow/results/ihp-sg13g2/ifr/sample/6_final.odb  161622057 bytes  sha256 1a14b83a733e404cfab52a709c4b1720f1aaedd30eb39a1aecf6f1adb20add0d

The CI dry run (ci22)
---------------------

``.ci/run`` on a clean clone of 0edee90 with an empty ``HOME``, in the first
18 minutes of final15: ``make ci`` exited 0 after 1,071 s. Its function
checks read 24 of 30 mutants for release 1.4 (open on its pending row; the
full sign-off run reads 25) with the bench 17 of 17 and coverage 3 of 3; the flow
through placement, the early sign-off run and the floorplan check with its
deliberate failure passed.

Not run
-------

A release run (``signoff run --release``) of the ECO; the memory BIST at speed
on final15's own ECO database (run mbistspeed21 ran on run ecolayout20d's,
which final14 rebuilt byte for byte); the deliberate failures of the
zero-delay scan shift, mode change and BIST simulations on the ECO's netlist
(they were seen to fail on release 1.4's netlist in run final11, and the
at-speed BIST's stuck bit failed on the ECO's netlist in run mbistspeed21).
