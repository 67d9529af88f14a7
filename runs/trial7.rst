trial7: the clock tree and mode repair of commit b815768 on final6's netlist
==========================================================================

Final6's synthesis and floorplan (commit 75a2c0b) were taken through placement,
the clock tree and detailed routing with the flow of commit b815768, eight
threads, to judge the new tree and hold repair before a whole run. No sign-off
run was made on it; the clock report ran on the routed database with its own
extraction.

Placement
---------

Placement timed the slow corner alone, so that global placement could be
timing driven. Two passes stopped OpenSTA in the second pass (assertion in
``RequiredCmp::requiredsSave``, called from ``rsz::Rebuffer::fullyRebuffer``
in the placer's repair), once with its repairs kept and once virtual. One pass
at 64% overflow ran, and gave the ``clk`` group +0.69 ns of slack at placement
(ideal clocks, fitted wire parasitics) where final6's placement had +0.29 ns,
for the same cell area (1.374 mm2). The same single pass stopped in the same
place on the next synthesis (run final7), so timing-driven placement is off
again.

Clock tree and mode repair
--------------------------

The tree step's own lines::

    [INFO FLW-0957] clkbuf_0_u_adc_test_mux_root: 1288 registers at a mean of 2.314 ns, now 2.776 ns, against 2.837 ns
    [INFO FLW-0953] channel 0: 148 registers of u_mux_g3_root on 32 leaf buffers, tree mean 3.297 ns
    [INFO FLW-0953] channel 1: 168 registers of u_mux_g3_root on 32 leaf buffers, tree mean 3.282 ns
    [INFO FLW-0998] 10 buffers for the adc port registers, whose clock inputs are now at 2.620 to 3.101 ns

The hold repair over the three modes found ``capture`` at -0.02 ns (slow) and
-0.03 ns (fast) after the ``func`` repair, and left every scene at +0.15 ns or
more with 133 more buffers and no setup lost in any mode.

A first form of the channel step priced each tree net by a buffer-and-wire
model and left the channel registers 0.6 ns late at placement estimates, since
a ``buf_16`` hung on a net a millimetre away took 0.65 ns. The branch buffers
are now hung by measured arrival on nets within 0.3 to 1.2 mm. A long-wire
buffer that repair had put on delay-line tap 6 sat 0.5 mm from its cell and
pushed group 3 0.77 ns late in ``shift``; such buffers now move beside their
cells too.

Global routing had no overflow. Its repair took setup from -0.751 ns to
-0.011 ns against the flow's 0.1 ns margin and added 422 hold buffers.
Detailed routing took 48 minutes and ended with 0 violations.

Routed clocks
-------------

``scripts/clock_report.tcl`` on ``5_route.odb``, slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - final6
     - trial7
     - Target
   * - group 0 shift skew
     - 1.461 ns
     - 0.496 ns
     - 0.6 ns
   * - group 3 shift skew
     - 1.318 ns
     - 1.139 ns
     - 0.6 ns
   * - groups 1 and 2 shift skew
     - 0.556 and 0.642 ns
     - 0.697 and 0.877 ns
     - 0.6 ns
   * - insertion, groups 1 to 3
     - 3.390, 3.557, 4.143 ns
     - 3.506, 3.752, 3.958 ns
     - 3.5 ns
   * - offsets 0 to 1, 1 to 2, 2 to 3
     - 1.774, 1.835, 2.038 ns
     - 1.674, 1.906, 2.106 ns
     - 2.0 +- 0.3 ns

The clock gates' balance fixed group 0. The channels did not close group 3:
the latest register, ``u_pos_hist_3.dout[57]`` at 3.958 ns, hangs on a branch
buffer fed from ``clkbuf_4_2_0_u_mux_g3_root`` at 3.378 ns, a fourth-level
net near the channel's mouth. Reaching the tree's mean through a branch and a
leaf needs an entry near 2.6 ns, which no net near the mouth offered with room
for another load, and the routed tree came out 0.3 to 0.5 ns later there than
the placement estimate that chose it. A trunk buffer from the group's second
level to each channel's mouth is the next step. Groups 1 and 2 widened by
0.1 to 0.2 ns, and offset 0 to 1 fell under its range, since group 0's gated
registers now arrive later.
