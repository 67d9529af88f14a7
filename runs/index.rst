Runs
====

Every run that decided something has a record beside this table. Figures are
at the slow corner (1.08 V, 125 C) in ``func`` unless a record says otherwise.
Placement figures use estimated wire parasitics and ideal clocks, so they are
estimates until the clock tree and extraction.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 9 10 8 9 8 16

   * - Run
     - Source
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - ``synth1``
     - RTL of the first integration
     - synthesis, ``FIT_MACS`` 1 to 4
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 1.036 mm2 at ``FIT_MACS`` 1
   * - ``place1``
     - commit d751c17
     - detailed placement with scan chains
     - -2.42
     - -3,916
     - not run
     - not run
     - not run
     - 1.136 mm2, utilization 57.7%
   * - ``place2``
     - commit de46459
     - detailed placement with scan chains
     - -0.66 (core clock -0.57)
     - -20.9
     - not run
     - not run
     - not run
     - 68,581 logic cells, 1.066 mm2 synthesized
   * - ``place3``
     - commit dfd0e7a
     - detailed placement with scan chains
     - -0.67 (core clock -0.07)
     - -18.4
     - not run
     - not run
     - not run
     - 69,037 logic cells, 1.300 mm2 placed, utilization 63.0%
   * - ``route0``
     - commit d751c17 (``place1``)
     - trial: clock tree, routing, sealed and filled GDS
     - not comparable (RTL before retiming)
     - not comparable
     - 0.32% hold buffers
     - 0
     - 0 router markers
     - 1.214 mm2 after the tree
   * - ``cts1``
     - commit dfd0e7a (``place3``)
     - clock tree and repair
     - -0.23 (``adc_clk`` +1.87)
     - -2.77
     - -1.47 (``out_d`` only), 0.26% hold buffers
     - not run
     - not run
     - 1.388 mm2
   * - ``cts2``
     - commit 2d75016
     - clock tree and repair, 2.8 mm die
     - -0.44
     - -79.0
     - -0.17 (``out_frame``, fast), 0.44% hold buffers
     - not run
     - not run
     - 1.397 mm2, utilization 46.6% at placement
   * - ``cts3``
     - commit aa6c9c5
     - clock tree and repair, 2.8 mm die
     - -0.54
     - -17.1
     - -0.04 (fast), 0.56% hold buffers
     - not run
     - not run
     - 1.396 mm2, utilization 46.6% at placement
   * - ``final1``
     - commits d347af6 to 5ce013c (clean clone)
     - whole build, GDS and sign-off in every mode
     - -2.31
     - -236.4
     - -0.08 (typical and fast), 0.48% hold cells
     - 0
     - router 0; deck: fill rules, TopVia2 and fill off grid
     - 1.450 mm2 of cells, utilization 49.7%
   * - ``eco1``
     - commit c3a10e7 on ``final1``
     - repair on the routed database
     - -0.11 estimated, not routed
     - not read
     - +0.05 estimated
     - not run
     - router stopped (DRT-1010)
     - no database
   * - ``final4``
     - commit 9bbee16 (clean clone)
     - whole build, GDS and sign-off in every mode
     - -2.31
     - -236.4
     - -0.08 (typical and fast), 0.48% hold cells
     - 0
     - router 0; deck 5,198 fill markers of four rules
     - 1.450 mm2 of cells, utilization 49.7%
   * - ``fill3``
     - commit e1b4105 fill on ``final4``
     - deck only, on the refilled GDS
     - not timed
     - not timed
     - not run
     - not run
     - deck 0 outside the kit's pad cells
     - as ``final4``
   * - ``final5``
     - commits 7972f58 to 4c63c9b (clean clone)
     - whole build, GDS and sign-off in every mode
     - -0.76
     - -2.0
     - +0.08 (fast), 1.88% hold cells
     - 0
     - router 0; deck 0 outside the kit's pad cells
     - 1.482 mm2 of cells, utilization 50.5%
   * - ``final6``
     - commit 75a2c0b on ``final5``'s floorplan
     - placement to GDS; timing, clocks and electrical checks only
     - -0.55
     - -2.25
     - -0.28 (``capture``), 1.92% hold cells
     - 0
     - router 0; deck not run
     - 1.482 mm2 of cells, utilization 50.5%
   * - ``trial7``
     - commit b815768 flow on ``final6``'s netlist and floorplan
     - placement to detailed route; clock report only
     - -0.01 at global route (flow's estimate, 0.1 ns margin)
     - 0.0
     - every mode +0.15 or more at the tree (flow's estimate)
     - 0
     - router 0; deck not run
     - 1.374 mm2 of cells at placement
   * - ``eco2``
     - ``flow/eco_repair.tcl`` on ``final6``'s routed database
     - repair and incremental routing; stopped in detailed route
     - +0.03 estimated
     - not timed
     - +0.09
     - not run
     - router 983 Metal1 spacing on clock nets, not cleared
     - no database
   * - ``final7``
     - commit 0bd865e (clean clone; RTL of 02b49ee)
     - whole build, GDS and sign-off in every mode
     - -0.56
     - -6.4
     - -0.09 (``capture``), 1.69% hold cells
     - 0
     - router 0; deck 0 outside the kit's pad cells
     - 1.515 mm2 of cells, utilization 51.3%
   * - ``func8``
     - commits 1a62e53 (CI dry run) and 3c2242f (models)
     - function checks, placement, fit model; no layout
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - ``eco3``
     - ``flow/eco_repair.tcl`` of 766ae9a on ``final7``'s routed database
     - repair, incremental global and detailed routing, antenna repair, fill
     - -0.02 (flow's extraction)
     - not timed
     - +0.05
     - not run
     - router 0, antenna 0
     - ECO database; GDS and sign-off not run
   * - ``trial8``
     - commit 766ae9a
     - placement, tree, global routing; stopped in antenna repair (``ODB-0373``)
     - +0.20 at global route (flow)
     - 0
     - +0.15 at the tree, 1.01% hold cells
     - 0
     - not run
     - 1.508 mm2 at the tree
   * - ``final8``
     - commit a9102f9 (clean clone; placement of 766ae9a, same inputs)
     - whole build, GDS and sign-off in every mode
     - -0.20
     - -0.28
     - met in every mode, 1.93% hold cells
     - 0
     - router 0; deck 0 outside the kit's pad cells
     - 1.534 mm2 of cells, utilization 51.7%
   * - ``eco8``
     - ``make eco`` of e3a0679 on ``final8``'s routed database
     - ECO on sign-off's extraction, routed; sign-off timing and electrical
     - -0.068 (sign-off)
     - -0.07
     - not judged in the ECO's sign-off run
     - not run
     - router 0, antenna 0
     - 16 pin buffers; electrical clean
   * - ``trial9``
     - a9102f9 with ``buf_16`` on heavy tree nets
     - tree, routing; sign-off timing, electrical and clocks
     - -0.15 (sign-off)
     - -0.62
     - not judged
     - 0
     - router 0
     - latest registers 0.23 to 0.47 ns earlier
   * - ``final8`` release bars
     - ``signoff run --release`` on ``final8``'s database, pending rows of 3ee4d8c
     - release sign-off
     - -0.20
     - -0.28
     - met
     - not run
     - deck 0 outside the pad cells
     - SIGNOFF FAIL: slack, electrical, mutants, routing (record ``final8.rst``)
   * - ``func9``
     - commit 0cb7899 (CI dry run); branch ``fit-move-rule`` (not taken)
     - function checks, placement; fit model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - mutants 23 of 30 (21 of 30 with the fit change)
   * - ``trial10``
     - 01986b6 with the channel trunks of ae0282b, on ``final8``'s placement
     - tree, global routing
     - -0.03 (tree estimate)
     - not timed
     - met (estimate)
     - 0
     - not run
     - global routing stopped on ``RSZ-3006`` until the pad drivers of 46a9feb
   * - ``final10``
     - ``make signoff`` of 885f53b (tree at ae0282b, routing at 46a9feb)
     - GDS, ECO stage, full sign-off of the ``eco`` variant
     - +0.073 (sign-off)
     - 0
     - met
     - 0
     - deck 0
     - SIGNOFF OPEN: mutants, routing (``tool:``); first sign-off without the ECO clock buffer -0.023
   * - ``trial11``
     - 46a9feb with a tree repeater every 500 um (branch ``tree-distance``)
     - placement to routing; sign-off timing, electrical and clocks; ECO stage
     - -0.099 (sign-off, base)
     - -0.45
     - met (base)
     - 0
     - router 0
     - clock report passes; one clock edge of 205 ps at typical (layout ``trial11_layout.png``)
   * - ``ci10``
     - ``.ci/run`` on a clean clone of 885f53b with an empty ``HOME``
     - function checks, placement, early sign-off, floorplan check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1,553 s; mutants 23 of 30
   * - ``eco10``
     - ECO stage with the capture-clock rule of 885f53b, on the base variant of ``final10``'s second start
     - ECO repair in the stage's own view, no routing
     - +0.07 (stage's view)
     - 0
     - +0.09 (stage's view)
     - not run
     - not run
     - record ``final10.rst``; the rule then went into 885f53b
   * - ``trial12``
     - trial11's settings with register moves off upper tree nets (9a91df5)
     - tree, routing; sign-off timing and clocks on the base variant
     - -0.117 (sign-off, base)
     - -0.62
     - met (base)
     - 0
     - router 0
     - group 3 shift skew 0.689 ns; rule not kept (record ``trial11.rst``)
   * - ``eco11a``
     - ECO stage of 89563a0 (locked legalization, clock-edge buffers) on ``trial11``'s base variant
     - ECO stage with routing and GDS; sign-off timing, electrical and clocks
     - +0.064 (sign-off)
     - 0
     - +0.080
     - 0
     - router 0
     - clock report: group 3 shift skew 0.611 ns; record ``eco11.rst``
   * - ``eco11b``
     - ECO stage of c975e96 (plus early-register clock buffers) on ``trial11``'s base variant
     - ECO stage with routing and GDS; sign-off timing, electrical and clocks
     - +0.066 (sign-off)
     - 0
     - +0.080
     - 0
     - router 0
     - clock report passes (group 3 shift skew 0.560 ns); record ``eco11.rst``
   * - ``fill11``
     - seal ring and fill of 780d2fc on ``final10``'s streamed ``eco`` layout
     - GDS; the kit's density deck alone
     - not timed
     - not timed
     - not run
     - not run
     - density 0
     - no fill in the kept corner, Activ 35.4%; record ``eco11.rst``
   * - ``final11``
     - ``make signoff`` of c975e96 (fill of 780d2fc and ECO stage of c975e96 pulled in before their stages)
     - GDS, ECO stage, full sign-off of the ``eco`` variant, every project step
     - +0.066 (sign-off)
     - 0
     - +0.080
     - 0
     - deck 0
     - SIGNOFF OPEN: mutants, routing (``tool:``); clock report passes; 1,538,179 um2 (record ``final11.rst``, layout ``final11_layout.png``)
   * - ``release11``
     - ``signoff run --release`` on ``final11``'s database, at ac8fe4e
     - full sign-off under the release bars
     - +0.066 (sign-off)
     - 0
     - +0.080
     - 0
     - deck 0
     - SIGNOFF FAIL: mutants, routing (``tool:``); record 20 of 20 (record ``final11.rst``)
   * - ``ci11``
     - ``.ci/run`` on a clean clone of ac8fe4e, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1,455 s; mutants 23 of 30 (record ``final11.rst``)
   * - ``routing12``
     - final11's database, ``signoff run --only routing`` under signoff 1.6d
     - sign-off's routing check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ``tool:`` row still open, 62 bond pads counted on TopMetal2 (record ``final12.rst``)
   * - ``mutants12``
     - studies tracker12, fitmut12 and reset12 of the survivors of final11
     - bench and sign-off's mutants check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - mutants 25 of 30 (10 and 27 caught; 12, 13, 15, 25, 28 left), sample-time error 0.105 sample near 12.5 ns (record ``mutants12.rst``)
   * - ``fit12``
     - fit model change on branch ``fit-sector-rule`` (b491987)
     - ``make model`` on the model alone
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 2 failures of 1,027 constant-rate runs against 48 listed misses; failed its review on move, rest, move (sets up to 0.135 turn off), not taken (record ``fit12.rst``)
   * - ``ci12``
     - ``.ci/run`` on a clean clone of 0dc2d58, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1,546 s; mutants 25 of 30, ``make fit-rate`` eight runs and its listed miss (record ``final12.rst``)
   * - ``final12``
     - ``make signoff`` of 0dc2d58 in a clean clone
     - sign-off and the project's steps
     - +0.066 (sign-off)
     - 0
     - +0.080
     - 0
     - deck 0
     - SIGNOFF OPEN: mutants (25 of 30), routing (``tool:``); layout identical to final11's (``final12_layout.png``); every project step passes (record ``final12.rst``)
   * - ``routing13``
     - ``signoff run --only routing`` on final12's database, signoff 1.6d
     - routing check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 62 bond pads still counted as nets on TopMetal2 (record ``final13.rst``)
   * - ``routing18``
     - ``signoff run --only routing`` on final13's database (b18a161), signoff 1.6d
     - routing check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 62 bond pads still counted as nets on TopMetal2, 812 s at one thread (record ``final13.rst``)
   * - ``ci13``
     - ``.ci/run`` on a clean clone of 4718c1a, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 865 s with the function checks beside the flow (was 1,546 s); mutants 25 of 30 (record ``final13.rst``)
   * - ``ecomodel13``
     - ``make eco-model`` at dd198c3
     - tracker model's ratio check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - sample time ECO 0.0241 sample, release 1.4 0.1116 sample; the ECO then failed its review (record ``ecomodel13.rst``)
   * - ``mbist13``
     - ``make mbist-speed`` on final12's database (final13's byte for byte) at 271677b
     - memory BIST at speed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 87,630 of 87,630 instances annotated, 4,475 s; stuck bit caught on macro 4 (record ``final13.rst``)
   * - ``final13``
     - ``make signoff`` of b18a161 in a clean clone, uninterrupted, 12 threads
     - sign-off and the project's steps
     - +0.066 (sign-off)
     - 0
     - +0.080
     - 0
     - deck 0
     - SIGNOFF OPEN: mutants (25 of 30), routing (``tool:``); databases byte for byte final12's; every project step passes, the timed scan shift at slow and fast included (``final13_layout.png``) (record ``final13.rst``)
   * - ``release13``
     - ``signoff run --release`` on final13's database
     - release bars
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - SIGNOFF FAIL on mutants (24 of 30 without the extra bench) and routing (``tool:``) only; 28 checks pass, record 20 of 20 (record ``final13.rst``)
   * - ``ecomodel13b``
     - ``make eco-model`` on the revised ECO patches
     - tracker model's ratio and clock-stop checks
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - revision 0.0239 and 0.0221 sample (pass); release 1.4 0.2555, first form 0.0318 and 1.7456 (fail); failed its second review (record ``ecomodel13.rst``)
   * - ``tbeco18``
     - ``signoff run --only design,bench`` on a copy of 7569894 with the first ``eco/tb.patch`` applied to release 1.4's RTL
     - patched testbench
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - eleven runs pass; ``test=sample_time`` fails as expected on the frozen tracker, 0.0722 sample and no lock within 10 us at 7 + 100 and 300 ppm (record ``eco18.rst``)
   * - ``ecomodel18``
     - ``make eco-model`` on a clean clone of 3cccdf8, four processes
     - tracker model's ratio and clock-stop checks
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - third revision 0.0227 and 0.0193 sample (pass, 794 s); release 1.4, first and second revisions fail both (record ``eco18.rst``)
   * - ``benchrtl18``
     - ``signoff run --only design,bench`` on a copy with ``eco/rtl.patch`` of c9fa149 and the ``eco/tb.patch`` of 3cccdf8
     - patched RTL and testbench
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ``test=sample_time`` fails at 0.0498 sample on late ``adc_clk`` edges of the bench's own making (record ``eco18.rst``)
   * - ``units18``
     - ``make eco-units`` with the patches of c9fa149
     - ECO unit benches and lint
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 64 s; 11,219 vector edges with no mismatch (record ``eco18.rst``)
   * - ``bench18``
     - ``signoff run signoff/ifr_sample.toml --only design,bench`` on ``eco/apply.sh``'s copy of c9fa149, as ``make eco-bench``
     - patched RTL and testbench
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 362 s; ``bench_sample_time_error`` 0.0212, ``bench_sample_time_lock_us`` 0.51 (record ``eco18.rst``)
   * - ``tbfrozen18``
     - ``signoff run --only design,bench`` on a copy with the ``eco/tb.patch`` of c9fa149 on release 1.4's RTL
     - patched testbench
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - eleven runs pass; ``test=sample_time`` fails on the frozen tracker, 0.0855 sample and lock 38.89 us at 7 + 100 ppm (record ``eco18.rst``)
   * - ``offset18``
     - ``eco/sample_offset.py`` of 6f8c420 on release 1.4's database with axis 1's overflow toggle and its first stage standing in
     - crossing offset check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - fails as it must: 0.386 and 0.359 ns at slow against the window's 0.30 ns, 0.117 and 0.107 ns at fast (record ``eco18.rst``)
   * - ``ecolayout18``
     - ``make eco-sample NUM_CORES=6`` on a clone of c9fa149 with the layout scripts of 033877b, frozen stages from final13
     - ECO layout, variant ``sample``
     - void
     - void
     - void
     - 0
     - 0
     - 1,414 new nets left without wires, which the route report did not count; utilization 51.96% (record ``eco18.rst``)
   * - ``ecosign18``
     - ``signoff run signoff/ifr_sample.toml -j 12`` (configuration of c9fa149) on ecolayout18, stopped after 11 minutes
     - ECO sign-off, partial
     - -0.126 (no wires on new nets)
     - not read
     - not read
     - not read
     - not run
     - parasitics fail on 1,414 nets, frozen fails without its exceptions; design, size, structure, equiv, placement, antenna, bench and grid pass (record ``eco18.rst``)
   * - ``frozen18``
     - ``signoff run --only frozen`` on ecolayout18 with the 913 exceptions of 86e0daf
     - frozen check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 6 of 6 items pass (record ``eco18.rst``)
   * - ``modeloffset18``
     - tracker model of 3cccdf8, its ratio check with ecolayout18's offsets (0.213/0.220 ns slow, 0.071 ns fast)
     - model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 0.0230 sample, lock 0.28 us; void, since those offsets had no wire on the toggle (record ``eco18.rst``)
   * - ``ecolayout18b``
     - ``make eco-sample NUM_CORES=12`` on the clone of c9fa149 from the route step, with ``route.tcl`` of 86e0daf (new nets made again in the router's session) and the other scripts of 033877b
     - ECO layout, variant ``sample``
     - -9.125 (flow's extraction)
     - not read
     - +0.073 (flow's extraction)
     - 0
     - 0
     - 1,451 cells added, 905 removed, every net routed (run par18b: sign-off's extraction 3 of 3); offset 0.451 ns at slow fails (run offset18b) (record ``eco18.rst``)
   * - ``ecolayout18c``
     - ``make eco-sample NUM_CORES=12`` on the clone of c9fa149 from the repair step, with the ``repair.tcl`` of 86e0daf (repair on placement estimates) and the placement before the load-gate change, stopped during setup repair
     - ECO repair
     - -7.72 (estimate)
     - not read
     - not read
     - not run
     - not run
     - 79 buffers in 34 nets (record ``eco18.rst``)
   * - ``ecolayout18d``
     - ``make eco-sample NUM_CORES=12`` on the clone of c9fa149 with the layout scripts of 86e0daf, from placement (the toggle's load gate beside it, repair on placement estimates)
     - ECO layout, variant ``sample``
     - -4.070 (flow's extraction)
     - not read
     - +0.073 (flow's extraction)
     - 0
     - 0
     - utilization 52.12% fails the 52% limit; 51 of release 1.4's cells resized and 19 moved; offset 0.269 ns slow, 0.084 ns fast passes (run offset18d) (``eco18_layout.png``, record ``eco18.rst``)
   * - ``modeloffset18d``
     - tracker model of 3cccdf8, its ratio check with ecolayout18d's offsets (0.2686/0.2655 ns slow, 0.0838/0.0803 ns fast)
     - model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 0.0239 sample, lock 0.28 us, within 0.025 sample and 10 us (record ``eco18.rst``)
   * - ``sweep18``
     - ``tracker.timed_run`` of the model of 7569894 from a short script outside the repository, 40 start phases and the bench's placements at each of the bench's ten settings
     - model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - the bench's placements within 0.0010 sample of the worst of 40 phases, which set the crossing times of ``test=sample_time`` (record ``eco18.rst``)
   * - ``ci13b``
     - ``.ci/run`` on a clean clone of 026d2c0, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 798 s; mutants 25 of 30 (record ``final13.rst``)
   * - ``ci18``
     - ``.ci/run`` on a clean clone of 86e0daf, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 877 s (record ``eco18.rst``)
   * - ``paths18d``
     - OpenSTA on ecolayout18d's routed database with the flow's extraction (short script outside the repository)
     - timing read
     - -4.070 (flow's extraction)
     - -252.41
     - not read
     - not run
     - not run
     - worst path into ``geared_correction[2]`` through 24 single-load ``sg13g2_buf_1`` from the repair's rebuffering, 3.8 ns (record ``eco19.rst``)
   * - ``repairtrial19``
     - ``repair.tcl`` of c7f0a02 with sizing, pin swaps and cloning only, on ecolayout18d's placed database
     - ECO repair
     - -5.603 (estimate)
     - -440.2 (estimate)
     - not read
     - not run
     - not run
     - the copied logic too deep without buffering (record ``eco19.rst``)
   * - ``modsyn19``
     - Yosys with its default ABC mapping and the slow Liberty on ``ifr_sample_time`` alone, release 1.4 and the revisions
     - module synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 28,938 um2 release 1.4, 33,541 revision 3, 38,105 with a retimed edge adder (dropped), 35,168 revision 3c, 33,381 revision 3e, estimates (record ``eco19.rst``)
   * - ``ecolayout19``
     - ``make eco-sample NUM_CORES=12`` on a clone of eb45a5e with revision 3b's patches, build from run final13
     - ECO repair
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - stopped in the repair step's script (a ``dbBox`` method that does not exist) (record ``eco19.rst``)
   * - ``ecolayout19b``
     - as ecolayout19 with prefix adders for the increment and the latency
     - ECO repair
     - -1.391 (estimate, before the in-place rule)
     - not read
     - not run
     - not run
     - not run
     - the in-place rule reverted the new cells' own sizes and legalization stopped on overlaps (record ``eco19.rst``)
   * - ``ecolayout19c``
     - as ecolayout19b with the in-place rule on release 1.4's cells only
     - ECO repair
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - a kept cell grew into a reverted neighbour's footprint, ``DPL-0033`` (record ``eco19.rst``)
   * - ``ecolayout19d``
     - as ecolayout19c with old footprints kept free
     - ECO repair, stopped
     - not read
     - not read
     - not run
     - not run
     - not run
     - stopped for the placement fault: new cells deep in a cone left near the core's centre (record ``eco19.rst``)
   * - ``ecolayout19e``
     - as ecolayout19d with the new placement start, from placement
     - ECO layout, variant ``sample``
     - -0.898 (flow's extraction)
     - -41.01
     - +0.073 (flow's extraction)
     - 0
     - 0
     - utilization 52.02%; 15 of release 1.4's cells resized in place, none moved (record ``eco19.rst``)
   * - ``ecomodel19``
     - ``make eco-model ECO_MODEL_JOBS=3`` on revision 3b with the third crossing set at 3.5 ns (uncommitted, as in 4310383)
     - model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - toggle 0.0226 sample, lock 0.32 us; stops 0.0193, 1.71 us; release 1.4 0.1858, first revision 0.0264, second 0.0289, each failing (record ``eco19.rst``)
   * - ``ecomodel19c``
     - ratio and stop checks of revision 3c's patched model, six processes each
     - model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 0.0226 sample, lock 0.32 us; stops 0.0193 sample, 1.71 us (record ``eco19.rst``)
   * - ``ecolayout19f``
     - ``make eco-sample NUM_CORES=12`` on revision 3c (4310383), repair with load splitting and a 0.2 ns margin
     - ECO layout, variant ``sample``
     - -1.017 (flow's extraction)
     - not read
     - +0.073 (flow's extraction)
     - 0
     - 0
     - utilization 52.01%; 27 of release 1.4's cells resized in place, none moved (record ``eco19.rst``)
   * - ``ecomodel19d``
     - ``make eco-model ECO_MODEL_JOBS=3`` on 4310383
     - model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, every bad design failing, 14.5 min (record ``eco19.rst``)
   * - ``ecomodel19e``
     - ratio and stop checks of revision 3e's patched model, six processes each
     - model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 0.0226 sample, lock 0.32 us; stops 0.0193 sample, 1.71 us (record ``eco19.rst``)
   * - ``ecolayout19g``
     - ``make eco-sample NUM_CORES=12`` on revision 3e (ee5d480)
     - ECO layout, variant ``sample``
     - -0.594 (flow's extraction)
     - not read
     - +0.073 (flow's extraction)
     - 0
     - 0
     - utilization 51.96% passes; 1,154 cells added, 711 removed, 12 of release 1.4's resized in place, none moved (``eco19_layout.png``, record ``eco19.rst``)
   * - ``ecomodel19f``
     - ``make eco-model ECO_MODEL_JOBS=3`` on ee5d480
     - model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, every bad design failing, 16 min (record ``eco19.rst``)
   * - ``units19f``
     - ``make eco-units`` on ee5d480
     - unit benches
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 18,238 tracker vector edges without a mismatch (record ``eco19.rst``)
   * - ``bench19f``
     - ``make eco-bench`` on ee5d480
     - sign-off's bench check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 17 of 17 items, ``bench_sample_time_error`` 0.0218, lock 0.51 us, 353 s (record ``eco19.rst``)
   * - ``ecolayout19h``
     - as ecolayout19g with the count window found without the adder's carries, on a second build, six threads
     - ECO route
     - -1.14 (flow's extraction, before its routed repair)
     - not read
     - not read
     - not run
     - 0
     - dropped (record ``eco19.rst``)
   * - ``ecolayout19i``
     - repair of ecolayout19g's routed wires (commit 4918f07), sizing in rounds
     - ECO repair of the routed layout
     - -0.14 (flow's extraction, stale after the repair)
     - not read
     - +0.070 (fast)
     - not run
     - not run
     - the route after it did not finish its global routing in 25 minutes; the pass is taken out again (record ``eco19.rst``)
   * - ``sign19g``
     - ``signoff run signoff/ifr_sample.toml -j 12 --only parasitics,slack,frozen`` on ecolayout19g with the exceptions that ``eco/frozen_except.py`` wrote for it, as committed in 7aeb88d
     - partial sign-off of the ECO
     - -0.924 (sign-off)
     - -47.69
     - +0.080 (sign-off)
     - not run
     - not run
     - frozen items 6 of 6 (the pending row for them removed), parasitics 3 of 3, slack open on 88 endpoints (record ``eco19.rst``)
   * - ``offset19g``
     - ``make eco-offset ECO_MODEL_JOBS=10`` on ecolayout19g with sign19g's extraction, scripts as committed in 7aeb88d
     - offset check and model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 0.261/0.266 ns slow, 0.084 ns fast, inside the window; the model at these offsets 0.0239 sample, lock 0.24 us (record ``eco19.rst``)
   * - ``offsetbad19``
     - the patched model's ratio check of ee5d480 with ``--toggle-offsets 0.60 0.60 0.45 0.45``, ten processes
     - model
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - fails as it must, 0.0307 sample, 101 of 132 ratio and offset set pairs (record ``eco19.rst``)
   * - ``xstate19``
     - ``scripts/xstate_sim.py --odb`` on ecolayout19g's database, script of 7aeb88d (release 1.4's)
     - four-state simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 1,386 cycles with no unknown control output, 75 s (record ``eco19.rst``)
   * - ``ci19``
     - ``.ci/run`` on a clean clone of 7aeb88d, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 932 s with ``make eco-units`` in it (record ``eco19.rst``)
   * - ``bench19``
     - ``make eco-units`` and ``make eco-bench`` on revision 3b before its adder changes (commit 3d732f3 without the prefix adders)
     - unit benches, sign-off's bench check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed: 11,219 vector edges without a mismatch, ``bench_sample_time_error`` 0.0218, lock 0.51 us, 342 s (record ``eco19.rst``)
   * - ``sdccheck19``
     - OpenSTA with ``flow/sdc/func.sdc`` and ``eco/sdc/sample_func.sdc`` (commit 3d732f3) on ecolayout18d's database
     - constraint check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - each pattern matches its register and pins (1 and 1, 8 and 8); the toggle path meets 1.0 ns by 0.239 ns and the Gray bits 3.5 ns by 2.72 ns at slow without derates (record ``eco19.rst``)
   * - ``offset18d``
     - ``make eco-offset`` on ecolayout18d with sign-off's extraction of it, ``eco/sample_offset.py`` of 6f8c420
     - offset check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 0.269/0.266 ns slow, 0.084/0.080 ns fast, inside the window (record ``eco18.rst``)
   * - ``paths19g``
     - OpenSTA on sign19g's extraction and constraints of ecolayout19g (short script outside the repository)
     - timing read
     - -0.924
     - -47.69
     - not read
     - not run
     - not run
     - 88 endpoints: 40 of ``error_q``, 22 of ``geared_correction``, 12 of ``inc_q``, the jump and gear choices (record ``eco20.rst``)
   * - ``sizetest20``
     - routed sizing in two sessions (scripts outside the stage) on ecolayout19g's routed database
     - ECO repair of the routed layout
     - -0.920 (flow's extraction, scaled)
     - not read
     - +0.080 (fast)
     - not run
     - not run
     - -0.443 in round 1 by cells of release 1.4 that do not fit, -0.88 once given back; the reroute's global routing ran 36 min without output and was stopped (record ``eco20.rst``)
   * - ``units20``
     - ``make eco-units`` on revision 3g before its last two gate-structure changes
     - unit benches
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 18,238 vector edges without a mismatch (record ``eco20.rst``)
   * - ``bench20``
     - ``make eco-bench`` on the same
     - sign-off's bench check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 17 of 17 items, ``bench_sample_time_error`` 0.0218, lock 0.51 us, 318 s (record ``eco20.rst``)
   * - ``ecolayout20``
     - ``make eco-sample NUM_CORES=12`` on a clone of adff182 with 3g's first RTL and the scaled report
     - ECO layout, variant ``sample``
     - -1.135 (flow's extraction, scaled)
     - not read
     - +0.080 (fast)
     - 0
     - 0
     - utilization 51.95%; the sum's adder path with 0.19 pF of scan wire (record ``eco20.rst``)
   * - ``ecolayout20b``
     - as ecolayout20 with the emptiness copies, the window as one term and scan buffers
     - ECO repair, stopped
     - -0.510 (estimate)
     - not read
     - not read
     - not run
     - not run
     - stopped before routing (record ``eco20.rst``)
   * - ``ecolayout20c``
     - as ecolayout20b with the jump in the last gate
     - ECO layout, variant ``sample``
     - -1.269 (flow's extraction, scaled)
     - not read
     - +0.080 (fast)
     - 0
     - 0
     - utilization 51.94%; the sum's adder gates 70 to 165 um apart (record ``eco20.rst``)
   * - ``gpltest20``
     - global placement of ecolayout20c's new cells alone, release 1.4's cells locked (script outside the repository)
     - placement trial
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - three times the wire length of the new nets, dropped (record ``eco20.rst``)
   * - ``dpotest20``
     - ``improve_placement`` on ecolayout20c's placement, release 1.4's cells locked (script outside the repository)
     - placement trial
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 24% less wire length on the change's nets, no cell of release 1.4 moved (record ``eco20.rst``)
   * - ``modsyn20``
     - Yosys with its default ABC mapping and the slow Liberty on revision 3g's ``ifr_sample_time``
     - module synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 33,103 um2 against 33,381 for 3e, estimates (record ``eco20.rst``)
   * - ``units20c``
     - ``make eco-units`` on 3g before its window change
     - unit benches
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 18,238 vector edges without a mismatch (record ``eco20.rst``)
   * - ``ecolayout20d``
     - ``make eco-sample NUM_CORES=12`` with the patches and stage of 17d7c93
     - ECO layout, variant ``sample``
     - +0.128 (flow's extraction, scaled)
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - utilization 51.96%; 1,303 cells added, 964 removed, 208 of release 1.4's resized in place, none moved (``eco20_layout.png``, record ``eco20.rst``)
   * - ``units20d``
     - ``make eco-units`` at 17d7c93
     - unit benches
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 18,238 vector edges without a mismatch (record ``eco20.rst``)
   * - ``ecosign20``
     - ``make eco-signoff`` on ecolayout20d (patches, stage and toml of 17d7c93, pending of the records commit)
     - sign-off of the ECO
     - +0.128
     - 0
     - +0.080
     - not read
     - 0
     - FAIL: 27 passed; failed mutants (23 of 30) and record (no row); routing open on the tool row; offset 0.276/0.281 ns slow, 0.090/0.089 ns fast, model 0.0242 sample (record ``eco20.rst``)
   * - ``xstate20``
     - ``scripts/xstate_sim.py`` on ecolayout20d
     - four-state simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 1,386 cycles (record ``eco20.rst``)
   * - ``scanshift20``
     - ``scripts/scan_shift_sim.py`` on ecolayout20d with its chain table
     - scan shift simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed (record ``eco20.rst``)
   * - ``scanmode20``
     - ``scripts/scan_mode_sim.py`` on ecolayout20d
     - scan mode-change simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, 0 of 9 runs differ (record ``eco20.rst``)
   * - ``scantimed20``
     - ``make scan-timed VARIANT=sample`` (Makefile of 2491f83)
     - timed scan shift
     - not timed
     - not timed
     - 0.149 (fast hop)
     - not run
     - not run
     - passed; bypassed latch caught (record ``eco20.rst``)
   * - ``holdshare20``
     - ``scripts/hold_share.tcl`` on ecolayout20d
     - hold share
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 1.91%, passed (record ``eco20.rst``)
   * - ``shiftir20``
     - ``scripts/shift_ir.py`` on ecolayout20d
     - shift IR
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 1.30% VDD, 1.17% VSS, passed (record ``eco20.rst``)
   * - ``mbist20``
     - ``scripts/mbist_sim.py`` on ecolayout20d
     - memory BIST
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed (record ``eco20.rst``)
   * - ``routinglayers20``
     - ``scripts/routing_layers.py`` on ecolayout20d's DEF
     - routing layers
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed (record ``eco20.rst``)
   * - ``padring20``
     - ``make check-pad-ring VARIANT=sample``
     - pad ring DRC
     - not timed
     - not timed
     - not run
     - not run
     - 0
     - passed (record ``eco20.rst``)
   * - ``clocks20``
     - ``make clocks VARIANT=sample`` with ecosign20's extraction
     - clock report
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, clock cases 6 of 6 (record ``eco20.rst``)
   * - ``supply20``
     - ``make check-supply-current VARIANT=sample`` with ecosign20 and shiftir20
     - supply currents
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed (record ``eco20.rst``)
   * - ``handoff20``
     - ``make handoff VARIANT=sample RUN=handoff20``
     - hand-off views
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - written, manifest of a clone that is not clean (record ``eco20.rst``)
   * - ``ci20``
     - ``.ci/run`` on a clean clone of 03dbb51, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1035 s with ``make eco-units`` in it (record ``eco20.rst``)
   * - ``stopmodel21``
     - the tracker model of 0edee90's ``eco/model.patch``, ``clk`` stopped 4 to 14 cycles 2 us after a release at ``R = 7``
     - model clock-stop course
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 14 of 44 stop and phase pairs above 0.1 sample until 1.64 to 1.69 us after the restart, the others within 0.1 sample by 0.17 us (record ``eco21.rst``)
   * - ``stoptest21``
     - ``test=sample_time`` of 0edee90's ``eco/tb.patch`` on the ECO's RTL, its ``gear_zero_q`` mutant and release 1.4's RTL
     - patched testbench, clock-stop step
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ECO passes (lock 1.66 us after the stop, 0.0173 sample), mutant fails the held check, release 1.4 fails (0.0855 sample) (record ``eco21.rst``)
   * - ``mbistspeed21``
     - ``make mbist-speed``'s commands (scripts of 0edee90) on ecolayout20d's ``sample`` database with ecosign20's slow SPEF
     - memory BIST at speed on the ECO
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - MBIST PASS, 87,960 of 87,960 instances annotated, 6,650 s; stuck bit caught (macro 4, 0xa5) (record ``eco21.rst``)
   * - ``final14``
     - ``make signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 7"`` of 0edee90, empty ``build/``
     - stopped by an environment restart in the ECO's project steps
     - +0.128 (ECO sign-off)
     - 0
     - +0.080
     - 0
     - deck 0
     - not a release run; release 1.4 as final13, every step passed; ECO SIGNOFF OPEN, 28 passed, mutants 24 of 30 and routing (``tool:``) open (record ``eco21.rst``)
   * - ``ci22``
     - ``.ci/run`` on a clean clone of 0edee90, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1071 s beside the first minutes of run final15 (record ``final15.rst``)
   * - ``final15``
     - ``make signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 7"`` of 0edee90, empty ``build/``, uninterrupted
     - release 1.5: release 1.4 and the ECO signed off, the project's steps on both
     - +0.128 (ECO), +0.066 (release 1.4)
     - 0
     - +0.080
     - 0
     - deck 0
     - both SIGNOFF OPEN on mutants (ECO 24 of 30, release 1.4 25 of 30) and routing (``tool:``) only, ECO 28 passed with the goals 0.0218 sample and 0.51 us; every step passed on both layouts (``final15_layout.png``) (record ``final15.rst``)
   * - ``ci23``
     - ``.ci/run`` on a clean clone of 5c66d90 (document corrections), empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1004 s; mutants 25 of 30 for release 1.4 (record ``doc23.rst``)
   * - ``lostprobe24``
     - copy of the top-level bench with test ``stop_lost`` (``runs/lostprobe24.patch``), release 1.4's and the ECO's RTL, ``clk`` stopped 5.0 to 12.3 samples, 144 runs each
     - ``position_lost`` after a stop of ``clk``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - no word dropped at stops up to 6.3 samples; at 12.3 samples 2 axes with six words dropped while held keep the flag at 0; same lines on both RTLs (record ``doc24.rst``)
   * - ``ci24``
     - ``.ci/run`` on a clean clone of 8f2dd87 (``position_lost`` limit stated), empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1025 s; mutants 25 of 30 for release 1.4 (record ``doc24.rst``)
   * - ``histtest25``
     - the patched bench of 4ef60df to 5cbf761 on the ECO's RTL, release 1.5's RTL and three broken copies
     - RTL simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - the runs with a gap pass on the ECO's RTL and fail on release 1.5's; ``test=history_wrap`` also fails with the flag never set and with release 1.4's extrapolator (record ``eco25.rst``)
   * - ``ci25``
     - ``.ci/run`` on a clean clone of 4ef60df, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1626 s beside a layout build (record ``eco25.rst``)
   * - ``ecolayout25``
     - ``make eco-sample NUM_CORES=12`` with the patches of 352d467
     - ECO layout stage, stopped in detailed routing
     - -0.490 (repair's estimate after the sizes given back)
     - not timed
     - +0.300 (slow, estimate)
     - not run
     - not run
     - 2,155 cells added, 1,705 gates swept; worst path through the increment of the selected newest index (record ``eco25.rst``)
   * - ``ecolayout25b``
     - ``make eco-sample NUM_CORES=12`` with the patches of 0d6c8f9
     - ECO layout stage, stopped in detailed routing
     - -0.690 (repair's estimate after the sizes given back)
     - not timed
     - +0.300 (slow, estimate)
     - not run
     - not run
     - 2,183 cells added, 1,707 gates swept; worst path through release 1.4's index adder (record ``eco25.rst``)
   * - ``ci25b``
     - ``.ci/run`` on a clean clone of 0d6c8f9, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1468 s beside a layout build (record ``eco25.rst``)
   * - ``ecolayout25c``
     - ``make eco-sample NUM_CORES=12`` with the patches of 290e0ed
     - ECO layout, variant ``sample``
     - -0.914 (flow's extraction, scaled)
     - not timed
     - +0.080 (fast)
     - 0
     - 0
     - utilization 52.01% against 52%; 2,282 cells added, 1,734 removed, 185 of release 1.4's resized in place, none moved; not signed off (record ``eco25.rst``)
   * - ``ecolayout25d``
     - ``make eco-sample NUM_CORES=6`` in a second checkout, a trial whose comparison takes the index's high byte from the count (commit d1a1906, not on main)
     - ECO layout stage, stopped in detailed routing
     - -1.020 (repair's estimate after the sizes given back)
     - not timed
     - +0.300 (slow, estimate)
     - not run
     - not run
     - 2,195 cells added, 1,685 gates swept; the stage reused release 1.4's index adder cell for a net of equal value, so the worst path still ran through it (record ``eco25.rst``)
   * - ``ci25d``
     - ``.ci/run`` on a clean clone of 5cbf761, empty ``HOME``
     - ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - passed, ``make ci`` 1214 s beside a layout build (record ``eco25.rst``)
   * - ``ecolayout25e``
     - ``make eco-sample NUM_CORES=12`` with the patches of 5cbf761
     - ECO layout, variant ``sample``
     - +0.063 (flow's extraction, scaled)
     - not timed
     - +0.080 (fast)
     - 0
     - 0
     - utilization 52.02% against 52%, 1,042 um2 over; 1,729 cells added, 1,087 removed, 195 of release 1.4's resized in place, none moved; not signed off (``eco25_layout.png``, record ``eco25.rst``)
   * - ``rebuild25``
     - ``make eco NUM_CORES=12`` at 80bcfa9 (release 1.4's flow inputs of b18a161) from an empty ``build/``
     - release 1.4's ``eco`` variant, sealed and filled GDS
     - +0.066 (final13's database)
     - not timed
     - +0.080 (fast, final13)
     - 0
     - not run
     - ``6_final.odb`` byte for byte run final15's (160,977,184 bytes, sha256 552fbbde...a349), the base of the ECO layouts (record ``eco25.rst``)
   * - ``ci25c``
     - ``.ci/run`` on a clean clone of 290e0ed, empty ``HOME``
     - stopped during ``make ci``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - stopped when commit 5cbf761 changed the RTL; no verdict (record ``eco25.rst``)
   * - ``eco_func25``
     - ``signoff run signoff/ifr_sample.toml --only design,bench,coverage,mutants`` on the patched copy, five starts (eco_func25 to eco_func25g)
     - stopped after the design check
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - the first start failed the design check with a thirteenth bench run (at most twelve), which commit 4ef60df answered; the others passed the design check and were stopped when the RTL changed, before any bench, coverage or mutant figure (record ``eco25.rst``)
   * - ``histtest26``
     - the patched bench of a8687c2 to 9806cbf on the ECO's RTL, release 1.5's RTL, 5cbf761's RTL and two broken copies
     - RTL simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ``test=history`` and ``test=history_wrap`` pass on the ECO's RTL with the scrub check; ``test=history`` fails on release 1.5's RTL (stale entries valid), on 5cbf761's (targets before the short gap valid 0) and with the scrub held off; ``test=history_wrap`` fails on release 1.5's RTL and with the aged flag never set (record ``eco26.rst``)
   * - ``bench26``
     - the twelve plusarg sets of the ECO's bench, built by ``tb/run.sh`` at 9806cbf and again at 1c8643b
     - RTL simulation
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - each ends BENCH PASS and SCRUB CHECK PASS; at 9806cbf's first form the check found the first lap unscrubbed under a datapath reset and scrub words on entries (record ``eco26.rst``)
   * - ``rebuild26``
     - ``make eco NUM_CORES=12`` at 8b46fdb from an empty ``build/``
     - release 1.4's ``eco`` variant, sealed and filled GDS
     - +0.066 (final13's database)
     - not timed
     - +0.080 (fast, final13)
     - 0
     - not run
     - ``6_final.odb`` byte for byte run final15's (sha256 552fbbde...a349), the base of the ECO layouts (record ``eco26.rst``)
   * - ``ecolayout26``
     - ``make eco-sample NUM_CORES=12`` with the patches of 9806cbf
     - ECO layout stage, stopped after legalization
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 78 new registers, 30 of them for the history change, since a scrub word with a low byte of 0 split registers that the frozen synthesis had merged; stopped for commit 1c8643b (record ``eco26.rst``)
