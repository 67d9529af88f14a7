doc23: document corrections of release 1.5
==========================================

Commit 5c66d90 corrects the chapter Ports and registers, the integration
notes (section Clocks), the design specification (sections Crossings and Fit
engine), the README's release 1.5 row for static IR drop and the reason of
the crossing waiver of ``axis_enable``, ``dp_reset`` and ``rx_reset`` in both
sign-off configurations. It changes no RTL, constraint, flow, test or layout,
so no layout or sign-off run was made for it.

What was read
-------------

Each corrected statement was read against the RTL's source of release 1.4
(``rtl/``), which the ECO's patch leaves unchanged in these parts:
``ifr_receive.sv`` (word decision at completion, enable synchronizer, drop),
``ifr_async_fifo.sv`` (eight entries, 4-bit Gray pointers),
``ifr_spi_slave.sv`` (frame flag that survives ``rst_n``, count parked at 63,
request toggles and their core synchronizer), ``ifr_config.sv`` (register
writes one core cycle after the request), ``ifr_correction.sv`` (the sets in
use follow ``FIXED`` in every core cycle while ``fixed_params`` is 1, a sample
takes its whole set in one pipeline stage), ``ifr_strobe_sync.sv`` and
``ifr_resets.sv`` (strobe synchronizer reset with the core, edge found against
a reset value of 0), ``ifr_framer.sv`` (next header at the launch after the
last position word), ``ifr_extrapolator.sv`` (the span of 254 entries, the
single unwrap step checked as a signed 16-bit value, the order of the cases)
and ``ifr_history_writer.sv`` (``SAMPLE_COUNT`` counts every sample written,
the first included). The bounds of 25 ns before edge 24, 200 ns to 300 ns of
history arrival and 20 core cycles after a release are derived from those
cycle counts at the clock periods of the specification; no simulation was
run for them.

``eco/doc.patch`` was made again against the corrected chapters: the copy
that ``eco/apply.sh`` makes with fuzz 0 is identical to the corrected copy of
the ECO's chapters.

The CI dry run (ci23)
---------------------

``.ci/run`` on a clean clone of 5c66d90 with an empty ``HOME``: ``make ci``
exited 0 after 1,004 s. The ECO's patches applied in ``make eco-units``. Its
function checks read 25 of 30 mutants for release 1.4 (open on its pending
row; run ci22 read 24 at 0edee90, whose RTL and bench are the same), with the
design check 14 of 14, the bench 17 of 17 and coverage 3 of 3; the flow
through placement, the early sign-off run and the floorplan check with its
deliberate failure passed.
