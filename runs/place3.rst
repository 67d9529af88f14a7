place3: placement after the extrapolator fix
============================================

The RTL of commit dfd0e7a (``place2`` plus the extrapolator's prefix adders)
was placed with the same flow and settings, on four threads, in about 11
minutes. ``signoff run --early`` on the placed database passes its
constrained, sdc and exceptions checks in every mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place2``
     - ``place3``
   * - Logic cells after synthesis
     - 68,581
     - 69,037
   * - Worst core-clock (``clk``) slack
     - -0.57 ns
     - -0.07 ns
   * - Worst ``adc_clk`` slack (ideal clock)
     - -0.66 ns
     - -0.67 ns
   * - Worst ``out_clk`` and ``spi_sclk`` slack
     - met
     - +0.48 ns and +2.04 ns
   * - TNS after detailed placement
     - -20.9 ns
     - -18.4 ns
   * - Utilization by the plan's definition
     - not read
     - 63.0% (cells 1.300 mm2, macros 0.642 mm2)
   * - Scan chains
     - 8
     - 8 chains of 1,418 and 1,419 flops

Worst endpoints per clock after detailed placement::

   clk      u_core.u_lane.u_correction.dq_1[15]/D       6.57    6.64   -0.07
   adc_clk  u_core.u_receive.fall_d_q[22]/SCD           5.56    6.23   -0.67
   out_clk  out_d[15] (output)                         14.13   13.65    0.48
   spi_sclk u_core.u_spi.read_address[0]/D             49.41   47.37    2.04

The core clock is now within 0.07 ns of the period, inside the target of about
5% (0.36 ns). Every remaining miss of 0.36 ns or more is on the ``adc_clk``
first stage, the falling-edge flops behind the ADC pads. Their input delay of
5.0 ns counts from ``adc_clk`` at its pin, and the capture edge is ideal at
this stage, so the pad and tree delay of ``adc_clk`` (about 1 to 2 ns) is
still missing from the capture side. They are expected to pass once the tree
is built and are checked again there; until then they stand as a miss at
placement.

Utilization on the 2.5 mm trial die is 63.0%, against 52%, with scan, repair
and buffering in but no clock tree or hold buffers. At the same cell area the
52% limit needs a usable core of 3.73 mm2, which the specification turns into
the die size at RTL freeze.

Not checked: hold, routing, clock trees, and the ``shift`` and ``capture``
slack with propagated clocks.
