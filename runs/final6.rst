final6: placement to GDS at commit 75a2c0b, with a partial sign-off
===================================================================

The fixes that run final5 called for, built from final5's synthesis and
floorplan. A clone of commit 75a2c0b took final5's databases through
``2_floorplan`` and ran ``make finish`` (placement at four threads, the rest at
eight). Only ``signoff run --only parasitics,slack,clocks,electrical -j 6``
and the clock report ran on the result, so this is not a whole sign-off run:
DRC, LVS, the gate-level and power checks and the project's simulations were
not run on it.

Against final5 it adds three delay cells after each SPI input pad, feeds each
scan output buffer from its chain's last flop (removing the repair buffers on
that wire), moves each delay-line tap's root buffer beside its delay cell, and
names the ``adc_clk`` port buffers' nets apart from the buffers.

Flow: placement 10 min, clock tree and repair 3 min, global route 9 min
(overflow 0), detailed route 45 min at eight threads (0 violations after
antenna repair). Cell area 1,482,289 um2, utilization 50.51%, 1,741
``dlygate4sd3_1`` hold cells (1.92%). At the tree, the four tap root buffers
moved (``FLW-0979``), and the ``adc_clk`` port register clock inputs ended at
1.793 to 2.932 ns against an aim of 1.976 ns, one cluster of them almost 1 ns
late because no tree net near the aim had room for another load.

The tool's lines::

    PASS  parasitics   3 of 3 items passed
    fail setup/func/slow_1p08V_125C: -0.54741 ns (at least 0), u_core.u_pos_hist_3.dout[28]$_DFF_PN0_/Q to
         u_core.u_extrap.low_difference[16]$_DFF_PN0_/D; 28 of 23860 endpoints miss, by 2.249 ns in all
    fail recovery/capture/slow_1p08V_125C: -4.534 ns (at least 0), rst_n to u_core.u_receive.fall_d_q[7]$_DFF_NN0_/RESET_B;
         33 of 11352 endpoints miss
    fail hold/capture/slow_1p08V_125C: -0.28153 ns (at least 0), u_core.u_receive.g_axis[0].u_fifo_q.rd_gray_q[2]$_DFF_PN0_/Q
         to u_core.u_receive.g_axis[0].u_fifo_q.u_rd_gray_sync.stage1_q[2]$_DFF_PN0_/D; 29 of 23855 endpoints miss
    fail port_skew/func/slow_1p08V_125C/adc_clk: 0.68945 ns (at most 0.5), u_core.u_receive.fall_d_q[9]$_DFF_NN0_/CLK at
         2.892, mean 2.203; 8 of 33 port registers over
    fail port_skew/capture/slow_1p08V_125C/clk: 1.0418 ns (at most 0.75), u_core.u_mbist.bist_addr[62]$_DFFE_PN0P_/CLK at
         4.092, mean 3.05; 95 of 11351 port registers over
    fail slew/func/typ_1p20V_25C: 362.23 ps (at most 150), u_core.u_pos_hist_1.dout[23]$_DFF_PN0_/CLK; 6 of 11384 pins over
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_pos_hist_2.u_macro/A_DIN[16] 0.6209 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_pos_hist_2.dout[63]$_DFF_PN0_/Q 303.7 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - Item (slow corner unless named)
     - final5
     - final6
   * - ``func`` setup WNS, TNS
     - -0.756 ns, -2.02 ns over 23 endpoints
     - -0.547 ns, -2.25 ns over 28 endpoints
   * - ``shift`` scan output setup
     - -1.662 ns (5 of 8)
     - met
   * - ``capture`` hold
     - -1.445 ns at ``spi_mosi``
     - -0.282 ns at the receive FIFOs' Gray-code synchronizers
   * - ``capture`` recovery of ``rst_n``
     - -4.621 ns
     - -4.534 ns
   * - ``adc_clk`` port skew
     - 0.448 ns
     - 0.689 ns
   * - ``clk`` port skew in ``capture``
     - 1.093 ns
     - 1.042 ns
   * - Parasitics
     - 8 nets partial (names)
     - every net annotated

What is left. The setup misses are the read-data flops of the position
histories, clocked up to 1 ns after the registers they feed, as in final5. In
``capture`` the ``adc_clk`` and core domains both run on ``clk``, so the
Gray-code pointers of the receive FIFOs, which cross between them, now need
hold there; the flow repairs hold in ``func`` only, where that crossing is
bounded by ``set_max_delay``. The ``rst_n`` recovery conflict is described in
the final5 record. The clock report's figures are in ``signoff/pending``.
