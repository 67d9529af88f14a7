final8: whole build and sign-off of commit a9102f9
==================================================

A clean clone of commit 766ae9a started ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record RUN=final8``. Run trial8 showed, while this run was in
global routing, that the mode repair's held nets would stop the antenna repair
(``ODB-0373``), so the run was stopped, and the same clone, pulled to commit
a9102f9, ran ``make signoff`` again from the tree. Synthesis, the floorplan and
placement were kept, since their inputs had not changed. The RTL is that of
commit 02b49ee.

``make signoff`` ended 201 minutes after its restart with two failed steps,
the sign-off run and the clock report, whose misses are listed below; every
other step passed, the hand-off views included. Flow (eight threads):
synthesis 1.3 min, placement 8 min, clock tree 6 min, mode repair 1 min,
global route 10 min (overflow 0), detailed route 43 min (0 violations after
antenna repair), final report 5 min, sign-off 89 min (DRC alone 5,348 s).
Eight chains of 1,447 and 1,448 flops. Utilization 51.74% against 52%, 1,810
hold cells (1.93% of cell area).

.. image:: final8_layout.png
   :width: 450

What changed against run final7
-------------------------------

- Tree buffers left with only the tree builder's dummy loads are removed (107
  here); in final7 38 such leaves in the channels hung on long detoured wires.
- The 138 um gap between the second and third position histories counts as a
  channel, so its 265 registers of groups 1 and 3 get channel leaves.
- The ``adc_clk`` port registers hang on a trunk from the domain's root with
  delay cells tuned to the domain's mean (``FLW-0955``: 2.033 and 2.118 ns
  against an aim of 2.073 ns).
- Group 1's shift input takes two buffers (3.062 to 3.271 ns).
- A 1.2 ns slew limit in the flow, with ``repair_design`` after the tree, and a
  0.2 ns setup margin.
- ``capture`` inputs get 0.25 ns more hold margin in the mode repair.

The tool's lines
----------------

::

    PASS  lvs          25 of 25 items passed, 2276 s
    OPEN  electrical   25 of 28 items passed, 627 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_pos_hist_1.u_macro/A_DIN[11] 0.6303 ns
            (at most 0.5952), u_core.u_pos_hist_2.u_macro/A_DIN[13] 0.6182 ns (at most 0.5952)
    OPEN  slack        56 of 57 items passed, 688 s
            fail setup/func/slow_1p08V_125C: -0.20178 ns (at least 0), u_core.u_pos_hist_2.dout[35]$_DFF_PN0_/Q
            to u_core.u_mbist.mismatch[7]$_DFF_PN0_/D; 6 of 24316 endpoints miss, by 0.2802 ns in all
    FAIL  clocks       24 of 25 items passed, 1091 s
            fail pending/*: nothing fails under the pending row ifr:clocks: remove the row
    OPEN  mutants      4 of 5 items passed, 1452 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
    OPEN  routing      5 of 6 items passed, 941 s
            fail top_layer: 62 nets above Metal5: adc_clk on TopMetal2 at 105.000 1347.000 um, ...

Every item of the clock check passes: the ``adc_clk`` port skew, the ``clk``
port skew in ``shift`` and ``capture`` and the clock slew at typical. The
check fails only because the commit's ``signoff/pending`` still held a row for
them, which a later commit removes. Hold is met in every mode and corner, the
``capture`` misses at ``spi_mosi`` included, and no recovery or removal check
fails. The IR analysis spread 113 mW over the grid and found 14.2 mV (1.31%)
on VDD and 12.4 mV (1.15%) on VSS.

Clock report with sign-off's parasitics
---------------------------------------

``scripts/clock_report.tcl`` of commit 8714c78 on this run's database, with
sign-off's extraction of each corner (``IFR_SPEF_DIR``). Run final7's figures
are from the same script on final7's database. The run's own clock step, at
commit a9102f9, read the flow's extraction and gave figures up to 0.18 ns
kinder (latest registers 3.827 and 3.966 ns in groups 2 and 3, shift skew
0.357, 0.553, 0.830 and 1.116 ns, offsets 1.728, 1.785 and 1.924 ns).

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - final7
     - final8
     - Target
   * - functional insertion, latest register, groups 1, 2, 3
     - 3.447, 3.905, 4.407 ns
     - 3.498, 3.997, 4.146 ns
     - 3.5 ns
   * - shift skew, groups 0 to 3
     - 1.211, 0.576, 0.871, 1.482 ns
     - 0.368, 0.601, 0.897, 1.212 ns
     - 0.6 ns
   * - offsets 0 to 1, 1 to 2, 2 to 3
     - 1.511, 2.044, 1.936 ns
     - 1.741, 1.819, 1.951 ns
     - 2.0 +- 0.3 ns
   * - setup (sign-off)
     - -0.565 ns, 42 endpoints
     - -0.202 ns, 6 endpoints
     - 0
   * - ``capture`` hold (sign-off)
     - -0.091 ns
     - met
     - 0
   * - ``adc_clk`` port skew (sign-off)
     - 0.915 ns
     - met
     - 0.5 ns
   * - electrical slew (sign-off)
     - 8 pins, 2.554 ns against 2.507 ns
     - 5 SRAM inputs, 0.630 ns against 0.595 ns
     - the limits

Diagnosis
---------

The six setup misses start at registers in the channel between the second and
third position histories (``u_pos_hist_2.dout``), clocked at 4.05 ns by a
channel branch hung on the fourth-level net ``clknet_4_3_0_u_mux_g3_root``
(3.53 ns), and end at the BIST compare registers ``u_mbist.mismatch``, clocked
at 2.59 ns. The channel branches still take their arrival from tree nets that
route later than estimated. The ``adc_clk`` trunks, which start at the
domain's root and are tuned by delay cells, met their skew, so the channel
branches should be fed the same way.

Group 2 (4,451 registers, the fit engine) and group 3 reach 4.0 and 4.1 ns
at their latest register. Their upper tree levels are ``buf_8`` cells on nets
of up to 0.5 pF once routed: with the routed wires of final7, putting a
``buf_16`` in place of the 137 tree buffers whose edge was slower than 90 ps
took group 2's latest register from 3.88 to 3.54 ns and group 3's from 4.38
to 3.86 ns. Run trial9 tries that in the flow.

The five electrical misses are SRAM data inputs at the end of long nets from
the position history port. ``make eco`` now gives such pins a buffer of their
own (run eco8).

Project checks and netlist simulations
--------------------------------------

The four-state, BIST, utilization, hold-share, shift IR, pad-ring and
routing-layer checks pass. The shift workload draws 97.0 mW, and its drop at
1.25 times is 1.28% on VDD and 1.47% on VSS. The scan shift simulation finds
every chain's lag equal to its length less one, and the mode-change
simulation matches the zero-delay run on every unmasked bit in all nine runs
(taps at 1.52, 2.96 and 4.50 ns). Each deliberate failure was run on this
run's database afterwards: with one flop of chain 3 bypassed, chain 3 alone
fails; with a stuck bit at address 0xA5 of the fit state's model, macro 4
alone fails (``BIST_RESULT`` 0x80A5, ``STATUS`` 0x3000); with the raw scan
request on the group clock muxes, three runs differ from the zero-delay run
and five of the nine differ among themselves.

``make handoff RUN=final8`` wrote the 13 views with ``MANIFEST.txt``, commit
a9102f9, the checkout marked not clean for ``runs/signoff.csv``, which the
run's ``--record`` had rewritten.

Release bars
------------

``signoff run signoff/ifr.toml --release -j 5`` on a copy of this run's
database, with the ``signoff/pending`` and ``runs/signoff.csv`` of the release
commit::

    SIGNOFF FAIL ifr (not signed off): 25 passed; failed: mutants, routing, slack, electrical

The four fail on the items above, which a release does not admit as open.
The clock check passes once the stale row is gone, and the record check
passes against this run's own recorded figures.
