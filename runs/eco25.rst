eco25: the position history in the ECO, its runs, layout and sign-off
======================================================================

The position history of release 1.4 answered a strobe whose target lay in a
gap of dropped words with ``valid`` 1 and the position of an entry that the
history no longer held: one written before the last ``rx_reset`` or ``rst_n``,
or one written 65,536 samples earlier. ``ifr_history_writer`` writes each
entry at the low eight bits of its sample index, with the 16-bit index beside
it, and a flush or ``rst_n`` clears only ``hist_count`` and ``newest_index``.
``hist_count`` counted every entry since the flush, gaps included, and
``ifr_extrapolator`` took a target within ``hist_count - 1`` samples of the
newest entry as inside the history and accepted a slot whose stored index was
the expected one. A slot in the gap still held the earlier entry with the same
index. Release 1.5 has the same logic.

The mend went into the ECO's patches, so that release 1.4's database is laid
out once with both changes (``eco/README.rst``, section Position history). The
writer counts the entries since the last flush or dropped word, and a word
whose 16-bit index does not follow the newest entry's starts the count again.
Bit 8 of ``hist_count`` becomes a flag, set once the newest entry is 16,384 to
49,151 samples old, which starts the count again at the next word, because a
gap of whole index wraps leaves that word's index looking consecutive. The
first form of the change (commit 80bcfa9) had the extrapolator read only the
count's low eight bits. A development version of the index wrap run then
showed that a strobe while an axis's newest entry was about 65,536 samples old
still found its target's 16-bit age inside the history and reported ``valid``
1, 0.279 turn off, 40 samples before the axis came back and 120 ns after its
enable, before its first word was written. In the second form (commit e1ac973)
the flag makes the extrapolator take the axis as holding one entry, which
reports ``P[N]`` with ``valid`` 0 as the specification's row for a target
16 samples or more past the newest entry does.

histtest25: the runs with a gap on each RTL
-------------------------------------------

The patched bench of commit 4ef60df built with Verilator as ``tb/run.sh``
builds it, on the ECO's RTL, on release 1.5's, and on two copies of the ECO's
RTL, one with the flag never set and one with release 1.4's extrapolator.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=reset_soft``
     - ``test=reset_hard`` (seeds 1 and 2)
     - ``test=history_wrap``
   * - ECO
     - PASS, 32 targets judged before the first word kept after the gap, 19
       after it, 660 us simulated
     - PASS, 39 and 20, 423 us
     - PASS, 78 and 45, 3.4 ms simulated in 12.7 s
   * - Release 1.5
     - FAIL, axes 0 and 2 (14 and 4 wrong ``valid`` bits)
     - FAIL, axes 0, 1 and 2 (7, 18 and 7)
     - FAIL, axis 3 from the first strobe, 40 samples before its enable
   * - ECO, flag never set
     - PASS
     - PASS
     - FAIL, as release 1.5
   * - ECO, release 1.4's extrapolator
     - PASS
     - PASS
     - FAIL, as release 1.5

Release 1.5's first lines::

    receive reset: axis 0, strobe at 63980.623 ns, target 445.67 samples from the release, 59.9 samples before the first word kept after the gap (148.12 to 506.12): valid 1 with position 00000028d113 (40.8167 turn), expected valid 0 (the first of 14 wrong valid bits on this axis)
    rst_n: axis 1, strobe at 97575.033 ns, target 168.26 samples from the release, 82.0 samples before the first word kept after the gap (200.72 to 250.72): valid 1 with position ffffffddcb85 (-34.2050 turn), expected valid 0 (the first of 18 wrong valid bits on this axis)
    frame of strobe 0 at 3326170.600 ns, axis 3: valid 1, expected 0
    frame of strobe 0 at 3326170.600 ns, axis 3: position -5.76347 turn, true -5.48269 turn at target 3323146.600 ns, error -0.28078 turn beyond 0.01846

In the development version of the index wrap run, whose strobes started once
axis 3's first word after the gap was written, release 1.5's RTL reported
``valid`` 1 for targets in the gap on all four axes (axis 3 at -6.4624 turn,
44 samples before the first word kept after the gap), and the copy with the
flag never set failed on axis 3 alone. A probe of that version read the
history writer: the first words after the gap carried the indices 241, 301,
341 and 401 after the newest entry 400, that is 65,376, 65,436, 65,476 and
65,536 samples dropped, and axis 3's carried the flag. A scan of 96 disable
and enable pairs at 12.4 ns and at 12.6 ns gave the exact count at every phase
but 3/16 to 5/16 of a sample after a word's start, and the run's writes fall in
the middle of a sample. The probe read the design's hierarchy and is not part
of the bench.

The same runs pass on each later form of the comparison (commits 290e0ed and
5cbf761), and on 5cbf761, whose count is set back to 1 a cycle after the word
that starts the run again, they fail with that correction taken out
(``restart_q`` held at 0: ``test=history`` with the receive reset's and
``rst_n``'s lines above, ``test=history_wrap`` with 4 errors). The twelve runs
of the bench pass on the ECO's RTL in 18.6 s together at 4ef60df and 17.7 s at
5cbf761, with the machine busy. The lane unit bench on the patched model's vectors, which now
drop words of axis 0 twice with no flush, passes on the ECO's RTL and fails on
release 1.5's (3,943 errors, the count stopping at 256 rather than 255 and not
starting again at a gap). At 5cbf761 the model shows the count of a write as
the RTL does, before a restart's correction, which changes two lines of the
vectors, and the next write of the axis shows the corrected count.

The layouts
-----------

Each layout is ``make eco-sample NUM_CORES=12`` on release 1.4's ``eco``
database, which ``make eco NUM_CORES=12`` built again at the session's start
byte for byte as run final15 did (``6_final.odb`` 160,977,184 bytes, sha256
552fbbde...a349). The stage synthesized the patched RTL with the frozen flow,
copied the cones of the changed registers and placed, repaired and routed the
new cells around release 1.4's.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Registers new, removed, changed
     - Cells added, gates swept
     - ``func`` setup at slow, repair's estimate before and after
     - End
   * - ecolayout25
     - commit 352d467, index compared as ``index == newest + 1``
     - 53, 23, 196
     - 2,155, 1,705
     - -2.210 ns, -0.490 ns
     - stopped in detailed routing
   * - ecolayout25b
     - commit 0d6c8f9, 16-bit mask comparison
     - 54, 24, 196
     - 2,183, 1,707
     - -1.690 ns, -0.690 ns
     - stopped in detailed routing

In ecolayout25 the worst path ran from the lane's axis register through the
select of ``newest_index``, the 16-bit increment and the comparison into
``hist_count``, 3 ns of it the increment's ripple::

    2.610 ^ u_core.u_lane.u_unwrap.out_axis[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    4.077 v eco_257439_/Y (sg13g2_a22oi_1)
    7.211 ^ eco_257502_/X (sg13g2_xor2_1)
    9.084 ^ u_core.u_lane.u_history_writer.hist_count[24]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    -0.014   slack (VIOLATED)   (at the repair's 0.8 ns aim)

The mask comparison of commit 0d6c8f9 has no carry chain, and in ecolayout25b
the worst path came through the index instead: from the tag register through
release 1.4's index adder, whose high-byte cells now also drive the
comparison, one ``xnor2_1`` with seven loads and a slew of 1.05 ns that the
repair could not size up in place::

    2.601 ^ u_core.u_lane.u_unwrap.out_tag[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    6.586 ^ _257221_/Y (sg13g2_xnor2_1)   fanout 7, slew 1.048
    9.377 ^ u_core.u_lane.u_history_writer.hist_count[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    -0.376   slack (VIOLATED)   (at the repair's 0.8 ns aim)

Both runs were stopped in detailed routing, because the repair's estimate
after the sizes that did not fit were given back (-0.490 and -0.690 ns)
leaves the routed wires, up to 1.06 ns slower than the estimate in runs
ecolayout20 and ecolayout20c, no chance of closing. Commit 290e0ed compares
each byte on its own: the low byte against the tag, and the high byte of the
index with one equality and one mask comparison, selected by the newest
index's low byte being all ones, so that the index's high byte meets only
those. The synthesis of the patched RTL also kept flops of the correction's
pipeline that release 1.4's kept under the next bit's name (``gain_2`` bits
20, 42 and 64, ``skew_2`` bits 20 and 42, and in ecolayout25b ``skew_2`` bit 64
too), so the stage swaps them as new and removed registers.

ecolayout25c: the layout of commit 290e0ed
------------------------------------------

The stage finished, with no routing or antenna violation, and its report
gives::

    [INFO FLW-1071] cells added 2282, removed 1734, resized 185, moved 0, unchanged 86941
    [INFO FLW-1072] detailed route violations 0 in antenna_drc.rpt
    [INFO FLW-1073] antenna violations 0
    [INFO FLW-1074] func_slow     worst setup -0.914 ns, worst hold 0.294 ns; into new registers setup -0.914 ns, hold 0.431 ns
    [INFO FLW-1074] func_fast     worst setup 0.922 ns, worst hold 0.080 ns; into new registers setup 3.932 ns, hold 0.145 ns
    [INFO FLW-1074] shift_slow    worst setup 2.311 ns, worst hold 0.330 ns; into new registers setup 3.929 ns, hold 0.431 ns
    utilization 52.01%, limit 52%
    UTILIZATION FAIL

The standard cells take 1,545,393 um2 against release 1.4's 1,538,179 um2,
7,214 um2 more, where release 1.5 took 5,157 um2 more (51.96%), so the history
change costs about 2,060 um2 on this layout, and the limit leaves about
1,700 um2 beside release 1.5. The five worst endpoints are ``hist_count``
bits (-0.914 to -0.80 ns), and the worst path, timed again on the routed
database as the report times it, runs from the tag register through release
1.4's index adder::

    2.482 ^ u_core.u_lane.u_unwrap.out_tag[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    3.392 ^ u_core.u_lane.u_unwrap.out_tag[3]$_DFF_PN0_/Q   fanout 8, slew 0.841
    7.402 ^ _257187_/X (sg13g2_xor2_1)                       the index adder
    8.079 ^ eco_257558_/Y (sg13g2_xnor2_1)                   the high byte's comparison
    9.905 v u_core.u_lane.u_history_writer.hist_count[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    -0.914   slack (VIOLATED)

The layout was not signed off.

ecolayout25e: the comparison in a flop of its own
-------------------------------------------------

Commit 5cbf761 ends the index comparison in ``restart_q`` and sets the count
of a word that starts the run again back to 1 in the next cycle, with
``hist_restart`` telling the extrapolator, and sets the aged flag only on an
axis with an entry, so that the extrapolator's oldest entry and empty history
and the fit engine read the count as in release 1.4. The stage copied far
fewer cells than for 290e0ed::

    [INFO FLW-1008] 1608 cells added (49 registers), 18 registers removed, 144 kept cells with changed inputs
    [INFO FLW-1010] 1069 gates swept
    [INFO FLW-1041] estimated func_slow     worst setup  -1.170 ns, worst hold   0.300 ns
    [INFO FLW-1043] 100 cells added by the repair, 195 cells of release 1.4 resized in place, 196 given their old size back, 87702 locked
    [INFO FLW-1041] after func_slow     worst setup   0.020 ns, worst hold   0.300 ns

The route left no violation, and the report gives::

    [INFO FLW-1071] cells added 1729, removed 1087, resized 195, moved 0, unchanged 87578
    [INFO FLW-1072] detailed route violations 0 in antenna_drc.rpt
    [INFO FLW-1073] antenna violations 0
    [INFO FLW-1074] func_slow     worst setup 0.063 ns, worst hold 0.295 ns; into new registers setup 0.277 ns, hold 0.461 ns
    [INFO FLW-1074] func_fast     worst setup 0.926 ns, worst hold 0.080 ns; into new registers setup 4.365 ns, hold 0.151 ns
    [INFO FLW-1074] shift_slow    worst setup 2.311 ns, worst hold 0.322 ns; into new registers setup 3.942 ns, hold 0.461 ns
    utilization 52.02%, limit 52%
    UTILIZATION FAIL

Setup and hold are met on the flow's scaled extraction, but the standard cells
take 1,546,076 um2, 7,897 um2 more than release 1.4 and about 2,740 um2 more
than release 1.5, and with the macros (641,526 um2) the layout is 1,042 um2
over 52% of the 4,204,923 um2 usable core. The layout was not signed off. Its
picture is ``eco25_layout.png`` (``flow/layout_image.py`` with
``image_size=1600`` from the ``sample`` variant's ``6_final.def``).

.. image:: eco25_layout.png
   :width: 450

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (ecolayout20d)
     - ecolayout25c (290e0ed)
     - ecolayout25e (5cbf761)
   * - ``func`` setup at slow, the report's scaled extraction
     - +0.128 ns
     - -0.914 ns
     - +0.063 ns
   * - ``func`` hold at fast
     - +0.080 ns
     - +0.080 ns
     - +0.080 ns
   * - Standard cell area over release 1.4
     - 5,157 um2
     - 7,214 um2
     - 7,897 um2
   * - Utilization (limit 52%)
     - 51.96%
     - 52.01%
     - 52.02%

ecolayout25d: a trial with the index's high byte from the count
---------------------------------------------------------------

A second checkout (branch ``history-timing``, commit d1a1906, not on main)
took the index's high byte for the comparison from the tracker's count
instead of the index's adder: the count's high byte and its neighbours, from a
register, selected by the tag's wrap against the count's low byte. It matches
``index == newest + 1`` on 400,000 random cases and exhaustively over tag and
newest index at ten counts, and the lane unit bench and the history runs pass
on it. Its stage (``make eco-sample NUM_CORES=6``) gave -3.000 ns on the
repair's first estimate and -1.020 ns after it, and was stopped in detailed
routing: the cone copy found release 1.4's index adder cell ``_257197_`` equal
in value to one of the new nets (the count's high byte moved by the wrap is the
index's high byte) and reused it, so the worst path ran through the adder
again. The trial also adds logic against the utilization limit. It is not
taken.

What was not done
-----------------

No sign-off run was made of any layout of the history change, so the ECO's
figures of release 1.5 (run final15) are the last signed-off ones, and the
record check has no row of this layout. Sign-off's bench, coverage and mutant
checks were started five times on the patched copy (run eco_func25, with
``-j 3`` or ``-j 4`` beside the layout runs). The first failed sign-off's design
check with a thirteenth bench run (at most twelve), which moved the history
cases into ``test=reset_soft`` and ``test=reset_hard``; the others were stopped
when the RTL changed, before the bench's first result, so their figures on
the history change are not known. The memory BIST, scan and IR steps were not
run on any of these layouts. The cone copy reuses release 1.4's index adder for
any net of equal value, which ties a comparison of the index's high byte to
that adder's timing, and ecolayout25e moves the comparison off the count's
path rather than off the adder.

The CI dry runs
---------------

``.ci/run`` on clean clones with an empty ``HOME`` passed at 4ef60df (run
ci25, ``make ci`` 1626 s) and at 0d6c8f9 (run ci25b, 1468 s), each beside a
layout run, with ``make eco-units`` running the lane unit bench on the new
vectors and both history runs. Run ci25c at 290e0ed was stopped when commit
5cbf761 changed the RTL, and run ci25d at 5cbf761 passed (``make ci`` 1214 s,
beside ecolayout25e). Later commits change only documents, records and
``signoff/pending``.
