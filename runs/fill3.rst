fill3: the deck on final4's layout with the fill of commit e1b4105
==================================================================

``flow/finish_gds.py`` of commit e1b4105 (keep-outs Manhattan and on the 5 nm
grid, narrow-piece cuts rounded out to the grid) was run on final4's streamed
layout, and the result was judged by ``signoff run signoff/ifr.toml --only drc
-D variant=fill3 -j 8``. The routed database, cells and wires are final4's, so
only the fill differs.

The tool's lines::

    FAIL  drc          3 of 4 items passed, 4618 s
            fail pending/*: nothing fails under the pending row ifr:drc: remove the row
            note: not counted: 1089 markers inside black boxes, where a bond pad meets its I/O cell
                  (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The one failed item is the pending row of final4's DRC markers, which no
longer has anything under it: the deck, its density rules and the extra rules
report no marker outside the kit's pad cells.

.. list-table::
   :header-rows: 1

   * - Rule
     - final4
     - fill3
   * - M3Fil.c
     - 94
     - 0
   * - metal1_filler_Offgrid
     - 276
     - 0
   * - metal2_filler_Offgrid
     - 2,762
     - 0
   * - metal3_filler_Offgrid
     - 2,066
     - 0

Not checked in this run: anything but the deck. The layout of a new build is
judged again by its own whole sign-off run.
