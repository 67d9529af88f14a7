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
east side has one I/O pair of its own, so the north side's eight I/O supply pads
are placed at its east end, next to the bus, to carry the return current of
the 16 outputs. The pad order of every side is given in the Design
specification, section Pad ring. Every pad is 80 um wide on a pitch of 97 um,
with a 70 um by 70 um bond pad.

The north-east corner of the core, a square of 346.7 um from (2,093.6,
2,091.4) um to the core corner at (2,440.3, 2,438.1) um, is kept free of cells
and of wiring on Metal1 to Metal5 for the process monitor that production test
reads. The core power straps on TopMetal1 and TopMetal2 run over it and can
supply the monitor.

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

``clk`` must run whenever ``rst_n`` is high. ``adc_clk`` must run for the
receive unit to leave reset and while samples are expected. The three input
clocks are unrelated, and nothing on the board needs to align them.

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
     - Drives every asynchronous reset directly
   * - ``adc_d[4k]``, k = 0 to 7
     - Scan input of chain ``k``, valid from 10 ns after the ``clk`` edge
   * - ``out_d[2k]``, k = 0 to 7
     - End of chain ``k`` whenever ``test_mode`` is 1, in shift and capture,
       valid 10 ns before the next ``clk`` edge

The eight chains are balanced to one flop. Their length ``L`` is set by the
stitched netlist, 1,418 or 1,419 flops in run place3, so a load takes 35.5 us.
The first flop of each chain takes its bit on the falling edge of ``clk``, so a
bit driven on ``adc_d[4k]`` in cycle ``n`` appears on ``out_d[2k]`` at the end
of cycle ``n + L - 1``. Because ``out_d[2k]`` carries chain ``k`` whenever
``test_mode`` is 1, the value captured by the last flop of each chain is on its
pin in the cycle in which ``scan_en`` rises. Inside, the four shift groups are
clocked 2 ns apart in shift, so that the bond wires never see every flop switch
on one edge. This needs nothing from the tester. Memory BIST runs in function
over SPI, not in the test modes.

Hand-off views
--------------

The views below will be built from a clean checkout and are not kept in the
repository. The Makefile targets that write them do not exist yet, because the
flow runs only to placement (``make synth``, ``make floorplan``, ``make
place``) with the early sign-off checks (``make early``). They follow once the
clock tree and routing are in the flow.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - ``ifr_chip`` with pads, seal ring and fill
   * - LEF
     - Abstract of ``ifr_chip``
   * - Liberty
     - Timing views of ``ifr_chip`` at the slow, typical and fast corners
   * - Netlist
     - Final Verilog netlist with scan and clock trees
   * - SPEF
     - Extracted parasitics at each corner
   * - SDC
     - Constraints by mode: ``func``, ``shift`` and ``capture``

Sign-off status
---------------

Nothing is signed off yet. The RTL is frozen. Run final5, a whole build and
sign-off run of a clean checkout, reached the sealed and filled GDS and ran
sign-off in ``func``, ``shift`` and ``capture`` at the slow, typical and fast
corners with extracted parasitics. The deck's DRC, LVS, the bench, coverage
and the placement and grid checks pass. Eight clock nets of that build shared
their buffers' names, which stopped the checks that read the netlist; with
those nets renamed, parasitics, gate-level simulation, equivalence, power and
IR drop pass too. Run final6, rebuilt from placement with the fixes, was
judged on timing, clocks and electrical rules only. Setup misses by 0.55 ns
on 28 paths at the slow corner, ``capture`` misses hold by up to 0.28 ns and
``rst_n`` recovery by 4.5 ns, and clock skew and slew and two electrical pins
miss. ``signoff/pending`` lists each miss with its figure, and the runs'
records in ``runs`` give the tool's lines. The hand-off views come from
``make handoff``; they were last written for run final4 and carry its misses.
