Functional ECO of release 1.4
=============================

This functional ECO of release 1.4 makes two changes. The sample-time tracker
measures the ADC clock on a toggle of every ``adc_clk`` edge, and the position
history reads no entry from before the last reset or a whole number of
65,536-sample wraps old (section Position history). Both are laid out together
on release 1.4's routed database.

The sample-time tracker (``ifr_sample_time``) of release 1.4 measures the ADC
clock  by the
steps of the Gray-coded word count alone, one per sample. A sample at the nominal
clocks lasts almost exactly seven core cycles, so every step meets ``clk`` at
the same phase, the loop cannot average the crossing's quantization, and the
sample time errs by up to 0.11 sample there, the band that every board with
crystal clocks sits in. The ECO adds one toggle in the receive unit, which
changes at every rising edge of ``adc_clk`` and crosses as one bit through its
own synchronizer. Every edge of it is a measurement at a quarter sample. At
``R = 4 T_adc / T_clk = 7`` the edges fall at four phases of ``clk``, which
leaves 1/8 cycle (0.0179 sample) whatever the duty cycle or the falling edge of
``adc_clk``. The tracker sums the errors of four edges and corrects once for
the four, so the loop has no ripple from edge to edge, and its last gear is
damped at 4.3 so that a step of the quantization bias barely overshoots. The
count acquires the loop, and from the second gear a count error of a quarter
sample, or an edge error of 3/16 sample, makes it jump, which ends the errors
of a half or a quarter sample that a clock stop can leave.

``sample_time`` (16.8), ``sample_period_inc`` and the extended count keep
their formats and meaning, and the count alone gives the extended count for
the lane's FIFO tags. The specification's section Sample time base derives the
error bound, the lock, what a clock stop does and the area estimate, and its
section Crossings gives the toggle's constraint, the leaves of the frozen
trees that place its crossing offset, and the offset at the slow and fast
corners of release 1.4's layout.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Applies to
     - Content
   * - ``doc.patch``
     - ``doc/plan.rst``, ``doc/interface.rst``, ``doc/integration.rst``
     - The toggle, the loop, its gears and checks, the error derivation, the
       area and the model's figures (Sample time base), the toggle's
       constraint, leaves and offsets (Crossings), the sample time's error,
       lock and clock stops (Strobe and data age), the history count, aged
       flag and scrub (Resets), and the open items
   * - ``model.patch``
     - ``model/tracker.py``, ``model/lane.py``
     - ``--observe toggle`` for the changed tracker, ``--observe toggle4`` and
       ``--observe toggle8`` for its first and second revisions, and release
       1.4 as ``--observe count``, the default. ``--check-ratios`` sweeps the
       ratios around 7 from a release of ``rx_reset``, with
       ``--toggle-offsets`` at a layout's measured toggle offsets, and
       ``--check-stops`` stops either clock after one. The lane model counts
       the history entries up to 255 with the aged flag, and its vectors drop
       words of axis 0 twice with no flush
   * - ``tb.patch``
     - ``tb/``, ``design.json``
     - The run ``test=sample_time``, ``adc_clk`` edges scheduled from an
       absolute edge index, changes of the ``adc_clk`` period under
       ``rx_reset``, and a second pass of ``test=reset_soft`` at 12.6 ns in
       place of the run ``test=reset_soft +seed=3 +adc_period_ns=12.6``; the
       position history cases at the end of ``test=reset_soft`` and
       ``test=reset_hard``, ``test=history``, ``test=history_wrap``, the
       scrub monitor, and ``TB_DEFINES`` in ``tb/run.sh``
   * - ``rtl.patch``
     - ``rtl/ifr_receive.sv``, ``rtl/ifr_core.sv``, ``rtl/ifr_sample_time.sv``,
       ``rtl/ifr_history_writer.sv``, ``rtl/ifr_lane.sv``,
       ``rtl/ifr_pos_hist_port.sv``, ``rtl/ifr_extrapolator.sv``
     - The toggle flop, its wiring, and the tracker's toggle synchronizer,
       edge flag, four-edge sum, gears and checks. The history writer's count
       and aged flag, its scrub words (``ph_scrub``) and the write port's
       write of them, and the extrapolator's one-entry rule for the aged
       flag
   * - ``tests.patch``
     - ``tests/unit/lane/``, ``tests/unit/top/receive_tb.sv``,
       ``tests/cases/lane/``, ``tests/cases/README.md``
     - The tracker's unit bench on the toggle design's vectors, which the
       patched model writes, the toggle's check in the receive unit's
       bench, the lane vectors of the patched lane model with the lane
       bench's ``ph_scrub``, and scrub words in the write port's bench
   * - ``apply.sh``
     - a folder under ``build/``
     - Copies ``model/``, ``doc/``, ``rtl/``, ``tests/``, ``tb/`` and
       ``design.json`` there, applies the five patches without fuzz, stopping
       at the first that fails, and writes ``design_eco.json``, which names
       the copy's sources from the project's root for sign-off
   * - ``layout/``
     - release 1.4's ``eco`` database
     - The layout stage (``make eco-sample``): comparison and cone copy,
       netlist edit, placement and scan stitching, repair, incremental
       routing, antenna repair, fill and the report
   * - ``sample_offset.py``, ``sample_offset.tcl``
     - the ECO's database
     - The crossing offset check (``make eco-offset``), which writes the four
       offsets for the model's ratio check that follows it
   * - ``sdc/sample_func.sdc``
     - the ECO's ``func`` mode
     - The toggle's crossing bound (1.0 ns) and the Gray count's (3.5 ns),
       read after the frozen constraints by sign-off and the layout stage
   * - ``frozen_except.py``
     - ``signoff/ifr_sample.toml``
     - Writes and checks the ``[frozen]`` exceptions from the layout stage's
       lists
   * - ``signoff/ifr_sample.toml``
     - the copy and the ECO's layout
     - The ECO's sign-off configuration with the locked limits, its goals on
       ``bench_sample_time_error`` and ``bench_sample_time_lock_us``, the
       toggle's crossing and the ``[frozen]`` table against release 1.4's
       database

The frozen ``model/``, ``doc/``, ``rtl/``, ``tests/``, ``tb/`` and
``design.json`` stay as they are, so that release 1.4 rebuilds unchanged. The
patches apply to a copy, and ``make eco-model``, ``make eco-units`` and
``make eco-bench`` run the model's checks, the unit benches and sign-off's
bench check on it:

.. code-block:: sh

   eco/apply.sh build/eco_sample
   python3 build/eco_sample/model/tracker.py --observe toggle
   python3 build/eco_sample/model/tracker.py --check-ratios --observe toggle --jobs 4
   python3 build/eco_sample/model/tracker.py --check-stops --observe toggle --jobs 4

With ``--observe count`` the patched tracker model is bit for bit release
1.4's, and its vectors are unchanged. The checks fail on release 1.4, on
the first revision and on the second revision with its falling ``adc_clk``
edge moved, which are the checks' cases of a bad design. ``make eco-model``
runs all of them and fails if a bad design passes or a check ends without its
verdict.

Checks
------

The ratio check runs every ``adc_clk`` period from 12.40 ns to 12.60 ns in
steps of 0.02 ns, ``R`` of 7 and 100 and 300 ppm either side, and every 2 ppm
within 50 ppm of 7, 66 ratios with ``clk`` at 7.142 ns. Each ratio is
released from ``rx_reset`` 20 us into the run and followed for 65 us, at 56
start phases and three sets of crossing offsets, 11,088 runs per design. Two
sets are the slow and fast corners' offsets of release 1.4's layout on the
chosen leaves (toggle 0.19 ns and 0.06 ns, Gray bits 0.34 ns to 0.42 ns and
0.13 ns to 0.16 ns), and the third holds every Gray bit at the change's
3.5 ns bound of the count crossing (design review W1). The falling ``adc_clk`` edge is 0.625 ns late in the
slow sets and early in the fast one, which only the second revision sees. A
bit is taken at the first ``clk`` edge after it arrives, so every run is
deterministic. The check passes when the worst error from 40 us after the
release is within 0.025 sample and the error stays within 0.1 sample from
10 us after it, at every ratio and offset set.

The stop check stops ``adc_clk`` for 1 to 7 cycles, with frames still one in
four cycles, or ``clk`` for 20 ns to 80 ns, 2 us or 20 us after a release, at
12.40 ns, ``R`` of 7 and 7 + 2 ppm and 12.60 ns, four start phases and the
slow and fast offsets, 704 runs per design, each followed for 55 us after the
restart. It passes on the same bounds counted from the restart.

.. list-table::
   :header-rows: 1

   * - Design
     - Ratio check, worst error from 40 us
     - Ratio check, worst lock
     - Stop check, worst error from 40 us
     - Result
   * - Release 1.4 (``--observe count``)
     - 0.1858 sample with every Gray bit at 3.5 ns, 0.1203 sample with the
       layout's offsets
     - none within 65 us near ``R`` = 7
     - 0.0819 sample
     - FAIL, 184 of 198 ratio and offset set pairs, 22 of 44 stop and ratio
       pairs
   * - First revision (``--observe toggle4``)
     - 0.0264 sample at ``R`` = 7 + 2 ppm
     - 0.28 us
     - 1.7456 sample, never within 0.1 sample
     - FAIL, 14 of 198 ratio and offset set pairs, 44 of 44 stop and ratio
       pairs
   * - Second revision (``--observe toggle8``), falling edge 0.625 ns off
     - 0.0289 sample at ``R`` = 7 + 2 ppm
     - 0.27 us
     - 0.0289 sample
     - FAIL, 104 of 198 ratio and offset set pairs, 1 of 44 stop and ratio
       pairs
   * - ECO (``--observe toggle``)
     - 0.0226 sample at ``R`` = 7 + 34 ppm, 0.0211 at ``R`` = 7
     - 0.32 us
     - 0.0193 sample, lock 1.71 us after the restart
     - PASS

The figures are those of run ecomodel19f (``make eco-model`` on commit
ee5d480 with three processes, 16 minutes beside a layout run). The first
revision fails from 2 ppm to 14 ppm above 7, where a bias step makes its loop
overshoot, and ends every clock stop 0.24 to 1.75 sample off. The second fails
from 100 ppm below 7 to 50 ppm above it with the slow offsets once its falling
edge is late. Release 1.4 fails both on the quantization of its count near 7.

The bound of 0.025 sample holds for crossing offsets of the toggle from
-0.05 ns to +0.30 ns. Over the whole window that sign-off can judge (-0.11 ns
to +0.57 ns at slow, -0.07 ns to +0.69 ns at fast, with the 5% derates and the
1.0 ns bound of the toggle's path) the derivation gives 0.0304 sample at slow
and 0.0329 sample at fast, above the target, and the model with the offset at
the window's ends gives 0.0302 and 0.0328 sample.

Testbench
---------

``test=sample_time`` releases ``rx_reset`` once at each of ten settings of
``adc_clk``, with ``clk`` at 7.142 ns: 12.40 ns, ``R`` of 7 with 300, 100 and
30 ppm either side, ``R = 7`` (12.4985 ns) twice, and 12.60 ns. Each rising
edge is scheduled at ``t0 + k T`` from its own index, so the mean period is
exact. At ``R = 7`` an ``adc_clk`` edge lies 1 ps before a rising edge of
``clk`` in one release and 1 ps after it in the other, where the toggle's four
phases are biased most. At the other settings an edge lies 1 ps after a
``clk`` edge at the time after the release where the changed model's error
from 40 us to 50 us peaks (run sweep18): 46.5 us at 7 - 300 ppm, 45.5 us at
7 - 100 ppm, 43.5 us at 7 - 30 ppm, 47.5 us at 7 + 100 and 300 ppm, and 43 us
elsewhere. In the model these placements come within 0.0010 sample of the
worst of 40 start phases at every setting (the edge 1 ps before a ``clk`` edge
at 12.60 ns), and at ``R = 7`` the placement
before the edge gives 0.0217 sample against 0.0200 for the worst of the 40.

Strobes rise midway between rising edges of ``clk``, where their own
synchronization adds no error. Axes 0 to 2 move at 0.45, -0.45 and 0.3 turn
per sample with ``OFFSET`` of 8 samples, and axis 3 at -0.1 turn per sample
resolves their whole turns. A frame's error is the position error divided by
the velocity, which is ``T_strobe`` less the true sample time of the strobe's
pin edge. The run fails when that error exceeds 0.025 sample from 40 us to
50 us after a release, or when the error is not within 0.1 sample from 10 us
after it. It prints ``FIGURE sample_time_error`` and
``FIGURE sample_time_lock_us``, the worst over the settings. The lock figure
cannot be less than the first valid frame, about 0.5 us after a release.

An eleventh step releases ``rx_reset`` at ``R = 7`` again and stops ``clk``
for 8 cycles (57 ns) 2 us later, in gear 1, with no strobe or frame in flight,
as the stall test does. It is judged from the restart: within 0.025 sample
from 40 us, within 0.1 sample from 10 us, and above 0.1 sample until at least
1 us after the restart, the course that the specification derives for a stop
that leaves the loop a quarter sample off when its jump lands in gear 0
(section Sample time base). The RTL gives 1.66 us to the lock after the
restart, the last frame above 0.1 sample at 1.45 us, and 0.0173 sample from
40 us (run stoptest21). The figures stay those of the ten releases. The copy
with ``gear_zero_q`` stuck at 0 in the unlocked check, a survivor of the
mutant check in run ecosign20, comes within 0.1 sample at the first frame
after the restart and fails the step; the bench caught it nowhere before.

The ``adc_clk`` model skips any wait shorter than half a picosecond. Such a
wait rounds to ``#0``, and Verilator, as sign-off builds the bench, then
raises the edge after the design's evaluation of that time step, so the
core's ``adc_clk`` mux output rose only at the next ``clk`` edge for the first
edge of every word (3,748 of 44,080 edges in the run). That moved the toggle's
edges by up to 3.5 ns and gave 0.0498 sample at 7 - 300 ppm. With the waits
skipped no edge is late, and the error read inside the tracker agrees with
the pins within 0.0024 sample at every setting.

The run takes the place of ``test=reset_soft +seed=3 +adc_period_ns=12.6``,
the bench's only run away from 12.4 ns, whose soft resets at 12.6 ns now run
as a second pass of ``test=reset_soft`` after ``adc_clk`` is switched to
12.6 ns under ``rx_reset``. The data-age check of every run uses the ECO's
0.025 sample. With the patched bench on release 1.4's RTL (run tbeco18), the
other eleven runs pass and ``test=sample_time`` fails at 0.0722 sample
(``R`` of 7 + 300 ppm), 0.0402 sample at ``R = 7``, and with no lock within
10 us at 7 + 100 ppm (27.89 us) and 7 + 300 ppm (21.90 us). The whole bench
took 8.2 s of simulation there, against 7.2 s before.

RTL
---

The receive unit gains ``sample_toggle_adc``, a flop on the rising edge of
``adc_clk`` that is 0 under ``rst_adc_n`` and while ``rx_clear_adc`` is high,
is cleared on the edge that steps the count and toggles on every other edge.
The tracker takes it through ``u_toggle_sync`` (``ifr_sync``, one bit) and adds
``toggle_last_q``, ``quarter_q``, ``measured_q``, ``quarter_error_q`` (15
bits), ``edges_q`` (two bits) and ``suspect_q``, 24 flops with the toggle, and
synthesis of the whole chip merges two (``jump_q`` into ``take_error``, and
one sign copy of ``geared_correction``). Every existing register keeps its
width.

The count error comes from release 1.4's adder and latency, unchanged, so the
layout reuses them. Its low 23 bits, with bit 22 inverted after a rising edge
of the toggle, are the edge error, to which the toggle's 0.125 ns compensation
and the rounding are added modulo half a sample. The result is rounded to
2^-16 sample and registered with its mark (``measured_q``), and the four-edge
sum takes it in the next cycle. The count window's terms are kept apart in
synthesis (``keep``), and the increment's update runs on a prefix adder with
the rounding bit as its carry in. The model matches all of it bit for bit.

The patched model writes a second vector file for the toggle design: the
12.40 ns run with an ``rx_clear`` at 15 us, then releases of ``rx_reset`` near
``R = 7`` on the same tracker, each followed by a clock stop, at two start
phases each, so that the edge check and the count check make the loop jump in
the second and last gears and some jumps fall on a cycle with a registered
edge. The patched RTL matches it on all 18,238 edges (run units19f). The
fourth review tried ten mutants of revision 3b's new logic on these vectors
(design review W2 and W8): every one is caught except the clear and the reset
of ``measured_q``, which are equivalent. The receive unit's bench checks the
toggle on 3,873 edges and fails on a toggle that the count step does not
clear. Both unit benches and the Verilator lint pass (``make eco-units``,
which ``make ci`` runs).

A module synthesis of ``ifr_sample_time`` alone (Yosys with its default ABC
mapping and the slow Liberty, run modsyn19, an estimate) gives 33,381 um2
against release 1.4's 28,938 um2. The four-state simulation
(``scripts/xstate_sim.py``) passes on the ECO's layout of revision 3e (run
xstate19, 1,386 cycles with no unknown control output).

Position history
----------------

Release 1.4 writes each position entry at the low eight bits of its sample
index, with the 16-bit index beside it, and counts the entries written since
the last flush. The extrapolator takes a target within that many samples of
the newest entry as inside the history and accepts a slot whose stored index is
the expected one. A slot of a dropped sample (``axis_enable[a]`` at 0 or a full
FIFO) that was written in the same epoch less than 65,536 samples earlier holds
another index and is refused. It can still hold a matching index if it was
last written before the last ``rx_reset`` or ``rst_n``, after which the index
starts again at 0, or a whole number of 65,536-sample wraps earlier.

The ECO keeps both out, and keeps release 1.5's rule otherwise: a target whose
entries ``n`` and ``n + 1`` were kept since the last reset, within the 254
samples up to the newest entry, reports ``valid`` 1 whatever was dropped after
them.

- Scrub. While the sample index runs through its first 256 values after
  ``rst_n`` or a receive reset (flag ``lap``), the history writer puts a scrub
  word on its write port in every cycle with no entry to write
  (``ph_scrub``). The word's stored index differs from its slot's address in
  bit 0, so it matches no expected index, and its position and index high
  byte are those of the last entry written, whose registers load on a write
  alone as in release 1.4. Its slot is
  the group of eight after the sample index's own group, the slot within it
  from a 4-bit cycle counter, and during a receive reset one of slots 0 to 15.
  The write port writes it into each macro that has no read and no waiting
  entry in that cycle, also under ``dp_clear``, so a datapath reset over the
  first lap does not stop it. A written entry carries the index that the
  sample index has when it reaches the writer (measured in the top-level bench,
  lead 0), so the scrub, a group ahead, never reaches a slot once its sample can
  have an entry, and each slot of a group is tried about seven times in the
  eight samples before. After ``rst_n`` slots 0 to 7 belong to samples that are
  always kept, since ``CONTROL``'s reset value keeps every axis and its first
  write ends after sample 20. A datapath reset does not restart the index, so
  it needs no scrub of its own, and a BIST run leaves every word at 0, which
  matches only slot 0 for an index of 0 and no pair of consecutive slots.
- Aged flag. Bit 8 of ``hist_count[a]``, the count of entries since the flush
  up to 255, is set once the newest entry is 16,384 to 49,151 samples old
  (``sample_index_next[15:14]`` against ``newest_index[a][15:14]`` with bit 15
  inverted), only on an axis with an entry. The extrapolator then takes the
  axis as holding one entry, so a target reports ``P[N]`` with ``valid`` 0 as
  it lies far beyond the newest entry, where the 16-bit age would have wrapped
  into the history. The next entry starts the count again at 1, so every entry
  before it is older than the oldest.

Two cases are not covered and are listed in the design specification (Resets):
a stop of ``clk`` longer than six samples within the first 256 samples after a
reset, whose dropped words skip their scrub, and an axis whose words are
dropped in a pattern that leaves one slot unwritten for 65,536 samples while
its other slots are written, which the aged flag does not see.

Two runs of the top-level bench end with the history cases, since sign-off
takes at most twelve runs, and ``test=history`` makes both alone. At the end of
``test=reset_soft``, ``rx_reset`` is pulsed twice 572 samples apart,
``OFFSET[0]`` is 65.69 samples, and every axis drops its words from sample 147
to sample 505 of the second epoch, so the slots of the gap hold the first
epoch's entries with the same indices; then, in the same epoch, every axis
drops its words from sample 1087 to 1135 with ``OFFSET[0]`` at 100.40 samples,
so that targets before that gap have both entries kept. At the end of
``test=reset_hard``, ``rst_n`` is pulsed twice 330 samples apart, the
configuration is written again, and every axis drops its words from sample
200, axes 0 and 1 for 50 samples and axes 2 and 3 for 80. Strobes 200 ns apart
follow each gap's end, with offsets of 3 to 200 samples. A target with an
entry needed in the gap must report ``valid`` 0 once a word after the gap has
reached the history, a target whose two entries were kept before the gap, since
the reset and within 252 samples of the strobe, and a target from two samples
after the first word that is surely kept must report ``valid`` 1 within the
accuracy bound (widened by the sample time's error before it settles), the
first within a whole turn. The margins are one core cycle and 0.1 sample, and
``axis_enable`` is taken as uncertain from 25 ns before to 150 ns after edge 24
of its write. Each case fails when it judged no target valid 0 or valid 1, and
the short gap also when it judged no valid target before the gap.

In every run that ``tb/run.sh`` makes, a check that it binds into the core
(``tb/ifr_tb_scrub_check.sv``) judges the scrub: after ``rst_n`` or a receive
reset, each macro's slot of index ``j`` must hold a scrub word or this epoch's
entry when the sample index steps from ``j + 8`` to ``j + 9``, and no scrub
word may land on a slot after this epoch's entry; the run fails without its
pass line. It reaches inside the design, so sign-off's bench, whose design check
refuses that, runs without it, and ``TB_NO_SCRUB_CHECK=1`` leaves it out for RTL
without the scrub.

The run ``test=history_wrap`` takes 3.4 ms of simulated time, which a
gate-level run could not finish, so it is an extra bench run of
``signoff/ifr_sample.toml`` for coverage and mutants, and ``make eco-units``
runs it with ``test=history``. At ``adc_clk`` 12.6 ns every axis is disabled at
sample 400 and enabled again in the middle of a sample, at the same phase as
the disable, after 65,376, 65,436, 65,476 and exactly 65,536 samples (axes 1,
0, 2 and 3). Axis 3's first word then carries the index that follows its newest
entry. Strobes start 40 samples before axis 3 comes back and are judged as in
``test=history``, axis 3 before its enable by the bench's own rule for a
disabled axis.

``test=history`` fails on release 1.5's RTL (stale entries reported valid in
the receive reset and ``rst_n`` cases), on the RTL of commit 5cbf761 (targets
before the short gap reported ``valid`` 0) and with ``lap`` held at 0;
``test=history_wrap`` fails on release 1.5's RTL and with the aged flag never
set. Run histtest26 (``runs/eco26.rst``) gives the lines.

Layout stage
------------

The ECO is laid out on release 1.4's routed database (the flow variant
``eco``) and written as the flow variant ``sample`` by ``make eco-sample``
(scripts in ``eco/layout/``). Every cell that the change does not touch keeps
its master, location and wiring, and each step starts from the database that
the step before it saved.

The patched RTL goes through the frozen flow's own synthesis, so its
registers carry the database's names. ``cone_patch.py`` matches registers by
name without the flop-type suffix that Yosys appends, compares every input
pin under 4,096 random register states, and proves each pin that it takes as
unchanged, and each frozen gate that the copy reuses, with ABC ``cec``. A
claim that fails its proof is copied instead, and the comparison is repeated
until every claim is proved. The cones of new and changed registers are copied
with the prefix ``eco_``, and dead gates are swept.

New cells start at the mean of the kept cells that the new ones connect to,
and each moves to the mean of the cells on its data nets until the places
settle. New registers take the scan twin of their cell and hang on the
nearest leaf of their own clock tree with fewer than eight loads, except the
toggle and its first stage, which hang on the leaves that place the crossing
offset (``SAMPLE_LEAVES`` in the Makefile), with the new gates that they drive
beside them. Leaf 29 of group 3, which the specification first named, already
drives eight loads, so the first stage hangs on leaf 31 of group 3, 28 um from
the toggle's leaf 68 of ``adc_clk``. Each new register is stitched into its
group's segment ahead of a register of that segment, so a segment's last
register stays last and the chains end within one register of each other.
Legalization moves new cells only.

Repair works on sign-off's extraction of release 1.4 and on placement
estimates for the new nets, in ``func``, ``capture`` and ``shift`` at slow and
fast: slew, load and fanout, then setup with sizing, pin swaps, load splitting
and cloning, aiming 0.2 ns above the estimate, then hold (0.05 ns). Its
rebuffering is left out, because it built chains of single-load buffers on
the copied logic, and so is buffer removal, which would remove cells of
release 1.4. A resized cell of release 1.4 keeps its place where its new size
fits beside the cells that cannot move, and gets its old size back otherwise.
Routing redoes only the nets whose pins changed, followed by antenna repair,
fill and the frozen finishing steps. The new chain list is
``build/flow/reports/ihp-sg13g2/ifr/sample/scan_chains.txt``.

The record ``runs/eco18.rst`` gives the first runs, whose copied logic missed
setup by 4.07 ns and the utilization limit, and ``runs/eco19.rst`` the
revisions and stage changes that followed, and ``runs/eco20.rst`` revision
3g and the layout that meets timing. The latest layout is run ecolayout20d
(revision 3g):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO, run ecolayout20d
   * - Registers
     - 11,880
     - 48 new, 18 removed, 107 with a changed input
   * - Cells
     - 88,860 on signal nets
     - 1,303 added, 964 removed, 208 resized in place, 0 moved
   * - Utilization (limit 52%)
     - 51.84%
     - 51.96%
   * - ``func`` setup at slow, sign-off (run ecosign20)
     - 0.066 ns (run final13)
     - 0.128 ns
   * - ``func`` hold at fast, sign-off
     - 0.080 ns (run final13)
     - 0.080 ns
   * - Scan chains
     - 1,448 or 1,449 flops
     - 1,451 or 1,452 flops

The placement step gives a new flop a buffer of its own for a scan wire longer
than 40 um, and lets the detailed placer's improvement move the new cells for
wire length after legalization; the repair aims 0.8 ns above its estimate. The
report times the routed wires with their capacitance scaled to the corners' RC
as sign-off does. A repair of the routed wires was tried twice (runs
ecolayout19i and sizetest20), and the route that has to follow it did not
finish either time, so the stage does not have it.

The layout of both changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the position history the stage does not yet give a layout that has been
signed off. Run ecolayout26c is ``make eco-sample NUM_CORES=12`` at commit
1d5d8f6 on release 1.4's ``eco`` database, which ``make eco`` had rebuilt byte
for byte (run rebuild26, ``runs/eco26.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, run ecolayout20d
     - Run ecolayout26c
   * - Registers
     - 48 new, 18 removed, 107 with a changed input
     - 57 new, 18 removed, 224 with a changed input
   * - Gates copied
     - not recorded here
     - 1,615, and 393 of release 1.4's reused as cone inputs
   * - ``func`` at slow after the repair, the repair's estimate
     - not recorded here
     - setup +0.020 ns, hold +0.300 ns (hold +0.060 ns at fast)
   * - Detailed route
     - no violation
     - stalled at 228 to 231 violations from the tenth iteration, stopped

The history change alters four inputs of each position history macro: the
write enable and enable, which take the scrub word, and address bit 0 and data
bit 0, which the scrub word's inverted index bit gives registers of their own.
Their new nets have to reach the macros' pins, which lie off the routing grid,
and the stage's incremental route does not close them, where release 1.5's
change left every macro input as it was. In run ecolayout26c the scrub word
also set the position to 0, which changed the input of the 48 position
registers; the scrub word now keeps the last entry's position, and the layout
stage at these patches (run ecolayout26d, commit c2a3264) stopped at its
repair's placement check with one added buffer outside the rows, before any
route. Release 1.5 (below) stays the ECO's signed-off layout.

Review
------

The first revision failed its review (Design review, Review of the sample time
ECO, T1 to T6) and the second its second review (U1 to U11). This revision
answers them as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Change
   * - T1
     - Four edges make one correction, so the ripple from edge to edge is gone,
       and gear 1 is damped at 2.1 and the last gear at 4.3. A bias step of
       1/4 cycle adds 0.0016 sample at most, and the ratio check gives
       0.0215 sample at ``R`` = 7 + 2 ppm, where the first revision gives
       0.0264
   * - T2
     - The second revision's count check and edge check stay, derived again
       for four phases: a correct ``s`` gives count errors within 0.143 sample
       against 0.307 for one half a sample off, and a settled loop's edge
       errors stay within 0.124 sample against the 3/16 that marks it. The
       stop check passes at 0.0193 sample
   * - T3
     - The toggle's path is bounded by ``set_max_delay 1.0
       -ignore_clock_latency`` with the frozen ``set_false_path -hold``, the
       form that sign-off accepts, and the trees' share of the offset is
       fixed by the leaves. The bound over the whole window is stated
       (0.0304 and 0.0329 sample) and exceeds 0.025 sample
   * - T4
     - The ratio check keeps 66 ratios, 56 start phases and the lock from a
       release of ``rx_reset``, with the layout's offsets
   * - T5
     - The drift band follows from the last gear's time constant of 16 samples
       (about 2,200 ppm), and the alias margin adds the jump's 7.07 ns, half a
       cycle and the offset's 0.07 ns, 10.7 ns against 12.4 ns
   * - T6
     - Flop area is the kit's Liberty figure for ``sg13g2_sdfrbpq_1``
       (63.50 um2), the toggle is 0 under ``rst_adc_n`` and during
       ``rx_clear_adc``, and the scan figures are restated for eight flops
   * - U1, U2
     - No falling toggle remains. The toggle changes on the rising edge of
       ``adc_clk`` only, so neither the duty cycle nor the fall time at the
       pin enters, and no condition on them is needed. The second revision
       fails the ratio check with the falling edge 0.625 ns off
   * - U3
     - The edge error is stated as the error before the count's 3.5 ns is
       added, and the constant (1,174,405 in units of 2^-24 sample) is given
   * - U4
     - Gone with the falling toggle. The toggle resets with ``rst_adc_n`` like
       the count register on the same edge
   * - U5
     - The offset uses the first stage's own ``sg13g2_sdfrbpq_1`` setup and
       hold on the layout, each part is given at slow and fast, and the leaves
       that place it are named (``clkbuf_leaf_68_u_adc_test_mux_root_regs``
       and ``clkbuf_leaf_29_u_mux_g3_root``, 0.19 ns and 0.06 ns). The loop
       takes the offset as 0.125 ns, the middle of the two
   * - U6
     - A stop of ``clk`` must last less than 255 samples, 12.64 us at
       12.40 ns
   * - U7
     - The area comes from the kit's cell areas: 4,420 um2 before repair and
       about 5,500 um2 after it
   * - U8
     - The open items of the plan and the integration notes give 0.11 sample
       as release 1.4's figure and name what the ECO still lacks
   * - U9
     - Text and model agree: the toggle changes from the first rising edge
       after a reset or clear, and each count step sets it to 0
   * - U10
     - The interface states the bound over ``R`` from 6.944 to 7.057
   * - U11
     - The stop check's run length is stated, 55 us after the restart, and the
       check takes 10 s to 14 s

Revision 3b, made for the layout's timing and area, went to a fourth review
(design review W1 to W9). Revision 3c answers it: the model's third set of
crossing delays holds the Gray bits at the constraints' 3.5 ns (W1), the
tracker vectors reach jumps on cycles with a registered edge (W2), and the
specification's tables and text follow the change (W3 to W7). W8 lists the
equivalent mutants, and W9, the compensation's value, stays open.

Release 1.5
-----------

Release 1.5 is the ECO at commit 0edee90, with the sample time change alone. Run final15, one uninterrupted
``make signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 7" RUN=final15`` of
that commit from an empty ``build/`` (``runs/final15.rst``), built release
1.4, ran the layout stage on its ``eco`` database and signed the ``sample``
variant off with ``signoff/ifr_sample.toml`` in ``func``, ``shift`` and
``capture`` at every corner. The verdict is SIGNOFF OPEN with 28
checks passed: the frozen check with the names that
``eco/frozen_except.py`` writes (48 registers added, 18 removed, 946 gates
swept), setup (0.128 ns at slow), hold (0.080 ns at fast), the
goals on the bench's figures (0.0218 sample, lock 0.51 us), DRC, LVS
and IR drop among them. The mutant check (24 of 30 caught against 26)
and routing (the tool row that release 1.4 has too) are open on their rows of
``signoff/pending``; the survivor in the change that run ecosign20 left,
``gear_zero_q`` stuck at 0, is caught by the clock-stop step now, and the
survivors left are in release 1.4's logic. The crossing offset on that layout
is 0.276 and 0.281 ns at slow and 0.090 and 0.089 ns at fast (window -0.05 to 0.30 ns), and the model gives 0.0242 sample at these offsets;
the compensation (``TOGGLE_OFFSET``, 0.125 ns) is not moved to their middle
(design review W9). Every project step passed on the ECO's layout (clock
report, four-state simulation, memory BIST, utilization 51.96%, hold share
1.91%, shift IR, pad ring, routing layers, supply currents, scan
shift, mode change and timed scan shift, drop maps, hand-off views and the
toggle's offset). The memory BIST at speed, outside ``make signoff``, passed
on run ecolayout20d's database, which run final14 rebuilt byte for byte, and
whose picture final15's layout draws byte for byte too (run mbistspeed21,
``runs/eco21.rst``).

Still open: a release run (``signoff run --release``) of the ECO was not made;
the error bound of 0.025 sample rests on the offsets at the slow and fast
corners and is not met over the whole window that sign-off can judge (design
review V3); and ``TOGGLE_OFFSET`` stays where design review W9 found it.
