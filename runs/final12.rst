final12: whole build and sign-off of commit 0dc2d58
===================================================

A clean clone of commit 83120c0 ran ``make eco NUM_CORES=12``, was pulled to
commit 0dc2d58 (testbench, specification, extra-bench runs and
``signoff/pending``, none of them an input of the flow's stages), and then ran
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=final12``. The RTL is
that of commit 02b49ee. Synthesis to the sealed and filled GDS of the ``eco``
variant took 70 minutes, sign-off 77 minutes (DRC alone 4,050 s) and the
project's steps and hand-off views 23 minutes, beside other runs at three
threads.

The flow built the same design as run final11: the placed, clock-tree and
routed databases of the base variant and the ``eco`` variant's netlist and
SDC are byte for byte those of final11. Every figure of the layout is
therefore final11's, and the run judged it again with the testbench of commit
0dc2d58.

.. image:: final12_layout.png
   :width: 450

The routed layout of the ``eco`` variant (``runs/final12_layout.png``, drawn
by ``flow/layout_image.py`` from the database's DEF).

The tool's lines
----------------

::

    PASS  bench        17 of 17 items passed, 418 s
    PASS  slack        57 of 57 items passed, 473 s
    PASS  electrical   28 of 28 items passed, 479 s
    PASS  coverage     3 of 3 items passed, 516 s
    PASS  clocks       24 of 24 items passed, 565 s
    OPEN  routing      5 of 6 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 974 s
    PASS  ir           2 of 2 items passed, 1269 s
    OPEN  mutants      4 of 5 items passed, 1286 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  lvs          25 of 25 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 4050 s
    figures: ... power_mw=133.9 period_ns=7.142 setup_slack_ns=0.066239 hold_slack_ns=0.079645 ...
    SIGNOFF OPEN ifr (not signed off): 26 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack 0.066 ns in ``func`` at slow, hold slack 0.080 ns at fast, IR drop
1.29% and 1.22% at 114 mW, coverage 99.1% of lines and 98.1% of branches, as in
run final11. The bench now judges the first rise of ``out_clk`` after each
release of ``rst_n`` in its phase window, and the netlist simulations passed
with it. Mutants rose from 23 to 25 of 30 (``runs/mutants12.rst``). Routing
keeps its ``tool:`` row: the check still counts the 62 bond pads on TopMetal2,
here and in run routing12, ``signoff run --only routing`` on final11's
database under signoff 1.6d.

The project's steps
-------------------

``make signoff`` ended with "every step passed".

::

    clock shift slow_1p08V_125C skew group 3 0.560 ns over 2473 registers
    clock shift slow_1p08V_125C offset group 2 to 3 1.794 ns
    utilization 51.84%, limit 52%
    hold buffers 1820, 29502 um2 (sg13g2_dlygate4sd3_1 1785 sg13g2_buf_16 1 sg13g2_buf_2 34)
    VDD      13    11.20     14.00     1.30     2.00  pass
    VSS      13    10.10     12.62     1.17     2.00  pass
    taps at 1.51, 2.95, 4.52 ns
    build/handoff/MANIFEST.txt: 13 files, commit 0dc2d58f2312, checkout clean

Insertion 2.71, 2.87 and 3.03 ns in groups 1 to 3, shift skew 0.51, 0.39, 0.52
and 0.56 ns, offsets 1.750, 1.720 and 1.794 ns. The deliberate failures of the
scan and BIST simulations were not run again, since the netlist is final11's,
on which they were caught.

CI dry run ci12
---------------

``.ci/run`` on a clean clone of commit 0dc2d58 with an empty ``HOME`` passed:
``make ci`` exited 0 after 1,546 s. Design, bench and coverage pass, mutants
is open at 25 of 30, ``make fit-rate`` passes its eight runs with its listed
miss, and the flow through placement, the early check and the floorplan check
with its deliberate failures pass (placed utilization 48.7%).
