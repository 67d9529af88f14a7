eco2: why the ECO stage could not read back the routed database (incomplete)
=============================================================================

``flow/eco_repair.tcl`` on the ``6_final.odb`` of commit 75a2c0b (run final6),
three threads, in a scratch folder. The router's read-back of each net's wire
was replayed on the database in ``openroad -python``, with the decoding steps
of the router's reader, before and after the ECO session's own steps.

Cause
-----

The first route draws no diagonal. Every path in ``6_final.odb`` has two
points and none is diagonal, and ``check_drc`` of the router finds nothing in
it. The SRAM pins are 0.26 um squares on Metal2 whose centres take 64
different offsets against the 0.48 um tracks. On the site grid, where the
macros are placed, 86 of 186, 121 of 266 and 160 of 346 pins of the three
views hold no vertical track, and the flipped macros' pins also miss the
0.42 um horizontal tracks (``DRT-0418``, 519 times in the route log). The
router ends its stub on nearly every SRAM pin, and on some pad pins, at the pin
centre with a truncated end, which is stored as a point with an extension of
0. There are 2,456 such points, 2,392 on macro pins and 62 on pad pins (for
example ``Metal2 ( 1734975 319830 0 )`` on ``core_adc_d[24]``). These stubs
are legal, and at the 0.48 um pitch no track offset puts every SRAM pin on a
track, so the tracks stay as they are.

``extract_parasitics`` first orders each net's wire into one chained path. The
router's reader then goes wrong in two ways:

- A turn onto a point with an extension does not end the segment, so the
  segment runs from the point before the turn to the pin. On
  ``u_core.u_fit_state.u_macro/A_BIST_BM[0]`` (net ``net9``, pin from x
  1146.395 to 1146.655, between the tracks at 1146.24 and 1146.72), the stub
  from (1146.48, 1938.72) down to (1146.48, 1936.83) and the jog to the
  track at 1146.24 read back as one segment from (1146.24, 1938.72) to
  (1146.48, 1936.83). This is the ``DRT-1010`` error that stopped run eco1.
- The layer is updated only at the start of a path, so after a via up and a
  via back down the segment stays on the upper layer. This is the likely
  cause of the 595,895 violations of eco1's second try, in which only the
  macro and pad nets had been stripped.

.. list-table::
   :header-rows: 1

   * - Read back by the router
     - ``6_final.odb``
     - after ``extract_parasitics``
     - eco2, before ``detailed_route``
   * - Diagonal segments
     - 0
     - 1,159 on 1,131 nets (1,121 macro, 10 pad)
     - 0
   * - Segments moved to another layer
     - 0
     - 126,394 on 50,975 nets
     - 0

Fix
---

The ECO session now reads the final stage's ``6_final.spef``, which is this
same extraction (identical to one made in the session except for its date
line), in place of extracting. It no longer strips the wiring of macro and
pad nets, and it writes its database before the closing extraction, so a later
round starts from unordered wires. The Makefile passes the SPEF as
``IFR_ECO_SPEF`` and runs the session at ``NUM_CORES`` threads.

Result
------

Timing before repair in the session was -0.080 ns setup and +0.090 ns hold.
``repair_design`` added 20 buffers on 15 fanout violations. ``repair_timing``
swapped pins on two cells, which gave an estimated setup WNS of +0.029 ns, and
found no hold violations. 81 nets lost their wires.

``detailed_route`` read the database without ``DRT-1010``::

    [INFO DRT-0199]   Number of violations = 1930.
    Metal Spacing      983      0     58      0     12     17      0      0
    [INFO DRT-0199]   Number of violations = 1100.
    Metal Spacing      983     38     13      4      0

The 983 Metal1 spacing violations did not change in the first iteration. The
run was stopped in the second iteration, 17 minutes into routing, so no
database, final violation count or routed timing came out of it. ``check_drc``
on the database just before routing found no violations, so the router
creates these violations when it routes the design again. The same route,
stopped after two iterations with a DRC report, placed 755 of the 983 Metal1
markers on ``clknet_*`` nets (640 of them against the net's own clock
buffer), and most of the rest on other clock nets such as the FIFO entry
clocks. Only 215 of them involve a net with one of the tree's non-default
rules. The first route had none of these markers, and their cause has not
been found, so the ECO stage does not yet route clean. The stage's GDS, final
report and sign-off were not run.
