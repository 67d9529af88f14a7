Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it, and again in a second review of the revised
plan. Every fault that a case showed is listed below with its fix and the test
or run that covers it. The fixes are part of the Design specification and of
the chapter Ports and registers.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the datapath held in reset both FIFOs of an axis fill. At release
       their read pointers cross separately, one FIFO takes a word that the
       other drops, and I pairs with the next sample's Q from then on
     - serious
     - The two FIFOs of an axis are written together, only when neither is
       full. The receive unit drops its words while the datapath is in reset
     - ``test=reset_soft`` (set and released at every half ``adc_clk`` cycle
       of a word under traffic, positions checked), ``test=stall``
   * - R2
     - ``spi_cs_n`` raised right after the last write bit cleared the held word
       and its toggle before the core copied it, and the toggle's return made a
       second, empty write. ``rst_n`` reset nothing on the SPI side
     - serious
     - ``spi_cs_n`` ends only the access in progress (frame flag and output
       flop). ``rst_n`` resets the held word, both toggles and their
       synchronizers
     - ``test=spi`` (``spi_cs_n`` raised at the earliest time, exactly one
       access each, and a write while ``rst_n`` is low)
   * - R3
     - BIST leaves the fit state at 0, a zero covariance that RLS never leaves,
       and a random start diverges
     - serious
     - After every datapath reset, BIST included, the fit engine writes each
       axis's starting state. Identity parameters until the first accepted
       set. Entry counts keep readers off unwritten entries
     - ``test=bist`` (BIST, then traffic on which every axis converges). The
       gate simulations from all-ones and random starts are not yet covered
   * - R4
     - At 5 MHz each strobe arrives while the previous frame is still sent, so
       one result set is overwritten, and the latency varies with the
       ``out_clk`` phase
     - serious
     - Two position sets. First word at most 16 core cycles after the strobe
       pin. ``out_frame`` high on the header only, so frames can run back to
       back
     - ``test=workload`` (strobes at 5 MHz, ``strobe_latency_cycles``),
       ``test=strobe`` (minimum interval at every phase of ``clk`` and
       ``out_clk``, and closer strobes)
   * - R5
     - A one-entry write buffer on a position history loses a sample when a
       strobe's two reads meet a burst of one axis, leaving a 256-sample-old
       entry
     - serious
     - A write buffer of two entries, common to the four position histories,
       and a read that matches a waiting address takes the newest waiting word
     - ``test=stall`` (the core clock stops for five samples, the lane then
       takes one axis on consecutive cycles while strobes read its history, and
       the entries are read back through later reports)
   * - R6
     - A ``scan_en`` change a few ns after a capture edge switched the later
       groups' muxes from a high tap to a low one and added a shift edge there
     - serious
     - Mux select retimed on the falling edge of the latest shift clock,
       ``tap6_spi`` (see also second review case 4)
     - The mode-change netlist simulation (``scripts/scan_mode_sim.py``): load,
       capture and unload with ``scan_en`` changing 0.5, 5.0 and 9.5 ns after
       the edge in both directions, delay cells at their placed delays. Every
       chain's unload is compared with a zero-delay run, except the 432
       flops that capture SRAM read data, because the SRAM inputs are
       untimed in shift.
       The nine runs must agree with each other on every bit. Passes on the
       final4 database, and fails with the group muxes on the raw
       ``scan_en``. Other cells and wires carry no delay
   * - R7
     - The 2.4 mm die leaves no room for I/O fillers, and cell area at
       0.8 mm² to 0.9 mm² puts utilization at 53%
     - serious
     - 2.5 mm trial die with fillers, die fixed at RTL freeze from the ring and
       the 52% limit
     - Runs place1 (57.7%) and place3 (63.0%) on the 2.5 mm die, and the
       floorplan check, which measures utilization on every placement and
       reports it open against 52%. The die grows to 2.8 mm by the same rule
       (Design specification, Area and utilization). DRC of the ring is not
       yet covered
   * - R8
     - Group 3 holds the core and SPI trees, whose insertions differ by 1.1 ns
       to 1.9 ns, so its shift skew passes 0.6 ns
     - serious
     - Balancing delay on the SPI tree's shift branch, sized from the built
       trees, and skew measured across every tree of a group
     - not yet covered. The shift skew script over all groups at every corner,
       once the clock tree is in the flow. A trial clock-tree run, not yet in
       the flow, measures 0.80 ns for group 3 with one balancing cell
   * - R9
     - Output data on ``clk`` captured by ``out_clk`` leaves only 0.04 ns of
       setup without a multicycle
     - serious
     - Multicycle 2 (setup, ``-start``) and 1 (hold) from ``clk`` to
       ``out_clk``, with a bench assertion that the outputs change only on the
       ``out_clk`` rising edge
     - The output-register assertion of the bench's output monitor in every
       bench run, and the framer's own assertion that its output registers
       change only where ``out_clk`` rises. Sign-off ``func`` timing of the
       output ports is not yet covered
   * - R10
     - A 200 um fit engine channel holds about 0.13 mm² against 0.2 mm² to
       0.33 mm² of cells
     - minor
     - Channel of 380 um
     - Run synth1 gives the fit engine 0.36 mm² at one unit, and the retimed
       engine synthesized alone about 0.42 mm², so the channel widens with the
       die. Density over the channel in a routed design is not yet covered
   * - R11
     - With the ADC at exactly 20 MS/s one sample lost at a window edge reads
       19.9, so the throughput could only equal its limit
     - minor
     - ADC clock constrained and simulated at 12.4 ns, window at least 10 us
     - ``test=workload`` (``axis_msps``)
   * - R12
     - The first sample after a reset unwraps against a stale or zero phase
       and can raise a false Doppler flag
     - minor
     - First-sample bit per axis that loads the phase without accumulating or
       flagging, and a sticky ``position_lost`` after a receive reset
     - ``test=reset_soft``, ``test=reset_hard`` (flags and positions after
       each release)
   * - R13
     - Macro input hold of 1.05 ns and 0.85 ns at the slow corner would need
       many hold buffers
     - minor
     - Macro clock pins balanced 0.5 ns to 0.8 ns ahead of their registers
     - not yet covered. The hold-buffer share script on the first routed
       database of the flow. A trial clock-tree run, not yet in the flow,
       inserts hold buffers of 0.32% of the cell area
   * - R14
     - ``out_clk`` has no period limit in the test modes
     - minor
     - ``out_clk`` is an ordinary output timed against ``clk`` in ``shift``
       and ``capture``
     - ``signoff run --early`` in every mode (``make early``), which passes
       its constrained, sdc and exceptions checks on the run place3
       database
   * - R15
     - The size ceiling of 64,000 cells lets the check pass far above the
       planned 32,000
     - minor
     - None. ``FIT_MACS`` is set at the first synthesis to come nearest
       32,000 logic cells, and the 52% utilization holds the size on the
       frozen die
     - Run synth1 set ``FIT_MACS`` to 1. Run place3 has 69,037 logic cells,
       2.2 times the estimate and under the check's 96,000

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Integer core-cycle stamps of samples 6.945 cycles apart differ by 6 one
       time in 18. At full Doppler that slope puts about 0.25 turn into a
       position extrapolated over 25 cycles, on different strobes for
       different axes, and a model written from the same plan agrees
     - serious
     - The time base is the sample index. A tracker gives the fractional
       sample index every core cycle, common to all axes, and the strobe time
       in samples. The bench checks against the true position
     - ``test=workload`` and ``test=offsets`` (positions against the true
       position at full Doppler, interpolated and extrapolated), and the
       extrapolator model's accuracy run (``make model``)
   * - 2
     - The first RLS step from the unit circle on a small fringe gives
       offsets that move the circle off the origin, so the phase only swings
       and turns are lost without a flag. A stage at rest keeps the bad set
     - serious
     - Step skipped while the phase has moved less than 1/32 turn. Set passed
       only after all eight octants around the fitted centre are covered and
       the conic passes its offset, gain and quadrature checks, else
       ``fit_rejected``. A random wait of 0 to 15 cycles before each step
       keeps a constant fringe rate from aliasing the chosen samples
     - The fit model's small-fringe case (radius 0.3 at rest on (0.3, 0), then
       a slow sweep) in ``make model``. On the RTL not yet covered, which the
       fit engine's unit bench replaying that case will do
   * - 3
     - Scan cells and clock gates took the raw ``scan_en``, which the tester
       may move up to 10 ns after the edge, after groups 2 and 3 have their
       last shift edge of the cycle. No sign-off mode times that change
     - serious
     - One retimed ``scan_shift`` drives every group mux select, scan enable
       and clock gate ``SCE``. The scan-out muxes take ``test_mode``, so the
       last capture of each chain reaches its pin. The ``shift`` constraints
       lift the case analysis on ``scan_shift`` and cut the group muxes'
       select arcs, so shift mode times its paths from the falling edge of
       ``tap6_spi``
     - The mode-change netlist simulation (see R6), and the shift-mode timing
       of the retimed enable, whose paths the early check (``make early``)
       finds constrained. Their slack with built clock trees is not yet
       covered
   * - 4
     - The select flop on the falling edge of tap 6 switches the SPI mux while
       the delayed SPI branch is still high, giving the SPI tree a short extra
       pulse on the return from capture to shift
     - serious
     - The select flop is clocked from the falling edge of ``tap6_spi``, the
       latest mux input with its balancing delay
     - The mode-change netlist simulation (see R6), with the SPI balancing
       delay in the netlist, on the final4 database. The clock tree's own
       delays are not simulated

Review of the first full pass
-----------------------------

The landed records of runs final5 and final6, the Status chapter of the
Design specification and the constraints were reviewed after the first whole
sign-off run. No run was made for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - One axis held near 0.11 turn per sample advanced about 0.6 turn between
       fits and visited five octants, so coverage never completed and the axis
       kept its identity set. A stage at constant velocity is the commonest
       move
     - serious
     - Each step fits a sample drawn by a 16-bit LFSR among those that moved
       1/32 turn since the axis's last look, so the fitted phase follows the
       fringe and not the step timing. A set passes once two windows of 24
       fitted samples leave no three neighbouring octants empty and the
       covariance has settled. Rates of too few phases keep their set and
       raise ``sparse`` (``FIT_STATUS[11:8]``). The change had its own review
       (C1 to C7 below)
     - ``make fit-rate`` (six constant-rate runs, one a listed miss), the
       same runs as an extra bench for coverage and mutants, the constant-rate
       check in ``make model`` (one listed miss), the fit unit bench
   * - F2
     - ``rst_n`` recovery in ``capture`` missed by 4.5 ns at the 33
       falling-edge ADC pin registers, since the tester's 10 ns window plus
       the removal delay at the rising-edge registers puts the release after
       the falling edge
     - serious
     - The pin capture registers and the rising-edge retiming data registers
       have no reset. ``rise_frame_q`` and the frame logic keep theirs
     - Sign-off recovery and removal in every mode (run final7), four-state
       simulation of the synthesized netlist
   * - F3
     - Group 3 reached 4.14 ns of functional insertion and group 2 3.56 ns,
       with the position-history read-data registers clocked up to 1 ns late
       (setup -0.547 ns, 362 ps of clock slew, ``capture`` port skew 1.04 ns).
       The tree reached the 80 um channels between facing SRAMs around the
       macros
     - serious
     - Each channel's registers leave the tree's leaves for leaf buffers of
       their own in the channel, fed by branch buffers at its mouth that are
       hung by measured arrival. The 138 um gap between the second and third
       position histories counts as a channel too. Tree buffers left with only
       the tree builder's dummy loads are removed with them: in run final7, 38
       such leaves sat in the channels at the end of wires that detoured round
       the macros, one on a 0.51 pF net of group 3. Run final8 passed every
       clock check of sign-off, but its six setup misses started at channel
       registers clocked at 4.05 ns by a branch hung on a fourth-level net. The
       channel registers now hang on a trunk from their group's root, with
       delay cells and a driver at the channel's mouth aimed at the tree's
       mean, and the upper tree buffers on heavy nets are ``buf_16`` cells.
       Run final10 met setup and every clock check of sign-off, but its clock
       report missed the insertion and shift-skew targets of groups 2 and 3:
       the tree builder put a repeater every 200 um, which doubled the tree's
       depth. The tree now takes one every 500 um. The ECO stage gives a
       ``buf_4`` to a register whose clock edge at typical comes over 140 ps
       on sign-off's extraction (one register, hung 260 um from a ``buf_16``
       on an upper tree net) and a ``buf_2`` to a register that comes over
       0.54 ns before its group's latest (15 registers of group 3). Run final11
       meets every target of the clock report (latest registers 2.71, 2.87 and
       3.03 ns; shift skew at most 0.56 ns) and every clock check of sign-off
     - Clock report and sign-off timing (runs final7, final8, final10,
       trial11, eco11a, eco11b, final11)
   * - F4
     - Shift skew 1.46 ns in group 0 and 1.32 ns in group 3, ``adc_clk`` port
       skew 0.689 ns
     - serious
     - Group 0's skew came from the receive FIFOs' 64 clock gates, whose
       subtree the tree builder balanced at the gates' pins, about 1 ns ahead
       of the ungated registers. Cells ahead of that subtree now bring its
       registers to the ungated mean. The ADC pin registers hang on one branch
       buffer for each side of the core, fed by a trunk buffer beside the
       domain's root with delay cells tuned to the domain's mean (run final7's
       branches on tree nets near the sides arrived 0.7 to 1.2 ns late). The
       clock report now judges registers behind an inverter at their active
       edge, as sign-off's port skew does, which put run final7's group 0 shift
       skew at 1.21 ns and not 0.44. Group 1's shift input takes two buffers,
       since group 0's later gated registers had left offset 0 to 1 at 1.52 ns.
       The shift IR check reports each group's charge per edge; the groups
       were not regrouped
     - Clock report by group, sign-off port skew (runs final7 and final8)
   * - F5
     - ``capture`` hold missed by 0.28 ns at the receive FIFOs' Gray-code
       synchronizers, since the flow repaired hold in ``func`` only
     - serious
     - After the tree, hold is repaired in one session that holds the three
       modes at the slow and fast corners as six scenes, and every repair is
       checked against each mode's setup (``flow/mode_repair.tcl``). The
       tester's inputs get 0.25 ns more hold margin in ``capture``, since the
       placement estimate read the ``spi_mosi`` paths 0.24 ns better than
       sign-off (run final7: -0.09 ns), and nets from pads or kept cells into
       kept cells only are held from the resizer during the repair
     - Sign-off hold in every mode and corner: met in run final8
   * - F6
     - ``make eco`` could not read back the routed database (DRT-1010)
     - moderate
     - The wires were not off grid. ``extract_parasitics`` rechains each
       net's wire, which the router then misreads, so the stage reads a SPEF
       instead, now sign-off's own extraction of each corner. The router's
       983 Metal1 spacing violations on clock nets went once the tree's
       non-default rules were taken off before routing (run eco3).
       ``repair_design`` is left out of the stage, since in the incremental
       session it sized buffers on wire-load models, and macro inputs near
       their slew limit get a buffer of their own. On run final8's database
       the ``eco`` variant passes sign-off's electrical check and misses setup
       by 0.068 ns at one endpoint, against 0.202 ns at six. ``make signoff``
       now signs off the ``eco`` variant, and the stage gives a clock buffer to
       a capture register that sizing leaves short: run final10 meets setup
       and the electrical limits. The stage moved a macro's clock buffer on
       group 2's first tree net while it legalized (run trial11), and the net's
       new route took three hold paths 0.021 ns short; it now locks every
       cell that it neither added nor resized, and run final11 meets setup,
       hold and the electrical limits
     - Runs eco2, eco3, eco8, final10, eco11a and final11
   * - F7
     - The mutants check caught 23 of 30 (26 needed)
     - moderate
     - The three suggested tests do not fit the bench's rules: it holds twelve
       runs and may not reach inside the design, the ADC clock mux mutant
       leaves every pin of the test modes unchanged, and the sample index
       after reset is not visible at the pins. Three further studies (run
       mutants12) added an extra-bench run at 1/16 turn per sample, which
       catches the sample-history address mutant, and a check of the first
       rise of ``out_clk`` after a release of ``rst_n`` in a stated phase
       window, which catches the reset synchronizer mutant. They showed that
       the sample index mutant behaves as a release one word later, and that
       the two fit engine survivors act only on conics that the checks reject
     - Mutants check. Open after three attempts, each survivor in
       ``signoff/pending``
   * - F8
     - Timing-driven global placement was off, because OpenSTA stopped with
       two corners loaded
     - moderate
     - Placement now times the slow corner alone, but timing-driven placement
       stops OpenSTA with one corner too (RequiredCmp::requiredsSave, from its
       repair_design's rebuffering). Two passes stopped in the second; one
       pass at 64% overflow ran on final6's netlist and stopped in its first
       pass on the next synthesis. It stays off, a miss after three attempts
     - Runs trial7 (placement slack +0.69 ns against +0.29 with the one pass
       that ran) and final7

Review of the constant-rate change
----------------------------------

The first form of the F1 change (windows of five octants with no two empty
neighbours, no settled condition) was reviewed with only the requirements, the
specification and the change. The faults below were shown in the fit model,
the first also on the RTL. The landed form (commit 02b49ee) answers them.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - At exactly 1/4 turn per sample with samples on an octant edge, centre
       errors of a few LSB put them on alternate sides, four phases marked five
       octants and sets 0.036 turn off were passed
     - serious
     - A set passes only once every covariance diagonal is below 1/8 of its
       start. With four or fewer phases one direction of the conic is never
       seen and its diagonal stays near its start
     - Model check: 224 runs at 1/4, 1/3 and 1/2 with phases on octant edges,
       with and without noise, none passed a set
   * - C2
     - On an eccentric ellipse that meets the checks, five or six evenly
       spread phases left two neighbouring octants empty (up to 63% of start
       phases at a gain of 1.99), and case 4 never fitted
     - serious
     - The rule is no three neighbouring octants empty, which 5 to 16 evenly
       spread phases meet on every ellipse the checks allow
     - Model check on all eight ellipse cases and the extreme gains
   * - C3
     - Slow rates on an ellipse whose offset is near or above its radius
       never fitted or fitted late, since rest-rule steps took the newest
       sample
     - serious
     - Rest-rule steps draw their sample too, and until the first set every
       fourth skipped look steps anyway. A slow rate on one offset ellipse
       still passes a set 0.018 turn off at 325 us
     - Model check, one listed miss
   * - C4
     - The bands of rates around 1/4 and 1/3 were unstated or wider than
       stated
     - moderate
     - Bands of 1e-4 are stated. Inside them sets up to about 1/16 turn off
       can be passed, which the specification states
     - Model check at the band edges and inside
   * - C5
     - ``DOPPLER_LIMIT`` can be written up to 0.5 turn per sample, which shows
       two phases
     - minor
     - The stated range ends at 0.45, and 1/2 is listed among the sparse rates
     - Model check
   * - C6
     - The plan claimed that an arc shorter than seven octants fails
     - minor
     - Text replaced
     - None needed
   * - C7
     - No bench compared a sample offset other than 0 with the model
     - moderate
     - The model draws the LFSR on every step as the RTL does, and the unit
       bench compares offsets bit for bit
     - Fit unit bench (19 offsets compared, fails on a mutant of the span)

The landed form was reviewed again in the same way. Its faults D1 and D2 need
a change to the RTL, which is frozen at commit 02b49ee, so they stand as
listed misses of the fit model's check.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A small fringe far from the origin (amplitude 0.05 at offset
       (-0.5, 0.5)) gets neither a set nor ``sparse`` at any rate, because
       before the first set the rest rule sees the uncorrected phase, which
       stays within 1/32 turn, and forced steps do not end a window
     - serious
     - None in the RTL yet. Counting forced steps, or a rest rule on the I
       and Q distance, before the first set would answer it. The
       specification states the ellipses that its times hold for. A model
       change (run fit12, branch ``fit-sector-rule``) passed 31 of the 32
       runs but failed its review (move, rest, move: sets up to 0.135 turn
       off), and its revision (branch ``fit-sector-rule2``) still fails 7
       model runs, so neither was taken
     - Model check, 32 runs listed as misses
   * - D2
     - Slow rates (0.00125 to 0.00375 turn per sample) on the model's offset
       ellipses pass sets up to 0.048 turn off, against 1/64
     - serious
     - None in the RTL yet. Stated in the specification with its extent.
       The model change of run fit12 passed every slow run (worst set
       0.0050 turn) but failed its review
     - Model check, 16 of 216 slow runs listed as misses in run func8
       (commit 3c2242f): 14 with sets more than 1/64 off (up to 0.029 turn)
       and 2 with no set
   * - D3
     - No RTL run had to pass at exactly 1/4 or 1/3, the listed-miss run
       counted any failure, and two mutants of the fit engine (settled limit,
       forced-step count) passed the unit bench
     - moderate
     - A run at 1/4 and -1/3 from reset must pass in ``make fit-rate`` and the
       extra bench. A listed miss counts only on its own error line. The unit
       bench checks the look count of every forced step
     - Both mutants fail the unit bench, 81 and 191 errors
   * - D4
     - At exactly 1/2 turn per sample on an offset ellipse ``sparse`` may
       never be set
     - minor
     - At 1/2 the specification promises only that the identity set is kept
     - Model check
   * - D5
     - At -1/3 ``sparse`` came at 406.9 us, past the stated 400 us
     - minor
     - 500 us is stated and checked (latest 471 us over five start phases)
     - Model check, ``make fit-rate``
   * - D6
     - Text: 308 windup sets for 310, single-run figures for the delay of
       ``sparse`` after a switch, ellipses classed by amplitude rather than
       semi-axis
     - minor
     - Corrected. The delay after a switch grows with the time fitted and has
       no bound
     - None needed

Review of release 1.3
---------------------

Release 1.3 was read as chip integration would take it: the README, the
records of runs final11, final12 and mutants12, the integration, power and
plan documents, the constraints, the macro placement script, the pending list
and the layout picture of final12. The constraints, the floorplan and the
sign-off figures were accepted. One plain ``make signoff`` of commit ebb84d4
at the default thread count was repeated on a clean clone for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The scan shift simulation had no delays, so every group shifted on
       one edge, and a hop whose lockup latch or hold delay was lost would
       still pass it. Only STA covered the hops' hold
     - serious
     - A timed shift simulation with the SDF of sign-off's extraction at
       slow and fast (``scripts/scan_timed_sim.py``), which reports the group
       arrivals and measures the margin at every hop
     - ``make scan-timed`` in run final13 at both corners, and its copy
       with chain 3's group 1 to 2 lockup latch bypassed, which fails at fast
   * - G2
     - The memory BIST simulation had no delays, so it showed the March
       sequence but not the BIST's 140 MHz paths
     - moderate
     - An at-speed run with the slow SDF and ``clk`` at 7.142 ns, beside the
       zero-delay one
     - ``make mbist-speed`` on the database that run final13 rebuilt, and
       its stuck bit
   * - G3
     - The supply currents handed over were run final5's, shared evenly over
       the pads, and the I/O supplies and the output bus's simultaneous
       switching were not analysed
     - moderate
     - Currents per core pad from the grid analysis of each workload, and
       an estimate of the east I/O pair's average and peak current with its
       method (``scripts/supply_current.py``)
     - ``make signoff`` of run final13, and its case with a cut current file
       and a power figure 10% high
   * - G4
     - The figures of releases 1.2 and 1.3 came from clones pulled to later
       commits between stages, at 12 threads against the default of 6. The
       review's plain run at the default reproduced final12 exactly
       (setup +0.066239 ns, hold +0.079645 ns, 133.9 mW, 4 h 18 min)
     - moderate
     - Each release's figures come from one uninterrupted ``make signoff``
       of the tagged commit, and the README gives its thread count
     - Run final13
   * - G5
     - The integration notes kept run final11's open items and status, the
       plan run final7's open items, and the D2 row of this table counted
       14 runs against 16 of 216 in the pending list
     - minor
     - Every figure names its run and agrees with the release run
     - Run final13's documents
   * - G6
     - A sample is exactly 7 core cycles at the nominal clocks, so every
       word's count step is sampled at one phase of ``clk`` and the sample
       time errs by up to 0.11 sample there, the band that every board with
       crystal clocks sits in
     - serious
     - A functional ECO of the sample time base on release 1.4, with its own
       review, sign-off configuration and release
     - Open. The ECO's model and derivation are in ``eco/`` and failed
       their review (T1 to T6 below)
   * - G7
     - The worst clock-path pin slew is 0.625 ns at slow and 0.380 ns at
       typical, at the SPI test mux input ``A1``, and the constraints carry
       no clock-path slew limit
     - lesser
     - The README gives the figure with its pin. A limit and a driver for
       that net wait for a change of the layout
     - Clock report of run final13

Review of the sample time ECO
-----------------------------

The ECO's first step (``eco/``: the specification's derivation and the
tracker model, commit dd198c3) was reviewed against the requirements, the
specification and the change, with the frozen RTL of the receive unit and the
tracker, by working cases through the patched model and a model of its own
with clock stops, resets and per-bit crossing delays. It found that the
change must not go on to RTL as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - About 1 to 15 ppm off R = 7 the error exceeds 0.025 sample with the
       model's own crossing delays: 0.0256 at +1 ppm, 0.0261 at -2 ppm,
       0.0266 at +2 ppm. Off 7, each time one of the four phases crosses a
       ``clk`` edge the bias steps by 0.25 cycle and the loop overshoots,
       which the derivation leaves out
     - serious
     - Open. The bias itself must shrink, for example by taking the toggle
       on both edges of ``clk`` (eight phases) or by a dither, and the
       derivation must add the loop's transient
     - Not yet; the ratio check must then cover it
   * - T2
     - After acquisition the count only corrects errors of two samples, and
       the toggle error is taken modulo half a sample, so a stop of
       ``adc_clk`` for 1 to 7 cycles (21 of 28 runs) or of ``clk`` for 20 to
       80 ns (16 of 16) leaves the sample time 0.5 to 1.5 sample off for
       good. Release 1.4 recovers in every one
     - serious
     - Open. Let the count settle the half-sample ambiguity, for example a
       jump in the second gear when the count error leaves -1/4 to +13/32
       sample (all 64 stop runs then end within 0.005 sample), with its own
       derivation; state what a clock stop does and test it
     - Not yet
   * - T3
     - The +-0.20 ns toggle window cannot be signed off: the frozen
       ``set_false_path -hold`` from ``adc_clk`` to ``clk`` hides a
       ``set_min_delay``, and with 0.2 ns of uncertainty, the first stage's
       setup and 5% derate on the two trees the window is empty by about
       0.5 ns at slow and 0.12 ns at fast
     - serious
     - Open. Derive the window from what sign-off can judge (about
       +-0.46 ns at slow), which needs T1's smaller bias, and narrow the
       hold exception in the ECO's constraints with its reason
     - Not yet
   * - T4
     - The ratio check skips the band of T1, its 20 start phases are not the
       worst (0.0246 at -30 ppm), and its runs start aligned, so its lock
       column cannot fail
     - moderate
     - Sweep +-50 ppm around 7 in steps of 2 ppm, at least 50 start phases
       and toggle delays at the window's edges, and time the lock from a
       release of ``rx_reset``
     - Not yet
   * - T5
     - The specification's claims that the error is largest at exactly
       R = 7, that the bias averages to 0.004 sample beyond 45 ppm, and its
       acquisition margin, are contradicted by its own table and by the
       sum of the delays (14.34 ns against a quarter sample of 12.4 ns)
     - minor
     - Correct both paragraphs
     - None needed
   * - T6
     - Numbers: a scan flop is 68.95 um2, the toggle's value under reset and
       clear is not stated, the scan figures would change, and one delay set
       has 18 start phases, not 20
     - minor
     - Correct them, and put one new flop in each chain's group segment
     - None needed

A revision of the change answers T1 to T6 in the specification and the model
(run ecomodel13b). A second toggle, copied on the falling edge of ``adc_clk``,
gives eight phases at R = 7. From the first gear a count error of a quarter
sample, or a toggle error of 3/16 sample, makes the loop jump, so a clock stop
leaves no half-sample error. The window becomes +-0.46 ns, which the ECO's own
constraints are to bound at both ends with the hold exception narrowed. The
falling edge of ``adc_clk`` must then lie within 0.10 ns of half the period
at the pin. The bound is 0.0240 sample term by term, and the denser checks
pass (0.0239 sample over 66 ratios and 56 start phases, 0.0221 after clock
stops) where release 1.4's tracker and the first form fail both. No RTL
exists.


The revision was reviewed again by a reviewer new to it, with the same
material less this table. It fails on the falling edge that it added.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - The input pad's fall delay grows with the board's edge (0.660 ns at
       0.1 ns and 1.059 ns at 1.0 ns of input slew, slow), while its rise
       delay does not, so a 1.0 ns falling edge moves the falling toggle
       0.29 ns (slow) or 0.45 ns (fast) beyond the window that STA judges.
       The model then gives 0.0296 and 0.0328 sample at R = 7 + 2 ppm
     - serious
     - Open. Bound the fall time and duty cycle at the pin in the budget, or
       stop relying on the pin's falling edge (calibrate the falling toggle
       against the rising one, or dither the loop's phase)
     - Not yet
   * - U2
     - The 0.10 ns condition on the falling edge is 50 +- 0.8% duty, below
       what a forwarded ADC clock is usually specified to (0.0258 sample at
       0.20 ns, 0.0343 at 0.625 ns), and it is stated only in Strobe and
       data age, not in the pin table or the board timing
     - serious
     - Open. State duty and fall-time limits once where a board designer
       reads them, at figures that a board can meet
     - Not yet
   * - U3
     - The plan derives the toggle errors from the count error with its
       3.5 ns centre, the model without it; the text's variant gives 0.062
       sample
     - moderate
     - State the error before the centre is added, and give the constant
     - The ratio check fails on the text's variant
   * - U4
     - A falling toggle reset by ``rst_adc_n`` misses ``capture`` recovery
       by about 2.3 ns, as the falling pin registers did (finding F2)
     - moderate
     - No asynchronous reset on the falling toggle; it copies the rising one
     - Not yet
   * - U5
     - The window uses ``dfrbp_1``'s setup and hold where the first stages
       are scan flops (``sdfrbpq_1``: 0.32 and -0.23 ns at slow), and gives
       no way to place the offset on the frozen trees; the pad makes the two
       toggles differ by 0.64 ns at slow
     - moderate
     - Restate the window with the scan cell, a target offset per toggle and
       corner, and how it is reached
     - Not yet
   * - U6 to U11
     - A ``clk`` stop limit of 255 samples given as 12.7 us (12.65 us at
       12.40 ns, where 12.68 us leaves 256 samples), an area sum that counts
       170 gates at 1 um2 each (about 4,500 to 4,800 um2 in all, not 3,400),
       stale 0.11 sample statements outside the patch, the toggles' start
       after a reset differing between text and model, the bound stated at
       7.142 ns rather than over R, and clock-stop runs that run long
     - minor
     - Correct each in the next revision
     - None needed

A third revision (commit 7569894) drops the falling toggle. One toggle changes
at every rising edge of ``adc_clk``, the tracker sums the errors of four edges
into one correction, the last gear is damped at 4.3, and the offset is placed
by named leaves of the frozen trees. A third reviewer, new to the change and
without this table, worked it through the same material. The loop held in
every case tried: 234 further ratios (0.0215 sample at worst), bias steps just
after 40 us (0.0227), clock stops of fractional and long lengths (0.0205), the
index wrap, and a mutant without the offset's compensation, which the ratio
check fails. It found the crossing offset unproven.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The offset of 0.19 ns (slow) and 0.06 ns (fast) was measured with the
       count's flop as a stand-in. The same cell on the same two leaves (axis
       1's overflow toggle and its first stage) carries 40.3 fF, mostly the
       wire to its scan successor 210 um away, and gives 0.37 ns at slow and
       0.11 ns at fast, where the model gives 0.0261 sample at R = 7 + 34 ppm.
       The 1.0 ns bound without clock latency then fails at slow by 0.10 ns
     - serious
     - Open. The layout stage places the toggle flop beside its first stage
       and its scan successor, the offset is measured on the ECO's own
       database, and the compensation (``TOGGLE_OFFSET``) is set to the
       middle of the measured slow and fast offsets. The bound is set from
       that measurement
     - ``make eco-offset`` on the ECO's routed layout: 0.451 ns at slow
       with the toggle's feedback gate 223 um away (run offset18b), 0.269 ns
       with it beside the toggle (run offset18d); the compensation is not
       yet moved to the measured middle
   * - V2
     - Nothing checks the leaves or the offset. A new register hung on its
       own group's nearest leaf puts the first stage on group 1's leaf
       ``clkbuf_leaf_7_u_mux_g1_root``, which passes sign-off with an offset
       of 0.345 ns at slow and 0.138 ns at fast, where the model gives
       0.0256 sample
     - moderate
     - Open. A project script in the ECO's ``make signoff`` fails unless the
       toggle and its first stage sit on the named leaves and the offset of
       both edge directions lies from -0.05 ns to +0.30 ns at slow and fast
     - ``eco/sample_offset.py`` (``make eco-offset``), which fails on the
       review's own pair (run offset18) and on the ECO's first routed layout
       (run offset18b)
   * - V3
     - Over the whole window that sign-off can judge with its 5% derates the
       bound is 0.0304 sample at slow and 0.0329 at fast
     - moderate
     - Open, and stated in the specification. The interface document must
       state that the figure holds at the extracted delays
     - The ratio check's ``bound`` offset set
   * - V4
     - The budget leaves out a difference between the toggle's rising and
       falling offsets (0.25 and 0.19 ns give 0.0238 sample against 0.0227)
     - minor
     - Add the term, and measure both directions on the ECO's database
     - Not yet
   * - V5
     - The chosen leaves lie about 190 um from the count register, not near
       it, and the unit table puts the sample time in group 1 while its
       first stage is on a group 3 leaf
     - minor
     - Correct the wording and note the group in the table
     - None needed
   * - V6
     - At ``rx_clear`` the model takes the last toggle level from the first
       synchronizer stage, and the text and the RTL from the synchronized
       one. No output differs, since edges count only after acquisition
     - minor
     - Make the model follow the RTL
     - The tracker vectors (no output differs)

The RTL patch followed with these open. It matches the model bit for bit over
11,219 vector edges, and the testbench's run ``test=sample_time`` passes on it
(run bench18). The layout stage then showed both V1 and V2 at work: with the
toggle's feedback gate placed 223 um away the offset is 0.451 ns at slow, and
0.269 ns once the gate stands beside the toggle.

Revision 3b (commit 3d732f3) was made for the layout's timing and area. It
drops the count's 3.5 ns centre and takes the count error from release 1.4's
adder, bounds the Gray count's crossing at 3.5 ns, and registers each edge's
error and mark before the edge sum. A fourth reviewer, new to the change,
worked it through the same material. The RTL matched the model bit for bit on
the tracker vectors and on 31,158 further edges of stops at other start phases,
ten mutants of the new logic were tried, and a per-sample model of the loop put
the effect of the one-cycle delay of every correction within 0.2% of the gears'
overshoot (an estimate).

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 29 28

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - With the Gray bits at the frozen 7.0 ns a jump leaves ``s`` up to
       0.21 sample early and edges are taken for their neighbours. At
       12.40 ns the loop settled half a sample off until the gear 1 count
       check jumped at 1.85 us (lock 1.95 us), and with the bits at 8.0 ns
       the ratio check fails. The check's 7.0 ns set passed only because its
       start phases miss the jump's worst quantization
     - moderate
     - The specification states that the 3.5 ns bound is required and what
       7.0 ns would do. The model's third set of crossing delays holds the
       Gray bits at 3.5 ns
     - Ratio check with the third set at 3.5 ns (0.0226 sample, lock
       0.32 us, run ecomodel19)
   * - W2
     - No tracker vector had a jump on a cycle with a registered edge, so an
       RTL that counts or marks the dropped edge passed the unit bench
     - moderate
     - Four stop cases at start phases of 5.7 ns and 3.9 ns added to the
       vectors, now 18,238 edges
     - Tracker vectors, which the review found to fail both mutants
   * - W3
     - The ratio and stop tables gave revision 3's figures
     - moderate
     - Replaced with the changed tracker's figures
     - Ratio and stop checks (run ecomodel19)
   * - W4
     - The text put the correction one cycle after the edge (it reaches
       ``s`` three cycles after the fourth edge's error is formed) and left
       out which side of the jump window is early and the increment's error
       at a release
     - moderate
     - Wording corrected
     - None needed
   * - W5
     - The 3.5 ns bound limits the data path, not the crossing offset that
       the jump window uses, and the quoted Gray offsets (0.34 to 0.42 ns)
       differ from the layout's (0.358 and 0.452 ns at slow for bits 3 and 7)
     - minor
     - The specification states that the offset stays under 3.0 ns within
       the bound and quotes the measured offsets
     - ``eco/sample_offset.tcl`` pointed at Gray bits 3 and 7 on release
       1.4's layout
   * - W6
     - An edge measured before a jump lands is summed under the old gear and
       can mark the loop again, which causes a second jump (264 of 490 mark
       jumps in the stop check)
     - minor
     - Described. Leaving that edge out gives the same stop check figures
     - Tracker vectors
   * - W7
     - A correction registered in the cycle before a jump's decision is added
       to the jump (up to 0.041 sample in the stop check)
     - minor
     - The term is stated with the jump window. Cancelling it would put the
       jump back on the time adder's path
     - Stop check
   * - W8
     - The clear and reset of ``measured_q`` are equivalent mutants, and the
       free-running tracker runs pass an RTL that sums unregistered errors
     - minor
     - Listed here as equivalent. The model vectors catch the rest
     - Tracker vectors
   * - W9
     - ``TOGGLE_OFFSET`` is still 0.125 ns (V1). At run offset18d's offsets
       revision 3b gives 0.0240 sample, and 0.0231 sample at 0.1745 ns
     - minor
     - Open. ``make eco-offset`` now runs the ratio check at the offsets
       measured on the ECO's layout
     - ``make eco-offset``

The review's W1 to W9 were answered in revision 3c, which also adds the
toggle's offset and the rounding to the edge error in its register stage
instead of the latency, so that release 1.4's latency logic is kept. The edge
errors are unchanged by that, and the count error loses those 0.22 ns. The
ratio check gives 0.0226 sample and a lock of 0.32 us, and the stop check
0.0193 sample and 1.71 us, on revision 3c. Revision 3e then rounds the edge
error to 2^-16 sample before its register and keeps the count window's terms
apart in synthesis, with the same check figures (run ecomodel19f). Neither 3c
nor 3e was reviewed again. Revision 3g changes the RTL alone, for timing on the
frozen layout: the four-edge sum gets a register of its own, so the error
register keeps release 1.4's count error and its load at every count step, and
the gear, the sum's emptiness, the armed count step and the unlocked count
check get registers of their own. Its ports match the model bit for bit over
the 18,238 vector edges, so the model's check figures stand; it was not
reviewed again.
