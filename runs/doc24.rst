doc24: position_lost for words dropped while clk is stopped
===========================================================

Commit 8f2dd87 states a limit of ``position_lost`` in the chapter Ports and
registers (section ADC input and the STATUS table) and in the integration
notes (section Clocks), and makes the ECO's document patch again. It changes
no RTL, constraint, flow, test or layout, so no layout or sign-off run was
made for it.

What was read
-------------

``ifr_receive.sv`` flips ``overflow_toggle_adc[a]`` in the ``adc_clk`` domain
for every word of axis ``a`` that finds either FIFO full (``axis_drop``), and
``ifr_config.sv`` takes the toggle through a two-flop ``ifr_sync`` on ``clk``
and sets ``position_lost[a]`` where the synchronized value differs from the
one of the cycle before. While ``clk`` runs, words come 50 ns apart and every
flip is seen. While ``clk`` is stopped, the core sees only the toggle's value
at the restart, so an even number of flips shows no change. The ECO's RTL
patch leaves these parts unchanged.

The probe (lostprobe24)
-----------------------

A copy of the top-level bench with one more test, ``stop_lost``
(``runs/lostprobe24.patch``, ``diff -u`` of the copy's ``tb/ifr_tb.sv``
against the project's, made for this probe only; it is not part of any check
and CI does not run it): every axis enabled and moving, ``CONTROL`` = 0x00F4,
``STATUS`` cleared with a write of 0x000F 5 us later, then ``clk`` held low
with ``rst_n`` high for a set number of samples, no SPI access or strobe
meanwhile, and ``STATUS`` read 3 us after the restart. A monitor counts each
axis's ``axis_drop`` while the clock is held and after the restart. Built
with ``tb/run.sh``'s Verilator command, ``clk`` at 7.142 ns, ``adc_clk`` at
12.4, 12.5 and 12.6 ns, stops of 5.0, 5.5, 6.0, 6.3, 6.6, 7.0, 8.0 and 12.3
samples, six seeds each (the stop's start moved by about 3 ns per seed, the
motion drawn anew), on release 1.4's RTL and on the ECO's patched RTL
(``eco/apply.sh``):

.. list-table::
   :header-rows: 1

   * - Stop (samples)
     - Runs
     - Runs with a word dropped
     - Axes with words dropped and ``position_lost`` 0
   * - 5.0 to 6.3
     - 72
     - 0
     - 0
   * - 6.6, 7.0, 8.0
     - 54
     - 54 (at 6.6 and 7.0 samples every drop came just after the restart)
     - 0
   * - 12.3
     - 18
     - 18
     - 2 (axis 3 at 12.4 ns and at 12.6 ns, each six words dropped while
       held and none after)

The stop lengths are nominal; the measured time from the last falling edge
of ``clk`` to the first rising edge after the restart was 4.96 to 12.28
samples. ``STATUS`` read 0x0007 in the two runs with the miss (axes 0 to 2
set, axis 3 not). Release 1.4's RTL and the ECO's RTL printed the same lines
in every run. No flag was set on an axis without a dropped word. The probe
covers these stop lengths, periods and 18 phases each only; a stop of six
samples or less dropped no word in all of them. That agrees with the FIFO
depth of eight words, with at most one word waiting when ``clk`` stops and
one more under way.

The ECO's document patch
------------------------

``eco/doc.patch`` was made again with ``diff -u`` of the changed chapters
against the copy that the old patch gave them: only the line numbers of its
three hunks in the interface and integration chapters moved, by two lines.
``eco/apply.sh`` applies it with fuzz 0, and the copy's documents equal that
copy, so the patched copy carries the new sentences.

The CI dry run (ci24)
---------------------

``.ci/run`` on a clean clone of 8f2dd87 with an empty ``HOME``: ``make ci``
exited 0 after 1,025 s. ``make eco-units`` applied the ECO's patches,
``eco/doc.patch`` among them, without fuzz, and its unit benches passed. The
function checks read the design check 14 of 14, the bench 17 of 17, coverage
3 of 3 and 25 of 30 mutants for release 1.4 (open on its pending row, as in
run ci23); the flow through placement, the early sign-off run and the
floorplan check with its deliberate failure passed.
