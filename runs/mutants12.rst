mutants12: better tests for the survivors of the mutants check
===============================================================

Run final11 left seven survivors over all modules (23 of 30 caught, 26
needed) and two in the control logic (18 of 20, 14 needed). Each survivor
was studied on its own, with the mutant bench of run final11
(``+signoff_mutant=N``) and, where the fit engine was involved, with the
bit-accurate fit model. Three studies (tracker12, fitmut12 and reset12) looked
for a test that the interface specification supports. Sign-off's mutants check
was then run again with the new tests.

Sample index without reset (13), run tracker12
----------------------------------------------

``u_core.u_receive.sample_gray_adc is never reset`` keeps the receive unit's
Gray-coded count through ``rst_n`` until the first word after the release. The
sample-time tracker then first jumps to that old count and arms one word
later. The study built the whole chip in Verilator twice (normal, and with only
that reset removed, which gave frames identical to sign-off's mutant 13 on
13,912 frames). It released ``rst_n`` 1,792 times per build in mid-traffic, at
seven ``adc_clk`` periods from 12.40 to 12.60 ns, at every phase of the word,
with axes at up to 0.45 turn per sample.

From 0.19 to 0.23 us after its release on, the mutant's ``sample_time`` is
equal, cycle for cycle over 60 us, to that of the normal design released one
word (four ``adc_clk`` periods) later, less a constant 257 samples. That offset
never reaches a pin, because history addresses and FIFO tags use the low eight
bits. A replay of the normal design released one word later gave 289 of 290
frames identical to the mutant's, and the mutant's latest miss of the accuracy
bound came exactly one sample period after the normal one's.

.. list-table::
   :header-rows: 1

   * - ``adc_clk`` period
     - Latest miss of the accuracy bound, mutant
     - Same, normal design released one word later
   * - 12.40 ns
     - 5.6231 us
     - 5.5735 us
   * - 12.45 ns
     - 5.4285 us
     - 5.3787 us
   * - 12.50 ns
     - 38.3656 us
     - 38.3156 us

So the mutant behaves as the design does under another allowed release time.
A shorter settling time, or a bound during acquisition, that the mutant misses
is missed by the design too, and no header, ``STATUS`` sequence,
``FIT_STATUS``, ``PARAM``, ``SAMPLE_COUNT`` or frame launch time differed on
the same release (519,449 headers compared). No test was added.

The same sweep found that the normal design near the nominal ``adc_clk`` of
12.5 ns has less margin than the plan's model figures: the last miss of the
accuracy bound at 12.50 ns came 38.4 us after a release, against the 40 us
stated, and at 12.498 ns the sample time's error reached 0.105 sample with no
lock within 120 us, against the 0.1 sample that the testbench allowed there.
The worst position error from 40 us on was 0.0785 turn against a bound of
0.0799 turn. The interface now states 0.11 sample for the band within 0.03 ns
of 12.5 ns (chapter Ports and registers, Strobe and data age), the testbench
allows that figure, and the extra bench runs the strobe test at 12.5 ns, which
passes. No testbench run had used that period before.

Fit engine survivors (10, 12, 15), run fitmut12
-----------------------------------------------

Mutant 10 sticks address bit 3 of axis 3's sample-history SRAM at 0. A read
of entry ``m`` then returns entry ``m + 8``, which is still a sample of the
same axis, so the fit stays exact. What changes is which samples are fitted.
At 1/16 turn per sample the entries left in use all lie on one half-turn, so
coverage fails and the first set comes late. 1/16 lies in the first row of the
fit's rate table, away from the bands, so a set within 300 us is owed. A new
extra-bench run, ``+test=fit_rate +rates=0.1875,-0.3125,0.4375,0.0625``,
uses the existing check.

.. list-table::
   :header-rows: 1

   * - Build
     - Axis 3 fitted
     - Axis 3 ``sparse``
     - Verdict
   * - no mutant
     - 137.9 us
     - never
     - BENCH PASS
   * - mutant 10
     - 361.2 us
     - 222.1 us
     - BENCH FAIL, not fitted within 300 us
   * - mutant 12 or 15
     - 137.9 us
     - never
     - BENCH PASS

Every variant tried (seeds 1 to 8, either sign of 1/16, ``adc_clk`` 12.4 to
12.6 ns) failed with the mutant and passed without it (axis 3 fitted in 130.6
to 141.6 us). In the fit model the mutant is caught at only 47 and 46 of 60
alignments at +1/16 and -1/16, so the catch rests on the bench's fixed timing.
160 model runs at odd multiples of 1/16 on ten ellipses fitted by 183 us.

Mutant 12 is the level-4 merge of the normalise step's leading-zero count over
operand bits 46 to 15. It changes a result only for a positive operand below
2^14 LSB. Its operands are ``DEN`` (at least about 2^28 LSB), ``AC`` and the
fitted conic's discriminant ``D4``. The largest axis ratio that the fit's
checks accept (2.48) keeps ``D4`` at 0.120 or more (2^24.9 LSB) after the
first window. In 1,300 model runs on supported ellipses at constant rates the
lowest ``D4`` was 2^15.0 LSB. Only rates of exactly 1/4, 1/3 or 1/2 turn per
sample went lower (13,698 LSB), and no set is passed there.

Mutant 15 is level 1, bit 18 of the 20-bit centre adder. Over an exhaustive
grid it changes the sum only with the sample's I between 0.5 and 1 and a
fitted centre of magnitude 1.5 or more. The fit's checks pass only centres
within 0.5. Outside the first window, whose results are never passed, constant
rates kept the centre within 0.501, and only 1/4, 1/3 and 1/2 turn per sample
reached 1.5.

In the fit model neither mutant changed a set passed, a first-set time or
``sparse`` in the model's own cases, in 1,000 supported ellipses at the
limits' corners with and without noise, in switches from a fitted rate, or in
600 runs at 1/4, 1/3 and 1/2. No test was added for 12 or 15.

Core reset synchronizer without reset (27), run reset12
-------------------------------------------------------

``u_core.u_resets.u_core_reset_sync.stage1_q is never reset`` keeps the
synchronizer's first flop at 1 while ``rst_n`` is low with ``clk`` running, so
the core leaves reset one rising edge of ``clk`` early. The specification
bounded the release only from above. On run final11's routed database (eco
variant, sign-off's extraction, 5% OCV, own OpenROAD reports of the recovery
and removal checks, which the constraints leave out) ``rst_n`` reaches the
first flop 3.574 to 3.968 ns after its pin at the slow corner and 1.511 to
1.681 ns at the fast one, and ``clk`` reaches it after 2.047 to 2.323 ns and
0.898 to 1.030 ns. The first flop therefore takes the first rising edge of
``clk`` after ``rst_n`` when the release comes -0.392 to 4.946 ns after an
edge at both corners. The specification now states a release of at least two
and at most three rising edges, and that with ``rst_n`` rising 0.2 to 4.7 ns
after a rising edge of ``clk`` (``test_mode`` at 0, ``clk`` at 7.142 ns)
``out_clk`` first rises on the third rising edge of ``clk`` (chapter Ports and
registers, Resets).

The testbench's output check now counts the rising edges of ``clk`` from every
release inside that window to the first rise of ``out_clk``, and a run that
judged no release fails. ``test=reset_hard`` releases its three minimum-length
pulses at random phases inside the window, and every run's first release lies
in it. All 12 runs of the bench and the extra bench's runs passed with no
mutant, and the reset runs and ``test=workload`` failed with mutant 27
("out_clk first rose on rising edge 2 of clk after rst_n rose at 151.000 ns
(4.589 ns after a clk edge), expected edge 3"). The check failed as intended
with an expected edge of 4, with one of 2, and with an empty window.

Survivors not studied further
-----------------------------

- 25, the stretch count with bit 2 inverted at the subtractor's input, counts
  16, 19, 22, 17, 20, 15, 10, 13, 8, 11, 14, 9, 12, 7, 2, 5, 0 from its load
  value of 16, so the clear lasts 16 cycles as without it. It changes no
  output, and sign-off's proof did not decide it.
- 28, the ADC clock mux with ``A1`` inverted, clocks the receive unit on the
  other edge of ``clk`` only while ``test_mode`` is 1, where the specification
  leaves every functional result at the pins undefined (chapter Ports and
  registers, Test modes) and the RTL has no scan chain.
- 97 and 98 in the control logic, whose check passes at 18 of 20.
