route0: trial of the clock tree, routing and finishing stages
=============================================================

The clock-tree, routing and finishing stages (``flow/backend.mk`` and its
scripts) were first tried on the ``place1`` database (commit d751c17, before
the retiming), so the timing below belongs to that RTL and decides nothing
about the current one. The scripts in the checkout are one step ahead of this
run: they also move the delay line to the middle of the group muxes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock tree and repair
     - 144 s
     - hold buffers 235, 3,837 um2 of 1,213,529 um2 (0.32%, limit 8%)
   * - Global route, three threads
     - 629 s
     - no overflow on any layer
   * - Detailed route, six threads
     - 2,385 s
     - 0 violations, 0 antenna violations after two repair rounds
   * - Finishing, GDS, seal ring and metal fill
     - 528 s
     - one top cell ``ifr_chip`` of 2.5 mm by 2.5 mm

Clock figures from ``scripts/clock_report.tcl`` on the routed database with
the flow's nominal extraction::

   func insertion max g1 / g2 / g3 (slow)      3.432 / 3.280 / 3.409 ns   (at most 3.5)
   shift skew g0 / g1 / g2 / g3 (slow)         0.516 / 0.660 / 0.449 / 0.780 ns   (at most 0.6)
   shift offsets 0-1 / 1-2 / 2-3 (slow)        3.021 / 2.313 / 2.519 ns   (2.0 +- 0.3)
   balance u_spi_balance 1 cells of 0.737 ns, spi tree mean 10.834 against core tree 10.403 ns, 0 cells centre it
   CLOCK REPORT FAIL

Diagnosis
---------

The insertion target is met. Each delay-line step is three
``sg13g2_dlygate4sd3_1`` cells of about 0.76 ns at the slow corner with the
built trees, so the group offsets come out 2.3 ns to 3.0 ns, and the step
needs about 1.8 ns of cells. The SPI tree of group 3 arrives 0.43 ns after its
core tree with one balancing cell, and the report finds that none centres it.
Group 1's skew comes from the position-history port's registers at the far
end of the east column, and group 0's from the FIFO entries behind their clock
gates, which the tree builder balances coarsely.

A timing session on the routed database (own session, ``func``, one corner
each) also showed hold misses on ``out_d`` and ``out_frame`` against
``out_clk`` (-1.66 ns slow, -0.94 ns fast) and setup misses into the position
histories' data and write-enable pins (-4.6 ns), where the macro clocks' lead
costs the input paths what it gives the read path.

Next: delay-line and balancing-cell counts from these figures, the output bus
hold, the macro input paths, and the same stages on the retimed RTL. Not
checked here: the ``shift`` and ``capture`` slack, IR drop of the routed grid,
DRC and LVS.
