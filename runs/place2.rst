place2: placement of the retimed RTL
====================================

The RTL of commit de46459 (fit engine, lane, extrapolator, tracker,
configuration and BIST retimed, see ``place1``) was placed with the same flow
and settings as ``place1``, on four threads. Synthesis took 1 minute 16
seconds and the whole ``make place`` 12 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place1``
     - ``place2``
   * - Logic cells after synthesis
     - 61,633
     - 68,581 (11,427 flip-flops)
   * - Standard-cell area after synthesis
     - 0.935 mm2
     - 1.066 mm2
   * - Setup WNS after placement repair
     - -2.29 ns
     - -0.67 ns
   * - Violating endpoints after placement repair
     - 3,794
     - 56
   * - Worst core-clock path after detailed placement
     - -2.42 ns
     - -0.57 ns
   * - TNS after detailed placement
     - -3,916 ns
     - -20.9 ns

From ``3_4_place_resized.log``::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.100 |     -138.4 |    -1682.7 |   2149
    final |      16 |     149 |       59 |      0 |    48 |    +0.1% |   -0.670 |      -16.5 |      -20.5 |     56

Worst core-clock endpoints after detailed placement::

   u_core.u_extrap.base_high_minus[31]/D      6.59    7.17   -0.57
   u_core.u_extrap.base_high_plus[31]/D       6.57    6.88   -0.30
   u_core.u_lane.u_correction.out_y[13]/D     6.48    6.52   -0.04
   u_core.u_extrap.second_expected[15]/D      6.57    6.60   -0.03

The worst path ran from ``first_position[16]`` through 32 stages of
``nor2``/``inv`` to ``base_high_minus[31]``: the extrapolator's +1 and -1 of
the high position word had been written as plain operators, which the area
mapping turns into ripple chains. Commit dfd0e7a builds both from the kept
prefix adder, the same cure as the other wide adders. The remaining misses on
the ``adc_clk`` first stage (-0.66 ns at ``fall_d_q[22]``) are timed against
an ideal clock and are expected to close with the ``adc_clk`` tree's insertion
on the capture side; they are checked again after the clock tree.

The cell count rose by 11% with the retiming, so utilization on the 2.5 mm
trial die rises too. Not checked: hold, routing congestion and the test modes.
