trial10: channel trunks at the tree stage and global routing
==============================================================

A scratch clone of commit 01986b6 with the channel trunks and shift-input
delays of commit ae0282b in ``flow/cts_repair.tcl``, started from run final8's
placement (the same netlist and placement) with ``make cts NUM_CORES=8``, then
global routing alone at three threads. The clock report ran on the tree
stage's database with its placement estimate (slow corner), as it did on run
trial9's, so that the two estimates can be set side by side.

Cause
-----

In runs final8 and trial9 the channel registers of group 3 were the latest of
their group at sign-off's extraction (4.05 and 3.85 ns). Their branch buffers
hung on tree nets near the channel's mouth, chosen by estimated arrival, and
those nets' routed arrival came 0.3 ns or more later than estimated. In trial9
the group's 294 channel registers averaged 3.491 ns against 3.123 ns for the
rest of the group; channel_2's leaves sat up to 770 um from their single
branch buffer at the mouth.

The tree stage
--------------

Each group's registers in a channel now hang on a trunk ``buf_16`` beside the
group's root, delay cells and a ``buf_16`` driver at the channel's mouth, and
a branch ``buf_16`` in the middle of each run of eight leaves::

    [INFO FLW-0950] channel 0, u_mux_g3_root: mean 2.306 ns without delay cells, 3.192 ns with 5, tree mean 3.139 ns
    [INFO FLW-0950] channel 1, u_mux_g1_root: mean 2.294 ns without delay cells, 3.087 ns with 5, tree mean 3.096 ns
    [INFO FLW-0950] channel 1, u_mux_g3_root: mean 2.266 ns without delay cells, 3.156 ns with 5, tree mean 3.150 ns
    [INFO FLW-0950] channel 2, u_mux_g1_root: mean 2.217 ns without delay cells, 3.113 ns with 5, tree mean 3.101 ns
    [INFO FLW-0950] channel 2, u_mux_g3_root: mean 2.250 ns without delay cells, 3.144 ns with 5, tree mean 3.159 ns
    [INFO FLW-0960] group 1's shift input: 3 buffers, 2.962 ns to 3.273 ns
    [INFO FLW-0960] group 2's shift input: 2 buffers, 4.693 ns to 4.911 ns
    [INFO FLW-0974] after func_slow     worst setup  -0.030 ns, worst hold   0.330 ns
    [INFO FLW-0984] 975 hold buffers, 15921 um2 of 1516630 um2 cell area (1.05%)

Without delay cells the trunks reach the channels 0.8 to 0.9 ns before the
tree does, which shows how much of the tree's insertion its depth takes. The
setup after the mode repair, -0.030 ns at the estimate, compares with -0.070
ns in trial9.

The clock report on the tree stage's estimate (slow corner, ``shift``):

.. list-table::
   :header-rows: 1

   * - Figure (estimate)
     - trial9
     - trial10
     - trial9 at sign-off's extraction
   * - offsets 0 to 1, 1 to 2, 2 to 3
     - 1.565, 1.615, 2.010 ns
     - 1.691, 1.702, 1.816 ns
     - 1.691, 1.719, 1.977 ns
   * - shift skew, groups 0 to 3
     - 0.273, 0.334, 0.238, 0.438 ns
     - 0.273, 0.254, 0.238, 0.446 ns
     - 0.319, 0.498, 0.634, 1.154 ns

Taking trial9's change from estimate to sign-off (+0.126, +0.104 and -0.033
ns) as it is, trial10's offsets would be about 1.82, 1.81 and 1.78 ns at
sign-off; this is a prediction from a different tree, not a measurement.

Global routing
--------------

The first global routing stopped in the repair that follows it::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_pad_spi_mosi_delay_0/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net core_spi_mosi

The kept delay cells behind four input pads sit beside the logic that they
feed, and the pad's output drove the whole wire: 545 um for ``rst_n``, 1,184
um for ``spi_cs_n``, 1,237 um for ``strobe`` and 1,253 um for ``spi_mosi``.
The same nets were as long in final8, whose repair left them alone. Commit
46a9feb gives each such net a ``buf_8`` beside its pad before global routing
(``flow/route_global_setup.tcl``, ``FLW-0944``). With it, global routing and
its repair ran through, with no overflow::

    [INFO FLW-0944] u_pad_spi_mosi drove 1253 um to kept cells: a buf_8 now drives the wire
    [INFO RSZ-0094] Found 78 endpoints with setup violations.
        0* | ... |   -0.337 | ... |     78 | u_core.u_pos_hist_port.entry_data\[54\]$_DFFE_PN0P_/D
        7* | ... |    0.071 | ... |     78 | u_core.u_extrap.low_difference\[15\]$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 5 hold buffers.

Detailed routing and sign-off were not run on this trial; run final10 takes
both commits through ``make signoff``.
