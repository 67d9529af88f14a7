Power and IR drop
=================

The core grid (``flow/power_grid.tcl``) is fed at 13 points a rail, where its
stubs land on the core supply pads (``flow/power_sources.tcl``). Static IR drop
is judged per rail at 1.25 times the heavier of two workloads, against 2% of
the supply. All figures are at the slow corner (1.08 V, 125 C) with the
parasitics extracted from the routed database, and the grid is fed only where
its stubs land on the supply pads.

Workloads
---------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Workload
     - Activity
     - Analysis
   * - Functional
     - Bench run ``test=workload``: all four axes at full Doppler (0.45 turn
       per sample), the fit engine busy, strobes at 5 MHz. Activity is
       counted from 42,286 ns to 58,141 ns of a zero-delay simulation, so
       glitch power is left out
     - Sign-off's ``power`` and ``ir`` checks
   * - Shift
     - Half a transition per 25 ns shift cycle (40 MHz) on the output of
       every scan flop and lockup latch, on one ADC pin of each chain, and
       the clock trees with their stagger
     - ``scripts/shift_ir.py`` (``make check-shift-ir``)

Results of run final13
----------------------

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - VDD drop
     - VSS drop
     - VDD at 1.25 times
     - VSS at 1.25 times
   * - Functional
     - 114 mW in the grid analysis
     - 13.94 mV
     - 13.14 mV
     - 1.61%
     - 1.52%
   * - Shift
     - 97.4 mW
     - 11.20 mV
     - 10.10 mV
     - 1.30%
     - 1.17%

The functional workload is the heavier, and at 1.25 times its power both rails
stay under 2%. Sign-off's ``ir`` check judges the same drop at the workload's
own power against 1.6%, which is the same bar.

The worst nodes of the functional workload lie in the middle of the core,
where the paths to the pads are longest: on VDD at (984, 1792) um, beside the
fit engine (13.94 mV), and on VSS at (1481, 1206) um, above the position
histories (13.14 mV).
The worst nodes of the shift workload are listed in the voltage files of its
analysis (``build/checks/shift_ir``), which ``make ir-maps`` reads.

.. list-table::
   :widths: 50 50

   * - .. image:: ir/func_VDD.png
          :width: 100%
     - .. image:: ir/func_VSS.png
          :width: 100%
   * - Functional workload, VDD
     - Functional workload, VSS
   * - .. image:: ir/shift_VDD.png
          :width: 100%
     - .. image:: ir/shift_VSS.png
          :width: 100%
   * - Shift workload, VDD
     - Shift workload, VSS

Each map bins the grid's nodes into 10 um squares and shows the worst drop in
each, from dark blue (none) to red (the rail's worst drop). White areas hold no
standard cell: the nine SRAMs, the kept north-east corner and the pad ring.
``make ir-maps`` draws them with ``scripts/ir_map.py`` from the voltage files
of the two analyses, which also list the worst nodes.

Shift current by group
~~~~~~~~~~~~~~~~~~~~~~

The stagger spreads the shift edge over four groups. ``scripts/shift_ir.py``
reports each group's charge per edge: its registers and tree from the power
report, and the logic's share in proportion to its registers. The current is
that charge drawn within 1 ns of the edge, an estimate (run final13).

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Charge per edge
     - Current, estimate
   * - 0
     - 1,622
     - 288 pC
     - 288 mA
   * - 1
     - 3,066
     - 601 pC
     - 601 mA
   * - 2
     - 4,451
     - 871 pC
     - 871 mA
   * - 3 (with the SPI registers)
     - 2,473
     - 494 pC
     - 494 mA

Group 2 holds 38% of the scan flops and draws three times group 0's charge.
The shift workload's static drop leaves 0.7 points of margin, so the groups
were not rebalanced. Dynamic drop is not analysed.
