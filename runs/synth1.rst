synth1: cell count against FIT_MACS
===================================

The first synthesis of the whole chip (ORFS synthesis with ``ABC_AREA = 1``
and ``REMOVE_ABC_BUFFERS = 1``, slow Liberty, 7.142 ns) was run once for each
allowed value of ``FIT_MACS``. Cells were counted on ``1_synth.odb`` without
ABC's buffers, tie cells, pads and macros (``scripts/count_cells.tcl``).

.. list-table::
   :header-rows: 1

   * - ``FIT_MACS``
     - Logic cells
     - Flip-flops
     - Cell area (mm2)
   * - 1
     - 70,139
     - 9,720
     - 1.036
   * - 2
     - 83,525
     - 10,389
     - 1.179
   * - 3
     - 97,419
     - 11,202
     - 1.345
   * - 4
     - 110,300
     - 11,705
     - 1.476

Each multiply-accumulate unit costs about 13,400 cells and 0.15 mm2, far more
than the plan's estimate of a fit engine of 0.2 mm2 at two units. One unit
comes nearest the planned 32,000 cells, so ``FIT_MACS`` is 1 in the RTL and in
the flow. Values 3 and 4 are over the size check's ceiling of 1.5 times the
specification's 64,000 cells.

Even at one unit the chip has 2.2 times the planned cells. The largest units
at that synthesis were the fit engine (about 24,600 cells), the correction
lane (about 14,300) and the extrapolator (about 4,800). The extrapolator was
then rebuilt around one shared pipeline and the lane's CORDIC narrowed, which
brought the count to 61,633 logic cells (0.935 mm2) at commit d751c17 (run
``place1``).

What went unchecked: no timing was read at this stage.
