final13: uninterrupted build and sign-off of release 1.4
========================================================

A clean clone of commit b18a161 ran
``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=final13`` once, from an
empty ``build/`` to the hand-off views, with nothing pulled or edited during
the run. The RTL is that of commit 02b49ee. Synthesis to the sealed and
filled GDS of the ``eco`` variant took 75 minutes, sign-off 70 minutes (DRC
alone 4,177 s), and the project's steps 46 minutes, the run
3 h 11 min in all (11,442 s). For part of the sign-off step, the release run
release13 and the at-speed BIST ran beside it.

The flow built run final12's design again: the placed, clock-tree and routed
databases of the base variant and the ``eco`` variant's database, netlist and
SDC are byte for byte final12's, and sign-off's extraction differs only in the
date line of each SPEF. Both runs used 12 threads. A plain ``make signoff`` at
the default 6 threads of commit ebb84d4, whose flow inputs are b18a161's,
reproduced final12's figures (Design review, Review of release 1.3, G4), so
the default builds the same layout.

.. image:: final13_layout.png
   :width: 450

The routed layout of the ``eco`` variant (``runs/final13_layout.png``, drawn
by ``flow/layout_image.py`` from the database's DEF).

The tool's lines
----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 420 s
    PASS  slack        57 of 57 items passed, 490 s
    PASS  electrical   28 of 28 items passed, 499 s
    PASS  coverage     3 of 3 items passed, 559 s
    PASS  clocks       24 of 24 items passed, 586 s
    OPEN  routing      5 of 6 items passed, 753 s
    PASS  gatesim      24 of 24 items passed, 1098 s
    PASS  ir           2 of 2 items passed, 1226 s
    OPEN  mutants      4 of 5 items passed, 1353 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  lvs          25 of 25 items passed, 1816 s
    PASS  drc          3 of 3 items passed, 4177 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=133.9 period_ns=7.142 setup_slack_ns=0.066239 hold_slack_ns=0.079645 ...
    SIGNOFF OPEN ifr (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

Setup slack 0.066 ns in ``func`` at slow (1.242 ns in ``shift``, 3.331 ns in
``capture``), hold slack 0.080 ns at fast in every mode, IR drop 1.29% (13.94 mV) at 114 mW in the grid,
port skew 0.488 ns, clock slew 83 ps, coverage 99.1% of lines and 98.1% of
branches, all as in final12. The lock now passes, since the specification's
lock stood beside the clone. Routing keeps its ``tool:`` row: the check still
counts the 62 bond pads on TopMetal2, here and in run routing13
(``signoff run --only routing`` on final12's database, signoff 1.6d), and
again in run routing18 on final13's own database with the same signoff 1.6d
(812 s at one thread).

The project's steps
-------------------

``make signoff`` ended with "every step passed".

::

    clock shift slow_1p08V_125C skew group 3 0.560 ns over 2473 registers
    clock shift slow_1p08V_125C offset group 2 to 3 1.794 ns
    clock shift slow_1p08V_125C slew worst 0.625 ns at u_core.u_clocking.u_spi_test_mux.u_mux/A1 over 17862 pins
    utilization 51.84%, limit 52%
    hold buffers 1820, 29502 um2 (sg13g2_dlygate4sd3_1 1785 sg13g2_buf_16 1 sg13g2_buf_2 34)
    VDD      13    11.20     14.00     1.30     2.00  pass
    VSS      13    10.10     12.62     1.17     2.00  pass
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
    build/handoff/MANIFEST.txt: 13 files, commit b18a1617a629, checkout clean

Insertion 2.71, 2.87 and 3.03 ns in groups 1 to 3 at slow in ``func``, shift
skew 0.51, 0.39, 0.52 and 0.56 ns, offsets 1.750, 1.720 and 1.794 ns, the
clock report's figures of final12. The worst clock-path pin slew, 0.625 ns at
slow and 0.380 ns at typical, is at the SPI test mux's ``A1`` input, where the
constraints set no limit; the register clock pins stay at 83 ps at typical.

The supply currents per core pad are those of ``doc/integration.rst``
(Supply current): 106.0 mA a rail in the functional workload, worst pads
``vdd_e0`` at 27.3 mA and ``vss_e0`` at 27.9 mA, and 90.2 mA a rail in the
shift workload. The pads of each rail add up to its current within 0.24%
(functional) and 1.80% (shift).

The timed scan shift ran both corners and its deliberate failure side by side
in 15 minutes. Every chain's lag is its length less one at slow and at fast,
and no scan output was ever unknown. The first flops of groups 0 to 3 are
clocked 2.342, 4.083, 5.652 and 7.411 ns after the ``clk`` pad at slow
(steps 1.742, 1.568 and 1.759 ns against the clock report's 1.750, 1.720 and
1.794 ns) and 1.062, 1.763, 2.472 and 3.161 ns at fast (steps 0.702, 0.708
and 0.689 ns against 0.784, 0.765 and 0.756 ns). Every one of the 87,630 cell
entries of each SDF was annotated, and the 1,962 wires into SRAM pins and 328
into cells without a model were left out. With chain 3's lockup latch between
groups 1 and 2 bypassed, the flop after it takes the next bit early in 577
cycles and chain 3 shifts one bit short, at fast.

``runs/signoff.csv``, which ``--record`` wrote again, is byte for byte the
file of run final12, and so are the four drop maps of ``doc/ir``. The
deliberate failures of the zero-delay scan and BIST simulations were not run
again, since the netlist is final11's, on which they were caught.

The release bars (release13)
----------------------------

``signoff run signoff/ifr.toml -D variant=eco --release`` on final13's
database, from a clone of b18a161 whose ``build/flow`` was final13's:

::

    FAIL  routing      5 of 6 items passed, 879 s
    FAIL  mutants      4 of 5 items passed, 1193 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1657 s
    PASS  lvs          25 of 25 items passed, 2011 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL ifr (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

A release admits no open item, so mutants and routing fail here where the
full run left them open. A release also leaves the extra bench out, so the
far-offset constant-rate run no longer counts: mutants reads 24 of 30, and
the fit engine's rest-rule mutant (96) survives in the control logic. The
record check compares the release's 20 figures with ``runs/signoff.csv`` of
the release commit, run final12's, and all agree.

The memory BIST at speed (mbist13)
----------------------------------

``make mbist-speed`` at commit 271677b, on final12's ``eco`` database and
sign-off's slow extraction, which final13 rebuilt byte for byte (the SPEF
body included). Icarus with the kit's cell models, ``clk`` at 7.142 ns and
the slow corner's late delays; the SRAM models untimed:

::

    annotated 87630 of 87630 timed instances of the netlist (984 tie cells and SRAM macros have no delays),
      678 interconnect entries refused at pads, bond pads and antenna diodes
    note: iverilog compiled 108 timing checks of the cell models as no-ops, so none was run
    clk period 7.142 ns, first out_clk rise 5.462 ns after clk
    STATUS 0x4000 after the start, 0x1000 at the end (7601.0 ns to 26676.0 ns)
    compile 19 s, simulation 4475 s
    MBIST PASS
    stuck bit: 4 u_fit_state 0x80a5  FAIL at address 0xa5
    STUCK BIT CAUGHT: macro 4 alone failed, first at address 0xa5

Every ``BIST_RESULT`` reads 0x0000. The run and its stuck-bit copy ran side by
side, one thread each, 75 minutes. The refused interconnects all end at pad
pins, bond pads or antenna diodes. Icarus does not run the models' timing
checks, so a setup or hold miss would show only as a wrong value captured.

CI dry run ci13
---------------

``.ci/run`` on a clean clone of commit 4718c1a, with the specification's lock
beside it and an empty ``HOME``, passed: ``make ci`` exited 0 after 865 s,
against 1,546 s for run ci12, with sign-off's function checks now beside
``make fit-rate`` and the flow through placement, at 8 threads, while other
runs used about seven threads. Lock, design, bench (300 s) and coverage
(403 s) pass, mutants is open at 25 of 30 (744 s), ``make fit-rate`` passes
its eight runs with its listed miss, and the flow through placement, the
early check and the floorplan check with its deliberate failures pass.

A second dry run, ci13b, on a clean clone of commit 026d2c0 (the release's
documents and the ECO's targets added, ``make ci`` unchanged) passed in 798 s
beside the ECO's second review.
