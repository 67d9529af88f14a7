Chip integration
================

Toile-IFR is delivered as a complete chip, ``ifr_chip``, with its own 88-pad
ring, seal ring and fill on a square die. This chapter gives what a board or
package design and production test need beyond the chapter Ports and
registers.

The die is 2.8 mm square (2,800 um by 2,800 um), set at RTL freeze from the
utilization limit (Design specification, Area and utilization). Coordinates
below are in um from the die's lower-left corner.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Net
     - Nominal
     - Pads
     - Use
   * - ``VDD``
     - 1.2 V
     - 5
     - Core logic, SRAM periphery and array (``VDDARRAY!`` is joined to
       ``VDD``), pad core side
   * - ``VSS``
     - 0 V
     - 5
     - Core ground
   * - ``IOVDD``
     - 3.3 V
     - 8
     - Pad drivers and receivers
   * - ``IOVSS``
     - 0 V
     - 8
     - Pad ground

The core is timed from 1.08 V at 125 C (slow) to 1.32 V at -40 C (fast), and
the pads from 3.0 V to 3.6 V. Each side carries at least one pair of each
supply, with the core pairs near the middle of the side. The output bus on the
east side has one I/O pair of its own, so the north side's nine I/O supply
pads are placed at its east end, next to the bus, to carry the return current
of the 16 outputs. Every pad is 80 um wide on a pitch of 97 um, with a 70 um
by 70 um bond pad.

Supply current
~~~~~~~~~~~~~~

The core grid is fed only where its stubs land on the five ``VDD`` and five
``VSS`` pads (Power and IR drop). The current of each core pad below comes from
the grid analyses of run final13 at the slow corner (1.08 V, 125 C): sign-off's
drop check for the functional workload, and ``scripts/shift_ir.py`` for the
shift workload. ``scripts/supply_current.py`` adds up, for every pad, the
current that the analysis draws at the pad's feed points, and fails when the
pads of a rail differ from the rail's current by more than 3%. ``make signoff``
runs it after both analyses and writes the table to
``build/checks/supply_current/supply_current.txt``.

Sign-off's power check gives 133.90 mW for the functional workload (bench run
``test=workload``, all axes at full Doppler, the fit engine busy and strobes at
5 MHz), of which 19.44 mW is in the pad cells. The activity comes from a
simulation without cell delays, so glitch power is left out. The drop analysis
leaves the pad cells out, so each rail carries 114.46 mW / 1.08 V = 105.98 mA.
The shift analysis gives 97.4 mW, or 90.19 mA a rail. It counts 11.1 mW of the
pad cells as drawn from ``VDD`` at 1.08 V, most of which is drawn from
``IOVDD`` in the chip, so its pad currents are on the high side.

.. list-table:: Core supply pads, run final13
   :header-rows: 1
   :widths: 22 12 14 26 26

   * - Pad
     - Side
     - Feed points
     - Functional
     - Shift
   * - ``vdd_w0``
     - west
     - 2
     - 25.2 mA
     - 16.7 mA
   * - ``vdd_s0``
     - south
     - 3
     - 21.0 mA
     - 16.2 mA
   * - ``vdd_e0``
     - east
     - 2
     - 27.3 mA
     - 24.7 mA
   * - ``vdd_n0``
     - north
     - 3
     - 16.9 mA
     - 15.7 mA
   * - ``vdd_n1``
     - north
     - 3
     - 15.8 mA
     - 15.4 mA
   * - ``VDD`` pads (rail)
     -
     - 13
     - 106.2 mA (106.0 mA)
     - 88.6 mA (90.2 mA)
   * - ``vss_w0``
     - west
     - 3
     - 27.0 mA
     - 18.6 mA
   * - ``vss_s0``
     - south
     - 3
     - 14.3 mA
     - 11.1 mA
   * - ``vss_s1``
     - south
     - 2
     - 14.5 mA
     - 13.4 mA
   * - ``vss_e0``
     - east
     - 3
     - 27.9 mA
     - 26.0 mA
   * - ``vss_n0``
     - north
     - 2
     - 22.5 mA
     - 21.1 mA
   * - ``VSS`` pads (rail)
     -
     - 13
     - 106.2 mA (106.0 mA)
     - 90.2 mA (90.2 mA)

The east pads carry the most, 27.3 mA on ``vdd_e0`` and 27.9 mA on ``vss_e0``
in the functional workload, about 1.3 times an even share. The I/O library's
notes, Liberty and LEF in the PDK give no current rating for the supply pad
cells, so the pad currents are not compared with a rating. The PDK's PDF
documents were not read, since no PDF reader is installed here. The
technology LEF allows 15 mA/um on TopMetal1 and 16 mA/um on TopMetal2 (DC
average), far above these currents even if one stub carried a whole pad. The shift current at each group's edge, which the
stagger spreads over four edges 2 ns apart, is given in Power and IR drop,
Shift current by group.

The output bus on the east side (``out_d[15:0]``, ``out_frame`` and
``out_clk``) has 18 ``sg13g2_IOPadOut16mA`` outputs into the 5 pF board load.
The east side's own I/O pair is ``iovdd_e0`` and ``iovss_e0``. The I/O rails
run unbroken round the ring, so the nine I/O supply pads at the east end of the
north side share the bus current. The split was not analysed, and the figures
below are those of the whole bus, the most that the east pair can carry.

The figures are estimates from the output cell's Liberty tables at each
corner. The peak is taken for all 18 outputs switching on one edge, as
n (C x 0.8 VIO / t + E / (VIO x t)), where t is the output's 10% to 90%
transition at 5 pF and E is the cell's internal energy per edge on ``iovdd``.
A rising edge draws it from ``IOVDD`` and a falling edge returns it through
``IOVSS``. The transition does not depend on the input slew, and is
interpolated between the 3 pF and 7 pF points of the table. The average
assumes ``out_clk`` at 70 MHz and every other output changing at every word,
which gives 665 rising edges per microsecond, each drawing
C x VIO + (E rise + E fall) / VIO from ``IOVDD``. The same average returns
through ``IOVSS``. The load's share of it at 3.3 V is 11.0 mA (1.16 mA for
``out_clk`` and 0.58 mA for each other output). The output cells' own current
from ``VDD`` is left out.

.. list-table:: Output bus I/O supply current, estimate
   :header-rows: 1
   :widths: 16 10 14 14 16 16 14

   * - Corner
     - VIO
     - Rise at 5 pF
     - Fall at 5 pF
     - Peak ``IOVDD``
     - Peak ``IOVSS``
     - Average
   * - slow, 125 C
     - 3.0 V
     - 2.08 ns
     - 2.02 ns
     - 118 mA
     - 131 mA
     - 12.9 mA
   * - typical, 25 C
     - 3.3 V
     - 1.37 ns
     - 1.31 ns
     - 198 mA
     - 228 mA
     - 14.4 mA
   * - fast, -40 C
     - 3.6 V
     - 0.98 ns
     - 0.94 ns
     - 303 mA
     - 352 mA
     - 16.0 mA

The same documents give no current rating for ``sg13g2_IOPadIOVdd`` or
``sg13g2_IOPadIOVss`` either.

Bond plan
~~~~~~~~~

The tables give every pad by side, numbered from the corner named in each
title, with the centre of its bond pad. The bond pads lie between 70 um and
140 um from the die edge, so their centres are 105 um from it. The pad cell
is centred on the same line along the side and reaches from 140 um to 320 um
inside the die edge. Supply pads are named by rail, side and number
(``u_pad_vdd_w0``), and signal pads by port (``u_pad_rst_n``) or port and bit
(``u_pad_adc_d_0``).

``scripts/pad_table.py`` writes the tables to ``doc/pads.rst`` from the pad
ring (``flow/pad_ring.tcl``), the die size in ``flow/config.mk``, the pad
instances in ``rtl/ifr_chip.sv`` and the cell sizes in the platform's LEF, and
must be run again after any of them changes. It stops on any statement of the
pad ring that it does not know. The 88 bond pad centres and pad cells agree
with the routed database of run final6.

.. include:: pads.rst

Kept corner
~~~~~~~~~~~

The north-east corner of the core is kept for the process monitor that
production test reads. It is a square of a sixth of the core width
(2,080.32 um / 6 = 346.72 um) at the core's corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - x (um)
     - y (um)
   * - Lower-left
     - 2,093.60
     - 2,091.38
   * - Upper-right (core corner)
     - 2,440.32
     - 2,438.10

The floorplan (``flow/macro_place.tcl``) places a placement blockage and
routing obstructions on Metal1 to Metal5 over it. In the GDS of run final5 it
holds no cell and no drawn shape on Metal1 to Metal5. The core power straps on
TopMetal1 and TopMetal2 run over it and can supply the monitor. The fill step
leaves it out (``flow/fill_layout.py``): it draws no Activ, GatPoly or Metal1
to Metal5 fill there, and marks the corner on the nofill datatype of TopMetal1
and TopMetal2 (126/23 and 134/23), which the kit's top-metal fill keeps out
of. Read back from the refilled GDS of run fill11, the corner holds only the
boundary layers, the TopMetal1 and TopMetal2 straps, 33 um2 of TopVia2 and the
two nofill markers (``runs/eco11.rst``); the kit's density deck passed on that
GDS, and sign-off's DRC on run final11's. The monitor's own fill, if any, is
integration's. The nearest pads are ``iovss_n4`` on the north side and
``out_d[15]`` on the east side.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Source
     - Requirement
   * - ``clk``
     - Board oscillator
     - 140 MHz in function. 40 MHz from the tester in the test modes
   * - ``adc_clk``
     - Forwarded by the ADC with its data
     - 80 MHz nominal, 12.4 ns to 12.6 ns period, any phase to ``clk``
   * - ``spi_sclk``
     - Host SPI master
     - At most 20 MHz, low while ``spi_cs_n`` is high
   * - ``out_clk``
     - Output, ``clk`` divided by 2
     - Forwarded to the receiver of the output bus, which samples ``out_d``
       and ``out_frame`` on its rising edge

``clk`` may stop while ``rst_n`` is high for less than 255 samples, with no
SPI access or strobe edge meanwhile. ``out_clk`` stops with it. The words
that such a stop can drop, and their ``position_lost`` flag, are as chapter
Ports and registers, section ADC input, states. ``adc_clk``
must run for the receive unit to leave reset and while samples are expected.
The three input clocks are unrelated, and nothing on the board needs to align
them.

Board timing
------------

The constraints (``flow/sdc/func.sdc``) time every input as driven by an
``sg13g2_buf_4`` and every output into 5 pF. The 5 pF is above the output
pad's own Liberty limit of 2.1 pF at the slow corner, which the pad's delay
tables still cover up to 15 pF. Clocks carry 0.2 ns of setup and 50 ps of hold
uncertainty, which must cover the jitter of the board clocks, and delays are
derated by 5% either way. Times are at the pins.

.. list-table::
   :header-rows: 1
   :widths: 18 16 26 40

   * - Pins
     - Reference
     - Constraint
     - The board must
   * - ``adc_d[31:0]``, ``adc_frame``
     - ``adc_clk`` rising
     - Input delay 5.0 ns max, 0.0 ns min, ``adc_clk`` at 12.4 ns
     - Make the lanes valid from 5.0 ns after each rising edge of
       ``adc_clk`` until the next rising edge, trace skew included
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` falling
     - Input delay 20.0 ns max, 0.0 ns min, ``spi_sclk`` at 50 ns
     - Drive them within 20 ns after a falling edge of ``spi_sclk`` and
       hold them until the next falling edge
   * - ``spi_miso``
     - ``spi_sclk`` rising
     - Output delay 20.0 ns max, 0.0 ns min
     - Sample on the rising edge, with at most 20 ns for the master's setup
       and the board delays of ``spi_sclk`` and ``spi_miso``, and no hold
       requirement
   * - ``out_d[15:0]``, ``out_frame``
     - ``out_clk`` rising
     - Output delay 7.1 ns max, 0.0 ns min, multicycle 2 (setup) and 1
       (hold) from ``clk``
     - Sample on the rising edge of ``out_clk`` with at most 7.1 ns for the
       receiver's setup and the skew between ``out_clk`` and the bus, and no
       hold requirement beyond 0 ns
   * - ``out_clk``
     - ``clk``
     - Output delay 0.0 ns
     - Nothing. The constraint keeps ``out_clk`` within one ``clk`` period of
       the ``clk`` pin
   * - ``strobe``
     - none
     - 7.0 ns max delay to its synchronizer, no hold check
     - Keep the pulse high and low for at least 15 ns each, rising edges at
       least 200 ns apart
   * - ``rst_n``
     - none
     - 7.0 ns max delay to its synchronizers, no hold check
     - Hold it low for at least 100 ns (see `Reset sequence`_)
   * - ``irq``
     - none
     - 7.0 ns max delay from its flop, no hold check
     - Treat it as a level, asynchronous to every board clock
   * - ``test_mode``, ``scan_en``
     - none
     - Held at 0 by case analysis
     - Tie both low in functional use

In the test modes (``flow/sdc/shift.sdc`` and ``flow/sdc/capture.sdc``) every
pin is timed against ``clk`` at 25 ns, with the same driving cell and load:

.. list-table::
   :header-rows: 1
   :widths: 18 16 26 40

   * - Pins
     - Reference
     - Constraint
     - The tester must
   * - Every input but ``clk``
     - ``clk`` rising
     - Input delay 10.0 ns max, 0.0 ns min
     - Drive the inputs within 10 ns after a rising edge of ``clk`` and hold
       them until the next rising edge
   * - Every output
     - ``clk`` rising
     - Output delay 10.0 ns max, 0.0 ns min
     - Strobe the outputs in the last 10 ns before the next rising edge
   * - ``rst_n``
     - none in ``shift``
     - Held at 1 by case analysis in ``shift``
     - Keep ``rst_n`` high through every shift phase

Reset sequence
--------------

1. Bring up ``IOVDD`` and ``VDD`` in either order with ``rst_n`` low and
   ``test_mode`` low.
2. Start ``clk`` and ``adc_clk``. Keep ``spi_cs_n`` high and ``spi_sclk`` low.
3. Hold ``rst_n`` low for at least 100 ns after the supplies and clocks are
   stable, then raise it.
4. The chip runs at once in its reset configuration: all four axes enabled,
   correction by the fit engine, every offset 0 and every interrupt masked.
   ``out_clk`` starts within a few core cycles.

Bring-up over SPI
-----------------

A typical first start, with the register values of the chapter Ports and
registers:

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Step
     - Access
     - Purpose
   * - 1
     - read ``ID``
     - Expect 0x4946
   * - 2
     - write ``CONTROL`` = 0x00F2
     - Hold the datapath in reset (ADC words are dropped, strobes ignored)
   * - 3
     - write ``CONTROL`` = 0x01F2
     - Start the memory BIST, keeping the datapath in reset
   * - 4
     - read ``STATUS`` until ``bist_busy`` is 0 (about 18 us)
     - Expect ``bist_done`` 1 and ``bist_fail`` 0. On a failure, ``BIST_RESULT``
       names the macro and its first failing address
   * - 5
     - write ``OFFSET[0]`` to ``OFFSET[3]``, ``DOPPLER_LIMIT``, ``IRQ_MASK``
     - Data ages of the axes, which include the ADC's own latency, and the
       interrupt sources
   * - 6
     - write ``CONTROL`` = 0x00F0
     - Release the datapath. The fit engine initializes its state, and the
       lane corrects with the identity set
   * - 7
     - read ``FIT_STATUS`` until every ``fitted`` bit is 1
     - Each axis needs motion over a full fringe before its first fit result
       is used
   * - 8
     - write ``STATUS`` = 0x37FF
     - Clear every sticky flag left from the start
   * - 9
     - start strobes
     - At most 5 MHz, rising edges at least 200 ns apart

Where the ellipse parameters are known, ``FIXED`` can be written and
``fixed_params`` set in step 6 (``CONTROL`` = 0x00F4), which makes the
positions accurate without waiting for the fit.

Memory BIST
-----------

The BIST tests all nine macros at once in function, over SPI, and only while
the datapath is held in reset. A run destroys the macros' contents, and the
datapath starts from empty histories and the fit engine's starting state when
it is released. A production or board test runs it as follows:

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Step
     - Access
     - Result
   * - 1
     - write ``CONTROL`` = 0x00F2
     - Sets ``dp_reset``, which must already be 1 when the start is written
   * - 2
     - write ``CONTROL`` = 0x01F2
     - The run starts, ``bist_busy`` rises and every ``BIST_RESULT`` is
       cleared. The run takes 2,565 core cycles (18.3 us)
   * - 3
     - read ``STATUS`` until bit 14 (``bist_busy``) is 0
     - At 20 MHz one read takes 1.6 us, so about a dozen reads. With
       ``IRQ_MASK`` bit 12 set, ``irq`` rises at the end of the run instead
   * - 4
     - check ``STATUS`` bits 12 and 13
     - ``bist_done`` must be 1. ``bist_fail`` 0 means every macro passed
   * - 5
     - on a failure, read ``BIST_RESULT[0]`` to ``BIST_RESULT[8]`` (0x50 to
       0x58)
     - Bit 15 marks a failed macro and bits 7:0 give its first failing
       address. Macros 0 to 3 are the sample histories, 4 the fit state and
       5 to 8 the position histories
   * - 6
     - write ``STATUS`` = 0x3000
     - Clear ``bist_done`` and ``bist_fail``
   * - 7
     - write ``CONTROL`` = 0x00F0
     - Release the datapath

A start written while a run is in progress is ignored, and clearing
``dp_reset`` during a run releases the datapath only when the run ends. The
gate-level BIST simulation (``scripts/mbist_sim.py``) runs steps 1 to 5 on the
final netlist.

Test modes
----------

Scan test uses the pins as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Use
   * - ``test_mode``
     - 1 for both test modes, changed only while ``rst_n`` is low
   * - ``scan_en``
     - 1 for shift, 0 for capture. Changes 0 ns to 10 ns after the ``clk``
       rising edge and applies from the next edge
   * - ``clk``
     - Shift and capture clock, 25 ns (40 MHz) for every register
   * - ``rst_n``
     - Drives every asynchronous reset directly. High through every shift
       phase
   * - ``adc_d[4k]``, k = 0 to 7
     - Scan input of chain ``k``, driven 0 ns to 10 ns after the ``clk`` edge
   * - ``out_d[2k]``, k = 0 to 7
     - End of chain ``k`` whenever ``test_mode`` is 1, in shift and capture,
       valid 10 ns before the next ``clk`` edge

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - any
     - Every domain on its own pad clock
   * - ``shift``
     - 1
     - 1
     - Every domain on ``clk``, the four shift groups 2 ns apart
   * - ``capture``
     - 1
     - 0
     - Every domain on ``clk``, no stagger

All eight chains shift at once, and there is no chain select. Chain ``k``
runs from ``adc_d[4k]`` to ``out_d[2k]``. The stitched netlist of run final13
has these lengths:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Chain
     - Scan input
     - Scan output
     - Flops
   * - ``k`` = 0 to 3
     - ``adc_d[4k]``
     - ``out_d[2k]``
     - 1,448
   * - ``k`` = 4 to 7
     - ``adc_d[4k]``
     - ``out_d[2k]``
     - 1,447

Each chain holds, in order, the falling-edge flops of group 0, the rest of
group 0 and groups 1, 2 and 3, with a lockup latch at every hop between
groups and between the two clock trees of group 3. The lengths count flops
only. A load of 1,448 bits takes 36.2 us. The first flop of each chain takes
its bit on the falling edge of ``clk``, so a bit driven on ``adc_d[4k]`` in cycle ``n`` appears on
``out_d[2k]`` at the end of cycle ``n + L - 1`` for a chain of ``L`` flops.
Because ``out_d[2k]`` carries chain ``k`` whenever ``test_mode`` is 1, the
value captured by the last flop of each chain is on its pin in the cycle in
which ``scan_en`` rises.

A pattern is applied as follows, with ``clk`` running at 25 ns throughout:

1. With ``rst_n`` low, set ``test_mode`` to 1 and ``scan_en`` to 1, then raise
   ``rst_n``.
2. Load for ``L`` cycles (1,448), driving the eight scan inputs.
3. Lower ``scan_en`` after the last load edge for one capture cycle.
4. Raise ``scan_en`` after the capture edge and unload for ``L`` cycles, which
   loads the next pattern at the same time.

In shift the four shift groups are clocked 0, 2, 4 and 6 ns after ``clk``
(Design specification, Shift groups), so that the bond wires never see every
flop switch on one edge. Run final13 measured offsets of 1.750, 1.720 and
1.794 ns between consecutive groups at the slow corner, within the 2.0 +- 0.3
ns of the clock report, and 0.76 to 0.78 ns at the fast corner. This needs nothing from the tester, and
``scan_en`` is retimed inside, so it may change anywhere in its 10 ns window.

The SRAMs are not in the chains and stay enabled while shifting, with inputs
that the ``shift`` constraints leave untimed. What an SRAM reads at the last
load edge is therefore not defined, and the capture edge takes it into the
SRAM's read-data flops. The unload must mask those 432 flops (4 x 32, 48 and
4 x 64 bits), which are found in the netlist as every flop whose data input
reaches an SRAM's ``A_DOUT`` through logic alone, as
``scripts/scan_mode_sim.py`` does. On the netlists of runs final4 and final5
that simulation found no difference outside these flops.

Memory BIST runs in function over SPI (see `Memory BIST`_), not in the test
modes, and no SPI access is defined in them.

Timing exceptions
-----------------

Every exception of the three constraint files is listed here with its reason.
Instance paths below ``u_core.u_clocking`` are shortened to the last name.

.. list-table::
   :header-rows: 1
   :widths: 12 30 24 34

   * - Mode
     - Exception
     - Objects
     - Reason
   * - ``func``
     - ``set_case_analysis 0``
     - ``test_mode``, ``scan_en``
     - Tied low on the board in functional use
   * - ``func``, ``capture``
     - ``set_case_analysis 0``
     - ``u_shift_retime/Q``
     - The timer cannot see through the retime flop that its output is 0 in
       these modes, and would otherwise pass the delay-line taps and keep
       every scan flop in shift
   * - ``func``
     - ``set_disable_timing`` A1 to X
     - ``u_adc_test_mux``, ``u_spi_test_mux``, ``u_mux_g1`` to ``u_mux_g3``
     - A constant select does not stop the timer from passing a clock through
       the other input, so the test inputs and the delay-line taps are cut
   * - ``func``
     - ``set_multicycle_path`` 2 setup (``-start``), 1 hold
     - ``clk`` to ``out_clk``
     - The output registers load only on the ``clk`` edge on which
       ``out_clk`` rises and hold for two ``clk`` periods. A testbench monitor
       fails any run in which the bus changes on another edge
   * - ``func``
     - ``set_max_delay`` 7.0 ns, ``set_false_path -hold``
     - From ``rst_n`` and ``strobe``, to ``irq``
     - Asynchronous pins through synchronizers, and a level that the host
       polls. The bound keeps their wires short in place of a clock relation
   * - ``func``
     - ``set_max_delay`` 7.0 ns, ``set_false_path -hold``
     - Between ``adc_clk`` and ``clk``, and between ``spi_sclk`` and ``clk``,
       both ways
     - Pointers and control bits cross through two-flop synchronizers, and
       FIFO and SPI words are held until a synchronized flag announces them
       (Design specification, Crossings)
   * - ``capture``
     - ``set_case_analysis``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - Defines the mode
   * - ``capture``
     - ``set_disable_timing`` A1 to X
     - ``u_mux_g1`` to ``u_mux_g3``, ``u_spi_shift_mux``
     - The delay-line taps are cut, since a constant select does not stop the
       timer from passing them
   * - ``shift``, ``capture``
     - ``set_disable_timing`` A0 to X
     - The eight scan output muxes
     - ``test_mode`` selects the chain, so the bus input is cut
   * - ``shift``
     - ``set_case_analysis``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1
     - Defines the mode. The tester holds ``rst_n`` high through every shift
       phase
   * - ``shift``
     - ``set_disable_timing`` S to X
     - ``u_mux_g1`` to ``u_mux_g3``, ``u_spi_shift_mux``
     - The select changes only while every mux input is low, so it passes no
       edge. The retime flop's paths to every scan enable and clock gate stay
       timed. The mode-change simulation shows it with ``scan_en`` early, mid
       and late in its window
   * - ``shift``
     - ``set_disable_timing`` A0 to X
     - ``u_mux_g1`` to ``u_mux_g3``, ``u_spi_shift_mux``
     - The undelayed inputs are cut, since a constant select does not stop
       the timer from passing them
   * - ``shift``
     - ``set_false_path -to``
     - ``D`` of every scan flop (``sg13g2_sdfrbpq_*``)
     - While shifting every scan flop takes ``SCD``. ``D`` is timed in
       ``func`` and ``capture``, and the chain hops from ``SCD`` to ``SCD``
       stay timed
   * - ``shift``
     - ``set_false_path -to``
     - Every SRAM input but the clock
     - The SRAMs are not in the chains. The unload masks their read-data
       flops (see `Test modes`_)
   * - ``shift``
     - ``set_false_path -to``
     - ``out_d`` odd bits, ``out_frame``, ``out_clk``, ``irq``, ``spi_miso``
     - The tester compares only the eight scan outputs while shifting

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` from the final
database of the build (``6_final.odb`` and ``6_final.gds``). They are not kept
in the repository. ``make signoff`` runs it as its last step.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - Files
     - Use
     - Rests on
   * - GDS
     - ``ifr_chip.gds``
     - Mask data, bond and package design
     - The streamed final database with seal ring and fill
       (``flow/finish_gds.py``)
   * - LEF
     - ``ifr_chip.lef``
     - Outline, pins and blockages for a package or system floorplan
     - Abstract of the final database with its occupied layers blocked
       (``flow/handoff.tcl``)
   * - Liberty
     - ``ifr_chip_slow_1p08V_125C.lib``, ``ifr_chip_typ_1p20V_25C.lib``,
       ``ifr_chip_fast_1p32V_m40C.lib``
     - Pin-to-pin timing of the chip in ``func`` for a system timing run
     - Timing model of the final database with the SPEF of the same corner
       and the ``func`` constraints less the board's driving cell, which
       would otherwise be counted into every arc (``flow/handoff_liberty.tcl``).
       The kit has no SRAM model at -40 C, so the fast corner takes its
       -55 C one
   * - Netlist
     - ``ifr_chip.v``, ``ifr_chip.pg.v``
     - Gate-level simulation, equivalence and LVS
     - The final database with scan and clock trees, less every cell without
       a signal pin (fill, decap, pad fillers and corners) and the bond pads.
       The second carries the supply connections
   * - SPEF
     - ``ifr_chip_<corner>.spef`` at the three corners
     - Parasitics for gate-level timing with the netlist
     - Sign-off's own extraction of the final database
       (``signoff run --only parasitics``)
   * - SDC
     - ``ifr_chip_func.sdc``, ``ifr_chip_shift.sdc``, ``ifr_chip_capture.sdc``
     - Constraints by mode for the netlist and SPEF
     - Copies of ``flow/sdc``
   * - Manifest
     - ``MANIFEST.txt``
     - Identifies the views
     - Written last by ``scripts/handoff_manifest.py``

The manifest lists every file with its size and SHA-256, the commit of the
checkout (``git rev-parse HEAD``) and whether the checkout had changes, the run
name and the size and SHA-256 of the final database. ``make handoff RUN=name``
sets the run name, which is ``unnamed`` otherwise. The rule fails, and writes
no manifest, when any view is missing or empty. The manifest script was run
on a folder of placeholder files, where it failed once a Liberty file was
removed, and on the views of run final4. ``make signoff RUN=final13`` passes
the run name on, and its ``make handoff`` wrote the views of release 1.4 from
the ``eco`` variant of that run's database, with a manifest that names run
final13 and commit b18a161.

Sign-off status
---------------

Nothing is signed off yet. The RTL is frozen at commit 02b49ee. Release 1.4
is commit b18a161, and run final13 is one uninterrupted ``make signoff`` of it
on a clean clone at 12 threads. It reached the sealed and filled GDS of the
``eco`` variant (the flow's database after its ECO stage) and ran sign-off in
``func``, ``shift`` and ``capture`` at the slow, typical and fast corners with
extracted parasitics. Its verdict is SIGNOFF OPEN: setup, hold, recovery and
removal in every mode and corner, the electrical limits, DRC, LVS, the bench,
coverage, gate-level simulation, equivalence, power, IR drop, crossings,
constraints, clocks and grid checks pass, and mutants and routing are open on
their rows of ``signoff/pending`` (routing's is a fault of the check). The
project's four-state, BIST, utilization, hold-share, shift IR, supply
current, pad-ring and routing-layer checks, the clock report and the three
scan simulations pass. ``runs/final13.rst`` gives the tool's lines, and the
README gives the table of targets and results. The hand-off views come from
``make handoff`` in run final13.

Netlist simulations
~~~~~~~~~~~~~~~~~~~

Four simulations run on the final netlist in ``make signoff``, and a fifth,
the memory BIST at speed, runs beside it as ``make mbist-speed``. The
zero-delay ones build the netlist with Verilator or Icarus, with the kit's
behavioural SRAM models and cell models that Yosys writes from the slow
Liberty, so the clock trees add no delay.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Simulation
     - What it does
     - Deliberate failure
   * - Scan shift (``scripts/scan_shift_sim.py``)
     - Flushes every chain in ``shift`` and shifts a random pattern through
       it, and checks each chain's lag against its length. The delay cells
       have no delay here, so the groups shift on one edge
     - A chain broken in a copy of the netlist
       (``tests/cases/scan/broken_chain.py``)
   * - Timed scan shift (``scripts/scan_timed_sim.py``, ``make scan-timed``)
     - The same flush with the tester timing of `Test modes`_ and the delays
       of the slow or the fast corner, in Icarus with the kit's own cell
       models. Checks each chain's lag, that no scan output is unknown, the
       clock arrival at the first flop of each group, and the hold and setup
       margin at every lockup latch and the flop after it
     - The lockup latch of chain 3 between groups 1 and 2 bypassed in a copy
       of the netlist (``tests/cases/scan_timed/run.sh``), at fast
   * - Mode change (``scripts/scan_mode_sim.py``)
     - Full load, capture and unload of every chain with ``scan_en``
       changing 0.5, 5.0 and 9.5 ns after the ``clk`` edge. Each delay cell of
       the clocking block has its placed slow-corner delay, so the stagger is
       in place, and the unloads are compared with a zero-delay run
     - The raw scan enable on the group muxes
       (``tests/cases/scan/raw_select.py``)
   * - Memory BIST (``scripts/mbist_sim.py``)
     - Starts March C- over all nine macros by SPI writes, polls
       ``STATUS`` and reads every ``BIST_RESULT``
     - A stuck bit planted in one macro's model
       (``tests/cases/mbist/stuck_bit.py``)
   * - Memory BIST at speed (``scripts/mbist_sim.py --sdf``,
       ``make mbist-speed``)
     - The same sequence with ``clk`` at 7.142 ns and the slow corner's
       delays, in Icarus with the kit's own cell models
     - The same stuck bit, at speed

The timed simulations take their delays from ``scripts/write_sdf.tcl``, which
writes an SDF in one OpenSTA session for each corner from the final database,
sign-off's own extraction of that corner and the kit's Liberty of that corner
alone, since with several corners loaded the fast view takes the slow delays.
The SRAM models are untimed in both. Icarus does not run the timing checks of
the cell models (``$setuphold``, ``$recrem`` and ``$width`` compile as no-ops),
so a setup or hold miss shows only as a wrong value captured under the
delays. The timed scan shift therefore measures the hops' margins itself,
against the limits that the SDF gives for each receiving latch and flop.

The timed scan shift takes the late delay of each pair at slow and the early
one at fast. Cell delays go onto the arcs of the cell models. Icarus looks up
interconnect entries too slowly for a flat netlist of this size, so each wire
delay (the larger of rise and fall) is added to the arcs of the cell that it
feeds, and the wire into a flop's scan input to the hop margins; the wires
into the SRAM pins are left out. The at-speed BIST annotates every cell and
interconnect of the flat netlist instead, with the late delays, and Icarus
takes about 85 minutes over it, so it stays outside ``make signoff``.

Neither shows dynamic IR drop or supply noise from the staggered edges,
on-chip variation, or the SRAMs' own access time, setup and hold. The timed
scan shift drives the scan inputs at the late end of their window only.

On run final13's database the simulations give:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Simulation
     - Final netlist
     - Deliberate failure
   * - Scan shift
     - every chain's lag equals its length less one (1,447 or 1,446)
     - one flop of chain 3 bypassed: chain 3 alone fails (run final11, same
       netlist)
   * - Timed scan shift, slow
     - every chain's lag as above, no unknown output; the first flops of
       groups 0 to 3 clocked 2.342, 4.083, 5.652 and 7.411 ns after the
       ``clk`` pad, steps of 1.742, 1.568 and 1.759 ns; least hop hold margin
       0.379 ns against a limit of -0.130 ns
     -
   * - Timed scan shift, fast
     - lags as above; arrivals 1.062, 1.763, 2.472 and 3.161 ns, steps of
       0.702, 0.708 and 0.689 ns; least hop hold margin 0.149 ns against
       -0.050 ns
     - chain 3 shifts with a lag of 1,446, one hold miss at the flop after
       the bypassed latch
   * - Mode change
     - the nine runs with the delay line (taps at 1.51, 2.95 and 4.52 ns)
       match the zero-delay run on every unmasked bit and each other on all
       11,904 bits; 432 SRAM read-data bits masked
     - group clock muxes selected by the raw scan request: three runs
       differ from the zero-delay run (run final11, same netlist)
   * - Memory BIST
     - all nine ``BIST_RESULT`` read 0x0000, ``STATUS`` 0x1000 at the end
     - bit 40 of the fit state stuck at 1 at address 0xA5: macro 4 alone
       fails, ``BIST_RESULT`` 0x80A5 (run final11, same netlist)
   * - Memory BIST at speed
     - all 87,630 timed instances annotated; every ``BIST_RESULT`` 0x0000,
       ``STATUS`` 0x1000 at the end, the first ``out_clk`` rise 5.462 ns
       after ``clk``; 75 minutes (run mbist13 on final12's database, which
       final13 rebuilt byte for byte)
     - the same stuck bit: macro 4 alone fails, ``BIST_RESULT`` 0x80A5

The arrivals in the timed run are counted from an ideal edge at the ``clk``
pad, and lie 0.1 to 0.3 ns ahead of the clock report's earliest registers,
which is thought to be the input driving cell of the shift constraints that
the clock report adds. The step from group 1 to 2 at slow (1.568 ns) is the
first flops' and not the groups' mean, which the clock report's offsets
compare (1.720 ns). The netlist of run final13 is byte for byte final11's,
on which the deliberate failures of the zero-delay simulations were run.

Open items
----------

Each miss below stands in ``signoff/pending`` under the key shown, with the
figure of the run named. The fit engine's listed misses, which integration
does not see at the pins in normal use, are in the README.

.. list-table::
   :header-rows: 1
   :widths: 16 30 28 26

   * - Key
     - Item
     - Figure
     - Cause
   * - ``ifr:routing:top_layer``
     - Signal routing above Metal5
     - 62 signal nets counted on TopMetal2 (runs final4 to final12, routing13,
       final13 and routing18)
     - A fault of the check, which counts the signal pads' bond pads.
       ``scripts/routing_layers.py`` finds no signal wire above Metal5 on the
       routed layout
   * - ``ifr:mutants``
     - Mutants caught
     - 25 of 30 over all modules (26 needed) and 18 of 20 in the control
       logic (final13)
     - Three studies of the survivors (run mutants12) found no test within
       this specification that reaches the five left. Under the inputs that
       the specification allows, four keep every pin within its stated
       behaviour, and one (the ADC clock mux) acts only in the test modes

Two limits of the release are not sign-off items. Near the nominal
``adc_clk`` of 12.5 ns the sample time errs by up to 0.11 sample
(chapter Ports and registers), which a functional ECO of the tracker is to
narrow. That ECO is not released: its layout meets setup and hold, but its mutant
check misses, which stands in ``signoff/pending`` under ``ifr_sample:mutants``
(runs ecolayout20d and ecosign20, ``eco/README.rst``), and it has had no
uninterrupted ``make signoff`` yet. The worst clock-path pin slew is 0.625 ns at slow and 0.380 ns at
typical, at ``u_core.u_clocking.u_spi_test_mux.u_mux/A1``, where the
constraints set no limit, against 83 ps at the register clock pins (clock
report of run final13).
