final11: whole build and sign-off of commit c975e96
===================================================

A clean clone of commit 89563a0 started ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record RUN=final11``. While it placed, routed and built the
tree, the clone was pulled twice: to commit 780d2fc (the fill leaves the kept
corner clear) before the final report, and to commit c975e96 (the ECO stage's
clock buffers on a group's earliest registers) before the ECO stage. Each
change is an input only of a later stage, so the run is one build of c975e96.
The RTL is that of commit 02b49ee.

Flow (twelve threads, on a machine that also ran the ECO trials of
``runs/eco11.rst`` at three threads): synthesis 1 min, floorplan 2 min,
placement 9 min, the tree 10 min, global route 11 min (no overflow), detailed
route 23 min (no violation), final report 4 min, the ECO stage with its final
report, GDS and fill 22 min, sign-off 74 min (DRC alone 4,456 s), the project's
steps and the hand-off views about 30 min. Eight chains of 1,447 and 1,448
flops. 1,346 hold buffers at the tree stage. Placement and the tree came out
the same as run trial11's (four threads): the same 1,346 hold buffers over
21,980 um2, the same estimate after the tree (``func`` slow: setup -0.040 ns,
hold 0.310 ns), and the ECO stage read the same figures on sign-off's
extraction of the routed base variant as on trial11's.

.. image:: final11_layout.png
   :width: 450

The routed layout of the ``eco`` variant (``runs/final11_layout.png``, drawn
by ``flow/layout_image.py``).

What changed against run final10
--------------------------------

- The tree builder puts a repeater every 500 um of the tree's wires in place
  of 200 (``CTS_BUF_DISTANCE``), and group 2's shift input takes 0.32 ns of
  delay (run trial11).
- The ECO stage locks every cell that it neither added nor resized while it
  legalizes, gives a ``buf_4`` to a register whose clock edge at typical is
  over 140 ps on sign-off's extraction (``flow/eco_clock_slew.tcl``), and a
  ``buf_2`` on the clock pin of a register of groups 1 to 3 that comes more
  than 0.54 ns before its group's latest (runs eco11a and eco11b).
- The fill leaves the kept north-east corner clear (run fill11).

The ECO stage
-------------

::

    [INFO FLW-0940] 1 of 11590 register clock pins over 140 ps at typical, worst 207.6 ps
    worst slack max -0.10
    worst slack min 0.09
    [INFO FLW-0993] 19 macro input pins over 0.5 ns given a buffer of their own
    [INFO FLW-0922] u_core.u_fit.registers[741]$_DFFE_PN0P_/CLK at 207.6 ps at typical takes eco_clock_buffer_0
    [INFO FLW-0926] group 3: 2399 registers from 2.395 to 2.987 ns at slow, spread 0.592 ns
    [INFO FLW-0929] 15 early registers given a clock buffer
    [INFO FLW-0947] 0 capture clocks delayed
    worst slack max 0.08
    [INFO FLW-0924] 88752 unchanged cells locked for legalization
    [INFO FLW-0995] 68 nets to route again

The tool's lines
----------------

::

    PASS  electrical   28 of 28 items passed, 764 s
    PASS  corners      15 of 15 items passed, 767 s
    PASS  slack        57 of 57 items passed, 767 s
    PASS  power        5 of 5 items passed, 936 s
    PASS  clocks       24 of 24 items passed, 941 s
    OPEN  routing      5 of 6 items passed, 1018 s
            fail top_layer: 62 nets above Metal5: adc_clk on TopMetal2 at 105.000 1347.000 um, ...
    PASS  ir           2 of 2 items passed, 1080 s
    OPEN  mutants      4 of 5 items passed, 1233 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  lvs          25 of 25 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 4456 s
    figures: ... power_mw=133.9 period_ns=7.142 setup_slack_ns=0.066239 hold_slack_ns=0.079645 ...
    SIGNOFF OPEN ifr (not signed off): 26 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack 0.066 ns in ``func`` at slow, 1.242 ns in ``shift`` and 3.331 ns
in ``capture``; hold 0.080 ns at fast in every mode. Clock slew 83 ps at
typical (150 allowed), port skew 0.488 ns. IR drop 1.29% on VDD and 1.22% on
VSS at the workload's own power (114 mW in the grid analysis; 1.6% allowed).
DRC passes with the kept corner free of fill. ``routing`` is open only on its
``tool:`` row, ``mutants`` only on its row (23 of 30, 18 of 20).

The project's steps
-------------------

::

    CLOCK REPORT PASS
    XSTATE PASS
    MBIST PASS
    utilization 51.84%, limit 52%
    hold buffer share 1.92%, limit 8%
    shift workload: 11580 scan flops and 32 lockup latches at half a transition per 25 ns cycle, 97.4 mW at the slow corner
    VDD      13    11.20     14.00     1.30     2.00  pass
    VSS      13    10.10     12.62     1.17     2.00  pass
    SHIFT IR PASS
    PAD RING DRC PASS
    ROUTING LAYERS PASS

The clock report on sign-off's extraction (slow corner)::

    clock func slow_1p08V_125C insertion group 1 registers 3066 min 2.324 max 2.713 mean 2.518 ns
    clock func slow_1p08V_125C insertion group 2 registers 4451 min 2.342 max 2.865 mean 2.569 ns
    clock func slow_1p08V_125C insertion group 3 registers 2399 min 2.473 max 3.033 mean 2.662 ns
    clock shift slow_1p08V_125C skew group 0 0.506 ns over 1622 registers
    clock shift slow_1p08V_125C skew group 1 0.390 ns over 3066 registers
    clock shift slow_1p08V_125C skew group 2 0.523 ns over 4451 registers
    clock shift slow_1p08V_125C skew group 3 0.560 ns over 2473 registers
    clock shift slow_1p08V_125C offset group 0 to 1 1.750 ns
    clock shift slow_1p08V_125C offset group 1 to 2 1.720 ns
    clock shift slow_1p08V_125C offset group 2 to 3 1.794 ns
    CLOCK REPORT PASS

Every target of the clock report is met at every corner and mode that it
reads. Against run final10 the latest registers of groups 2 and 3 come 0.75
ns earlier, and group 3's shift skew fell from 1.134 to 0.560 ns.

Both scan simulations and the BIST run on the final netlist of the ``eco``
variant::

    SCAN SHIFT PASS      (every chain's lag its length less one: 1,447 or 1,446)
    taps at 1.51, 2.95, 4.52 ns
    runs with the delay line that differ from the run at fall 5.0 ns, rise 5.0 ns, on every bit: 0 of 9
    SCAN MODE PASS       (432 SRAM read-data bits masked)
    STATUS 0x4000 after the start, 0x1000 at the end (7601.0 ns to 26676.0 ns)
    MBIST PASS

``make signoff`` ended with ``every step passed``. ``make handoff
RUN=final11`` wrote 13 views with their manifest from the ``eco`` database.
The manifest names commit c975e96 and a checkout with one changed file,
``runs/signoff.csv``, which sign-off's ``--record`` had just written; that
file is committed after the run.

Deliberate failures on this netlist
-----------------------------------

After the run, the three deliberate-failure scripts of ``tests/cases`` ran by
hand on the ``eco`` database of this run (``--odb`` and ``--chains`` pointed
at it, each with a work folder of its own), with the scripts of commit
c975e96::

    tests/cases/scan/broken_chain.py    SCAN SHIFT FAIL: 1 of 8 chains
                                        BROKEN CHAIN CAUGHT: chain 3 alone failed
    tests/cases/scan/raw_select.py      SCAN MODE FAIL: 3 of 9 runs differ from the reference outside the 432 masked bits
                                        RAW SELECT CAUGHT: 3 runs differ from the reference
    tests/cases/mbist/stuck_bit.py      FAIL: macro 4 (u_fit_state) reads 0x80a5
                                        STUCK BIT CAUGHT: macro 4 alone failed, first at address 0xa5

Each simulation fails on its deliberate fault on this netlist, as it passes on
the netlist itself.

What is left
------------

- ``mutants``: 23 of 30 over all modules (26 needed), unchanged; the seven
  survivors are described in ``signoff/pending``.
- ``routing``: the ``tool:`` row (62 bond pads counted on TopMetal2), retried
  with signoff 1.6d on run final10's database before this run and here.
- Group 3's shift skew of 0.560 ns keeps 40 ps to its limit. Its earliest
  registers now include ``u_config.fixed_word_q[0]``; registers hung on upper
  tree nets remain, and a tree that leaves none there was not tried.

release11: the release bars on this database
--------------------------------------------

``signoff run signoff/ifr.toml -D variant=eco --release --out
build/signoff/release`` in this run's clone, pulled to commit ac8fe4e (its
changes after c975e96 are documents, records and ``signoff/pending``)::

    PASS  slack        57 of 57 items passed, 347 s
    PASS  clocks       24 of 24 items passed, 535 s
    FAIL  routing      5 of 6 items passed, 629 s
            fail top_layer: 62 nets above Metal5: adc_clk on TopMetal2 at 105.000 1347.000 um, ...
    FAIL  mutants      4 of 5 items passed, 971 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1398 s
    PASS  lvs          25 of 25 items passed, 1804 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL ifr (not signed off): 27 passed; failed: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the two open items fail; every other check passes, and
the record check finds sign-off's figures equal to those that this run
recorded.

ci11: the test command
----------------------

``.ci/run`` on a clean clone of commit ac8fe4e with an empty ``HOME``:
``make ci exited 0 after 1455 s``. Mutants is open there as in this run (23
of 30); the floorplan check and its deliberate failures pass.
