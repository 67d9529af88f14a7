eco8: the ECO stage on run final8's routed database
===================================================

``make eco`` on a copy of run final8's ``6_final.odb`` (commit a9102f9), four
and five threads, in scratch clones. The stage now first runs ``signoff run
--only parasitics`` on the routed database and repairs on sign-off's
extraction of the slow and fast corners. Sign-off then ran its parasitics,
slack, electrical and clock checks on the ``eco`` variant (``-D
variant=eco``).

First form (commit 8714c78)
---------------------------

::

    worst slack max -0.20
    [INFO RSZ-0035] Found 9 fanout violations.
    [INFO RSZ-0038] Inserted 13 buffers in 14 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0995] 56 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    OPEN  slack   fail setup/func/slow_1p08V_125C: -2.3587 ns (at least 0), u_core.u_pos_hist_port.entry_axis[3]$_DFFE_PN0P_/Q
                  to u_core.u_pos_hist_port.entry_data[58]$_DFFE_PN0P_/D; 185 of 24316 endpoints miss, by 294.2 ns in all

The session read the same -0.20 ns as sign-off, but ``repair_design`` in the
incremental session sizes its buffers on wire-load models (``EST-0027``). Its
13 fanout buffers were ``buf_1`` cells that, once routed, drove up to 0.26 pF
with 1.66 ns edges, and sign-off's setup fell to -2.36 ns. The five SRAM
inputs over their slew limit were not repaired.

Second form
-----------

``repair_design`` is left out. Every macro input pin whose slew exceeds 0.5 ns
in the session gets a ``buf_4`` of its own just outside the macro's edge
(``FLW-0993``: 16 pins), then setup and hold are repaired.

::

    [INFO FLW-0993] 16 macro input pins over 0.5 ns given a buffer of their own
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 3 instances.
    [INFO FLW-0995] 164 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.068463 ns (at least 0), u_core.u_pos_hist_2.dout[37]$_DFF_PN0_/Q
                       to u_core.u_mbist.mismatch[7]$_DFF_PN0_/D; 1 of 24316 endpoints miss, by 0.06846 ns in all
    FAIL  electrical   28 of 29 items passed (only the pending row, which no item fails under)

.. list-table::
   :header-rows: 1

   * - Sign-off figure (slow)
     - final8 (base)
     - first form
     - second form
   * - setup
     - -0.202 ns, 6 endpoints
     - -2.359 ns, 185 endpoints
     - -0.068 ns, 1 endpoint
   * - SRAM inputs over their slew limit
     - 5, worst 0.630 ns
     - 5, worst 0.630 ns
     - 0
   * - router and antenna violations
     - 0
     - 0
     - 0

The remaining miss is the channel register path of run final8, which the
resizer could not rebuffer (``RSZ-0075``). The ``eco`` variant is not what
``make signoff`` signs off. A full sign-off run of it (``-D variant=eco``)
passed design, structure, size, placement, equivalence, antenna, grid, bench,
parasitics, corners and crossings, and was then stopped by the kernel for
want of memory, while two other sign-off runs and a CI dry run shared the
machine. Its DRC, LVS, gate-level simulation and mutants were not reached.
