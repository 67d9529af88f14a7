place1: first placement on the 2.5 mm trial die
===============================================

The RTL of commit d751c17 with ``FIT_MACS`` = 1 was taken through synthesis,
the floorplan (pad ring, macros, kept corner, power grid, scan flop
replacement), global placement, scan stitching, ``repair_design``, setup
repair and detailed placement with ``make place`` on four threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Logic cells after synthesis
     - 61,633
     - about 32,000
   * - Utilization by the plan's definition
     - 57.7% (cells 1.136 mm2, macros 0.642 mm2, usable core 3.082 mm2)
     - at most 52%
   * - Setup WNS, ``func``, slow, ideal clocks
     - -2.42 ns
     - about -0.36 ns at this stage
   * - Setup TNS
     - -3,916 ns
     -
   * - Scan chains
     - 8 chains of 1,160 flops
     - 8 balanced to one flop
   * - ``signoff run --early``
     - constrained, sdc, exceptions: PASS
     -

From ``3_4_place_resized.log``::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -12.312 |    -2078.8 |   -17321.6 |   4622
    final |      54 |     707 |      173 |      0 |    89 |    +0.3% |   -2.293 |     -626.0 |    -4202.5 |   3794

Worst endpoints after detailed placement (``report_checks -format end``)::

   u_core.u_extrap.difference[46]/D      6.55    8.97   -2.42
   u_core.u_fit.param_g[8]/D             6.58    8.93   -2.35
   u_core.u_fit.g_mac[0].u_mac.p1_b[27]/D 6.44   8.76   -2.32
   u_core.u_receive.fall_d_q[31]/D       5.44    6.55   -1.11   (adc_clk)
   out_d[8] (output)                    14.13   14.27   -0.15   (out_clk)

Diagnosis
---------

The setup repair stopped against a wall of paths 30 to 60 cells deep in every
unit. The worst are in the fit engine (row issue decode, forwarding muxes into
the multiplier operands, the hand-off formatting), the datapath clear
``dp_clear`` (one flop driving about 2,500 synchronous clears across the die),
and the extrapolator's 48-bit subtract behind the position-history bypass
select. The flow's ABC area script also folds carry-select and prefix adders
back into ripple chains. The ``adc_clk`` misses are the falling-edge first
stage measured against an ideal clock: the pad-to-flop path is timed before the
``adc_clk`` tree adds its insertion to the capture edge, so they are expected
to close after the tree and are left for the clock-tree run.

The utilization miss follows from the cell count. On the 2.5 mm die the usable
core is 3.08 mm2, so 52% allows 0.96 mm2 of standard cells beside the macros,
before the clock trees, hold buffers and the rest of the repair.

Fix
---

The RTL is being retimed unit by unit (registered and replicated clears, a
registered bypass word ahead of the subtract, fit engine issue and operand
stages, adders built from kept prefix levels so that ABC keeps their depth).
The die size is fixed at RTL freeze from the pad ring and the 52% limit; the
specification derives about 2.8 mm for this cell area.

Not checked: hold (no clock tree yet), routing congestion, and the ``shift``
and ``capture`` modes' slack.
