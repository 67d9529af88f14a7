final10: whole build and sign-off of commit 885f53b
===================================================

A clean clone of commit ae0282b started ``make signoff NUM_CORES=12``. The
run was stopped in detailed routing and started again with
``SIGNOFF_FLAGS=--record RUN=final10``, so that sign-off would record its
figures; in between the clone was pulled to commit 46a9feb, whose only change
is the pad drivers before global routing (run trial10 had shown the
``RSZ-3006`` stop there). Synthesis, the floorplan, placement and the tree
were kept, since their inputs had not changed.

That second start routed the design, ran the ECO stage and sign-off on the
``eco`` variant. Sign-off failed setup by 0.023 ns at one endpoint, and was
stopped once its slack, electrical and clock checks had been read (below,
first sign-off). The clone was pulled to commit 885f53b, whose only change is
the ECO stage's clock buffer on the capture register of such a path, and
``make signoff`` started a third time: the ECO stage, sign-off and the
project's steps ran again, and everything before the ECO stage was kept,
since its inputs had not changed. The RTL is that of commit 02b49ee.

Flow (twelve threads, on a machine that also ran run trial11 and another
trial at three and four threads): synthesis 1 min, placement 4 min, the tree 9
min, global route 9 min (no overflow), detailed route 30 min (no violation
after antenna repair), final report 4 min, the ECO stage with its final
report, GDS and fill 31 min, sign-off 88 min (DRC alone 4,987 s). Eight chains
of 1,447 and 1,448 flops. 975 hold buffers at the tree stage.

.. image:: final10_layout.png
   :width: 450

The routed layout of the ``eco`` variant (``runs/final10_layout.png``, drawn
by ``flow/layout_image.py``).

What changed against run final8
-------------------------------

- Tree buffers on heavy nets become ``buf_16`` (commit 01986b6, run trial9).
- Each group's registers in a channel hang on a trunk from the group's root,
  delay cells and a driver at the channel's mouth, aimed at the tree's mean
  (``FLW-0950``: within 0.055 ns of it at the estimate).
- Group 1's shift input takes three buffers (0.311 ns) and group 2's two
  (0.216 ns).
- Input pads whose wire to their kept delay cells is over 300 um get a
  ``buf_8`` beside the pad before global routing (``FLW-0944``: ``rst_n``,
  ``spi_cs_n``, ``spi_mosi``, ``strobe``).
- ``make signoff`` runs the ECO stage and signs off its ``eco`` variant; the
  stage gives a clock buffer to a capture register that sizing leaves short.

The ECO stage
-------------

::

    worst slack max -0.20
    [INFO FLW-0993] 13 macro input pins over 0.5 ns given a buffer of their own
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0945] u_core.u_fit.state_addr\[1\]$_DFFE_PN0P_ at -0.003 ns of setup slack takes eco_skew_buffer_0 on its clock pin
    [INFO FLW-0947] 1 capture clocks delayed
    worst slack max 0.07

The base variant read -0.20 ns on sign-off's extraction, at
``u_fit.state_addr[1]``, whose clock arrives 0.65 ns before that of its launch
register ``u_fit.write_count[1]`` (another branch of group 2's tree). Sizing
took it to -0.003 ns in the stage's view. In the first sign-off (without the
clock buffer) the path missed by 0.023 ns::

    FAIL  slack        56 of 57 items passed, 579 s
            fail setup/func/slow_1p08V_125C: -0.022928 ns (at least 0), u_core.u_fit.write_count[1]$_DFF_PN0_/Q
            to u_core.u_fit.state_addr[1]$_DFFE_PN0P_/D; 1 of 24316 endpoints miss, by 0.02293 ns in all
    PASS  electrical   28 of 28 items passed, 558 s
    PASS  clocks       24 of 24 items passed, 671 s

The register keeps 5.7 ns after it and 0.21 ns of hold at its inputs, so a
``buf_2`` on its clock pin (about 0.1 ns) takes the miss without a new one.

Run eco10 tried that rule before commit 885f53b took it: the ECO stage's
script, cut after its hold repair, on the base variant of the second start
with that start's extraction of each corner, at three threads::

    [INFO FLW-0945] u_core.u_fit.state_addr\[1\]$_DFFE_PN0P_ at -0.003 ns of setup slack takes eco_skew_buffer_0 on its clock pin
    [INFO FLW-0947] 1 capture clocks delayed
    worst slack max 0.07
    worst slack min 0.09

Sizing alone with a 0.1 ns setup margin, and without buffering, had stopped
at the same -0.003 ns in an earlier try on the same database.

The tool's lines
----------------

::

    PASS  electrical   28 of 28 items passed, 707 s
    PASS  slack        57 of 57 items passed, 730 s
    PASS  clocks       24 of 24 items passed, 885 s
    OPEN  routing      5 of 6 items passed, 985 s
            fail top_layer: 62 nets above Metal5: adc_clk on TopMetal2 at 105.000 1347.000 um, ...
    PASS  ir           2 of 2 items passed, 1262 s
    OPEN  mutants      4 of 5 items passed, 1413 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  lvs          25 of 25 items passed, 2418 s
    PASS  drc          3 of 3 items passed, 4987 s
    SIGNOFF OPEN ifr (not signed off): 26 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack 0.073 ns in ``func`` at slow (first sign-off without the clock
buffer: -0.023 ns), 0.467 ns in ``shift``; hold 0.083 ns at fast in ``func``
and ``capture``, 0.091 ns in ``shift``; clock slew 110 ps at typical; IR drop
1.31% on VDD and 1.20% on VSS at the workload's own power (1.6% allowed). Every clock item of
sign-off passes, and so does every electrical item, with the 13 macro inputs
that the ECO stage buffered. ``routing`` is open only on its ``tool:`` row,
``mutants`` only on its row (23 of 30, 18 of 20).

The project's steps
-------------------

::

    CLOCK REPORT FAIL
    XSTATE PASS
    MBIST PASS
    utilization 51.88%, limit 52%
    hold buffer share 1.75%, limit 8%
    shift workload: 11580 scan flops and 32 lockup latches at half a transition per 25 ns cycle, 97.8 mW at the slow corner
    VDD      13    11.20     14.00     1.30     2.00  pass
    VSS      13    11.70     14.63     1.35     2.00  pass
    SHIFT IR PASS
    PAD RING DRC PASS
    ROUTING LAYERS PASS

The clock report on sign-off's extraction (slow corner)::

    clock func slow_1p08V_125C insertion group 1 registers 3066 min 2.764 max 3.187 mean 2.960 ns
    clock func slow_1p08V_125C insertion group 2 registers 4451 min 2.926 max 3.614 mean 3.258 ns OVER
    clock func slow_1p08V_125C insertion group 3 registers 2399 min 2.822 max 3.774 mean 3.155 ns OVER
    clock shift slow_1p08V_125C skew group 0 0.318 ns over 1622 registers
    clock shift slow_1p08V_125C skew group 1 0.423 ns over 3066 registers
    clock shift slow_1p08V_125C skew group 2 0.688 ns over 4451 registers OVER
    clock shift slow_1p08V_125C skew group 3 1.134 ns over 2473 registers OVER
    clock shift slow_1p08V_125C offset group 0 to 1 1.826 ns
    clock shift slow_1p08V_125C offset group 1 to 2 1.900 ns
    clock shift slow_1p08V_125C offset group 2 to 3 1.662 ns OVER

Against run final8, the latest registers of groups 2 and 3 came 0.38 and 0.37
ns earlier, and group 3's shift skew fell from 1.21 to 1.13 ns; group 2's rose
from 0.60 to 0.69 ns. Offset 2 to 3 came 0.12 ns under the 1.78 ns
predicted from trial10's estimate with trial9's change between estimate and
sign-off, and 38 ps under its range. Group 3's latest registers are no longer the channel registers but
tree leaves of the extrapolator (``u_extrap.sum_base``), and the tree's depth
(a repeater every 200 um) is the cause left; run trial11 meets every target
of the report with a repeater every 500 um.

Both scan simulations and the BIST run on the final netlist of the ``eco``
variant::

    SCAN SHIFT PASS      (every chain's lag its length less one: 1,447 or 1,446)
    taps at 1.49, 2.93, 4.51 ns
    runs with the delay line that differ from the run at fall 5.0 ns, rise 5.0 ns, on every bit: 0 of 9
    SCAN MODE PASS       (432 SRAM read-data bits masked)
    STATUS 0x4000 after the start, 0x1000 at the end (7601.0 ns to 26676.0 ns)
    MBIST PASS           (all nine BIST_RESULT 0x0000)

Their deliberate failures (``tests/cases``) were last run on run final8's
netlist and were not run again here.

``make signoff`` ended with one failed step, the clock report. ``make
handoff RUN=final10`` wrote 13 views with their manifest from the ``eco``
database (GDS, LEF, netlist with and without supplies, Liberty and SPEF at
the three corners, SDC of the three modes). The manifest names commit 885f53b
and a checkout with one changed file, ``runs/signoff.csv``, which sign-off's
``--record`` had just written; that file is committed after the run.
