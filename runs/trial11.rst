trial11: a buffer every 500 um on the tree's long wires
=======================================================

A scratch clone of commit 46a9feb with two changes: ``CTS_BUF_DISTANCE`` of
500 um in place of 200 (``flow/backend.mk``), and group 2's shift input
delayed by 0.32 ns in place of 0.165 (``flow/cts_repair.tcl``). It ran
placement again (``flow/backend.mk`` is an input of that stage; the netlist
and placement settings were those of run final10), the tree, routing and the
final report at four threads, beside run final10. Sign-off then ran its
parasitics, slack, electrical and clock checks on the base variant, and the
clock report read sign-off's extraction at the slow corner.

Cause
-----

In run final10's trees every level is two ``buf_8`` or ``buf_16`` cells, the
second a repeater about 200 um from the first (for example
``clknet_1_1_0_u_mux_g3_root`` at x = 1,304 um and ``clknet_1_1_1`` at 1,091
um). Nine to eleven cells lie between a group's root and its registers, and
group 3's latest register came 2.2 ns after its root (1.54 ns). The channel
trunks of run trial10 showed the same distance covered by one ``buf_16`` and
its wire: without delay cells they reached the channels 0.8 to 0.9 ns before
the tree did. Clock nets run on Metal4 and Metal5, whose resistance a
``buf_16`` drives over 500 um with short edges.

Results
-------

The tree stage (placement estimate)::

    [INFO FLW-0950] channel 0, u_mux_g3_root: mean 2.324 ns without delay cells, 2.687 ns with 2, tree mean 2.734 ns
    [INFO FLW-0960] group 2's shift input: 3 buffers, 4.744 ns to 5.063 ns
    [INFO FLW-0955] adc port registers on the south side: 3 leaf buffers, mean 1.980 ns without delay cells, 1.980 ns with them, aim 1.658 ns
    [WARNING FLW-0959] adc port registers on the south side arrive 0.322 ns after the aim without any delay cell
    [INFO FLW-0984] 1346 hold buffers, 21980 um2 of 1519963 um2 cell area (1.45%)
    [INFO FLW-0974] after func_slow     worst setup  -0.040 ns, worst hold   0.310 ns

Global routing's repair added 204 hold buffers (five in run final10), and
detailed routing ended with no violation in 63 minutes at four threads.

The clock report on sign-off's extraction (slow corner)::

    clock func slow_1p08V_125C insertion group 1 registers 3066 min 2.324 max 2.712 mean 2.518 ns
    clock func slow_1p08V_125C insertion group 2 registers 4451 min 2.331 max 2.843 mean 2.553 ns
    clock func slow_1p08V_125C insertion group 3 registers 2399 min 2.418 max 3.014 mean 2.658 ns
    clock shift slow_1p08V_125C skew group 0 0.506 ns over 1622 registers
    clock shift slow_1p08V_125C skew group 1 0.388 ns over 3066 registers
    clock shift slow_1p08V_125C skew group 2 0.512 ns over 4451 registers
    clock shift slow_1p08V_125C skew group 3 0.597 ns over 2473 registers
    clock shift slow_1p08V_125C offset group 0 to 1 1.749 ns
    clock shift slow_1p08V_125C offset group 1 to 2 1.705 ns
    clock shift slow_1p08V_125C offset group 2 to 3 1.806 ns
    CLOCK REPORT PASS

Every target of the clock report is met for the first time: the latest
registers of groups 1 to 3 come 0.55 to 0.86 ns earlier than in run trial9, and
each group's shift skew is at most 0.6 ns, group 3 with 3 ps to spare.

Sign-off on the base variant (before the ECO stage)::

    FAIL  electrical   19 of 28 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_pos_hist_0.u_macro/A_BIST_WEN 0.6628 ns (at most 0.5952)
    FAIL  slack        56 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.098835 ns (at least 0), u_core.u_pos_hist_port.entry_valid[1]$_DFF_PN0_/Q
            to u_core.u_pos_hist_port.entry_data[118]$_DFFE_PN0P_/D; 10 of 24316 endpoints miss, by 0.4519 ns in all
    FAIL  clocks       21 of 24 items passed
            fail slew/func/typ_1p20V_25C: 204.59 ps (at most 150), u_core.u_fit.registers[741]$_DFFE_PN0P_/CLK; 1 of 11613 pins over

Hold is met (0.088 ns). The ``adc_clk`` and ``clk`` port skews pass. The one
clock-slew miss is a register that the tree builder hung on an upper tree net,
``clknet_7_31__leaf_u_mux_g2_root``, 260 um from its ``buf_16``; the same
register sat on the same net in run final10, where its edge stayed under the
limit. The electrical misses are macro inputs that the ECO stage's pin
buffers take.

The ECO stage of commit 885f53b on this trial's routed database, then the same
sign-off checks on the ``eco`` variant::

    PASS  electrical   28 of 28 items passed, 202 s
    FAIL  slack        55 of 57 items passed, 202 s
            fail hold/func/fast_1p32V_m40C: -0.021478 ns (at least 0), u_core.u_lane.u_history_writer.sample_word[1]$_DFFE_PN0P_/Q
            to u_core.u_sample_hist_port.write_data[1]$_DFFE_PN0P_/D; 3 of 24203 endpoints miss
            fail hold/capture/fast_1p32V_m40C: -0.021478 ns (at least 0), (the same path)
    FAIL  clocks       21 of 24 items passed, 329 s
            fail slew/func/typ_1p20V_25C: 192.63 ps (at most 150), u_core.u_fit.registers[741]$_DFFE_PN0P_/CLK; 1 of 11613 pins over

Setup is met after the stage's sizing (no clock buffer was needed), and so
are the electrical limits. Three hold paths came out 0.021 ns short at the
fast corner: the stage's own hold repair, before its nets were routed again,
found nothing under its 0.05 ns margin, so between the stage's view and
sign-off's extraction of the rerouted database those paths lost at least 0.07
ns; which of the stage's changes took it was not traced. The stage needs a
larger hold margin, or a check after its routing. trial12: registers off upper tree nets
--------------------------------------

Run trial12 is a further clone of this trial's settings (commit 9a91df5 on
branch ``tree-distance``) with a rule that moves a register hung on an upper
tree net more than 100 um from its driver to a leaf net within 100 um. It
started from this trial's placement and ran the tree and routing at four
threads; sign-off then ran its parasitics, slack and clock checks on the base
variant, and the clock report read that extraction::

    [INFO FLW-0942] 6 registers moved from upper tree nets to leaf nets
    FAIL  slack        56 of 57 items passed, 154 s
            fail setup/func/slow_1p08V_125C: -0.11658 ns (at least 0), u_core.u_pos_hist_port.entry_valid[1]$_DFF_PN0_/Q
            to u_core.u_pos_hist_port.entry_data[103]$_DFFE_PN0P_/D; 12 of 24316 endpoints miss, by 0.6219 ns in all
    FAIL  clocks       21 of 24 items passed, 263 s
            fail slew/func/typ_1p20V_25C: 200.17 ps (at most 150), u_core.u_fit.registers[741]$_DFFE_PN0P_/CLK; 1 of 11613 pins over
    clock shift slow_1p08V_125C skew group 3 0.689 ns over 2473 registers
    clock shift slow_1p08V_125C offset group 0 to 1 1.750 ns
    clock shift slow_1p08V_125C offset group 1 to 2 1.701 ns
    clock shift slow_1p08V_125C offset group 2 to 3 1.820 ns
    CLOCK REPORT FAIL

The rule did not move ``u_fit.registers[741]``, since no leaf net within 100
um had room under the fanout limit, and group 3's shift skew rose from 0.597
to 0.689 ns. Its ECO stage was stopped unfinished. The rule was not kept:
branch ``tree-distance`` (commit 1e3a7ec) holds trial11's settings alone,
which have not been through ``make signoff``.

.. image:: trial12_layout.png
   :width: 450

The routed base variant of run trial12 (``runs/trial12_layout.png``); run
trial11's ``eco`` variant is ``runs/trial11_layout.png``. Both are drawn by
``flow/layout_image.py``.
