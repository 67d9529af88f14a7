cts1: first clock tree on the retimed RTL
=========================================

The ``place3`` database (commit dfd0e7a) was taken through the clock-tree
stage of ``flow/backend.mk`` (``do-cts`` alone, four threads, 135 s) to see
the ``adc_clk`` first stage with a built tree. Timing was then read at the
slow corner in ``func`` with propagated clocks and placement parasitics, in a
session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place3`` (ideal clocks)
     - ``cts1`` (propagated)
   * - Worst setup slack, all clocks
     - -0.67 ns
     - -0.23 ns
   * - Setup TNS
     - -18.4 ns
     - -2.77 ns
   * - Worst ``adc_clk`` setup slack
     - -0.67 ns
     - +1.87 ns
   * - Worst ``clk`` setup slack
     - -0.07 ns
     - -0.23 ns
   * - Worst hold slack
     - not read
     - -1.47 ns, ``out_d[3]`` against ``out_clk``; every other group met
   * - Hold buffers
     - none
     - 225, 0.26% of 1.388 mm2

Worst setup endpoints per clock::

   clk      u_core.u_extrap.strobe_overrun_set/D                          9.70    9.94   -0.23
   clk      u_core.u_lane.u_correction.dq_1[15]/D                        10.02   10.17   -0.16
   adc_clk  u_core.u_receive.g_axis[3].u_fifo_i.g_entry[4].entry_q[2]/SCD 13.62   11.75    1.87
   out_clk  out_d[15] (output)                                          22.10   17.15    4.95
   spi_sclk u_core.u_spi.read_address[0]/D                              51.03   47.36    3.68

With the tree the ``adc_clk`` first stage passes by 1.87 ns, as its budget
assumed, so every miss at placement beyond 0.36 ns is gone, and the chip is
within 0.23 ns of the period at the slow corner. The remaining misses are a
few core paths and the output bus hold (the data outputs leave before
``out_clk`` by more than the hold budget allows), which the next stages take
up. This run used the clock-tree scripts of commit 4c5729d and was not routed.
