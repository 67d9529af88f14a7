eco26: the position history mend reworked, its runs, layout and sign-off
=========================================================================

The mend of commits 80bcfa9 to 5cbf761 (record ``eco25.rst``) started each
axis's history again at every dropped word, so a target before a short gap,
whose two entries were kept within the 254 samples up to the newest entry,
reported ``valid`` 0 where release 1.5 reports ``valid`` 1 and the
interpolated position; its document patch had changed the specification's rule
to match. Its layout (run ecolayout25e) also missed the utilization limit. This
record covers the rework of commits a8687c2 to the commit that records it:
release 1.5's rule is kept, and the two kinds of slot that could still hold a
matching index are kept out, slots from before ``rst_n`` or a receive reset by
a scrub of the first 256 samples after it, and slots a whole number of
65,536-sample wraps old by the aged flag of the earlier mend, which the
extrapolator reads as one entry and after which the next entry starts the
count again (``eco/README.rst``, section Position history). The restart at a
dropped word, its index comparison and ``restart_q`` are gone.

The first form of the scrub (not committed) wrote the slot of the sample index
itself. A probe in the top-level bench (development only) showed that an entry
reaches the writer while the sample index equals its own index (lead 0 in every
write of ``test=history``, ``test=reset_hard`` and ``test=sample_time``), so a
scrub word in the same sample could land on the entry; the scrub was moved a
group of eight slots ahead. A check of every first-lap slot then found slots
left unscrubbed after a receive reset, when the lane writes a burst of words
in the first samples, which the group-ahead form and the use of slots 0 to 15
during the receive reset cover. Run on all twelve bench runs, the same check
(then inside ``tb/ifr_tb.sv``, which sign-off's design check refuses since it
reaches inside the design) found the first lap unscrubbed when a datapath reset
covered it (``test=bist``, ``test=stall``: the port held scrub words back under
``dp_clear``, and the flush form wrote slots 0 to 15 over live entries during a
datapath reset) and slots missed in test modes (``test=modes``, two core cycles
a sample, no function). Commit 9806cbf lets the port write scrub words under
``dp_clear``, keeps slots 0 to 15 to the receive reset, leaves a first lap that
meets ``test_mode`` out of the check, and moves the check into
``tb/ifr_tb_scrub_check.sv``, which ``tb/run.sh`` binds into the core.

histtest26: the history runs on each RTL
----------------------------------------

The patched bench of commit 9806cbf, built by ``tb/run.sh`` with Verilator, on
the ECO's RTL and on other RTL given by ``TB_RTL`` (``TB_NO_SCRUB_CHECK=1``
where the RTL has no scrub).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=history``
     - ``test=history_wrap``
   * - The ECO's (a8687c2 to 9806cbf)
     - BENCH PASS; receive reset 32 targets valid 0 and 20 valid 1; short gap
       5 valid 0, 45 valid 1, 25 of them before the gap; ``rst_n`` 32 valid 0,
       31 valid 1, 11 before the gap; scrub check 1,168 first-lap indices, 0
       slots missed, 0 scrub words on an entry
     - BENCH PASS; 77 valid 0, 45 valid 1; scrub check 298 indices, 0 missed
   * - Release 1.5's (0edee90)
     - BENCH FAIL: receive reset, axis 0, target 445.67 samples from the
       release, 59.9 samples before the first word kept after the gap (148.12
       to 506.12), ``valid`` 1 with position 00000028d113 (14 wrong on axis 0,
       4 on axis 2); ``rst_n``, axes 0 to 2 (7, 9 and 7 wrong); the short gap
       passes
     - BENCH FAIL: axis 3, ``valid`` 1 with the position 0.281 turn off
       before its enable
   * - Commit 5cbf761's (the earlier mend)
     - BENCH FAIL: short gap, axis 0, target 1040.96, 94.7 samples before the
       first word kept after the gap (1088.12 to 1136.12), ``valid`` 0, expected
       1 (11 wrong on axis 0, 14 on axis 3); ``rst_n``, axis 1 (11 wrong)
     - not run
   * - The ECO's with ``lap`` held at 0 (no scrub)
     - BENCH FAIL as release 1.5's in the receive reset and ``rst_n`` cases;
       SCRUB CHECK FAIL: slot 148 of macro 0 neither scrubbed nor written at
       46,447.997 ns
     - not run
   * - The ECO's with the aged flag never set
     - not run
     - BENCH FAIL: axis 3, ``valid`` 1 before its enable, as release 1.5's

bench26: the twelve bench runs with the scrub check
---------------------------------------------------

The twelve plusarg sets of the ECO's ``design_eco.json`` on the binary that
``tb/run.sh`` built at commit 9806cbf, four at a time: each ends BENCH PASS and
SCRUB CHECK PASS. The same again on the RTL of commits 1c8643b, 1d5d8f6 and
c2a3264, each with ``test=history`` and ``test=history_wrap``: all pass with the
scrub check. The lane unit benches (``tests/unit/lane/run.sh``) pass,
``pos_hist_port_tb`` with 393 scrub words written and 43 held back.

rebuild26: release 1.4's database
---------------------------------

``make eco NUM_CORES=12`` at commit 8b46fdb (release 1.4's flow inputs) from an
empty ``build/``, 15:12 to 16:47: ``6_final.odb`` of the ``eco`` variant is
byte for byte run final15's (sha256 552fbbde23c336fd...a349), the database on
which every layout below is laid.

ecolayout26: the first layout, stopped
--------------------------------------

``make eco-sample NUM_CORES=12`` with the patches of commit 9806cbf. The cone
copy reported 78 new registers, 18 removed and 248 with a changed input, and
1,961 gates copied. Of the new registers, 30 were the history change's, among
them ``ph_waddr[7:0]`` and 20 of the write buffer's entry registers: release
1.4's synthesis had merged the write address with the stored index's low byte,
and each entry's address with its index byte, since they were equal, and a scrub
word with a low byte of 0 split them. The run was stopped after legalization,
and commit 1c8643b makes the scrub word's stored index its address with bit 0
inverted, so that only bit 0 needs registers of its own.

ecolayout26b: the second layout, stopped in routing
---------------------------------------------------

``make eco-sample NUM_CORES=12`` with the patches of commit 1c8643b. The cone
copy reported 63 new registers, 24 removed and 230 with a changed input, 1,740
gates copied. The repair's estimate after legalization was setup +0.020 ns and
hold +0.230 ns in ``func`` at slow, hold +0.060 ns at fast, with 158 cells
added and 152 of release 1.4's resized in place. Detailed routing stopped at
once on DRT-0222, ``hold15336/A`` and ``hold15364/A`` visited by no guide:
the patched synthesis had kept ``ph_waddr[1..6]`` as registers and dropped
``ph_wdata[1..6]``, the reverse of release 1.4's merge, so the stage removed
the registers that drove ``u_core.ph_waddr[3]`` and its neighbour, and release
1.4's hold buffers on those nets were left with no driver. Commit 1d5d8f6 forms
``ph_waddr`` from ``ph_wdata[7:1]`` and a register of its own for bit 0, so the
registers keep release 1.4's names.

ci26: CI dry run
----------------

``.ci/run`` on a clean clone of commit 1c8643b with an empty ``HOME``, at nice
19 beside the layout build of run ecolayout26b: passed, ``make ci`` 1238 s.
Run ci26b, the same on commit c2a3264 beside run ecolayout26d: passed, ``make
ci`` 865 s. The commits after c2a3264 change only documents and records.

ecolayout26c: the third layout, stopped in detailed routing
-----------------------------------------------------------

``make eco-sample NUM_CORES=12`` with the patches of commit 1d5d8f6, 18:40 to
19:32. The cone copy reported 57 new registers (9 of them the history
change's: ``lap``, ``ph_scrub``, ``scrub_cycle[3:0]``, ``waddr_low`` and the
write buffer's ``entry_data[0]`` and ``entry_data[64]``), 18 removed (the
sample time ECO's, as in release 1.5) and 224 with a changed input, 1,615 gates
copied and 393 of release 1.4's reused as cone inputs. The repair's estimate
after legalization: setup +0.020 ns and hold +0.300 ns in ``func`` at slow,
hold +0.060 ns at fast, 101 cells added and 156 of release 1.4's resized in
place. Detailed routing went from 2,150 violations in its first iterations to
263, then stayed between 228 and 231 from the tenth to the fourteenth, and the
run was stopped there, with no database and no violation report written.

Read on the repair's database (``3_repair.odb``, a script of OpenROAD's
database calls, development only): 16 of the position history macros' signal
pins, ``A_DIN[0]``, ``A_ADDR[0]``, ``A_WEN`` and ``A_MEN`` of each of the four,
sit on new nets with no wires, since the write port's write enable and the
split of address and index bit 0 change the function of those macro inputs.
Release 1.5's change and run ecolayout25e left every macro input as it was.
The kit's memory pins are off the routing grid (the router's DRT-0418 for
these macros' pins), and release 1.4's flow routed them in its full route. A
limited route (three iterations, started at 19:33 on the same database) was
run to locate the violations (a copy of ``eco/layout/route.tcl`` with
``-droute_end_iter 3``, development only, not committed). After its third
iteration it wrote 529 violations: 391 shorts, 129 metal spacing and 9 cut
spacing, all between x 1,052 and 2,295 um and y 686 and 1,280 um, the most
(88) in the 100 um square at (1,400, 900). 197 name ``VSS`` and 82 ``VDD``
among their nets, and the signal nets named most are the history writer's
``in_position[16]`` to ``in_position[38]`` (16 to 23 each), ``u_core.ph_raddr[25]``
and copied nets. The scrub word's position of 0 changes the input of all 48
position registers of ``ph_wdata`` (loaded on a write alone in release 1.4),
so their input nets are routed again, beside the 16 macro pins, in a crowded
part of the core. A next layout should keep the position registers loaded on a
write alone and leave the macro inputs as release 1.4 has them.

ecobench26: sign-off's design and bench checks on the final RTL
---------------------------------------------------------------

``make eco-bench`` with the patches of commit 1d5d8f6 (``signoff run
signoff/ifr_sample.toml --only design,bench``): design 14 of 14 items passed,
bench 17 of 17 items passed in 380 s (the twelve runs and the extra runs,
``test=history_wrap`` among them). Sign-off's bench has no scrub check, since
its design check refuses a bench that reaches inside the design (the first
start, with the check in ``tb/ifr_tb.sv``, failed that item).

eco_func26: coverage and mutants on the final RTL
-------------------------------------------------

``signoff run signoff/ifr_sample.toml --only coverage,mutants -j 3`` on the
patched copy of commit 1d5d8f6's patches (19:00 to 19:48, beside the layout
runs): SIGNOFF PARTIAL. Coverage passed (3 of 3 items; lines 99.1% and
branches 97.9% by the design's own bench). Mutants are open as in release 1.5's
row, 24 of 30 caught over all modules (2 more proved equivalent), but 16 of 20
in control logic against release 1.5's 18 (run final15): the survivors are
11 (``gear_zero_q`` stuck at 0 in the unlocked check, which the row counts as
caught by the clock-stop step of ``test=sample_time``), 13, 15, 16, 25 and 28
over all modules, and 97, 98 and 100 (``error_valid_next`` stuck at 1 in the
sample time tracker) in control logic. Every mutant drawn in the history
writer, the write port and the extrapolator was caught. The two survivors in
the tracker's logic were not studied in this run and get no better test here;
the ``ifr_sample:mutants`` row is not brought up to date, since no layout of
this RTL is signed off.

ecolayout26d: the fourth layout
-------------------------------

``make eco-sample NUM_CORES=12`` with the patches of commit c2a3264, from
19:50. The scrub word now changes only the stored index's low byte, and the
position and index high byte registers load on a write alone as in release
1.4. The cone copy reported 63 new registers, 24 removed and 194 with a
changed input (206 pins), 2,139 gates copied and 415 of release 1.4's reused.
The history change's new registers are the same nine as in ecolayout26c; the
other six new and six removed are the correction stage's ``gain_2`` and
``skew_2`` sign bits 20/21, 42/43 and 64/65, which the patched synthesis kept
under the other bit's name, as it did for some runs of record ``eco25.rst``.
The repair's timing estimate was not printed before it stopped: its
legalization left one of its own buffers, ``rebuffer12485``, outside the rows
(DPL-0004) and the placement check stopped the step (DPL-0033), at 20:21. With
the session's time left no further layout was started, so no route of this
form of the change was seen.

``runs/eco26_layout.png`` is this run's placed database (``2_place.odb``, the
last database that it wrote, with release 1.4's wires), drawn by the commands of
``make image``: ``write_def`` in OpenROAD, then ``klayout -z`` with
``flow/layout_image.py`` at 1,600 pixels.
