trial8: the tree fixes of commit 766ae9a up to global routing
=============================================================

A scratch clone of commit 766ae9a placed the design again at four threads
(its placement settings had changed) and ran ``make route`` with run
final7's synthesis and floorplan. It stopped in the antenna repair after
global routing, so it gives the tree and the repair after global routing, and
no routed clock or sign-off figure.

The tree
--------

::

    [INFO FLW-0960] group 1's shift input: 3 buffers, 3.062 ns to 3.373 ns
    [INFO FLW-0951] 3 channels between facing macros
    [INFO FLW-0953] channel 1: 238 registers of u_mux_g1_root on 46 leaf buffers, tree mean 3.280 ns
    [INFO FLW-0958] 107 tree buffers left with only dummy loads removed
    [INFO FLW-0955] adc port registers on the west side: 5 leaf buffers, mean 1.885 ns without delay cells, 2.033 ns with them, aim 2.073 ns
    [INFO FLW-0955] adc port registers on the south side: 3 leaf buffers, mean 1.976 ns without delay cells, 2.118 ns with them, aim 2.073 ns
    [INFO FLW-0998] 14 buffers for the adc port registers, whose clock inputs are now at 1.988 to 2.221 ns
    [INFO FLW-0984] 937 hold buffers, 15301 um2 of 1507783 um2 cell area (1.01%)

Three channels now count, the middle one (138 um, between the second and
third position histories) among them, and 265 registers of groups 1 and 3 in
it left the tree's leaves. 107 tree buffers that drove only the tree builder's
dummy loads went. The ``adc_clk`` port registers' trunks from the domain's root reach
their aim, where run final7's branch buffers ended 0.7 to 1.2 ns late.

The clock report at placement parasitics gave the shift offsets 1.706, 1.571
and 1.997 ns with three buffers on group 1's shift input (1.393, 1.885 and
2.001 ns for run final7's tree at the same stage). Since routing added about
0.12 ns to the first two in run final7, the flow now stops at two buffers
(about 0.2 ns).

The 1.2 ns slew limit of the flow made ``repair_design`` after the tree find
731 slew violations and insert 601 buffers in 546 nets. The mode repair
stopped there with ``RSZ-3009`` when it tried to buffer the pad net of
``spi_mosi``, whose loads are the kept delay cells, and went through once
such nets were held from it (``FLW-0973``, 134 nets).

Global routing
--------------

No overflow (Metal2 36.8%, Metal3 26.7% used). The repair after global
routing found 472 slew violations (564 buffers), took setup from -0.211 ns to
+0.204 ns against the 0.2 ns margin and added 27 hold buffers. The antenna
repair then stopped::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net core_spi_mosi

The mode repair had left its hold on those 134 nets in the database. Commit
a9102f9 lifts it before the database is written.
