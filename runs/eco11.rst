eco11a, eco11b and fill11: the ECO stage and the fill on earlier layouts
========================================================================

Three runs on the databases of earlier runs, each before the change went into
run final11. None is a ``make signoff``.

eco11a: the ECO stage locks unchanged cells
--------------------------------------------

Run trial11's ECO stage (commit 885f53b's ``flow/eco_repair.tcl``) left three
hold paths 0.021 ns short at the fast corner. The path of
``u_core.u_lane.u_history_writer.sample_word[1]`` to
``u_core.u_sample_hist_port.write_data[1]``, timed with OpenSTA on sign-off's
fast extraction of the base and the ``eco`` variants, shows the cause in the
capture clock::

    base  clkbuf_0_u_mux_g2_root/X   cap 0.187 pF   wire to clkbuf_2_0_0_u_mux_g2_root/A  0.039 ns   slack  0.144
    eco   clkbuf_0_u_mux_g2_root/X   cap 0.275 pF   wire to clkbuf_2_0_0_u_mux_g2_root/A  0.157 ns   slack -0.021

The stage's legalization had moved 64 cells, among them
``u_core.u_fit_state.u_macro_clock_buf`` by 11.34 um. That buffer is a load of
``clknet_0_u_mux_g2_root``, the first net of group 2's tree, so the stage
destroyed and rerouted the net, without the non-default rule of its first
route; it came back 0.088 pF heavier, and all of group 2 below it 0.118 ns
later at the fast corner.

Commit 89563a0 locks every cell that the stage neither added nor resized
while it legalizes (FLW-0924), and adds ``flow/eco_clock_slew.tcl``: a
register whose clock edge at the typical corner is over 140 ps on sign-off's
extraction gets a ``buf_4`` beside it. The stage of 89563a0 on trial11's base
(three threads)::

    [INFO FLW-0938] u_core.u_fit.registers[741]$_DFFE_PN0P_/CLK at 207.6 ps
    [INFO FLW-0940] 1 of 11590 register clock pins over 140 ps at typical, worst 207.6 ps
    [INFO FLW-0922] u_core.u_fit.registers[741]$_DFFE_PN0P_/CLK at 207.6 ps at typical takes eco_clock_buffer_0
    [INFO FLW-0924] 88752 unchanged cells locked for legalization
    [INFO FLW-0995] 41 nets to route again

(141 nets in trial11's stage.) Sign-off's checks on the result::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       24 of 24 items passed
    figures: period_ns=7.142 setup_slack_ns=0.063606 hold_slack_ns=0.079645

The clock report on that extraction failed on one figure::

    clock shift slow_1p08V_125C skew group 3 0.611 ns over 2473 registers, earliest u_core.u_extrap.compensation\[3\]$_DFF_PN0_, latest u_core.u_extrap.low_product\[16\]$_DFF_PN0_ OVER

eco11b: early registers of a group
----------------------------------

Group 3's 15 earliest registers lie 0.55 to 0.6 ns before its latest, and 13
of them within 0.022 ns of each other. Several hang on upper tree nets beside
a ``buf_16`` repeater (``u_mbist.check_address_3[4]`` 274 um from its driver,
``u_mbist.mismatch[2]`` 184 um), so they miss the leaf buffer's level. Commit
c975e96 gives each register of groups 1 to 3 that comes more than 0.54 ns
before its group's latest a ``buf_2`` on its clock pin, when its outgoing
paths keep 0.3 ns of setup. The stage of c975e96 on trial11's base::

    [INFO FLW-0926] group 1: 3058 registers from 2.300 to 2.683 ns at slow, spread 0.383 ns
    [INFO FLW-0926] group 2: 4443 registers from 2.309 to 2.818 ns at slow, spread 0.510 ns
    [INFO FLW-0926] group 3: 2399 registers from 2.395 to 2.987 ns at slow, spread 0.592 ns
    [INFO FLW-0929] 15 early registers given a clock buffer
    [INFO FLW-0995] 68 nets to route again

Sign-off's checks and the clock report on its extraction::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       24 of 24 items passed
    figures: period_ns=7.142 setup_slack_ns=0.066239 hold_slack_ns=0.079645
    clock shift slow_1p08V_125C skew group 0 0.506 ns over 1622 registers
    clock shift slow_1p08V_125C skew group 1 0.390 ns over 3066 registers
    clock shift slow_1p08V_125C skew group 2 0.523 ns over 4451 registers
    clock shift slow_1p08V_125C skew group 3 0.560 ns over 2473 registers
    clock shift slow_1p08V_125C offset group 0 to 1 1.750 ns
    clock shift slow_1p08V_125C offset group 1 to 2 1.720 ns
    clock shift slow_1p08V_125C offset group 2 to 3 1.794 ns
    CLOCK REPORT PASS

Only the slow corner was read by the clock report here; ``make signoff``
reads all three.

fill11: the kept corner left without fill
-----------------------------------------

Commit 780d2fc's ``flow/finish_gds.py`` and ``flow/fill_layout.py`` sealed and
filled run final10's streamed ``eco`` layout again, with the kept corner cut
from the project's fill and marked nofill on TopMetal1 and TopMetal2 for the
kit's top-metal fill. Every layer inside the corner, read back from the GDS
with KLayout: the boundary layers (189/4, 39/4), the TopMetal1 and TopMetal2
straps with their pins (6,865 um2 each), 33 um2 of TopVia2 and the two
nofill markers, and no fill. The fill step's own figures::

    activ and gatpoly: 15742 fill shapes in 371 s
      layer 1: drawn 31.1%, with fill 35.4%
      layer 5: drawn 12.9%, with fill 17.0%
    Metal1: 145732 fill shapes in 97 s
      layer 8: drawn 27.3%, with fill 44.3%

The kit's density deck alone (``run_drc.py --density_only``) on that GDS::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

Activ's global density (35% at least) keeps 0.4 points. Measured before the
change on final10's GDS, the four 800 um windows over the corner had 32.3 to
35.8% of Activ, 26.4 to 29.1% without the corner's fill, against the deck's
25% for any window.
