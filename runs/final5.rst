final5: whole build and sign-off with the fitted wire parasitics
================================================================

A fresh clone ran ``make place NUM_CORES=6`` at commit 7972f58 and, after a
pull to commit 783e74a (which changed only ``flow/cts_repair.tcl``, not an
input of synthesis, floorplan or placement), ``make finish NUM_CORES=6``.
``make signoff NUM_CORES=6 SIGNOFF_FLAGS=--record`` followed after a pull to
commit 4c63c9b, whose later commits changed no flow input, so nothing was
rebuilt. Against run final4 it changes:

- the flow's wire parasitics, fitted to sign-off's extraction of final4
  (``flow/wire_rc.tcl`` from ``scripts/calibrate_rc.py``), with margins of
  0.1 ns on setup, 0.15 ns on hold and 20% on slew and capacitance;
- a ``buf_8`` at each scan chain's last flop toward its scan output mux, and
  five delay cells after the ``strobe`` and ``rst_n`` pads;
- the ``adc_clk`` port registers fed from tree nets chosen for the pad's
  falling-edge lag (``flow/cts_repair.tcl``);
- the fill of commit e1b4105, which run fill3 had judged on final4's layout.

Flow (six threads): synthesis to placement 16 min, clock tree and repair 3 min, global
route 10 min (overflow 0), detailed route 52 min (0 violations after antenna
repair), finishing 11 min (fill 359 s), sign-off about 90 min (drc 5,063 s,
lvs 2,040 s). Cell area 1,481,984 um2, utilization 50.50%, wire length
5,174,610 um, 1,702 ``dlygate4sd3_1`` hold cells (1.88% of cell area).

Sign-off, from ``signoff run`` in the run::

    SIGNOFF FAIL ifr (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
    parasitics; open: mutants, routing, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

Every failed check fails for one reason. ``flow/cts_repair.tcl`` of commit
783e74a gave the eight new ``adc_clk`` port buffers and their output nets the
same names (``adc_port_clock_0`` to ``_7``), so the SPEF's nodes of those nets
read as pins of the buffers and every tool that reads the netlist stops::

    fail slow_1p08V_125C: 8 of 85405 loaded nets have no or partial parasitics (unrouted or open?): adc_port_clock_7, ...
    error run: yosys exited with 1: .../layout/final.v:274560: ERROR: Cannot add cell `\adc_port_clock_0' because a
          signal with the same name was already created at .../layout/final.v:885.7-885.23!

The project's four netlist simulations and the hand-off views stopped on the
same names. Commit 75a2c0b names the nets ``adc_port_clock_net_N``. For this
run the eight nets were renamed in a copy of the routed database, which changes
no shape (``rename`` of each ``dbNet`` in OpenROAD, written as the flow variant
``renamed`` beside the same GDS), and the failed checks ran again on it::

    signoff run signoff/ifr.toml --only parasitics,gatesim,slack,clocks,electrical -D variant=renamed -j 4
    PASS  parasitics   3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    signoff run signoff/ifr.toml --only rtl,structure,crossings,equiv,power,ir -D variant=renamed -j 4
    PASS  structure 7 of 7, crossings 18 of 18, equiv 6 of 6, rtl 6 of 6, power 5 of 5 (128.47 mW), ir 2 of 2

The slack, clocks and electrical figures of the two runs agree except the
capture recovery (-4.674 against -4.621 ns). On the renamed database the
project's simulations pass: XSTATE, MBIST, SCAN SHIFT and the scan mode-change
simulation (432 SRAM read bits masked, the nine runs agree on every bit). The
hand-off views were not written again.

.. list-table::
   :header-rows: 1

   * - Item (slow corner unless named)
     - final4
     - final5
   * - ``func`` setup WNS, TNS
     - -2.314 ns, -236.4 ns over 664 endpoints
     - -0.756 ns, -2.02 ns over 23 endpoints
   * - ``func`` hold, worst corner
     - -0.082 ns (typical, fast)
     - +0.076 ns (fast)
   * - ``capture`` hold
     - -2.33 ns at ``strobe``
     - -1.445 ns at ``spi_mosi`` (4 endpoints)
   * - ``capture`` removal, recovery
     - -1.87 ns, +0.85 ns
     - +0.77 ns, -4.62 ns at the ``adc_clk`` port registers
   * - ``shift`` scan output setup
     - -0.991 ns
     - -1.662 ns (5 of 8)
   * - ``adc_clk`` port skew
     - 1.198 ns (0.5 allowed)
     - 0.448 ns
   * - ``clk`` port skew in ``shift``, ``capture``
     - 1.179 ns, 1.095 ns (0.75 allowed)
     - 0.433 ns, 1.093 ns
   * - Slew and capacitance pins over
     - 190 and 20
     - 1 (``u_pos_hist_2`` ``A_DIN[13]``, 0.629 ns against 0.595 ns) and 0
   * - Register clock slew at typical
     - 363 ps, 7 pins
     - 386 ps, 7 pins
   * - Deck DRC outside the kit's pad cells
     - 5,198
     - 0
   * - Clock report, ``shift`` group offsets
     - 2.013, 1.981, 2.431 ns
     - 1.797, 1.970, 3.201 ns

Diagnosis. Setup now fails on 23 endpoints, worst from the read-data flops of
``u_pos_hist_1``, whose clock arrives 1.2 ns after that of the MBIST compare
flops: the group 3 flops beside the position histories still hang on long tree
wires (their insertion reaches 4.17 ns against a mean of 3.28 ns). In
``shift``, group 3 clocks 0.76 ns later than in final4 because the last cell of
the delay line (``dlygate4sd1_1``) drove 237 fF to its tap's root buffer,
placed half a millimetre away at the middle of the tap's sinks (1.22 ns and
1.49 ns of slew); that moved the group 2 to group 3 offset to 3.2 ns and the
scan outputs of group 3 past their window. The scan output buffer of chain 2
sat behind a repair buffer, so the last flop still drove the long wire. The
five delay cells on ``rst_n`` cured removal but, together with the earlier
``adc_clk`` branch, put the falling-edge port registers' recovery against the
half-cycle capture edge 4.6 ns short: with the tester's 10 ns input window
and a shared reset tree, removal at the rising-edge registers and recovery at
the falling-edge ones leave no common delay. ``spi_mosi`` and ``spi_cs_n``
still miss capture hold, having no delay cells.

Fixes in commit 75a2c0b, judged on run final6: each tap root buffer beside
its delay cell, the scan output buffer fed from the flop itself with the
repair buffers on that wire removed, three delay cells after each SPI pad and
the net names.

``--record`` wrote ``runs/signoff.csv`` (17 figures); the power figure is
missing from it because the power check stopped on the names.
