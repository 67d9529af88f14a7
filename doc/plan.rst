Design specification
====================

Toile-IFR is a four-axis homodyne interferometer receiver in IHP SG13G2. It
deserializes eight ADC channels (an I and a Q channel per axis), removes each
axis's ellipse errors, computes the fringe phase with a pipelined CORDIC and
unwraps it into a 48-bit position. A fit engine estimates every axis's ellipse
by recursive least squares and feeds the correction. On each strobe from the
motion controller an extrapolator reports all four positions at a common data
age, and a framer sends them on a 16-bit bus with a forwarded clock. SPI
carries configuration, the data-age offsets and the start of the memory BIST.
What is seen at the pins and registers is specified in the chapter Ports and
registers. This chapter specifies the implementation.

The chip is one flat level named ``ifr``. The top module ``ifr_chip`` holds
the 88 pads and the core module ``ifr_core``. There is no hardened partition.
The design has 69,037 logic cells at ``FIT_MACS`` = 1 (run place3), 2.2 times
the planned 32,000, and with its nine SRAMs it still fits one flat run, which
needs no abstract views, no split of the IR-drop limit and no separate flat
timing.

The whole design was synthesized (run synth1) and placed three times (runs
place1, place2 and place3) on a 2.5 mm trial die, and the die was then set at
2.8 mm from those runs at RTL freeze. Figures from the runs name the run. Placement figures rest on estimated wire parasitics and
ideal clocks, so they are estimates, as is every size, delay and margin below
that is derived from the kit's views.

Units and data flow
-------------------

Samples flow from the ADC pads on the west and south edges through the receive
unit and its FIFOs into one correction lane, which writes every sample to two
memories of its axis: the raw pair to a sample history, read by the fit engine,
and the position with its sample index to a position history, read by the
extrapolator. The fit engine returns correction parameters to the lane. The
extrapolator's results leave through the framer on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 16 30 44 10

   * - Unit
     - Modules
     - Function
     - Shift group
   * - receive
     - ``ifr_receive``, ``ifr_async_fifo``
     - Eight channels of four lanes at 80 Mb/s, first stage on the falling edge
       of ``adc_clk``, words aligned by ``adc_frame``, one FIFO per channel
     - 0
   * - sample time
     - ``ifr_sample_time``
     - Tracks the fractional sample index at every core cycle
     - 1
   * - lane
     - ``ifr_lane`` with ``ifr_lane_arbiter``, ``ifr_correction``,
       ``ifr_cordic``, ``ifr_unwrap``, ``ifr_history_writer``, and
       ``ifr_pos_hist_port``
     - Pops one axis's I/Q pair per cycle, corrects it, computes its phase,
       unwraps it into the position and writes both histories
     - 1
   * - fit engine
     - ``ifr_fit_engine``, ``ifr_fit_mac``, ``ifr_sample_hist_port``
     - One RLS step per axis in turn on the ellipse conic, then conversion to
       the lane's five parameters, with ``FIT_MACS`` multiply-accumulate units
     - 2
   * - extrapolator
     - ``ifr_strobe_sync``, ``ifr_extrapolator``
     - Positions of all axes at the target time of each strobe, into one of two
       position sets
     - 3
   * - framer
     - ``ifr_framer``
     - 13-word frames at 70 MHz
     - 3
   * - control
     - ``ifr_spi_slave``, ``ifr_config``, ``ifr_mbist``
     - SPI slave, register file, status and interrupt, March C- BIST of all
       nine macros
     - 3
   * - clocks and resets
     - ``ifr_clocking``, ``ifr_resets``, ``ifr_reset_sync``, ``ifr_sync`` and
       the cell wrappers
     - Clock muxes, shift stagger, reset synchronizers, soft-reset stretch
     - 3

Axis ``a`` is I on channel ``2a`` and Q on channel ``2a+1``. The lane has 140 M
pair slots per second for the 80.6 M pairs per second of four axes at the
constrained ADC clock, so it is 57.6% loaded and never needs to stall. The
arbiter pops, each cycle, one axis whose two FIFOs are both non-empty, round
robin from the axis after the one served last.

The correction computes ``x = I - p`` and ``y = ((Q - q) g - x s) c`` with
``s`` the sine and ``c`` the inverse cosine of the quadrature error, saturating
and keeping at least 17 bits into the CORDIC. Each axis's parameter set is
double-buffered and swapped between two samples of that axis. The CORDIC gives
the phase as an unsigned 16-bit fraction of a turn, one pair per cycle. The
unwrap takes the step ``phase - last_phase[a]`` modulo 2^16 as a signed 16-bit
value, adds it to the 48-bit position and flags a step larger than
``DOPPLER_LIMIT``. The step, its wrap and the accumulate close in one cycle
with the axis state in registers, because after a FIFO backlog the same axis
can come on consecutive cycles. Full Doppler is 0.45 turn per sample (9 MHz
fringe rate at 20 MS/s).

The lane's number formats and pipeline:

.. list-table::
   :header-rows: 1

   * - Signal
     - Format
   * - ``I``, ``Q``, ``p``, ``q``, ``s``
     - signed Q1.15
   * - ``g``, ``c``
     - unsigned Q2.14 (1.0 = 0x4000)
   * - ``x = I - p``
     - signed Q2.15, 17 bits
   * - ``(Q - q) g``, ``x s``
     - exact products, 33 bits
   * - ``u = (Q - q) g - x s``, ``y = u c``
     - signed Q3.15, 18 bits, rounded and saturated
   * - CORDIC inside
     - 22 bits with two guard bits, angle 20 bits in 2^-20 turn
   * - Phase
     - unsigned 16 bits, 2^-16 turn
   * - Position
     - signed 48 bits, 2^-16 turn, ``pos[15:0]`` always the last phase

The CORDIC pre-rotates by a quarter turn and then runs 15 vectoring iterations,
with ``x`` frozen from iteration 8, where its change falls below the phase LSB.
Its worst error against ``atan2`` of the same integers is 2.0 LSB at a radius
of a quarter of full scale or more. The unwrap adds the signed step to the
fraction and carries plus or minus one into ``pos[47:16]`` when the step
wraps.

.. list-table::
   :header-rows: 1

   * - Cycle after the pop
     - Stage
   * - 0
     - Arbiter register (axis, tag, I, Q)
   * - 1
     - Correction stage 1, parameter set of the axis taken, sample history
       write registered
   * - 2 to 6
     - Correction stages 2 to 6
   * - 7 to 18
     - CORDIC stages 0 to 11
   * - 19
     - Unwrap, axis state updated
   * - 20
     - History writer, position history write and ``newest_index``

A fit result arriving in cycle ``k`` is used by samples popped from cycle
``k + 1``. With ``fixed_params`` set the ``FIXED`` registers are loaded into
the sets in use every cycle.

The fit engine takes the newest sample of each axis in turn, runs one RLS step
on the axis's ellipse conic and converts the result to ``p``, ``q``, ``g``,
``s`` and ``c`` (see `Fit engine`_). ``FIT_MACS`` (1 to 4) sets the count of
pipelined 32 x 32 into 64 bit multiply-accumulate units. Run synth1 set it to
1, the nearest to the planned size, and 1 is the RTL default (see
`Area and utilization`_). The sample rate does not depend on it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk``
     - pad ``clk``
     - 7.142 ns in ``func``, 25 ns in ``shift`` and ``capture``
     - Core, in three group trees ``clk_g1``, ``clk_g2``, ``clk_g3``
   * - ``adc_clk``
     - pad ``adc_clk``
     - 12.5 ns nominal, constrained and simulated at 12.4 ns
     - Receive unit and FIFO write sides (``clk_adc``)
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 50 ns
     - SPI shift logic (``clk_spi``)
   * - ``out_clk``
     - ``clk`` divided by 2
     - 14.284 ns
     - None. Generated on the output of ``u_out_clk_buf`` and forwarded with
       ``out_d`` and ``out_frame``

``adc_clk`` and ``spi_sclk`` are asynchronous to ``clk``. The ADC clock is
constrained and simulated at 12.4 ns, 0.8% above the nominal 80 MHz, as margin
for the ADC's clock tolerance. A lossless design then shows 20.16 MS/s per
axis, so one sample lost at the edge of a 10 us window still reads above
20.0.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - any
     - Every domain on its own pad clock, no stagger
   * - ``shift``
     - 1
     - 1
     - Every domain on ``clk``, groups staggered by 2 ns
   * - ``capture``
     - 1
     - 0
     - Every domain on ``clk``, no stagger

Shift groups
~~~~~~~~~~~~

The scan flops form four shift groups by unit, each planned to hold 20 to 30%
of the flops. A unit may move to another group once the counts are known. In
the chains of run place3 the groups hold 1,614 (14%), 3,058 (27%), 4,214 (37%)
and 2,465 (22%, 66 of them in the SPI domain) of the 11,351 scan flops. The
retiming of the fit engine put group 2 above its share, and group 0 stays
below it, so a unit of group 2 is the first candidate to move.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Group
     - Units
     - Clock
     - Shift tap
   * - 0
     - Receive unit, FIFO write sides
     - ``clk_adc``
     - 0 ns
   * - 1
     - FIFO read sides, sample time, lane, position history write buffers
     - ``clk_g1``
     - 2 ns
   * - 2
     - Fit engine, sample histories, fit state
     - ``clk_g2``
     - 4 ns
   * - 3
     - Extrapolator, position histories, framer, configuration, strobe and
       reset synchronizers, BIST, ``out_clk`` divider, SPI domain
     - ``clk_g3``, ``clk_spi``
     - 6 ns

The stagger keeps the bond wires from seeing every flop switch on one edge in
shift. A delay line (``ifr_delay_line``) after the ``clk`` pad gives taps at
2, 4 and 6 ns at the slow corner, with tap 0 the pad clock itself. Each step
is two ``sg13g2_dlygate4sd3_1`` cells and one ``sg13g2_dlygate4sd1_1``
(``DELAY_LONG_CELLS`` = 2, ``DELAY_SHORT_CELLS`` = 1). With the built trees of
the trial clock-tree run on the place1 database a long cell takes about
0.76 ns at the slow corner, and a short one about 0.33 ns in the kit's
Liberty at the same load, so a step is about 1.85 ns of cells. The group trees
add the rest. Three long cells a step gave offsets of 2.41 ns to 2.53 ns in
that run and two gave 1.65 ns to 1.77 ns, so neither met the target of
2.0 ns plus or minus 0.3 ns between consecutive groups' mean arrivals in
``shift`` at the slow corner. The target applies at the registers and is
measured by the clock report on the final layout. At the fast corner the steps
shrink to about half, which still separates the groups.

Group muxes (``ifr_clock_mux``, one ``sg13g2_mux2_2``) select the tap in
``shift`` and the undelayed clock otherwise: ``u_mux_g1``, ``u_mux_g2`` and
``u_mux_g3`` for the core groups, ``u_adc_test_mux`` for ``adc_clk`` against
``clk`` (group 0 shifts on tap 0, so it needs no group mux), and
``u_spi_shift_mux`` with ``u_spi_test_mux`` for the SPI domain.

The delay line, the muxes, the clock buffer and the clock gates are kept
through synthesis and buffer removal, which would otherwise strip the delay
cells. Each mode's constraints disable the unselected input arc of every clock
mux, because the timer does not drop it for a constant select and would time
the ADC domain on ``clk`` as well.

Group 3 holds two trees, the core tree (about 2.1 ns to 2.6 ns of insertion,
an estimate) and the SPI tree (about 0.8 ns to 1.0 ns). The SPI tree's shift
branch therefore passes a balancing delay (``u_spi_balance``,
``ifr_delay_cells``, ``BALANCE_CELLS`` cells, sized from the built trees) so
that the group meets its skew target across both trees. In the trial
clock-tree run the SPI tree arrived 0.6 ns after the core tree with one cell,
a group skew of 0.80 ns, and the clock report found the two trees centred
with no cell, so ``BALANCE_CELLS`` is 0. The wrapper stays, so that the
balance can be set again from the final trees.

Shift select and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One non-scan flop, ``u_shift_retime`` (an ``sg13g2_dfrbpq_1`` clocked through
``u_shift_retime_clock`` by the inverted ``tap6_spi``), takes ``test_mode &
scan_en`` on the falling edge of the latest shift clock, which is tap 6 after
the SPI balancing delay. Its output ``scan_shift`` is the select of every group
mux, the scan enable of every scan flop and the ``SCE`` of every clock gate.
The raw ``scan_en`` reaches nothing else.

Retiming the scan enable keeps ``scan_en`` from reaching the later groups
before their last shift edge of a cycle, since the tester may move it up to
10 ns after the ``clk`` pin edge while group 3 shifts at about 9 ns. Taking the
select from the latest mux input, balancing delay included, makes it change
only while every mux input is low, so a mode change adds or moves no clock
edge. The window is derived at the 25 ns period with ``d`` the balancing delay:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event (from the ``clk`` edge at the delay line)
     - Time
   * - Latest input (``tap6_spi``) falls, select flop clocked
     - 18.5 ns + ``d``
   * - Earliest input (tap 0) rises again
     - 25 ns
   * - Window for the select to settle at every mux
     - 6.5 ns - ``d`` (about 5 ns for ``d`` of 1.5 ns)
   * - ``scan_en`` settled at the flop (10 ns at the pin, pad and wire)
     - about 11 ns, 7.5 ns ahead of the flop
   * - ``scan_shift`` settled at every scan flop and gate
     - about 21 ns, ahead of group 0's next edge at 25 ns plus insertion and
       about 10 ns after group 3's last edge

The ``func`` and ``capture`` constraints hold the output of
``u_shift_retime`` at 0. The ``shift`` constraints leave it free and cut the
select arcs of the group muxes instead, so shift mode times every path from the
flop to the scan enables and clock-gate ``SCE`` pins from the falling edge of
``tap6_spi``. The cut is safe because the select changes only while every mux
input is low, which the mode-change netlist simulation shows (see `Scan`_). In
RTL simulation the delay cells carry no delay.

Output clock
~~~~~~~~~~~~

``out_clk_level`` is a divider flop on ``clk_g3`` that toggles every cycle
(reset 0). It reaches the pad through ``u_out_clk_buf`` (``ifr_clock_buf``,
one ``sg13g2_buf_4``), and the generated clock is created on that buffer's
output. The framer launches a new word on the ``clk_g3`` edge at which
``out_clk_level`` goes from 0 to 1, which is the edge at which ``out_clk``
rises. The output paths are timed with a multicycle of 2 (setup, ``-start``)
and 1 (hold) from ``clk`` to ``out_clk``, and a testbench assertion checks that
the output registers change only on that edge. In the test modes ``out_clk`` is
an ordinary output timed against ``clk``.

Macro clocks
~~~~~~~~~~~~

The macros' clock pins are balanced about 0.5 ns to 0.8 ns ahead of the
registers around them. That gives the read path more room and lowers the hold
that the macro inputs need (see `Budgets`_).

Resets
------

``rst_n`` asserts asynchronously everywhere. It is released through an
``ifr_reset_sync`` (two flops) in the core domain (``rst_core_n``, clocked by
``clk_g3``, used by every core group) and in the ``adc_clk`` domain
(``rst_adc_n``). The SPI domain takes ``rst_n`` directly, since ``spi_sclk`` is
stopped while ``spi_cs_n`` is high at the release. In both test modes
``ifr_reset_sync`` passes ``rst_n`` straight through, so the tester controls
every asynchronous reset.

The ADC pin registers (``fall_d_q``, ``fall_frame_q``) and the data half of
the retiming stage behind them (``rise_d_q``) have no reset. In ``capture`` the
release of ``rst_n`` comes after the tester's 10 ns input window, and with the
delay that removal at the rising-edge registers needs, it reached the
falling-edge registers 4.5 ns too late for recovery (run final6). Without a
reset they take the pins at every falling edge, also while ``rst_n`` is low.
``rise_frame_q``, which starts a word, and the frame alignment behind it keep
their reset, so the first word after a release is built only from pins sampled
at or after the falling edge that took its frame bit.

``spi_cs_n`` high clears two flops asynchronously, the frame flag
``frame_open``, which restarts the bit counter at the next access, and the
``spi_miso`` output flop, so no combinational path runs from the ``spi_cs_n``
pin to the ``spi_miso`` pin. The held
write word, the request and acknowledge toggles and their synchronizers are
reset by ``rst_n`` alone, so raising ``spi_cs_n`` right after the last bit
neither loses the write nor makes a second one. ``spi_sclk`` is stopped while
``spi_cs_n`` is high, which is why that clear is asynchronous. It is timed as
an asynchronous input with a recovery of at least 25 ns before the first edge.
In the test modes ``rst_n`` resets the frame flag instead.

The soft resets are the ``CONTROL`` bits ``rx_reset`` and ``dp_reset``, levels
in the core domain. ``ifr_resets`` turns them into:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Signal
     - Domain
     - Use
   * - ``rx_clear``
     - core
     - Synchronous clear of the FIFO read sides and the sample-time tracker.
       The lane restarts every axis's position and history count on it
   * - ``dp_clear``
     - core
     - Synchronous clear of the lane, fit engine, extrapolator, framer and
       strobe synchronizer output. Also 1 while ``bist_busy``
   * - ``rx_clear_adc``
     - ``adc_clk``
     - ``rx_reset`` through ``ifr_sync``. Synchronous clear of the receive unit
       and the FIFO write sides, sample counter to 0
   * - ``dp_hold_adc``
     - ``adc_clk``
     - ``dp_reset`` through ``ifr_sync``. The receive unit drops its words

Each unit takes the two core clears through its own register copy in
``ifr_core``, one cycle after ``ifr_resets``, so every unit sees them in the
same cycle and no clear net spans the die. Both core clears stay 1 for 16 core
cycles (114.3 ns) after their bit falls.
That covers the three ``adc_clk`` cycles of the synchronizer plus four more at
12.4 ns (86.8 ns), so the write side of every FIFO leaves its clear before the
read side, and the read side never starts against an old write pointer. While
``dp_clear`` is 1 the read sides discard whole I/Q pairs, so the FIFOs hold no
stale samples at release. ``rx_reset`` is a synchronous clear in the
``adc_clk`` domain, so no reset is derived from logic. The minimum lengths and
what each reset does at the ports are in the chapter Ports and registers.

After every datapath reset, which includes every BIST run, the fit engine first
writes each axis's starting state (covariance ``delta * I``, the conic of a
unit circle), because the memory holds BIST patterns or random data and RLS
cannot leave a zero covariance. A per-axis count of history entries written
since the clear keeps the fit engine and the extrapolator off entries that were
never written. The first sample of each axis after either soft reset, and
after ``rst_n``, loads the last phase and the position without accumulating or
flagging.

Crossings
---------

Every crossing and asynchronous input is bounded by ``set_max_delay`` of at
most 7.0 ns with ``set_false_path -hold``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Crossing
     - Direction
     - Scheme
   * - FIFO write pointer, one per channel
     - ``adc_clk`` to core
     - Gray code through a two-flop ``ifr_sync``. The FIFO words are qualified
       by it
   * - FIFO read pointer, one per channel
     - core to ``adc_clk``
     - Gray code through a two-flop ``ifr_sync``
   * - Sample count (8 bits)
     - ``adc_clk`` to core
     - Gray code through ``ifr_sync``, extended to 16 bits and filtered by the
       tracker
   * - FIFO overflow events, one per axis
     - ``adc_clk`` to core
     - Toggle through ``ifr_sync``, edge-detected in ``ifr_config``
   * - ``rx_reset``, ``dp_reset``
     - core to ``adc_clk``
     - Levels through ``ifr_sync``
   * - ``axis_enable[3:0]``
     - core to ``adc_clk``
     - Levels through ``ifr_sync``, each bit on its own. A word takes the old
       or the new value, and both channels of an axis take the same bit
   * - SPI write
     - SPI to core
     - The word is held in the SPI domain and announced by a toggle through
       ``ifr_sync``. The core copies the held word (qualified)
   * - SPI read
     - SPI to core and back
     - Request toggle in, core holding register loaded in one cycle, then the
       acknowledge toggle back. The SPI domain shifts the word out after the
       dummy byte (qualified)
   * - ``spi_cs_n``
     - pin to SPI
     - Asynchronous clear of the frame flag and the ``spi_miso`` flop, at least
       25 ns before the next ``spi_sclk`` edge
   * - ``strobe``
     - pin to core
     - Two-flop ``ifr_sync`` and an edge detector
   * - ``rst_n``
     - pin to core and ``adc_clk``
     - Reset synchronizer (``ifr_reset_sync``)
   * - ``irq``
     - core to pin
     - Flop output, bounded by ``set_max_delay``

Two FIFOs of an axis are written together, on the same ``adc_frame``-aligned
word, only when neither is full. Their read pointers cross separately, so a
write to one alone would pair I of one sample with Q of the next from then on.
The I FIFO of axis ``a`` is 24 bits wide (``{sample_index[7:0], I}``) and the
Q FIFO 16 bits. No scan chain ends on a synchronizer's first stage.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 34 8 12 24

   * - Instance
     - Macro
     - Count
     - Clock
     - Users
   * - ``u_sample_hist_0`` to ``_3``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - ``clk_g2``
     - Lane writes ``{I, Q}``, fit engine reads
   * - ``u_fit_state``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1
     - ``clk_g2``
     - Fit engine read-modify-write, 64 words per axis
   * - ``u_pos_hist_0`` to ``_3``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - ``clk_g3``
     - Lane writes ``{pos[47:0], index[15:0]}``, extrapolator reads

Every macro sits in a wrapper (``ifr_sram_256x32``, ``_256x48``,
``_256x64``) with the macro as ``u_macro``, ``A_DLY`` tied to 1 and the byte
masks to all ones. The macros' clock-to-output is about 5.2 ns to 5.5 ns at the
slow corner (kit Liberty, 256x64) against the 7.142 ns period, so the read data
is registered in the first flop after the macro pins with no logic between. A
read issued in cycle ``t`` is seen at the wrapper output in cycle ``t+2``.
Entries are written at the address ``index[7:0]`` of their sample.

Port rules:

- Sample history. The lane's write wins, and the fit engine's read retries in
  the next cycle (``ifr_sample_hist_port``). A retry waits at most as long as
  one axis's FIFO backlog of eight samples.
- Position history. The extrapolator's read wins, and the lane's write waits in
  a buffer of two entries common to the four macros (``ifr_pos_hist_port``).
  A read whose address is waiting takes the newest waiting word. The
  extrapolator reads each macro on exactly two consecutive cycles per accepted
  strobe, the lane writes at most one macro per cycle, and one waiting entry,
  the older first, goes to its macro in every cycle in which that macro is
  free. A write is held back only by a read or by an older waiting write of its
  own axis, so no more than two writes wait at once, and an assertion checks
  that a third never does. The buffer is empty again a few cycles after the
  reads, long before the next strobe 28 cycles or more later.
- Fit state. The read-modify-write is scheduled statically, with forwarding
  for every read-after-write inside the pipeline depth and an assertion that
  checks it.
- BIST. ``ifr_mbist`` owns all nine macros through their BIST ports while
  ``bist_en`` is 1, only while the datapath is held in reset. The kit allows no
  access one cycle either side of a change of ``A_BIST_EN``, so ``bist_en``
  rises one cycle before the first BIST access and falls after the last read
  data is back. Every macro has its own copy of the BIST port registers and
  compares its own read data, so no BIST net spans the die.

Sample time base
----------------

The time base of the datapath is the sample index, not the core cycle.
Samples are exactly uniform, so slopes in sample units are exact and common to
all four axes. Stamps of whole core cycles would not be exact. At the 12.4 ns
ADC clock samples are 6.945 core cycles apart, integer stamps
differ by 7 and about once in 18 samples by 6, and at full Doppler the slope
from a 6-cycle pair overstates the true one by 16%, which puts about 0.25 turn
of error into a position extrapolated over 25 cycles. Each axis crosses through
its own synchronizers, so the axes would err on different strobes and a frame
would have no common data age.

Sample ``n`` is acquired at the ``adc_clk`` rising edge that opens word ``n``
(the cycle with ``adc_frame`` high). The receive unit counts words in 8 bits
and passes the count as Gray code, which changes three ``adc_clk`` cycles
(0.75 sample) after the word begins. The tracker (``ifr_sample_time``) extends
the synchronized count to 16 bits and runs a second-order loop (phase and
increment) every core cycle. Its output ``sample_time`` is
``s(t) = n + (t - t_n) / T_sample``, unsigned 16.8, compensated for the 0.75
sample of word assembly and the 2.5 core cycles of synchronization. It also
gives ``sample_period_inc``, samples per core cycle as unsigned 0.16, and the
extended count with which the lane widens the 8-bit FIFO tags to 16-bit sample
indices.

The loop keeps ``s`` as unsigned 16.24 and the increment as unsigned 0.24,
starting at the nominal 7.142 / 50 samples per cycle. Only count steps of
exactly one are measurements. The first arms the loop and the second makes it
jump to the measurement, so a catch-up after reset is never taken as a
measurement. Each error, measured value less ``s``, corrects ``s`` by a
proportional share and the increment by an integral share. An error of two
samples or more makes it jump again. The gains shift down in three gears (2^-2
and 2^-6 for 64 corrections, then 2^-4 and 2^-11 up to 576, then 2^-6 and
2^-15), so it locks fast and then averages the half-cycle quantization of the
crossing.

.. list-table::
   :header-rows: 1

   * - ``adc_clk`` period
     - Lock (error within 0.1 sample)
     - Worst error after 40 us
   * - 12.40 ns
     - 5.5 us
     - 0.011 sample
   * - 12.45 ns
     - 5.2 us
     - 0.015 sample
   * - 12.50 ns
     - 26.6 us
     - 0.099 sample
   * - 12.55 ns
     - 5.4 us
     - 0.014 sample
   * - 12.60 ns
     - 5.5 us
     - 0.009 sample

The figures come from the tracker's reference model over six phase pairs per
period. At exactly 12.5 ns a sample is 7.0008 core cycles, so the sampling
phase of the count step drifts through a cycle only every 62 us, the loop
cannot average the quantization, and the error follows that slow sawtooth up
to 0.1 sample (0.045 turn at full Doppler). With the strobe's 0.032 turn that
is 0.077 turn, just inside the bound of 0.080 turn. The accuracy bound of the
chapter Ports and registers applies from 40 us after a release, which covers
the lock at every period, and the testbench runs the ADC clock at 12.4 ns.

A sweep of the RTL over 1,792 releases per period (run tracker12, periods
12.40 to 12.60 ns, axes at up to 0.45 turn per sample) found more near
12.5 ns than the model. At 12.50 ns the last miss of the accuracy bound came
38.4 us after a release, so the 40 us keeps only 1.6 us. At 12.498 ns the
sample time's error reached 0.105 sample with no lock within 120 us, and the
worst position error from 40 us on was 0.0785 turn against a bound of
0.0799 turn. The interface states 0.11 sample for this band, and the extra
testbench runs the strobe test at 12.5 ns. Narrowing the band needs an RTL
change of the tracker, such as a dither of its phase, which has not been
tried.

On the synchronized strobe edge the extrapolator takes
``T_strobe = s(now) - 2.5 cycles``, the strobe pin time in samples, within half
a core cycle. The positions stored in the history carry the sample index, so
interpolation and extrapolation use exact sample spacing. The error left at
full Doppler is the strobe quantization of half a core cycle, 0.072 sample or
0.032 turn, inside the accuracy bound of one core cycle of motion plus
1/64 turn.

Fit engine
----------

The fit engine regresses each sample onto the conic

``a I^2 + 2h IQ + c Q^2 + d I + e Q + f = 0`` with ``c = 1 - a``,

that is ``y = -Q^2`` on ``(I^2 - Q^2, 2IQ, I, Q, 1)`` for ``(a, h, d, e, f)``.
Normalizing by ``a + c = 1`` rather than by a constant term of 1 keeps every
coefficient bounded. The constant-term form has no solution for an ellipse
through the origin (radius 0.3 with offset (0.3, 0) is inside the specified
range) and huge coefficients near one. The starting state is the unit circle,
``(0.5, 0, 0, 0, -0.5)``, with covariance ``2^14 I``.

Each step applies a forgetting factor of 256/257 to the covariance and updates
it in square-root gain form, with a gain scale taken from a reciprocal square
root that is never above the true value. The correction ``g g'`` then never
exceeds the exact one, so the covariance stays positive definite. The
covariance is stored as its upper triangle, so it stays symmetric. A step whose
denominator is not positive writes nothing back.

A step in which any covariance diagonal read is at or above its start value of
2^14 runs without forgetting, and so does the first step of every axis.
Forgetting alone lets the covariance grow in directions that the samples do not
excite, such as a small vibration arc held for a long time, until it saturates
at 2^15 and no step writes back. The fit model's check of 3,700 steps on a
0.04-turn arc after a full turn (``make model``) keeps the largest diagonal at
16,404 with the bound, against 32,768 and 250 steps that write nothing back
without it. The RTL runs the same 4,000 samples in the windup unit bench
(``tests/unit/fit/windup_tb.sv``) and matches the model bit for bit: every
one of the 310 sets, the largest diagonal of 16,403.7 and the final diagonals.
The forgetting applies to a whole step or not at all, which keeps the
covariance positive definite.

The conversion computes

- ``D4 = ac - h^2``, ``u = 1/sqrt(ac)``, ``v = 1/sqrt(D4)``
- ``g = c u``, ``s = -h u``, ``c_corr = ac u v``
- ``p = (h e - c d) v^2 / 2``, ``q = (h d - a e) v^2 / 2``

which equal the ellipse's offsets, gain ratio and quadrature terms. The
reciprocal square roots use a 64-entry seed table, computed in the RTL by a
constant function, and one Newton step on the multiply-accumulate units.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
   * - Sample ``I``, ``Q``
     - Q1.15 from the history
   * - Regressors ``I^2 - Q^2``, ``2IQ``
     - Q2.46
   * - Target, error
     - Q6.42
   * - Coefficients ``a``, ``h``, ``d``, ``e``, ``f``
     - Q8.40, state words 16 to 20
   * - Covariance
     - Q16.32, state words 0 to 14
   * - Reciprocal square roots
     - Q8.40
   * - Results ``p``, ``q``, ``g``, ``s``, ``c``
     - Q4.44, cut to the lane's 16-bit formats

The state memory holds 64 words of 48 bits per axis (address ``{axis, 0,
word[4:0]}``, covariance in words 0 to 14, coefficients in 16 to 20), and all
256 words are written after a clear or BIST. Multiplier operands are the top
32 bits of a word, and each multiply-accumulate chain sums the exact 64-bit
products in a 70-bit accumulator and floors and saturates once.

A microprogram of 116 rows runs one step. A row holds at most one state read,
one special-function operation and four multiply-accumulate operations. The
ROM holds one word per issue cycle, expanded at elaboration from those rows for
the given ``FIT_MACS`` (slot ``s`` runs on unit ``s mod FIT_MACS``), so no
slot-to-unit selection is left in the logic. Operands come from a register file
of 16 words of 48 bits with a busy bit each, and results are forwarded from the
result buses. Readiness of the next word is computed a cycle ahead, and operand
codes are decoded at issue into one-hot selects, so the operand stage is a
plain AND-OR multiplexer. State reads pass through a 5-entry queue in order,
and results for the memory through a 2-entry write queue, whose writes take the
port before a row's read. Assertions check that readiness computed ahead equals
the direct form, that an operand read while its write is pending is on a
result bus, that no state read is issued for a word whose store is still in a
pipeline or the write queue, and that neither queue overflows. Only the sample
read can be delayed, by a lane write to the same history, so the schedule is
otherwise fixed by the program.

The multiply-accumulate unit encodes Booth digits ahead of its tree, keeps its
accumulator in carry-save form, so no carry chain closes the accumulate loop,
and adds the result in 18-bit blocks before it rounds and saturates. The
special-function unit runs in two stages and a result register. From issue to a
dependent issue a multiply-accumulate takes 6 cycles, a special function 3 and
a state read 3.

.. list-table::
   :header-rows: 1

   * - ``FIT_MACS``
     - Cycles per step (program)
     - Refresh per axis, four axes
   * - 1
     - 152
     - 4.6 us
   * - 2
     - 128
     - 3.9 us
   * - 3
     - 127
     - not computed
   * - 4
     - 123
     - not computed

The cycles come from the reference model's issue simulation, and the RTL's
mean from selection to hand-off is 160 cycles at one unit and 136 at two. The
refresh adds the look, selection and hand-off cycles, and the figure at one
unit is the top-level bench's (4,577 ns between steps of an axis, all four
axes at a constant rate). It stays inside the 6 us expected of one unit.

The convergence figures below were taken with the previous program (101 cycles
a step at two units) and the previous coverage rule. In the reference model at
full Doppler, the first set is passed 12 to 54 steps after the start and is
within 1/512 turn from 16 to 94 steps, depending on the fringe. After 400
steps the largest phase error over a turn is 0.0002 turn for the smallest
fringes (amplitude 0.1) and 0.00002 turn for the others. With the present
program and rules the model passes the first set 26 to 29 steps after the
start, within 1/512 turn from 27 to 85 steps.

Start-up guard
~~~~~~~~~~~~~~

A single RLS step from the starting circle can give parameters far from the
truth. A fringe of radius 0.3 of full scale with no offset, seen first at
(0.3, 0), gives ``p`` = -0.758 after one step, and the lane would then see a
circle that does not enclose the origin, so the phase only swings back and
forth. The fit engine therefore passes a set only while the recent fitted
samples surround the fitted centre and the fit is settled. Per axis it keeps a
primed bit, the phase at the last counted step, an 8-bit coverage mask for the
current window and one for the previous window, a count of counted samples in
the window, a settled bit, a sparse bit, a fitted bit and a 2-bit count of
skipped looks.

Each fitted sample sets the bit of the octant in which it lies around the
centre found by that step. The hand-off after the last result of a step takes
three registered states: ``CENTRE`` places the sample relative to the new
centre, ``OCTANT`` finds its octant, and ``FINISH`` updates the masks and
passes the set. A set is passed when the OR of the two masks leaves no three
neighbouring octants empty, no covariance diagonal read at the start of the
step is at or above 2^11 (1/8 of its starting value), and the conversion passes
its limits, which are every reciprocal square root input positive, ``|p|`` and
``|q|`` at most 0.5, ``g`` from 0.5 to below 2.0 and ``|s|`` at most 0.5. A
window is 24 counted samples. At its end the current mask becomes the previous
one and ``sparse`` takes the failure of the pass condition. The first window
after a clear is dropped, because the centre then still moves by much of the
radius from one step to the next.

The masks alone cannot tell four fringe phases from five. Octants are angles
about the fitted centre, not fringe phases, and a phase that sits on an octant
edge marks the octants on both sides as the centre moves by a few LSB. In the
previous revision, which asked for five octants with no two empty neighbours,
the model at exactly 1/4 turn per sample (I amplitude 0.1, gain ratio 1.4,
20 degrees, start phase 0) put two of the four phases on the edge at x = 0,
marked five octants and passed 41 sets with up to 0.036 turn of phase error.
On an eccentric ellipse the same rule failed five and six evenly spread
phases, so a gain ratio of 1.4 at 20 degrees held the identity set for 1.8 ms.

The settled condition separates the two. Four or fewer distinct phases leave
one direction of the conic unseen, and the covariance of that direction grows
by the forgetting until a diagonal reaches its starting value, where
forgetting stops. In the model runs traced at 1/4 and 1/3 turn per sample the
largest diagonal stayed between 0.94 and 1.004 of the starting value, with and
without noise of 3 x 10^-4 of full scale. In the runs traced with five or more
phases the largest diagonal at the first set was 0.12 of the starting value
for the fringe of amplitude 0.14 whose offset exceeds its radius and below 0.1 for the others.
The limit of 1/8 lies between, and the comparison uses the diagonal reads that
already block the forgetting, so it costs one flop. A lower limit would tighten
the sets near 1/4 and 1/3 turn per sample. At 1/16 the worst set passed within
3 x 10^-4 of them (amplitudes 0.1 and 0.14) fell from 0.038 to 0.019 turn, but
the fringes of amplitude 0.1 then waited 240 us instead of 135 us for their
first set.

The mask rule only has to keep short arcs out. On the worst ellipse that the
limits allow (gain ratio 2, quadrature error 30 degrees), five evenly spread
phases mark as few as four octants with two neighbours empty, so the rule
leaves no three neighbours empty. An arc must then mark six neighbouring
octants and span more than half a turn about the centre, which holds the set
while the stage vibrates (the model's vibration over 0.04 turn ends with
``sparse`` set and the covariance bounded).

The datapath clear and the end of BIST clear every axis's guard state, and the
engine writes the starting state to all 256 words before its next step. Until
an axis's first accepted set the lane uses the identity set (``p`` = ``q`` = 0,
``g`` = 1, ``s`` = 0, ``c`` = 1), or its ``FIXED`` set while ``fixed_params``
is 1.

Sample choice
~~~~~~~~~~~~~

The engine turns to the axes in order. When an axis's turn comes it fitted,
in the first design, the newest sample after a pseudo-random wait of 0 to 15
cycles. With a nearly fixed step period a constant rate then advances the
fitted phase by a nearly fixed amount per step, at 0.11 turn per sample about
0.6 turn and five octants in ``test=bist``. The first design's step period
with all four axes moving was 100.3 samples between steps of an axis (bench),
so 0.304, -0.1156, 0.4012 and -0.2027 turn per sample advance the newest phase
by 1/2, 3/5, 1/4 and 1/3 turn a step.

A step now fits a sample drawn from the history, not the newest. A scan
compares one axis a cycle with the newest phase at that axis's previous look
and notes the first sample that has moved 1/32 turn from it. Each look also
sets the start of the next span to the sample after its newest. The step fits
a sample between the span start and the newest, at an offset from the newest
taken from a 16-bit LFSR that advances eight places at every step of any axis.
A draw at or above the span loses its top bit, so no offset is more than twice
as likely as another, and the span is cut at 127 samples. Consecutive spans of
an axis tile the samples it passed, so the fitted phase follows the fringe and
not the step timing. At the first step after a clear the offset is 0.

A look is skipped while the newest phase is within 1/32 turn of the newest
phase at the last counted step and has not moved 1/32 turn since the previous
look. An axis that advances a whole number of turns between looks shows the
same newest phase at every look, and the second condition keeps it stepping.
Before the first set is passed the lane phase is uncorrected, and when the
origin lies outside the ellipse it swings over a narrow range. The rule then
steps only where that phase crosses a few fixed levels, which are a few fixed
fringe phases. In the previous revision the ellipse of amplitude 0.14 with
offset (-0.3, 0.3) had no set in 1.37 ms at most rates from 0.001 to 0.0035
turn per sample. Two changes address it. Steps started by the rest rule draw
their sample too, and until the first set every fourth look in a row that the
rule would skip steps anyway. A forced step is not counted in the window and
does not move the reference phase, so a stage at rest, or a very slow one,
still ends a window only after its phase has moved 24 times 1/32 turn. After
the first set the lane phase is corrected and the rule alone is used.

The LFSR, the scan registers, the second mask and the window counts added
about 213 flops. The skipped-look counts, the settled flag and the forced-step
flags add 14 more. Both figures are counted in the RTL, since no synthesis has
been run with them.

The reference model checks constant rates at a step period held exactly
constant (``make model``), 400 steps a run, with these results:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Runs
     - Requirement
   * - 0.0005 to 0.45 turn per sample, both signs, exact fifths to eighths,
       the rates that alias with the step period, on the eight ellipses of the
       convergence check and two of gain ratio 1.95 and 0.52 at 29 degrees
     - First set within 250 us, every set within 1/64 turn, the last within
       1/512 turn, ``sparse`` clear at the end
   * - Fifths, sixths and sevenths on all ten ellipses, start phases 0 and
       1/16, noise 3 x 10^-4 of full scale
     - As above
   * - Nine rates from 0.0005 to 0.005 turn per sample, both signs, on the
       three ellipses whose offset exceeds their smaller semi-axis, start
       phases 0, 0.15, 0.3 and 0.6
     - First set within 1.5 ms, then as above
   * - 1/4 and 1/3 turn per sample, both signs, on the eight ellipses, start
       phases 0, 1/32, 1/16, 0.2 and 0.45, which put phases on octant edges,
       with and without noise
     - No set passed, ``sparse`` set within 500 us
   * - 1/2 turn per sample on the eight ellipses, start phases 0, 0.313 and
       0.363
     - No set passed
   * - 0.003, 0.11, 1/4 and 1/3 turn per sample, both signs, start phases 0
       and 0.3, on amplitude 0.05 at offset (-0.5, 0.5) and on amplitude 0.1
       at (0.5, 0.5) with gain ratio 1.9 and 20 degrees
     - As the rows above for the rate
   * - 10^-4 and 2.5 x 10^-5 turn per sample from 1/4 and 1/3, both sides, on
       the eight ellipses
     - At 10^-4 as the first row; at 2.5 x 10^-5 every set within 1/16 turn

The check classes the ellipses by their true smaller semi-axis. The latest
first set of the slow runs that meet their row is 1,371 us, at 0.0005 turn per
sample on the ellipse of amplitude 0.14 with offset (-0.3, 0.3). The latest ``sparse`` at
1/4 and 1/3 is 471 us, at 1/3 on the same ellipse from start phase 0.2.

Two faults of the design stay open, and both need an RTL change. ``make model``
prints each of their runs as a listed miss with its figure and ends with FAIL
while any remains.

- A small fringe far from the origin gets neither a set nor ``sparse``. Before
  the first set the rest rule sees only the uncorrected phase, which on such a
  fringe stays within 1/32 turn, so only forced steps are made, which are never
  counted, and no window ends. All 32 runs on the two far ellipses miss, with
  no set and no ``sparse`` in 1,829 us. Counting forced steps before the first
  set, or a rest rule on the distance between samples, would remove it.
- At slow rates on an ellipse whose offset exceeds its smaller semi-axis, the
  first sets can be far off. Between 0.00125 and 0.00375 turn per sample the
  ellipse of amplitude 0.1 at (0.3, -0.3) passes sets more than 1/64 turn off
  in 14 of the 216 slow runs, the worst 0.029 turn, and up to 0.048 turn with
  other draws of the sample offsets. With other draws the ellipse of
  amplitude 0.14 at (-0.3, 0.3) passed a set 0.017 turn off at 0.00375 turn
  per sample, and at -0.003 turn per sample two of its runs pass no set and
  set ``sparse``.
  The rest rule steps near a few fringe phases there, so the fit settles on a
  short arc before it has seen the whole ellipse.

The unit testbench compares the engine with the model bit for bit, including
a run of one axis after a reset in which several samples arrive between looks,
so that the engine reads below the newest sample and the LFSR order is fixed.
It also checks that every forced step comes at the fourth look since the
axis's previous step, and runs a small fringe (amplitude 0.08) whose largest
diagonal is still between 1/8 and 1/4 of its start after the first window.
The top-level bench runs check the rates of the specification, among them 0.11,
the four aliasing rates above, 1/7, 2/7, 3/7, 1/6, 1/24 turn per sample, exactly 1/4 and -1/3
from reset, and a fitted axis moved to 1/4 and back. These checks are simulations. The sample
choice, the windows and the settled condition have not been synthesized or
timed, and the scan puts a 16-bit adder behind a four-way multiplexer of the
newest phases.

Extrapolator and framer
-----------------------

The four axes share one arithmetic pipeline, staggered by one cycle each. With
``E0`` the edge at which the synchronized strobe pulse rises, axis ``a``
proceeds as follows:

.. list-table::
   :header-rows: 1

   * - Cycle after ``E0``
     - Step for axis ``a``
   * - ``a``
     - ``T``, newest index and entry count sampled
   * - ``a + 1``
     - Choice of the two entries and the factor
   * - ``a + 2``, ``a + 3``
     - Two reads of the position history
   * - ``a + 4``, ``a + 5``
     - Read data
   * - ``a + 6``
     - Valid and extrapolated bits into the set, multiply
   * - ``a + 7``, ``a + 8``
     - Rounded sum, position into the set

``T_strobe`` is ``sample_time`` of the cycle before ``E0`` less 1.5 cycles in
samples, which with the register's cycle equals ``s(E0)`` less 2.5 cycles, the
pin time within half a cycle. The factor is ``T - n`` for interpolation and
``1 + (T - N)`` applied from the entry before the newest for extrapolation, and
only the 16-bit step between consecutive entries is multiplied, so the
multiplier is 16 bits wide. A pair more than half a turn apart, which
consecutive entries never are, marks the axis invalid. Extrapolation stops at
16 samples beyond the newest entry.

The results go into one of two position sets, used alternately. A set is busy
from its strobe until the framer has loaded its last word. A strobe that finds
the next set busy, or comes within 12 cycles of the previous accepted one, is
dropped and sets ``strobe_overrun``. The set is ready at ``E10``, and the header
leaves at the first ``out_clk`` rising edge after that, ``E11`` or ``E12``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Pin edge to ``E0`` (two-flop synchronizer and edge detector)
     - 2 to 3
   * - ``E0`` to the header launch
     - 11 or 12
   * - Total, rounded up
     - 13 to 15, limit 16

A 13-word frame takes 26 core cycles, and strobes 200 ns apart are
synchronized 27 to 29 cycles apart, so frames can run back to back and a frame
never waits for the previous one. ``out_frame`` is high on the header word
only for that reason.

The reference model's accuracy run (3,000 strobes at 20.16 MS/s, two axes at
plus and minus full Doppler, two swinging up to it, an ideal tracker quantized
to 1/256 sample) gives a worst error of 0.034 turn both interpolated and
extrapolated, against the bound of 0.080 turn. Most of it is the half-cycle
quantization of the asynchronous strobe.

Pad ring
--------

The ring holds 88 pads, 22 a side: 62 signal pads, five ``VDD``, five ``VSS``
and 16 I/O supply pads (eight ``IOVDD`` and eight ``IOVSS``). Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, because the 4 mA pad
takes about 7 ns to slew into the 5 pF board load. Every pad is 80 um wide and
180 um deep. The core supply pads sit near the middle of each side. The output
bus has only one I/O supply pair on its own side, so the north side's I/O
supply pads sit at its east end, next to the bus. Pads are listed from south to
north on the west and east sides and from west to east on the south and north
sides.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Pads in order
   * - West
     - ``adc_d[0]`` to ``adc_d[7]``, IOVDD, VDD, ``adc_clk``, ``adc_frame``,
       VSS, IOVSS, ``adc_d[8]`` to ``adc_d[15]``
   * - South
     - ``adc_d[16]`` to ``adc_d[23]``, IOVDD, VSS, VDD, VSS, IOVSS, IOVDD,
       ``adc_d[24]`` to ``adc_d[31]``
   * - East
     - ``out_d[0]`` to ``out_d[7]``, IOVDD, VDD, ``out_clk``, ``out_frame``,
       VSS, IOVSS, ``out_d[8]`` to ``out_d[15]``
   * - North
     - ``rst_n``, ``strobe``, ``test_mode``, ``scan_en``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, VDD, ``clk``, VSS,
       VDD, IOVDD, IOVSS, IOVDD, IOVSS, IOVDD, IOVSS, IOVDD, IOVSS, IOVSS

Channels 0 to 3 (``adc_d[15:0]``) and ``adc_clk`` are on the west edge,
channels 4 to 7 on the south edge. Lane ``l`` of channel ``c`` is
``adc_d[4c+l]``. Supply pads are instances ``u_pad_vdd_<side><n>`` and so on,
and signal pads ``u_pad_<port>`` or ``u_pad_<port>_<bit>``. Every pad is kept
through synthesis.

The die size follows from the ring. Each side runs 320 um from the die edge to
the inner edge of its pads (70 um seal-ring offset, 70 um bond pad, 180 um pad)
and has a 180 um corner cell at each end:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - 2.4 mm die
     - 2.5 mm die
     - 2.8 mm die
   * - Length between corner cells (die less 2 x 320 um)
     - 1,760 um
     - 1,860 um
     - 2,160 um
   * - 22 pads of 80 um
     - 1,760 um
     - 1,760 um
     - 1,760 um
   * - Filler per side
     - 0 um
     - 100 um
     - 400 um

A 2.4 mm die leaves no room for the I/O fillers that some of the kit's supply
pads need beside them to pass DRC, so the ring alone needs a 2.5 mm die, on
which the pads are about 4 um apart (100 um over 23 gaps). Utilization sets a
larger die (see `Area and utilization`_), so the die is 2.8 mm square and the
pads are spread evenly with about 17 um of filler between neighbours (400 um
over 23 gaps).

Floorplan
---------

The die is 2.8 mm square, as derived in `Area and utilization`_. The core is
the rectangle from (360, 359.1) to (2440.32, 2438.1) um, 2,080.3 um by
2,079.0 um and 4.325 mm², on the 0.48 um site and 3.78 um row grid. It lies
40 um inside the pads' inner edge, which leaves room for the core ring. The
kept corner is a square of a sixth of the core side, 346.7 um, at the core's
north-east corner, with a placement blockage and routing obstructions on
Metal1 to Metal5. It leaves 4.205 mm² of usable core.

The macros sit at the edges and the centre is left to logic:

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - Macros
     - Orientation
     - Lower-left (from core origin)
     - Reason
   * - Sample histories 0, 1, 2
     - R0, pins south
     - x = 0, 638.4, 1,276.8 um, on the north edge
     - Between the lane and the fit engine, pins into the fit engine channel
   * - Sample history 3, fit state
     - MX, pins north
     - x = 320.2 and 776.6 um, 380 um below the north strip
     - Face the north strip across the fit engine channel
   * - Position histories 0 to 3
     - MX (lower) and R0 (upper) in each pair
     - x = 1,145.8 um, y = 147.4, 347.8, 604.8, 805.1 um
     - East column, between the lane and the extrapolator, each pair facing an
       80 um channel

The derivation of those positions:

- North strip. The span from the west core edge to 40 um short of the kept
  corner is 2,080.3 - 346.7 - 40 = 1,693.6 um. Three 416.64 um macros spread
  over it at a pitch of 638.4 um leave gaps of 221.8 um, through which the
  north pads' signals reach the logic below.
- Fit engine channel. The channel is 380 um by about 1,690 um, about 0.58 mm²
  once 20 um halos are taken, which holds about 0.35 mm² of cells at 60%
  density, so the covariance read-modify-write stays between its two macro
  rows. The retimed engine synthesized alone has about 0.42 mm², so its
  outer stages spill to the west and south of the channel. The second strip
  (416.64 + 40 + 596.48 = 1,053.1 um) is centred under the span.
- East column. Each pair is 2 x 118.78 + 80 = 317.6 um high, and the pairs are
  140 um apart, so the column runs from 147.4 um to 923.9 um above the south
  core edge, 150 um inside the east core edge (x from 1,145.8 to 1,930.2 um).
  The extrapolator and framer sit in the 150 um band between the column and
  the east pads. Between the column's top and the second strip (1,459.1 um) a
  band of 535 um carries the lane's writes to the north.
- Bands. The receive unit sits in bands about 100 um deep along the west and
  south edges beside its pads, with each FIFO's read side on the inner edge.
  The lane sits in the south-west and centre, between the FIFO read sides and
  the two memory groups that it writes. SPI, configuration and strobe logic
  are expected at the west end of the fit engine channel, below their pads,
  and the BIST controller in the centre. No unit is fenced, so these are the
  placer's expected result rather than constraints.

The macros stay in R0 or MX, since their pins are on Metal2 along one long
edge. Every placement is snapped to the 0.48 um site and 3.78 um row grid so
that no sliver rows are left. Halos and channel widths are to be confirmed by
the first global route of the flow. A global route after the trial clock-tree
run, neither yet in the flow, overflowed in ten gcells at the mouths of the
80 um channel between ``u_pos_hist_2`` and ``u_pos_hist_3`` with the stock
layer adjustments, and in none with Metal3 at 0.4 and Metal4 and Metal5 at
0.1.

Power grid
----------

A core ring of TopMetal1 and TopMetal2 (5 um wide, 2 um apart, 4.5 um from the
core) is connected to the ten core supply pads. TopMetal1 straps run vertically
and TopMetal2 straps horizontally over the core, 2.2 um wide at a pitch of
75.6 um, down to Metal1 followpins of 0.44 um. Metal5 straps (2 um wide, 10 um
pitch) cross each SRAM to reach its Metal4 supply pins and join TopMetal1.
``VDDARRAY!`` joins ``VDD``. No signal or clock net goes above Metal5.

Scan
----

The design is full scan with eight chains balanced to one flop. Chain ``k``
runs from ``adc_d[4k]`` to ``out_d[2k]``, where ``ifr_scan_out_mux`` selects
the chain whenever ``test_mode`` is 1. The select is ``test_mode`` rather than
``scan_shift``, because ``scan_shift`` settles about 21 ns after the edge at
which ``scan_en`` rises, too late for the last flop's capture to reach the pin
within the tester's output window.

Each chain visits groups 0, 1, 2 and 3 in that order, with falling-edge flops
first, and within group 3 the SPI flops before the core flops. Every hop to the
next group, and the hop from the SPI tree to the core tree of group 3, passes a
lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` on its own tie cell) clocked by
the clock of the flop before it, 32 latches in all. The later group shifts
2 ns later, so without the latch the hop would race by that amount. The latch
inside group 3 is there because the two trees may differ by the balancing
delay, and a netlist simulation with a balancing delay of about 0.8 ns lost a
bit at that hop without it. The latch is transparent while the earlier clock is
low and passes the bit at its falling edge, 12.5 ns after the launch, which
turns the 2 ns race into about 10.5 ns of hold margin and leaves about 14 ns of
setup. No chain ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` with ``SCE`` on ``scan_shift``.

The chains are stitched by group and location on the globally placed
database, before timing repair, which then buffers the long scan nets. Run
final13 gives these chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Group 0 falling
     - Group 0 rising
     - Group 1
     - Group 2
     - Group 3 SPI
     - Group 3 core
   * - 0 to 3
     - 1,448
     - 4 or 5
     - 197 or 198
     - 382
     - 555 or 556
     - 8 or 9
     - 300
   * - 4 to 7
     - 1,447
     - 4
     - 197 or 198
     - 382 or 383
     - 555
     - 8 or 9
     - 299 or 300

That is 11,580 scan flops and 32 lockup latches. The first flop of a chain
takes its bit on the falling edge, so a bit driven on ``adc_d[4k]`` in cycle
``n`` appears on ``out_d[2k]`` at the end of cycle ``n + L - 1`` for a chain of
``L`` flops. One load of 1,448 bits takes 36.2 us at 40 MHz.

Two netlist simulations check the chains. ``scripts/scan_shift_sim.py``
shifts through every chain and checks each chain's lag. ``scripts/scan_mode_sim.py``
runs load, capture and unload with ``scan_en`` changing 0.5, 5.0 and 9.5 ns
after the ``clk`` edge in both directions, with every delay cell at its own
placed delay, and compares every chain's unload with a zero-delay run.

The SRAMs stay enabled while shifting. Each is clocked by its own group while
some of its inputs come from other groups (the position histories shift on
group 3 and take most of their address and enable inputs from group 1), and
the ``shift`` constraints leave those inputs untimed. What an SRAM reads at the
last load edge is therefore not defined, and the zero-delay run, which has no
stagger, sees other enables and another address there. The comparison with the
zero-delay run masks every flop whose data input reaches an SRAM's ``A_DOUT``
through logic alone, as a tester's pattern would. These flops are found in the
netlist. The nine runs with the delay line must still agree with each other on
every bit, the masked ones included.

On the final4 database both simulations pass. The mode-change simulation masks
432 bits (the read-data registers of the nine SRAMs), of which the 64 of
``u_pos_hist_3`` differ from the zero-delay run, and finds no other
difference. It fails on the netlist of ``tests/cases/scan/raw_select.py``
(three runs differ from the zero-delay run outside the mask, five differ among
themselves) and on a copy of the netlist with the ``A_MEN`` and ``A_REN`` pins
of ``u_pos_hist_3`` on the unretimed scan enable, where only masked bits
change and three runs differ from the others in 32 of them.

Budgets
-------

Timing
~~~~~~

Figures of the kit's cells are read from its slow Liberty at 1.08 V and 125 C.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Path
     - Derivation
   * - Core stage
     - 7.142 ns less 0.2 ns uncertainty, 5% derate, about 0.4 ns clock to
       output and 0.1 ns setup leaves about 6.1 ns, 20 to 25 gate levels
   * - Macro read
     - 7.142 ns less 5.3 ns clock to output plus 5% derate (5.57 ns), 0.2 ns
       uncertainty and 0.1 ns setup leaves about 1.2 ns for the wire to the
       first flop, plus the 0.5 ns to 0.8 ns by which the macro clock leads
   * - ADC inputs
     - Data valid 5.0 ns after the ``adc_clk`` rising edge, sampled on the
       falling edge at 6.2 ns plus the tree delay. Setup margin about
       6.2 - 5.0 - 0.4 (pad) - 0.2 (uncertainty) - 0.1 (setup) = 0.5 ns plus
       the insertion of the ``adc_clk`` tree, hold margin about 6.2 ns less that
       insertion
   * - Output bus
     - Setup 14.284 - 7.1 - 0.2 = 7.0 ns less the skew of the data outputs
       against ``out_clk``. For hold the data outputs must carry a little more
       delay than ``out_clk``, whose path has the same pad (about 3.4 ns into
       5 pF at the slow corner)
   * - SPI inputs
     - Driven 20 ns after the ``spi_sclk`` falling edge, sampled on the rising
       edge 25 ns after it: 25 - 20 - 0.4 (pad) - 0.2 - 0.1 = 4.3 ns plus the
       SPI tree's insertion
   * - ``spi_miso``
     - Launched on the rising edge, sampled a full period later: 50 - 20 - 0.2
       less about 5 ns of tree, flop and pad, about 25 ns
   * - Test pins
     - 25 ns period, inputs and outputs within 10 ns of the ``clk`` edge. The
       scan output of group 3 launches at about 6 + 2.5 + 0.4 ns and passes the
       scan-out mux and the pad (about 3.7 ns), arriving near 12.6 ns against
       15 ns
   * - Crossings
     - ``set_max_delay`` 7.0 ns, no hold check

Port registers of every interface must reach their clock within the sign-off
limit of the mean arrival at that interface, so the ``adc_clk`` tree is
balanced across both ADC bands. The ``adc_clk`` port registers take the
falling edge, which the input pad passes about 0.7 ns later than the rising
edge at the slow corner, so their branch of the tree must arrive that much
ahead of the rising-edge registers (``flow/cts_repair.tcl``).

The flow's wire parasitics (``flow/wire_rc.tcl``) are fitted by
``scripts/calibrate_rc.py`` to sign-off's extraction of a routed build, net by
net, by least squares over the routed length on each layer and the via count.
From run final4 (25,096 nets):

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance, slow (fF/um)
     - Resistance (ohm/um)
     - Platform default (fF/um, ohm/um)
   * - Metal2
     - 0.110
     - 0.437
     - 0.169, 2.54
   * - Metal3
     - 0.200
     - 0.441
     - 0.183, 1.54
   * - Metal4
     - 0.166
     - 0.434
     - 0.166, 0.63
   * - Metal5
     - 0.198
     - 0.441
     - 0.086, 0.68

The fit explains 96% of the nets' capacitance and all of their resistance
(20 ohm a via). The placement estimate, from the two and three pin nets whose
Steiner tree is their bounding box, is 0.227 fF and 1.35 ohm per micron of
bounding box, since their routes run 1.21 times its length. The fast corner
takes 0.88/1.12 of the slow capacitance, as sign-off's extraction does. With
the platform's values, Metal5 carried less than half its load, and the repair
after global routing passed nets that extraction then failed by 2.3 ns (run
final4).

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The macros take 0.642 mm²:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm²)
   * - 256x32
     - 416.64 x 118.78
     - 4
     - 0.198
   * - 256x48
     - 596.48 x 118.78
     - 1
     - 0.071
   * - 256x64
     - 784.48 x 118.78
     - 4
     - 0.373

The first synthesis of the integrated RTL (run synth1) was made for every
value of ``FIT_MACS``, before scan, buffering and clock trees. The flow's
synthesis (ABC in area mode against the slow Liberty) is counted without ABC
buffers, ties, pads and macros:

.. list-table::
   :header-rows: 1

   * - ``FIT_MACS``
     - Logic cells
     - Flops
     - Cell area (mm²)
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

Each multiply-accumulate unit costs about 13,400 cells and 0.15 mm². Even with
one unit the design is 2.2 times the planned 32,000 cells, so ``FIT_MACS`` is
set to 1, which still meets the sample rate and refreshes each axis about every
4.8 us. Three and four units would pass the size check's ceiling of 96,000
logic cells. At that synthesis the largest units were the fit engine (about
24,600 cells at one unit), the lane (about 14,300) and the extrapolator (about
4,800). The receive unit has one ``sg13g2_slgcp_1`` clock gate for each FIFO
entry (64 in all) in place of a load multiplexer per bit, which saves about
1,200 cells.

Utilization is standard-cell area (fill, decap and taps aside) plus macro area
over the core less the kept corner. The three placements at ``FIT_MACS`` = 1 on
the 2.5 mm trial die, counted on their databases after scan, buffering and
setup repair but before clock trees and hold buffers, give:

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells after synthesis
     - Placed cell area (mm²)
     - Utilization
   * - place1
     - 61,633
     - 1.136
     - 57.7%
   * - place2
     - 68,581
     - not read
     - not read
   * - place3
     - 69,037
     - 1.300
     - 63.0%

The retiming between place1 and place2 added about 11% of cells (register
stages, carry-save accumulators, kept prefix adders and register copies). In
run place3 utilization is

(1.300 + 0.642) / 3.082 = 63.0%

which passes the 52% limit, so by the rule above the die grows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Placed cells of run place3, 1.300 mm², plus 5 to 10% for clock trees,
       scan-enable buffers and hold buffers (estimate)
     - 1.365 mm² to 1.430 mm²
   * - Usable core for 52% at the upper figure, (1.430 + 0.642) / 0.52
     - 3.985 mm²
   * - Core side, with a sixth of the side kept at the corner (usable = 35/36
       of the square)
     - 2.024 mm
   * - Die, core plus 2 x 360 um of pad ring and margin
     - 2.744 mm, so 2.8 mm in steps of 0.1 mm
   * - Core and usable core on a 2.8 mm die
     - 2.080 mm, 4.206 mm²
   * - Utilization on a 2.8 mm die over that range
     - 47.7% to 49.3%
   * - Utilization on a 2.7 mm die over that range
     - 52.7% to 54.4%
   * - Cell area that 52% allows on a 2.8 mm die
     - 1.545 mm²

A trial clock-tree run on the place1 database, which is not yet part of the
flow, added about 6% of cell area with its trees, scan-enable buffers and hold
buffers, inside the range above. The larger die is core limited, with 400 um
of filler on each side of the pad ring. The macro placement follows the same
rules, measured from the core edges. The die is therefore 2.8 mm square
(2,800 um by 2,800 um, 7,840,000 um²), fixed at RTL freeze.

Hold buffers
~~~~~~~~~~~~

The macro inputs need 1.05 ns of hold on ``A_DIN`` and ``A_BM`` and 0.85 ns on
``A_ADDR`` at the slow corner. The byte masks are tied, which leaves about 530
functional and as many BIST inputs. Without the clock lead each would need about
0.7 ns more than the driving flop's clock to output, one or two
``sg13g2_dlygate4sd3_1`` (16.3 um²) each, about 0.026 mm² or under 2% of the
cell area. A lead of 0.5 ns to 0.8 ns covers most of it. The scan hops carry their
2 ns in lockup latches, not buffers. With a few percent for ordinary hold at
the fast corner the estimate stays under the 8% limit. The trial clock-tree
run, not yet part of the flow, inserted 235 hold buffers by global routing,
0.32% of the cell area.

IR drop
~~~~~~~

The limit of 2% per rail at 1.25 times the heavier workload is 1.6% at that
workload's own power, since static drop is linear in current, or 17.3 mV at the
slow corner's 1.08 V. The estimate below uses the grid above on the 2.5 mm die,
the cell and flop counts of run synth1 and rough energies from the kit's
Liberty, and is to be replaced by the first power and drop runs. Run place3
has 11,351 scan flops, about 17% more than that count, which the margin below
covers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Estimate
   * - Functional power at 140 MHz (all axes at full Doppler, fit engine busy,
       strobes at 5 MHz)
     - About 70 mW: clock tree and flops 35 mW (9,720 flops at about 20 fJ a
       cycle with their clock net, and the tree), logic and flop outputs
       20 mW (activity 0.15), macros 15 mW (the kit's 58 uW/MHz per access at
       the slow corner)
   * - Shift power at 40 MHz (half the scan flops toggling)
     - About 30 mW, so the functional workload is the heavier
   * - Current per rail
     - 65 mA
   * - Core ring (two 5 um layers, 1.7 mohm/um), fed from mid-side pads
     - ``i R L^2 / 8`` over 1,780 um between pads: about 6 mV
   * - Strap mesh (0.72 and 0.50 ohm/sq per net), fed from the ring
     - ``0.074 I R``: about 3 mV
   * - Metal1 rails between straps (0.31 ohm/um, 75.6 um)
     - Under 0.1 mV
   * - Total
     - About 9 mV (0.8%) against 17.3 mV, so the grid still passes at
       1.9 times the estimated power

Sign-off judges the functional workload at the slow corner. The shift workload
is judged by a project script (``scripts/shift_ir.py``) with the ``shift``
constraints, every scan flop and lockup latch output and every scan input
toggling in half the 25 ns cycles, and other inputs held.

Status
------

The twelve runs of the top-level testbench pass in RTL simulation. The
``test=workload`` run reports ``axis_msps`` 20.138 and
``strobe_latency_cycles`` 15 against the limits of 20.0 and 16, and the runs
together cover 99.1% of the RTL's lines and 97.9% of its branches.

The routed builds and their sign-off figures are in the run table of
``runs`` and the README. The first placements were read in ``func`` at the
slow corner with estimated parasitics and ideal clocks, so every figure below
is an estimate:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst ``clk`` slack
     - Worst ``adc_clk`` slack
     - TNS
   * - place1
     - -2.42 ns
     - -1.11 ns
     - -3,916 ns
   * - place2
     - -0.57 ns
     - -0.66 ns
     - -20.9 ns
   * - place3
     - -0.07 ns
     - -0.67 ns
     - -18.4 ns

In run place1 the setup repair stopped against paths of 30 to 60 cells in every
unit. The fit engine was then retimed with readiness computed a cycle ahead, a
registered operand stage, carry-save accumulators and a two-stage
special-function unit. Placed alone with the flow's repair settings and an
ideal clock, it reaches a worst slack of +0.14 ns, an estimate. Each axis step now takes 160 cycles, and the refresh per axis with
four axes at one unit is 4.8 us. The other units were retimed with a
registered clear copy per unit, kept prefix adders, registered bypass slices,
per-macro BIST registers and two-stage configuration reads. Run place3 leaves
the core clock 0.07 ns short, inside the 0.36 ns (5% of the period) taken as
the target at placement. Every endpoint below -0.36 ns is a falling-edge first
stage of the receive unit, whose capture edge still lacks the pad and tree
delay of ``adc_clk`` (about 1 ns to 2 ns), so these are expected to close once
the ``adc_clk`` tree is built.

Open items, from run final13 (one uninterrupted ``make signoff`` of commit
b18a161, release 1.4). Each stands in ``signoff/pending`` or the README with
its figure.

- Sign-off's mutants check catches 25 of 30 mutants over all modules, where 26
  are needed, after three studies of the survivors (run mutants12). No test
  within the specification reaches the five left.
- Sign-off's routing check counts the 62 signal pads' bond pads on TopMetal2
  as signal wiring, a fault of the check (``tool:`` row).
- The fit engine's findings D1 and D2 of the design review and the delay of
  ``sparse`` after a switch from a fitted rate need an RTL change. Three
  changes were tried and none was taken (runs func9 and fit12).
- Group 3's shift skew is 0.560 ns against 0.6 ns, since the tree builder
  hangs some registers on upper tree nets.
- Near the nominal ``adc_clk`` of 12.5 ns the sample time errs by up to
  0.11 sample (section Sample time base). Outside that band the tracker
  model's denser ratio check (run ecomodel13) gives up to 0.019 sample at
  12.46 ns with no crossing delay, against the 0.015 stated. A functional ECO
  of the tracker on release 1.4 is in ``eco/``.
- The worst clock-path pin slew is 0.625 ns at slow, at the SPI test mux
  input ``A1``, and the constraints set no clock-path slew limit.
- Timing-driven global placement stays off, since OpenSTA stops in the
  placer's repair with one corner loaded as with two.
