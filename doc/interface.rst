Ports and registers
===================

Toile-IFR receives the quadrature fringe signals of four interferometer axes
from an octal ADC, tracks the phase of each axis and, on every strobe from the
motion controller, sends the four positions at a common data age as one frame
on a 16-bit output bus. Axis ``a`` (0 to 3) takes its I signal from ADC channel
``2a`` and its Q signal from channel ``2a+1``. An SPI slave carries the
configuration, the data-age offsets, the status flags and the memory BIST.

This chapter gives what is seen at the pins of ``ifr_chip``. The core module
``ifr_core`` has ports of the same names. Times are at the pins. A core cycle
is one period of ``clk`` (7.142 ns in function).

Ports
-----

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every
output is driven at all times, with no high-impedance state. The budgets
below hold for a board load of 5 pF and a driver equal to ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 12 63

   * - Port
     - Dir
     - Width
     - Clock
     - Timing at the pin
   * - ``clk``
     - in
     - 1
     - own
     - 140 MHz (7.142 ns) in function, 40 MHz (25 ns) in the test modes
   * - ``rst_n``
     - in
     - 1
     - none
     - Active low, asserted asynchronously, low for at least 100 ns
   * - ``adc_clk``
     - in
     - 1
     - own
     - 80 MHz nominal, period 12.4 ns to 12.6 ns, any phase to ``clk``
   * - ``adc_frame``
     - in
     - 1
     - ``adc_clk``
     - Valid from 5.0 ns after a rising edge of ``adc_clk`` to the next
       rising edge
   * - ``adc_d[31:0]``
     - in
     - 32
     - ``adc_clk``
     - As ``adc_frame``
   * - ``strobe``
     - in
     - 1
     - none
     - Rising edge requests a frame. High and low for at least 15 ns each,
       rising edges at least 200 ns apart
   * - ``spi_sclk``
     - in
     - 1
     - own
     - At most 20 MHz, high and low for at least 25 ns each, low while
       ``spi_cs_n`` is high
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sclk``
     - Changes at most 20 ns after a falling edge of ``spi_sclk``, holds
       until the next falling edge
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sclk``
     - As ``spi_cs_n``
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sclk``
     - Changes after a rising edge of ``spi_sclk`` and is valid at least
       20 ns before the next rising edge
   * - ``out_clk``
     - out
     - 1
     - ``clk`` / 2
     - 70 MHz (14.284 ns), 50% duty, forwarded with ``out_d``
   * - ``out_frame``
     - out
     - 1
     - ``out_clk``
     - Changes from 0 to 7.18 ns after a rising edge of ``out_clk``, so it
       is valid 7.1 ns before the next rising edge
   * - ``out_d[15:0]``
     - out
     - 16
     - ``out_clk``
     - As ``out_frame``
   * - ``irq``
     - out
     - 1
     - none
     - Level, asynchronous to every board clock
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - 0 in function. Changed only while ``rst_n`` is low
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Used only with ``test_mode`` at 1. Changes 0 ns to 10 ns after a
       rising edge of ``clk``

In the test modes the scan inputs ``adc_d[4k]`` and every other input are
valid from 10 ns after a rising edge of ``clk`` to the next rising edge, and
the scan outputs ``out_d[2k]`` are valid at least 10 ns before the next rising
edge of ``clk``, so within 15 ns of the edge that launches them.

ADC input
---------

Each ADC channel ``c`` (0 to 7) delivers one 16-bit two's complement word
(full scale of plus and minus 1.0, format Q1.15) every four cycles of
``adc_clk`` on four lanes, where lane ``l`` is ``adc_d[4c+l]``. A word
occupies cycles 0 to 3, and ``adc_frame`` is high in cycle 0 and low in cycles
1 to 3. Cycle ``k`` is the ``adc_clk`` period that begins at the ``k``-th
rising edge after the one that opens cycle 0. The most significant nibble comes
first, and lane 0 carries the most significant bit of each nibble. In cycle
``k`` lane ``l`` carries bit ``15 - 4k - l``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``adc_frame``
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - 1
     - bit 15
     - bit 14
     - bit 13
     - bit 12
   * - 1
     - 0
     - bit 11
     - bit 10
     - bit 9
     - bit 8
   * - 2
     - 0
     - bit 7
     - bit 6
     - bit 5
     - bit 4
   * - 3
     - 0
     - bit 3
     - bit 2
     - bit 1
     - bit 0

All eight channels share ``adc_frame``, so the I and Q words of every axis
belong to the same sample. The receive unit starts a new word at every cycle
in which it samples ``adc_frame`` high. ``adc_frame`` must be high in exactly
one cycle of every four. Any other pattern leaves the sample index, and with it
the data age, undefined until the next receive reset.

The sample rate is ``adc_clk`` divided by four, 20 MS/s at 80 MHz and
20.16 MS/s at the 12.4 ns period at which the design is constrained and
simulated.

Samples are numbered by a 16-bit sample index. The first word completed after
the receive unit leaves reset has index 0, and the index increases by one for
every completed word, kept or dropped. Sample ``n`` is taken to be acquired at
the rising edge of ``adc_clk`` that opens cycle 0 of word ``n``. The delay
inside the ADC before that edge is part of the data age that the offsets
compensate (see `Strobe and data age`_).

A word is dropped, for all four axes alike, while ``rst_n``, ``rx_reset`` or
``dp_reset`` holds the logic behind it in reset, and for axis ``a`` while
``axis_enable[a]`` is 0. Each channel's FIFO holds eight words. A word that
finds either FIFO of its axis full is dropped for that axis and sets
``position_lost[a]``. Words dropped while ``clk`` is stopped may leave the
flag at 0. A stop of ``clk`` of at most six samples drops no word. Both
channels of an axis are always kept or dropped together, so I and Q never
pair across samples.

Output frames
-------------

A frame is 13 words of 16 bits, one word per ``out_clk`` period, so it takes
26 core cycles (185.7 ns). The header comes first, then three words for each
axis in the order axis 0 to axis 3, most significant word first.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Word
     - Content
     - Fields
   * - 0
     - header
     - [15:12] sync pattern ``1010``, [11:8] ``frame_count``,
       [7:4] ``extrapolated``, [3:0] ``valid`` (bit ``a`` for axis ``a``)
   * - 1 + 3a
     - axis ``a``, ``pos[47:32]``
     -
   * - 2 + 3a
     - axis ``a``, ``pos[31:16]``
     -
   * - 3 + 3a
     - axis ``a``, ``pos[15:0]``
     -

``frame_count`` is 0 in the first frame after ``rst_n`` or ``dp_reset`` and
increases by one, modulo 16, with every frame sent. A dropped strobe sends no
frame and does not advance it. ``valid[a]`` and ``extrapolated[a]`` are
defined in `Strobe and data age`_.

Every word, the header included, is launched at a rising edge of ``out_clk``
and is to be sampled by the receiver at the next rising edge. ``out_frame`` is
high with the header word and low with the 12 position words, so a receiver
finds the start of a frame by sampling ``out_frame`` high. Frames can follow
each other with no idle word between them, in which case the next header
follows the last position word of the previous frame directly. Between frames
the bus is idle, with ``out_d`` at 0 and ``out_frame`` at 0. ``out_clk`` runs
whenever ``rst_n`` is high and ``clk`` runs, in datapath reset too, and is held
at 0 while ``rst_n`` is low.

Strobe and data age
-------------------

The rising edge of ``strobe`` requests a frame. The strobe is synchronized into
the core, and the time of its pin edge is taken as ``T_strobe`` in sample
units (fractional sample index, resolution 1/256 sample). Its error is at
most half a core cycle for the synchronization plus the error of the core's
sample time. From 40 us after the last release of ``rst_n`` or ``rx_reset``
the sample time is within 0.015 sample at every ``adc_clk`` period except
within 0.03 ns of 12.5 ns, where within 0.11 sample. Near 12.5 ns a sample
lasts 7.0008 core cycles, so the crossing's quantization drifts too slowly to
be averaged. For each axis the target time is

``T = T_strobe - OFFSET[a]``

where ``OFFSET[a]`` is the axis's data-age offset in samples (unsigned 8.8,
0 to 255.996 samples, so the least significant bit is 1/256 sample or 0.19 ns
at 20 MS/s). The position reported for axis ``a`` is the axis's position at
``T``. A larger offset reports an older position. With equal offsets the four
positions belong to the same instant, because every axis uses the same sample
time base.

The reported position is found from the axis's position history, which holds
one entry for each kept sample among the 254 up to its newest entry. With
``n`` the integer part of ``T`` and ``N`` the newest sample in the history:

.. list-table::
   :header-rows: 1
   :widths: 35 45 10 10

   * - Case
     - Reported position
     - ``valid``
     - ``extrapolated``
   * - ``n + 1 <= N`` and sample ``n`` in the history
     - ``P[n] + (T - n)(P[n+1] - P[n])``
     - 1
     - 0
   * - ``N <= n < N + 16``
     - ``P[N] + (T - N)(P[N] - P[N-1])``
     - 1
     - 1
   * - ``n >= N + 16``
     - ``P[N]``
     - 0
     - 0
   * - ``n`` older than the oldest entry
     - ``P`` of the oldest entry
     - 0
     - 0
   * - one entry in the history
     - ``P[N]``
     - 0
     - 0
   * - no entry in the history
     - 0
     - 0
     - 0
   * - an entry needed was dropped, or the two entries differ by more than
       half a turn
     - not defined
     - 0
     - 0

Where several rows apply, the last of them holds. Words dropped after the
newest entry ``N`` are not entries needed.

With ``OFFSET[a]`` at 0 the target lies beyond the newest entry, because a
sample reaches the history 200 ns to 300 ns, about five samples, after it is
acquired while ``clk`` runs (five ``adc_clk`` cycles to the FIFO, about three
core cycles of crossing and 21 of lane pipeline), so the position is
extrapolated. Offsets of more than about six samples interpolate. A full
history of 254 entries covers every offset up to the largest, so targets fall
out of the history only while it fills after a reset or after dropped words.
Every case that reports ``valid`` 0 also sets ``age_range`` in ``STATUS``.

The header word is launched at most 16 core cycles (114.3 ns) after the
strobe's rising edge at its pin, measured to the rising edge of ``out_clk``
that launches it, provided strobes keep to the minimum interval of 200 ns.

The design holds two position sets, so that the positions for one strobe are
computed while the frame of the previous one is being sent. A strobe is dropped
if it comes while the positions of the previous one are still being computed
(12 core cycles) or if it finds both sets in use. It then sends no frame and
sets ``strobe_overrun``. This cannot happen with strobes 200 ns or more apart.
Closer strobes each either send their own complete frame, later than the
latency above, or are dropped, and a frame never mixes the positions of two
strobes. A frame that waits for the previous one follows it with at most one
idle word. A pulse shorter than 15 ns high or low can be missed without a
flag.

Strobes are ignored, with no frame and no flag, while the datapath is in reset.
A strobe that is already high when ``rst_n`` rises counts as a rising edge at
the release. It is taken if it stays high for 50 ns after the release and may
be dropped otherwise. For a strobe whose edge comes less than 50 ns after the
release, this one included, the header is launched at most 20 core cycles
(142.8 ns) after the release or 16 core cycles after the edge, whichever is
later.

Positions
---------

A position is a 48-bit two's complement number in units of 2^-16 turn of
fringe phase, so ``pos[47:16]`` is the whole turns and ``pos[15:0]`` the
fraction. Phase is ``atan2(Q, I)`` of the corrected signal, increasing
counterclockwise. The first sample of an axis after ``rst_n``, ``rx_reset``
or ``dp_reset`` sets the axis's position to that sample's phase, between 0
and 1 turn. From then on the position follows the phase, and its whole-turn
offset against the true fringe phase stays fixed until the next such reset.

A reported position, less its whole-turn offset, must lie within the accuracy
bound of the true fringe phase at ``T``. The bound is one core cycle of motion
plus 1/64 turn, where one core cycle of motion is the axis's fringe rate times
7.142 ns (0.065 turn at full Doppler). The bound applies when all of the
following hold:

- The velocity is constant over the samples used and ``T``, and the fringe's
  ellipse parameters are constant.
- Strobes keep to the minimum interval.
- 40 us have passed since the last release of ``rst_n`` or ``rx_reset`` and
  since ``clk`` last stopped while ``rst_n`` was high, which lets the sample
  time settle.
- ``fixed_params`` is set with ``FIXED`` holding the true parameters, or, on
  a fringe of the first two rows of the fit table (`Correction parameters`_),
  200 us have passed since the axis's ``coverage_complete`` bit in
  ``FIT_STATUS`` was first set.

Full Doppler is 0.45 turn per sample, a 9 MHz fringe rate at 20 MS/s. The
phase step between two samples of an axis is taken as the signed value in the
range of half a turn either way, so motion faster than 0.5 turn per sample
aliases and loses whole turns. ``doppler_over[a]`` is set when the magnitude of
a step exceeds ``DOPPLER_LIMIT``, whose reset value (0x7333) is 0.45 turn. A
step that aliases can look small, so the flag is reliable only up to half a
turn per sample.

Phase accuracy at rest
~~~~~~~~~~~~~~~~~~~~~~

With the stage at rest, ``fixed_params`` set and ``FIXED`` holding the true
parameters, every entry used for a report holds the same sample. The reported
position, less its whole-turn offset, then equals the phase of that sample's
corrected signal within 4 LSB (2^-16 turn) wherever the corrected radius is a
quarter of full scale or more. At that radius the CORDIC contributes up to
2.0 LSB and the two roundings of the correction up to 1.4 LSB. The phase is
taken from the sample's own ADC words, so the ADC's quantization is not part
of the bound. No settling time applies, because the sample time plays no part.

SPI
---

The SPI slave works in mode 0 (``spi_sclk`` low when idle, data sampled on the
rising edge), most significant bit first, with one access per period of
``spi_cs_n`` low. Rising edges of ``spi_sclk`` are counted from 1 after
``spi_cs_n`` falls, and the first rising edge must come at least 25 ns after
``spi_cs_n`` falls. ``spi_cs_n`` stays high for at least 50 ns between
accesses.

Edges 1 to 8 sample the command byte ``{rw, addr[6:0]}``, with ``rw`` = 1 for a
read.

A write sends 16 data bits on edges 9 to 24, bit 15 first. The write takes
place when edge 24 samples bit 0, and the register holds the new value at most
50 ns after edge 24. ``spi_cs_n`` may rise at the falling edge that follows
edge 24 or at any time later, and the write is neither lost nor repeated. If
``spi_cs_n`` rises before edge 24, no write takes place.

A read has a dummy byte on edges 9 to 16, during which the register's value is
fetched from the core. The register is sampled in the core at most 50 ns after
edge 8. ``spi_miso`` shifts out bit 15 after edge 16, for the master to sample
on edge 17, and bit 0 after edge 31, for edge 32. ``spi_miso`` returns to 0
after edge 32. ``spi_cs_n`` may rise at the falling edge that follows edge 32
or later. A read has no side effect, so a read cut short by ``spi_cs_n``
changes nothing.

``spi_mosi`` is ignored after the command byte of a read and after edge 24 of
a write. Edges beyond 24 in a write or beyond 32 in a read start no second
access. ``spi_miso`` is 0 whenever no read data is being shifted out, and at
once when ``spi_cs_n`` rises. Each access starts afresh at the first rising
edge after ``spi_cs_n`` falls.

An access that has had a rising edge of ``spi_sclk`` when ``rst_n`` falls, or
has one while ``rst_n`` is low, makes no register access, even if ``rst_n``
rises before it ends. A read whose value has not come back from the core by
edge 16, which cannot happen at 20 MHz or below, returns 0.

.. list-table::
   :header-rows: 1

   * - Access
     - Edges 1 to 8
     - Edges 9 to 16
     - Edges 17 to 24
     - Edges 25 to 32
   * - write
     - ``0``, ``addr[6:0]`` on ``spi_mosi``
     - data [15:8] on ``spi_mosi``
     - data [7:0] on ``spi_mosi``
     - none
   * - read
     - ``1``, ``addr[6:0]`` on ``spi_mosi``
     - dummy, data [15] driven after edge 16
     - data [15:8] sampled on ``spi_miso``
     - data [7:0] sampled on ``spi_miso``

Registers
---------

Registers are 16 bits wide. Reads of unmapped addresses and of reserved bits
return 0. Writes to unmapped addresses, to read-only registers and to reserved
bits are ignored. ``rst_n`` resets every register. The soft resets change no
writable register. ``dp_reset`` returns ``SAMPLE_COUNT``, ``FIT_STATUS`` and
``PARAM`` to their reset values, and ``rx_reset`` sets ``position_lost``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4946
     - Design identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00F0
     - Resets, enables, BIST start
   * - 0x02
     - ``STATUS``
     - W1C
     - 0x0000
     - Sticky flags, BIST state
   * - 0x03
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - ``irq`` enable for ``STATUS[13:0]``
   * - 0x04
     - ``DOPPLER_LIMIT``
     - RW
     - 0x7333
     - Largest phase step without a flag, unsigned, 2^-16 turn per sample
   * - 0x08 + a
     - ``OFFSET[a]``
     - RW
     - 0x0000
     - Data-age offset of axis ``a``, unsigned 8.8 samples
   * - 0x0C
     - ``FIT_STATUS``
     - RO
     - 0x0000
     - State of the ellipse fit
   * - 0x10 + 8a + k
     - ``FIXED[a][k]``
     - RW
     - identity
     - Fixed correction parameter ``k`` of axis ``a``
   * - 0x30 + 8a + k
     - ``PARAM[a][k]``
     - RO
     - identity
     - Correction parameter ``k`` of axis ``a`` in use
   * - 0x50 + m
     - ``BIST_RESULT[m]``
     - RO
     - 0x0000
     - BIST result of macro ``m`` (0 to 8)
   * - 0x60 + a
     - ``SAMPLE_COUNT[a]``
     - RO
     - 0x0000
     - Samples unwrapped for axis ``a``, the first after a reset included,
       modulo 2^16

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``rx_reset``
     - 0
     - 1 holds the receive unit in reset (see `Resets`_)
   * - 1
     - ``dp_reset``
     - 0
     - 1 holds the datapath in reset (see `Resets`_)
   * - 2
     - ``fixed_params``
     - 0
     - 1 makes every axis use its ``FIXED`` set in place of the fit
   * - 3
     - reserved
     - 0
     -
   * - 7:4
     - ``axis_enable``
     - 0xF
     - Bit ``a`` = 1 keeps the words of axis ``a``. Writing it from 1 to 0
       sets ``position_lost[a]``
   * - 8
     - ``bist_start``
     - 0
     - Writing 1 starts the BIST when ``dp_reset`` is already 1, the same
       write keeps it 1 and no BIST is running. Otherwise ignored. Reads 0
   * - 15:9
     - reserved
     - 0
     -

STATUS
~~~~~~

Every flag but ``bist_busy`` is sticky. It is set by the event named and
cleared by writing 1 to it. Writing 0 leaves a flag unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Set by
   * - 3:0
     - ``position_lost``
     - Bit ``a``: a word of axis ``a`` dropped at a full FIFO, as `ADC input`_
       states, ``axis_enable[a]`` cleared, or any core cycle with ``rx_reset``
       at 1 (every axis)
   * - 7:4
     - ``doppler_over``
     - Bit ``4+a``: a phase step of axis ``a`` larger than ``DOPPLER_LIMIT``
   * - 8
     - ``strobe_overrun``
     - A strobe dropped because both position sets were in use
   * - 9
     - ``age_range``
     - A reported position with ``valid`` 0
   * - 10
     - ``fit_rejected``
     - A fit result of any axis that failed the conic checks and was not
       passed to the lane
   * - 11
     - reserved
     -
   * - 12
     - ``bist_done``
     - End of a BIST run
   * - 13
     - ``bist_fail``
     - End of a BIST run in which any macro failed
   * - 14
     - ``bist_busy``
     - Read only, not sticky: 1 while the BIST runs
   * - 15
     - reserved
     -

``irq`` is high while any bit of ``STATUS[13:0] & IRQ_MASK[13:0]`` is 1. It
follows a change of ``STATUS`` or ``IRQ_MASK`` within 3 core cycles and is 0
while ``rst_n`` is low.

FIT_STATUS
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``fitted``
     - Bit ``a``: axis ``a``'s lane uses a set from the fit engine, rather
       than the identity set or ``FIXED``
   * - 7:4
     - ``coverage_complete``
     - Bit ``4+a``: the samples fitted for axis ``a`` in its current and
       previous windows meet the coverage rule (see `Correction parameters`_)
   * - 11:8
     - ``sparse``
     - Bit ``8+a``: the last window of axis ``a`` that has ended, its first
       window after a datapath reset aside, failed the coverage rule together
       with the window before it, or ended while the fit was not settled
   * - 15:12
     - reserved
     -

Correction parameters
~~~~~~~~~~~~~~~~~~~~~

The lane corrects each sample of axis ``a`` as ``x = I - p`` and
``y = ((Q - q) g - x s) c``, where ``s`` is the sine of the quadrature error
and ``c`` the inverse of its cosine. ``k`` numbers the five parameters of an
axis in ``FIXED`` and ``PARAM``. Addresses with ``k`` from 5 to 7 are unmapped.

.. list-table::
   :header-rows: 1

   * - k
     - Parameter
     - Format
     - Identity value
   * - 0
     - ``p``, I offset
     - signed Q1.15
     - 0x0000
   * - 1
     - ``q``, Q offset
     - signed Q1.15
     - 0x0000
   * - 2
     - ``g``, gain ratio
     - unsigned Q2.14
     - 0x4000
   * - 3
     - ``s``, sine of the quadrature error
     - signed Q1.15
     - 0x0000
   * - 4
     - ``c``, inverse cosine of the quadrature error
     - unsigned Q2.14
     - 0x4000

The lane takes a new set for an axis between two samples of that axis, never
within one. After a datapath reset every axis uses the identity set, or its
``FIXED`` set while ``fixed_params`` is 1, until the fit engine passes it a
set. A step passes its set only when the axis's fitted samples surround the
fitted centre (``coverage_complete``), the fit is settled, and the conversion
meets all of the following checks. The fit is settled when
every diagonal of the axis's covariance, as read at the start of the step, is
below 1/8 of its starting value of 2^14. When coverage is complete and the fit
is settled, a result that fails the checks keeps the previous set and sets
``fit_rejected``.

- the fitted conic is an ellipse
- ``|p|`` and ``|q|`` at most 0.5
- ``g`` at least 0.5 and below 2.0
- ``|s|`` at most 0.5, which bounds ``c`` to 1.155

The fit engine counts the samples that it fits for each axis in windows of
24. Each fitted sample marks the octant in which it lies around the centre
fitted in the same step. The coverage rule is met when the samples of the
current and the previous window leave no three neighbouring octants unmarked.
The first window after a datapath reset is dropped, so ``coverage_complete``
stays 0 for at least 24 counted samples. At the end of every later window
``sparse`` is set if the rule is not met or the fit is not settled, and
cleared otherwise. A datapath reset clears both bits.

The fit engine skips a look at the axis, and leaves its state unchanged,
while the newest phase is within 1/32 turn of the newest phase at its last
counted step and has not moved 1/32 turn since the engine last looked at the
axis. A fitted stage at rest therefore neither improves nor degrades the fit.
Until the axis's first set is passed, every fourth look in a row that would be
skipped steps anyway. Such a step marks its octant but is not counted in the
window and does not move the reference phase. Every step fits one of the
samples that arrived since the previous look, or since the phase first moved
1/32 turn after it, chosen pseudo-randomly, so that the fitted phases follow
neither the step timing nor the lane's uncorrected phase.

For a constant fringe rate in either direction on an ellipse that meets the
checks, measured from the release of ``rst_n`` or the end of a datapath reset
with all four axes moving and one multiply-accumulate unit, the fit engine
gives the results below. The offset is compared with the smaller semi-axis of
the ellipse. The rows hold only for ellipses that span at least 0.078 turn as
seen from the origin and whose offset is at most 4.74 times their smaller
semi-axis, which are the limits of the reference model's check.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Rate (turn per sample)
     - Ellipse
     - Result
   * - 0.0005 to 0.45, outside the bands below
     - Offset at most the smaller semi-axis
     - ``fitted`` within 300 us, every set passed within 1/64 turn, the set
       after 1.8 ms within 1/512 turn
   * - 0.01 to 0.45, outside the bands below
     - Offset beyond the smaller semi-axis
     - As the first row
   * - 0.0005 to 0.005
     - Offset beyond the smaller semi-axis
     - ``fitted`` within 1.5 ms, otherwise as the first row, except as noted
       below
   * - Within 10^-4 of 1/4 or 1/3
     - Any
     - Sets may be held from window to window, and every set passed is within
       1/16 turn. At 10^-4 from 1/4 or 1/3 the first two rows hold.
   * - Exactly 1/4 or 1/3
     - Any
     - The identity set is kept and ``sparse`` is set within 500 us
   * - Exactly 1/2
     - Any
     - The identity set is kept

The third row is known to miss from 0.00125 to 0.00375 turn per sample on two
ellipses of the reference model, one of I amplitude 0.1, offset (0.3, -0.3),
gain ratio 0.7 and quadrature error 20 degrees, and one of I amplitude 0.14,
offset (-0.3, 0.3), gain ratio 1.4 and quadrature error -20 degrees. There the
fit passes sets up to 0.048 turn off before it settles within 1/512 turn, and
at 0.003 turn per sample some runs on the second ellipse pass no set within
1.8 ms and set ``sparse``. No time is stated from 0.005 to 0.01 turn per
sample for an offset beyond the smaller semi-axis, nor below 0.0005 turn per
sample. The stated range ends at 0.45 turn per sample even where
``DOPPLER_LIMIT`` is set higher. At 1/2 turn per sample on an ellipse whose
offset exceeds its smaller semi-axis ``sparse`` may never be set.

A small fringe far from the origin may get neither a set nor ``sparse``. Before
the first set the lane phase is uncorrected, and on such a fringe it stays
within 1/32 turn, so only forced steps are made and no window ends. In the
reference model an ellipse of amplitude 0.05 at offset (-0.5, 0.5), which
spans 0.023 turn from the origin, and one of amplitude 0.1 at (0.5, 0.5) with
gain ratio 1.9 and 20 degrees (0.031 turn) had no set and no ``sparse`` in
1.8 ms at 0.003, 0.11, 1/4 and 1/3 turn per sample, and one of amplitude 0.08
at (0.5, -0.5) (0.036 turn) had no set at 0.003 turn per sample. Such an axis
reads the same in ``FIT_STATUS`` as an axis at rest. Where the ellipse
parameters are known, ``FIXED`` avoids both this and the wait of the third
row.

At exactly 1/4, 1/3 and 1/2 turn per sample the fringe shows only four, three
or two phases, too few for a conic. An axis that moves to such a rate after a
set has been passed stays settled until forgetting has grown the unseen
direction's diagonal to 1/8 of its starting value. Until then it keeps its last
set, goes on passing sets that the few phases leave as they were, and
``sparse`` stays clear. This delay grows with the time for which the axis was
fitted and has no bound. In the reference model, after 0.9 ms fitted at 0.11
turn per sample, the ellipse of amplitude 0.1 set ``sparse`` 4.0 ms after a
move to 1/4 and 4.6 ms after a move to -1/3 turn per sample, and the ellipses
of amplitude 0.9 and 0.63 set none within 11 ms.

With all four axes moving, each axis gets a new fit result about every 4.6 us
with the fit engine's one multiply-accumulate unit (3.9 us with two).

BIST_RESULT
~~~~~~~~~~~

Bit 15 is 1 if macro ``m`` failed in the last BIST run, and bits 7:0 give its
first failing address. Macros 0 to 3 are the sample histories of axes 0 to 3,
macro 4 the fit state and macros 5 to 8 the position histories of axes 0 to 3.
Every ``BIST_RESULT`` is cleared when a BIST run starts.

Memory BIST
-----------

The BIST runs March C- on all nine macros at once, with the all-zero and the
all-ones word as backgrounds: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0). A run takes 2,565 core cycles (18.3 us). ``bist_busy`` is
1 from the core cycle after the starting write reaches ``CONTROL`` until the run
ends, when ``bist_done`` is set, and ``bist_fail`` too if any macro
failed. The datapath stays in reset while ``bist_busy`` is 1, even if
``dp_reset`` is cleared meanwhile. The macros then hold no valid history, and
the datapath treats them as empty when it leaves reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Resource
     - Requests
     - Outcome
   * - Sample history of an axis
     - Lane write and fit engine read in one cycle
     - The write takes place, and the read is retried in the next cycle.
       Seen at the ports only as a slightly later fit result
   * - Position history of an axis
     - Extrapolator read and lane write in one cycle
     - The read takes place, and the write waits in a two-entry buffer. A read
       of an address held in the buffer returns the buffered entry, so a
       report never sees an entry older than the one written
   * - Lane
     - Samples of several axes waiting
     - Round robin, starting after the axis served last. The order is not
       visible at the ports
   * - Position sets
     - Strobe while a frame is sent
     - The strobe uses the free set. With neither free it is dropped and sets
       ``strobe_overrun``
   * - ``STATUS`` flag
     - Hardware set and SPI clear in one cycle
     - The set wins and the flag stays 1. A flag whose cause lasts
       (``position_lost`` while ``rx_reset`` is 1) is 1 again after every
       clear
   * - ``OFFSET[a]``
     - SPI write and strobe
     - A strobe whose pin edge comes 50 ns or more before edge 24 of the write
       uses the old value, one 100 ns or more after edge 24 the new value, and
       one in between either of the two
   * - ``FIXED[a][k]``
     - SPI write with ``fixed_params`` at 1
     - Each register reaches the set in use on its own within a core cycle,
       ``PARAM`` shows it, and the axis's next sample is corrected with it, so
       a set written register by register can be in use partly updated. To
       change a set in one step, clear ``fixed_params``, write the set and set
       ``fixed_params`` again. With ``fixed_params`` at 0 a write is only
       stored, and the fit engine's results go on reaching the lane.
       ``PARAM`` is read-only, so no SPI write reaches the set in use directly
   * - Lane parameters
     - Fit result with ``fixed_params`` at 1
     - The fit engine keeps running and updating ``FIT_STATUS``, and the lane
       ignores its results. When ``fixed_params`` goes to 1 every axis takes
       its whole ``FIXED`` set within a core cycle, ``PARAM`` shows it, and the
       axis's next sample is corrected with it. When it goes to 0 every axis
       keeps the ``FIXED`` set, whether or not it had a sample meanwhile, until
       the fit engine's next accepted result. A result that comes within
       50 ns after edge 24 of the write that changes ``fixed_params`` may be
       taken or dropped
   * - Lane parameters
     - Fit result and a sample of the same axis
     - A sample is corrected with one whole set, the one before the result or
       the one after it, never a mix of the two
   * - Fit engine
     - ``dp_reset`` during a step
     - The step is abandoned. It passes no set, sets no ``fit_rejected`` and
       writes nothing back. After the clear every axis restarts from the fit
       engine's starting state with the identity set
   * - ``DOPPLER_LIMIT``
     - SPI write and samples
     - A step unwrapped within 50 ns after edge 24 of the write is compared
       with either value, every later step with the new one
   * - ``axis_enable[a]``
     - SPI write and ADC words
     - The bit crosses into the ``adc_clk`` domain, so a word that the ADC
       starts from 25 ns before to 150 ns after edge 24 of the write may be
       kept or dropped. Earlier words follow the old value, later words the
       new value. Both channels of the axis are always kept or dropped
       together
   * - Macros
     - BIST and traffic
     - The BIST runs only with the datapath in reset. ``bist_start`` is
       ignored otherwise, and while a run is in progress
   * - ``CONTROL``
     - SPI write during a BIST run
     - A repeated ``bist_start`` is ignored, and the other bits of the write
       take effect. ``CONTROL`` reads back the written ``dp_reset``, while the
       datapath stays in reset until the run ends (see `Memory BIST`_)
   * - ``BIST_RESULT[m]``
     - SPI read during a BIST run
     - Returns the failures found so far. The values are final once
       ``bist_done`` is set
   * - SPI
     - Two accesses
     - Never meet, since each ``spi_cs_n`` low period carries one access. A
       read after a write returns the written value
   * - Multi-register values
     - Read of ``PARAM`` or ``SAMPLE_COUNT`` while it changes
     - Each register is read in one core cycle and is never a mix of two
       values. The five registers of a set are read at different times and
       can straddle a set change

Resets
------

There are three resets. ``rst_n`` resets the whole chip. ``rx_reset`` and
``dp_reset`` are levels in ``CONTROL`` that hold one part in reset for as long
as they are 1. The two soft resets may be set together, and ``rst_n`` clears
both.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Reset
     - Resets
     - Keeps
     - Ports while in reset
   * - ``rst_n``
     - Every register and every clock domain: receive unit, FIFOs, core,
       SPI slave (its held write word and handshake included)
     - Macro contents
     - ADC words ignored, strobes ignored, SPI ignored with ``spi_miso`` at 0,
       ``out_clk``, ``out_frame``, ``out_d`` and ``irq`` at 0
   * - ``rx_reset``
     - The receive unit and both sides of its FIFOs, the sample index and the
       core's sample time. Every axis restarts its position at its next
       sample, and its history counts as empty. Sets ``position_lost`` of every
       axis
     - Registers, fit state and correction parameters, ``SAMPLE_COUNT``
     - ADC words dropped. Strobes are taken and report ``valid`` 0. SPI and
       the output bus work
   * - ``dp_reset``
     - Lane, fit engine, extrapolator and framer: positions, histories counted
       empty, parameters back to identity, ``SAMPLE_COUNT``, ``FIT_STATUS``,
       both position sets, ``frame_count``
     - Registers other than ``SAMPLE_COUNT``, ``FIT_STATUS`` and ``PARAM``
     - ADC words dropped, strobes ignored, output bus idle with ``out_clk``
       running. A frame in progress is cut at the next rising edge of
       ``out_clk``. SPI works

``rst_n`` is asserted asynchronously and takes effect without a clock. Every
flop behind it has an asynchronous reset, except data stores such as the FIFO
arrays, the ADC pin registers and pipeline data, whose valid bits have one. Its minimum length of
100 ns is set far above the few nanoseconds that the pad and the reset tree
take at the slow corner, so that it also spans at least eight core cycles (57.1 ns) and four ``adc_clk`` cycles
(49.6 ns) when the clocks run. The release is synchronized separately into the
core and ``adc_clk`` domains through two flops, so it takes at least two and at
most three rising edges of each clock (at most 21.4 ns and 37.8 ns). Both clocks
must run for the release.

The core leaves reset on a known edge when ``rst_n`` rises 0.2 ns to 4.7 ns
after a rising edge of ``clk`` at the pins, with ``test_mode`` at 0 and ``clk``
at 7.142 ns. The first flop of the core synchronizer then takes the first
rising edge of ``clk`` after ``rst_n`` at every corner, the core leaves reset
on the second, and ``out_clk`` first rises on the third, less than one ``clk``
period after it. A release outside the window can come one edge later.

The window is derived from the routed layout of run final11 with extracted
parasitics and 5% OCV (table below). Its earliest phase is the latest clock
arrival plus the removal time, less the earliest reset arrival. Its latest
phase is one period plus the earliest clock arrival, less the recovery time and
the latest reset arrival.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - From the pins, run final11
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - ``rst_n`` to the reset of the first flop
     - 3.574 ns to 3.968 ns
     - 1.511 ns to 1.681 ns
   * - ``clk`` to the clock of the first flop
     - 2.047 ns to 2.323 ns
     - 0.898 ns to 1.030 ns
   * - Removal and recovery time of the first flop
     - 0.237 ns and 0.275 ns
     - 0.089 ns and 0.106 ns
   * - Phases of ``rst_n`` that the first flop takes on the next edge
     - -1.014 ns to 4.946 ns
     - -0.392 ns to 6.253 ns
   * - ``clk`` to the rise of ``out_clk``
     - 6.077 ns to 6.810 ns
     - 2.573 ns to 2.899 ns

The soft resets are synchronous and act within 50 ns after edge 24 of the
write that sets them. Each stays set until a second write, so it lasts at least
one SPI write (24 periods of ``spi_sclk``, 1.2 us at 20 MHz). That is longer
than everything it has to clear: the crossing of the bit into the ``adc_clk``
domain (three cycles, 37.8 ns), an SRAM access in flight (one core cycle), the
lane and fit engine pipelines (cleared on the next core cycle) and the framer
(next rising edge of ``out_clk``). On release the core side stays in reset for
16 more core cycles (114.3 ns), longer than the ``adc_clk`` side takes to leave
it, so the write side of every FIFO always starts before the read side. While
held, the read side discards whole I/Q pairs.

``spi_cs_n`` high ends the access in progress and resets nothing else. In
particular it does not reset a completed write on its way into the core.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - ADC
     - Strobe
     - SPI
   * - ``rst_n``
     - Words whose cycle 0 begins 50 ns or more after ``rst_n`` rises are kept
     - Pin edges 50 ns or more after ``rst_n`` rises are taken
     - The first rising edge of ``spi_sclk`` may come 25 ns after ``rst_n``
       rises
   * - ``rx_reset``
     - Words whose cycle 0 begins 250 ns or more after edge 24 of the clearing
       write are kept
     - Taken throughout
     - Any time
   * - ``dp_reset``
     - As ``rx_reset``
     - Pin edges 250 ns or more after edge 24 of the clearing write are taken
     - Any time

Words and strobes that arrive closer to the release may be dropped or kept. A
strobe taken right after a reset reports ``valid`` 0 for every axis until its
history holds two entries. After every datapath reset the fit engine first
writes every axis's starting state, so fit results start some microseconds
after the release.

Test modes
----------

With ``test_mode`` at 1 every flop is clocked from ``clk``, ``rst_n`` drives
the asynchronous resets directly and ``scan_en`` at 1 selects shift. While
``test_mode`` is 0, ``scan_en`` is ignored, and a 1 on it changes nothing at
any pin. Chain ``k`` (0 to 7) shifts in from ``adc_d[4k]`` and out on
``out_d[2k]``. Shift and capture run at 25 ns. No chain is longer than 1,500
flops. Inside, the four shift groups are clocked 2 ns apart in shift, which is
not visible at the pins.

The value of ``scan_en`` set after a rising edge of ``clk`` applies to the next
rising edge, as in an ordinary scan design. While ``test_mode`` is 1,
``out_d[2k]`` carries the end of chain ``k`` in shift and in capture, so the
value captured by the last flop of each chain is on its pin within the output
window of the cycle in which ``scan_en`` rises. The odd bits of ``out_d`` keep
their functional source. The first flop of each chain takes its bit on the
falling edge of ``clk``, so for a chain of ``L`` flops a bit driven on
``adc_d[4k]`` in cycle ``n`` appears on ``out_d[2k]`` at the end of cycle
``n + L - 1``.

In the test modes no SPI access is defined, ``spi_miso`` is not defined, and
the functional results at the other pins (positions, flags, frame timing, ADC
latency) are not specified.
