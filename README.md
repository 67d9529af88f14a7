# Toile-IFR

Toile-IFR is a four-axis homodyne interferometer receiver in IHP SG13G2. It
takes the I and Q fringe signals of four axes from an octal ADC (eight channels
of four LVCMOS lanes at 80 Mb/s), removes each axis's ellipse errors, computes
the phase with a pipelined CORDIC and unwraps it into a 48-bit position. A fit
engine estimates every axis's ellipse by recursive least squares. On each strobe
from the motion controller the chip sends the four positions, taken at a common
data age, as one frame on a 16-bit bus with a forwarded clock. SPI carries the
configuration and starts the memory BIST of the nine SRAMs. The core runs at
140 MHz from a pad, and the die has 88 pads.

<img src="runs/final15_layout.png" alt="Routed layout of release 1.5, run final15" width="450">

**Status.** The design is not signed off. Release 1.5 is commit 0edee90:
release 1.4's layout with the sample time ECO (`eco/README.rst`). Its figures,
and release 1.4's again, come from run final15, one uninterrupted
`make signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 7" RUN=final15` of that
commit in a clean checkout, from an empty `build/`, with nothing pulled or
edited during the run (`runs/final15.rst`, 6 h 10 min). It built release 1.4's
sealed and filled GDS of the `eco` variant and ran `signoff run
signoff/ifr.toml` on it; beside that, the ECO's layout stage wrote the
`sample` variant on that database, and `signoff run signoff/ifr_sample.toml`
signed it off; each in `func`, `shift` and `capture` at the slow, typical and
fast corners with extracted parasitics. Both verdicts are SIGNOFF OPEN.
Release 1.4 passes 27 checks and the ECO 28, setup, hold,
electrical, clocks, DRC, LVS and IR drop among them, and for the ECO the
frozen check against release 1.4's database and its goals on the sample time
(0.0218 sample against 0.025, lock 0.51 us against 10 us). Each is
open only on mutants (release 1.4 25 of 30, the ECO 24 of 30, 26
needed) and routing, each on its row of `signoff/pending`; routing's rows
are `tool:` rows, and no test within the specification reaches the mutants
left (`signoff/pending`). Every step of the project's own passes on both
layouts, the clock report, the supply currents, the timed scan shift and the
toggle's crossing offset included.

**Position history.** The ECO's patches also mend the position history, which
in release 1.5 can answer a strobe whose target lies in a gap of dropped words
with `valid` 1 and an entry written before the last `rx_reset` or `rst_n`, or a
whole number of 65,536-sample wraps earlier. Release 1.5's rule stays: a target
whose two entries were kept since the last reset, within the 254 samples up to
the newest entry, reports `valid` 1 whatever was dropped after them. The first
256 samples after `rst_n` or a receive reset scrub the macros a group of slots
ahead of the sample index, and an aged flag takes an axis whose newest entry is
16,384 samples old or more as holding one entry and starts its count again
(`eco/README.rst`, section Position history; the specification's chapter
Design, Resets, names two cases that it does not cover). Its RTL passes the lane
unit benches, sign-off's bench check (twelve runs, run ecobench26 at commit
1d5d8f6, `runs/eco26.rst`) and the history runs (`test=reset_soft` and `test=reset_hard`
end with them, `test=history` and `test=history_wrap` run them alone), each run
of `tb/run.sh` with a check of the scrub bound into the core; `test=history`
fails on release 1.5's RTL and on the earlier mend's of commit 5cbf761, and
`test=history_wrap` on release 1.5's (runs histtest26 and bench26, commits
a8687c2 to c2a3264). No layout of it is signed off. The layout stage at the
current patches (run ecolayout26d, commit c2a3264) stopped at its repair's
placement check, one added buffer outside the rows (picture
`runs/eco26_layout.png`, its placed database). The run before it (run
ecolayout26c, commit 1d5d8f6) adds nine registers and
meets setup and hold in the repair's estimate (+0.020 ns in `func` at slow,
hold +0.060 ns at fast), but its detailed route stalled at 228 violations and
was stopped: the change alters four inputs of each position history macro,
whose pins lie off the routing grid, where release 1.5's change left every macro
input as it was (`runs/eco26.rst`). Until a layout of both changes is signed
off, release 1.5 (commit 0edee90, run final15) stays the ECO's signed-off
layout, and it still has case 1 of the stale entries: a target in a gap whose
slot holds an entry from before the last `rx_reset` or `rst_n`, or a whole
number of 65,536-sample wraps older, reports `valid` 1 with that entry's
position. `make signoff` at this commit builds the ECO with both changes, and
its layout stage stops at the repair's placement check (run ecolayout26d). The scripts and patches of the earlier
forms of the mend are in the history only (commits 80bcfa9 to 5cbf761).

**RTL freeze.** The RTL is frozen at commit 02b49ee, which changed the fit
engine's sample choice and coverage rule for constant fringe rates and took the
reset off the ADC pin registers, each for a finding of the design review
(`doc/design_review.rst`). The released RTL is held by the specification's
lock, which `signoff lock` compares, so a change of function is an ECO:
its RTL, model, testbench and specification changes are patches in `eco/`
that apply to a copy, and release 1.4 rebuilds unchanged. The first, of the
sample time base, makes release 1.5. Release 1.4 samples every word's count
step at one phase of `clk` at the nominal clocks, so its sample time errs by
up to 0.11 sample in the band where every board with crystal clocks sits. The
ECO adds one toggle of `adc_clk` that crosses as one bit, sums four edges'
errors a correction, and gives 0.0218 sample at most from 40 us after a
release and a lock within 0.51 us, over `adc_clk` from 12.40 ns to
12.60 ns with `R = 7` and 30, 100 and 300 ppm either side (bench
`test=sample_time`, run final15); after a stop of `clk` it keeps the same
bounds, with the lock 1.66 us after the restart, as the specification derives
(run stoptest21, commit 0edee90). The ECO's layout adds 48
registers and removes 18 of release 1.4's, sweeps 946 gates, moves none of
release 1.4's cells and keeps the utilization at 51.96% (layout stage of run
ecolayout20d, commit 17d7c93, which run final15 rebuilt at 0edee90 with the
same 1,012 frozen exceptions; utilization from final15).

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) in `func` unless the row says
otherwise. `runs/` holds each run's record. Clock figures of the project's
clock report use sign-off's extraction.

### Release 1.5: the sample time ECO (run final15, commit 0edee90)

The ECO's layout (`runs/final15_layout.png`, the same picture byte for byte
as `runs/eco20_layout.png` of run ecolayout20d), signed off on the `sample` variant with
`signoff/ifr_sample.toml`. Every target of release 1.4 below holds for it
too; this table gives the ECO's own figures.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sample time error | at most 0.025 sample from 40 us after a release, `adc_clk` 12.40 to 12.60 ns, `R = 7` and 30, 100 and 300 ppm either side | 0.0218 sample, the worst of the ten releases; 0.0173 sample after the clock stop (run stoptest21, commit 0edee90) | bench `test=sample_time`, goal `bench_sample_time_error`, `final15` |
| Lock | within 0.1 sample within 10 us of a release | 0.51 us; 1.66 us after the clock stop, as the specification derives (run stoptest21, commit 0edee90) | goal `bench_sample_time_lock_us`, `final15` |
| Frozen design | release 1.4's pins, pin order, outline, placement and clock tree | kept: 1,294 cells added, 964 removed (the `except` list of `eco/frozen_except.py`), 208 resized, 0 moved, 3,587 nets routed again | `final15` (check `frozen`) |
| Core clock | 140 MHz (7.142 ns) | setup slack 0.128 ns in `func` at slow (3.362 ns in `shift`, 3.340 ns in `capture`) | `final15` |
| Hold | met at every corner and mode | 0.080 ns at fast in every mode | `final15` |
| Utilization | at most 52% | 51.96% | `final15`, `scripts/utilization.tcl` |
| Hold buffers | under 8% of cell area | 1.91% | `final15`, `scripts/hold_share.tcl` |
| Sample rate, strobe to first word | at least 20.0 MS/s, at most 16 cycles | 20.138 MS/s, 15 cycles | bench `test=workload`, `final15` |
| Scan | eight chains balanced to one flop, none ending on a synchronizer's first stage | 8 chains of 1,451 and 1,452 flops; scan shift, mode change and timed scan shift at slow and fast pass | `final15` |
| Group offsets, shift skew | 2.0 +- 0.3 ns, at most 0.6 ns | offsets 1.742, 1.714 and 1.800 ns; shift skew 0.496, 0.388, 0.524 and 0.560 ns in groups 0 to 3; latest register 2.72, 2.87 and 3.04 ns in groups 1 to 3 (at most 3.5 ns) | `final15`, `scripts/clock_report.tcl` |
| Toggle's crossing offset | inside the window that the specification derives | 0.276 and 0.281 ns at slow and 0.090 and 0.089 ns at fast (window -0.05 to 0.30 ns); the model gives 0.0242 sample there | `final15`, `make eco-offset` |
| Static IR drop | at most 2% per rail at 1.25 times the heavier workload | at 1.25 times: functional workload, the heavier (134.9 mW), about 1.63% on VDD and 1.54% on VSS (sign-off's check gives 1.30% and 1.23% at the workload's own power, against 1.6%, here scaled by 1.25); shift workload (97.9 mW) 1.30% on VDD and 1.17% on VSS | `final15` |
| Memory BIST | March C- on the final netlist, and at speed with the slow delays | passes on both; at speed it fails with a stuck bit in one macro (the zero-delay copy with the stuck bit was run on release 1.4's netlist only, run `final11`) | `final15`; at speed `mbistspeed21`, scripts of commit 0edee90 on run ecolayout20d's database (`runs/eco21.rst`) |
| DRC, LVS, electrical | clean | 3 of 3, 25 of 25, 28 of 28 | `final15` |
| Mutants | 85% of 30, 70% of 20 in control logic | 24 of 30 (open), 18 of 20 | `final15` |
| Coverage | 90% of lines and branches | 99.1% and 98.1% | `final15` |
| Routing | signals on Metal1 to Metal5 | no routed signal wire above Metal5; sign-off counts the 62 bond pads (`tool:` row) | `final15`, `scripts/routing_layers.py` |

### Release 1.4: the frozen design (run final13, commit b18a161)

Run final15 built and signed off this layout again at commit 0edee90, with
the same figures, line for line in its project steps.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 140 MHz (7.142 ns), 0.2 ns setup uncertainty | met: setup slack 0.066 ns in `func` at slow (1.242 ns in `shift`, 3.331 ns in `capture`) | `final13` |
| Hold, recovery, removal | met at every corner and mode | met: hold slack 0.080 ns at fast in every mode | `final13` |
| Die | 52% utilization with the 88-pad ring | 2,800 um by 2,800 um, 7,840,000 um2 | `final13` (goal `die_area_um2`) |
| Utilization | at most 52% | 51.84% | `final13`, `scripts/utilization.tcl` |
| Planned size | 69,037 logic cells at `FIT_MACS` = 1 (size check at most 96,000) | size check passes (70,560 logic cells) | `final13` |
| Sample rate | at least 20.0 MS/s on the slowest axis | 20.138 | bench `test=workload`, `final13` |
| Strobe to first word | at most 16 core cycles | 15 | bench `test=workload`, `final13` |
| Fit at constant fringe rates | a set within the times of `doc/interface.rst` | eight runs of `make fit-rate` pass, one listed miss (run `ci13`, commit 4718c1a); the model's check lists 48 misses (run `func8`, commit 3c2242f) | `ci13`, `func8` |
| Scan | eight chains balanced to one flop | 8 chains of 1,447 and 1,448 flops | `final13` |
| Scan shift | every chain flushes on the final netlist | passes: every chain's lag is its length less one; fails with one flop of chain 3 bypassed (run `final11`, commit c975e96, same netlist) | `scripts/scan_shift_sim.py`, `final13` |
| Timed scan shift | every chain flushes with the stagger and the hops keep hold, at slow and fast | passes at both: groups 0 to 3 clocked 2.342, 4.083, 5.652 and 7.411 ns after the `clk` pad at slow, 1.062 to 3.161 ns at fast; least hop hold margin 0.149 ns at fast; fails with chain 3's group 1 to 2 lockup latch bypassed | `make scan-timed`, `final13` |
| Mode change | `scan_en` anywhere in its 0 to 10 ns window changes no unload | passes: the nine runs match the zero-delay run outside the 432 masked SRAM read-data bits, and each other on all 11,904 bits; fails with the raw scan request on the group muxes (run `final11`, commit c975e96, same netlist) | `scripts/scan_mode_sim.py`, `final13` |
| Memory BIST | March C- over the nine macros, started over SPI | passes on the final netlist; fails with a stuck bit planted in one macro's model (run `final11`, commit c975e96, same netlist) | `scripts/mbist_sim.py`, `final13` |
| Memory BIST at speed | the same at 7.142 ns with the slow delays | passes: all 87,630 timed instances annotated, every `BIST_RESULT` 0x0000; fails with the stuck bit (0x80A5 on macro 4); 75 minutes in Icarus, whose timing checks do not run | `make mbist-speed`, `mbist13` (commit 271677b) on final12's database (final13's byte for byte) |
| Clock insertion | at most 3.5 ns in every group | latest register 2.71, 2.87 and 3.03 ns in groups 1 to 3 | `final13`, `scripts/clock_report.tcl` |
| Shift skew | at most 0.6 ns in every group | 0.51, 0.39, 0.52 and 0.56 ns in groups 0 to 3 | `final13` |
| Group offsets | 2.0 +- 0.3 ns | 1.75, 1.72 and 1.79 ns | `final13` |
| Port skew | `adc_clk` 0.5 ns, `clk` 0.75 ns | met in every mode (worst 0.488 ns) | `final13` |
| Clock slew | at most 150 ps at typical | met (83 ps at the register clock pins); the worst clock-path pin is `u_core.u_clocking.u_spi_test_mux.u_mux/A1` at 0.380 ns at typical and 0.625 ns at slow, where the constraints set no limit | `final13`, `scripts/clock_report.tcl` |
| Hold buffers | under 8% of cell area | 1.92% (1,785 `dlygate4sd3_1`, 34 `buf_2` and one `buf_16`) | `final13`, `scripts/hold_share.tcl` |
| Static IR drop | at most 2% per rail at 1.25 times the heavier workload | functional workload, the heavier (114 mW in the grid analysis): 1.61% on VDD and 1.52% on VSS; shift workload (97.4 mW): 1.30% and 1.17% | `final13`, `doc/power.rst` |
| Supply current | for the package and board (no limit given) | functional workload 106.0 mA a rail, worst pads `vdd_e0` 27.3 mA and `vss_e0` 27.9 mA; shift workload 90.2 mA a rail; output bus peak on the east I/O pair 303 mA on `IOVDD` and 352 mA on `IOVSS` at fast, an estimate | `final13`, `scripts/supply_current.py`, `doc/integration.rst` |
| LVS | clean | 25 of 25 items | `final13` |
| DRC | clean in the kit's deck | passes (3 of 3 items, 0 violations), with the kept corner free of fill | `final13` |
| Electrical | the Liberty and SDC limits | met (28 of 28 items) | `final13` |
| Routing | signals on Metal1 to Metal5 | no routed signal wire above Metal5; sign-off counts the 62 bond pads as nets on TopMetal2 | `final13`, `scripts/routing_layers.py` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | 25 of 30, 18 of 20 | `final13` |
| Coverage | 90% of lines and branches | passes (99.1% of lines and 98.1% of branches by the bench alone) | `final13` |

## Open items

Figures are run final13's (commit b18a161) unless the row names another run. Release 1.5 has the same open items, and those of the ECO that `eco/README.rst` lists (section Release 1.5).

| Item | Figure | Reason |
|---|---|---|
| Mutants | 25 of 30 (26 needed); the ECO 24 of 30 (run final15, commit 0edee90); the ECO with the position history mend 24 of 30, 16 of 20 in control logic against 18 (run eco_func26, commit 1d5d8f6) | The ECO's six survivors are in release 1.4's logic: five are release 1.4's own, and the sixth, `dp_clear_extrap` without reset, takes the 0 that the reset holds on `dp_clear` at the clock edges before the reset's release (`signoff/pending`, row `ifr_sample:mutants`). Three studies of the survivors (run `mutants12`, at commit 83120c0) added the tests that catch two of them, and showed that no test within the specification reaches the five left; each is described in `signoff/pending` |
| Fit engine, small fringe far from the origin | no set and no `sparse` in 32 model runs (run `func8`, commit 3c2242f) | Design review finding D1; needs an RTL change. A first change (run `func9`, commit ac78354, not on main) cut the model's misses to 8 but lost two mutants and failed its review. A second, in the model (run `fit12`, commit b491987, not on main), cleared D1, D2 and the switch case but failed its review on a move, a rest and a move (sets up to 0.135 turn off). Its revision (run `fit12`, commit 149b312, not on main) clears the review's cases but still fails 7 model runs. None was taken |
| Fit engine, slow rates on offset ellipses | 16 of 216 model runs miss, sets up to 0.029 turn off against 1/64 (run `func8`, commit 3c2242f) | Design review finding D2; needs an RTL change (the changes of runs `func9` and `fit12` above) |
| Fit engine, `sparse` after a switch from a fitted rate | later than 500 us, without bound (`make fit-rate` in run `func8`, commit 1a62e53) | Stated in `doc/interface.rst`; the listed miss of `make fit-rate` |
| Timing-driven placement | off (runs `trial7`, commit b815768, and `final7`, commit 0bd865e) | OpenSTA stops in the placer's repair with one corner as with two |
| Routing layer count in sign-off | 62 bond pads counted on TopMetal2 (run `routing13` on final12's database at commit 0dc2d58, run `final13`, run `routing18` on final13's database at commit b18a161, and run `final15` on both layouts at commit 0edee90, signoff 1.6d) | `tool:` row; `scripts/routing_layers.py` stands in |
| Group 3's shift skew margin | 0.560 ns against 0.6 | The tree builder hangs some registers on upper tree nets beside a `buf_16`; the ECO stage's clock buffers on the 15 earliest took the group from 0.592 ns to 0.560 ns, and a tree that leaves no register on an upper net was not tried |
| Sample time near the nominal `adc_clk` of 12.5 ns | error up to 0.105 sample with no lock within 120 us at 12.498 ns; position error from 40 us on 0.0785 turn against a bound of 0.0799 (run `tracker12` in `runs/mutants12.rst`, RTL of commit 02b49ee as at 83120c0); 0.1116 sample and no lock within 140 us in the tracker model's ratio check (run `ecomodel13`, commit dd198c3) | A sample lasts 7.0008 core cycles there, so the crossing's quantization is not averaged. Within the position bound and stated in `doc/interface.rst` for release 1.4. The sample time ECO (`eco/`) is to narrow it. Its model passes its own ratio check at 0.0241 sample against a target of 0.025, but failed its review (design review T1 to T6: 0.0266 sample 2 ppm off R = 7, half-sample errors left after a clock stop, a crossing window that sign-off cannot judge), A revision answers the findings in its model (run `ecomodel13b`, commit 026d2c0: 0.0239 sample over 66 ratios and 56 start phases, 0.0221 after clock stops, with a new condition of 0.10 ns on the falling `adc_clk` edge), but failed its second review (design review U1 to U11: the pad's fall delay follows the board's edge, 0.0296 to 0.0328 sample with a 1.0 ns falling edge). The third revision observes one rising toggle (run `ecomodel18`, commit 3cccdf8: 0.0227 sample over the ratios, 0.0193 after clock stops; 0.0304 to 0.0329 over the whole window that sign-off can judge). Its RTL passes the testbench's `test=sample_time` at 0.0212 sample (run `bench18`, commit c9fa149). Its form 3e for the layout (commit ee5d480; design review W1 to W9) passes the model (run `ecomodel19f`: 0.0226 sample, 0.0193 after clock stops) and the testbench (run `bench19f`: 0.0218 sample, lock 0.51 us), but its layout missed setup by 0.924 ns at sign-off (run `sign19g`). Form 3g (commit 17d7c93, RTL only) meets setup by 0.128 ns on its layout in the ECO's whole sign-off run (runs `ecolayout20d` and `ecosign20` at 17d7c93, 0.0218 sample, lock 0.51 us, toggle offset model check 0.0242 sample), which fails only its mutant and record checks. That form is release 1.5 (commit 0edee90): run final15 signs its layout off open only on mutants and the routing tool row, with 0.0218 sample and a lock within 0.51 us |
| Sample time away from 12.5 ns | with no crossing delay, 0.0154, 0.0190 and 0.0175 sample at 12.44, 12.46 and 12.54 ns in the tracker model's ratio check, against the 0.015 that `doc/interface.rst` states outside the band; with the check's assumed spread between the Gray bits (1.79 ns at slow), up to 0.0259 sample, and 0.0195 at the bench's 12.40 ns (run `ecomodel13`, commit dd198c3) | Found by the ECO's ratio check, which runs 20 start phases a ratio and the crossing's bit delays, where the stated figure came from six phase pairs and none. The bench runs at 12.40 ns with no crossing delay, where the check gives 0.0116 sample, within the 0.015 that the bench allows. The ECO states its own figures |
| Sample time ECO over the whole crossing window | 0.0304 sample at slow and 0.0329 at fast by the specification's derivation, 0.0302 and 0.0328 in the model, against 0.025 (run `ecomodel18`, commit 3cccdf8); the layout's offsets give 0.0242 (run `final15`, commit 0edee90) | Design review V3: the bound holds for toggle offsets from -0.05 to +0.30 ns, which the layout meets, but not over the window that sign-off's constraint of the path can judge. `TOGGLE_OFFSET` stays at 0.125 ns, not the measured middle of 0.185 ns (design review W9). Pending row `sample_time_window` |
| The ECO's hand-off manifest | 'checkout not clean: 1 tracked files changed' (run `final15`, commit 0edee90) | The file is `runs/signoff.csv`, which the ECO's own sign-off with `--record` wrote before the hand-off step; release 1.4's manifest in the same run reads clean. Pending row `handoff_manifest_sample` |
| Clock-path slew at the SPI test mux | 0.625 ns at slow and 0.380 ns at typical at `u_core.u_clocking.u_spi_test_mux.u_mux/A1` | The constraints set no clock-path slew limit, and sign-off's clocks check judges the register clock pins (83 ps). A limit and a driver for that net wait for a change of the layout |
| Supply pad current rating | worst core pad 27.9 mA (`vss_e0`), output bus peak 352 mA on the east I/O pair at fast (an estimate) | The I/O library's notes, Liberty and LEF give no current rating for the supply pad cells; the PDK's PDF documents were not read, since no PDF reader is installed |
| ECO's layout with the position history | run ecolayout26c (commit 1d5d8f6): repair's estimate setup +0.020 ns in `func` at slow, hold +0.060 ns at fast; detailed route stalled at 228 violations and stopped; run ecolayout26d (commit c2a3264) stopped at the repair's placement check (one buffer outside the rows) | Not signed off. The scrub and the aged flag change the write enable, enable, address bit 0 and data bit 0 inputs of the four position history macros, whose pins are off the routing grid; the layout stage's incremental route does not close them (`runs/eco26.rst`). Release 1.5 (run final15, commit 0edee90) stays the signed-off layout, with the stale entries of case 1. Pending row `history_layout` |
| Position history scrub | two cases not covered (by reasoning, no run) | A stop of `clk` longer than six samples within the first 256 samples after a reset, and a drop pattern that leaves one slot unwritten for 65,536 samples while the axis's other slots are written; the scrub's free cycles are checked by the bench's scrub check (run bench26, commits 9806cbf to c2a3264), not proved. Pending rows `history_scrub_cases`, `history_mutants` |
| Timing checks in the timed simulations | Icarus compiles the cell models' `$setuphold`, `$recrem` and `$width` as no-ops | A setup or hold miss shows only as a wrong captured value; the timed scan shift measures the hop margins itself, and sign-off's timing judges every path |

## Release 1.5

Release 1.5 is commit 0edee90 (tag `v1.5`, where a clone carries tags): the
sample time ECO on release 1.4's layout. Its figures are those of run final15,
one uninterrupted
`make signoff NUM_CORES=12 SIGNOFF_FLAGS="--record -j 7" RUN=final15` of that
commit in a clean checkout from an empty `build/`, which took 6 h 10 min
(`runs/final15.rst` gives the tool's lines of both layouts, and
`runs/signoff.csv` the figures that sign-off recorded for `ifr` and
`ifr_sample`). The run built release 1.4 and signed it off, and beside that
ran the ECO's layout stage on release 1.4's `eco` database and signed the
`sample` variant off; the hand-off views of each layout come from its
`make handoff`, and both manifests name run final15 and commit 0edee90.
Release 1.4's names a clean checkout; the ECO's names one tracked file
changed, `runs/signoff.csv`, where the ECO's own sign-off with `--record` had
written its 20 rows an hour before (`runs/final15.rst`). The flow used 12
threads and each sign-off run 7.

Against release 1.4, release 1.5 changes the sample time base alone
(`eco/README.rst`): its sample time error over the ratio band falls from up to
0.11 sample (0.0855 sample, and no lock within 10 us at three of the ratios,
in the ECO's bench on release 1.4's RTL, run stoptest21, commit 0edee90) to 0.0218 sample
with a lock within 0.51 us, and every other target of release 1.4 holds. An earlier run of the same
command at the same commit, run final14, was stopped by an environment restart
during the ECO's project steps (`runs/eco21.rst`); its figures up to there are
final15's. The ECO has had no release run (`signoff run --release`): a
release admits no open item, so it would fail on mutants and routing, as run
release13 does for release 1.4.

## Release 1.4

Release 1.4 is commit b18a161 (tag `v1.4`, where a clone carries tags). Its
figures are those of run final13, one uninterrupted
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=final13` on a clean
clone of that commit, which took 3 h 11 min (`runs/final13.rst` gives the
tool's lines, and `runs/signoff.csv` the figures that sign-off recorded). The
hand-off views come from that run's `make handoff`, and their manifest names
run final13 and commit b18a161. The run used 12 threads. The Makefile's
default of 6 builds the same layout: one plain `make signoff` at 6 threads of
commit ebb84d4, whose flow inputs are b18a161's, reproduced run final12's
figures exactly (design review, Review of release 1.3, G4), and final13's
placed, tree, routed and `eco` databases are byte for byte final12's.

Against release 1.3, the release adds the timed scan shift simulation at slow
and fast with its deliberate failure, the supply current of each core pad
from both workloads' grid analyses with an estimate of the output bus's I/O
current, and the memory BIST at speed (`make mbist-speed`, outside
`make signoff`, run `mbist13` at commit 271677b on final12's database, which final13 rebuilt
byte for byte). The layout, the RTL and the testbench are release 1.3's.
Commits after b18a161 change documents, records, `eco/`, the ECO's
sign-off configuration `signoff/ifr_sample.toml` and the targets `mbist-speed`,
`eco-*` and `signoff`, none of them an input of the frozen flow. Run final15
built release 1.4 again at commit 0edee90: its picture is
`runs/final13_layout.png` byte for byte, and its sign-off figures, the 18 rows
that `--record` wrote for `ifr` and the lines of its project steps that
`runs/final13.rst` quotes are final13's.

`signoff run signoff/ifr.toml -D variant=eco --release` on final13's database
(run release13) ends SIGNOFF FAIL: 28 checks pass, the lock and the record
among them (its 20 figures agree with `runs/signoff.csv`), and two fail,
mutants and routing (its `tool:` row). A release admits no open item and
leaves the extra bench out, so mutants reads 24 of 30 there, against 25 in the
full run. The release bars are therefore not met, on those two checks alone
(`runs/final13.rst`).

Releases 1.0 (run final7 of commit 0bd865e), 1.1 (run final8 of commit
a9102f9), 1.2 (run final10 of commit 885f53b) and 1.3 (run final11 of commit
c975e96) stay as they were. Their tags were set in earlier clones and a clone
of this repository may not carry them, so each is named by its run's commit.

## Building

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its IHP SG13G2 platform (`FLOW_HOME`), the IHP SG13G2
kit (`PDK_ROOT`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, and Python 3 with NumPy and the `klayout` module.

The test command is `make ci`. It runs `signoff lock`, the lock, design,
bench, coverage and mutants checks of `signoff`, the constant-rate runs of
`make fit-rate`, the flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan check with its deliberate failure. Sign-off's function checks run
beside `make fit-rate` and the flow, and CI places at 8 threads. A dry run of
`.ci/run` on a clean clone with an empty `HOME` passed at commit 026d2c0 (run
ci13b, `make ci` 798 s, beside other runs; 865 s in run ci13 at 4718c1a).
`make ci` also runs `make eco-units`, which applies the ECO's patches to a copy
and runs its unit benches and lint; a dry run with it passed at commit 7aeb88d
(run ci19, `make ci` 932 s), again at 03dbb51 with revision 3g (run ci20,
`make ci` 1035 s), at 0edee90, release 1.5 (run ci22, `make ci` 1071 s), at 5c66d90, with
the document corrections of release 1.5 (run ci23, `make ci` 1004 s), and at 8f2dd87, with
the limit of `position_lost` at a stop of `clk` (run ci24, `make ci` 1025 s), and at
5cbf761, with the position history in the ECO's patches and its runs in
`make eco-units` (run ci25d, `make ci` 1214 s), and at 1c8643b and c2a3264,
with the reworked mend and its scrub check (runs ci26 and ci26b, `make ci`
1238 s and 865 s).

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make bench` | the top-level testbench under `signoff` |
| `make model` | the Python reference models; the fit model's constant-rate check ends FAIL on its 48 listed misses (design review D1 and D2; run `func8`, commit 3c2242f) |
| `make fit-rate` | the constant-rate runs of the top-level testbench, which the bench's twelve runs leave out, with their listed miss |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each rerun only when the content of its inputs changes; `finish` adds the seal ring and fill to the GDS |
| `make signoff` | release 1.4 and the ECO of `eco/` (sample time and position history), each through `make signoff-layout`: the whole build of release 1.4 with its ECO stage; then, side by side, each into its own log (`build/signoff/signoff_eco.log`, `signoff_sample.log`, printed when both have ended), `signoff run` on the `eco` variant, the clock report, the project's checks, the supply currents, the scan shift and mode-change simulations, the timed scan shift, the drop maps and the hand-off views with their manifest, and the ECO's layout stage followed by the same on the `sample` variant with `signoff/ifr_sample.toml`, its chains, the [frozen] exceptions compared and the toggle's offset (`make eco-offset`), into folders ending in `_sample`; `RUN=name` names the run in the manifests; fails at the end with the list of failed steps of each |
| `make signoff-layout VARIANT=eco` or `VARIANT=sample` | the steps above for one layout (`VARIANT=base` names the flow's own routed database) |
| `make scan-timed` | the scan shift with sign-off's extraction at slow and fast in Icarus, and its copy with a lockup latch bypassed, which must fail |
| `make mbist-speed` | the memory BIST at 7.142 ns with the slow delays, and its stuck-bit copy, which must fail; about 90 minutes, outside `make signoff` |
| `make eco-model` | the sample time ECO's model patched into a copy under `build/`, and its ratio and clock-stop checks on the changed tracker and on three designs that must fail |
| `make eco-units`, `make eco-bench` | the ECO's unit benches and lint with the top-level bench's position history runs (`test=history` and the index wrap, `test=history_wrap`, each with the scrub check that `tb/run.sh` binds into the core), and sign-off's bench check with `signoff/ifr_sample.toml`, on the patched copy |
| `make eco-sample` | the ECO's layout stage on release 1.4's `eco` database, written as the flow variant `sample` (`eco/layout/`) |
| `make eco-offset`, `make eco-signoff` | the sample toggle's crossing offset on the ECO's database, and sign-off of the ECO's layout followed by that check |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-target check |
| `make checks`, `make check-cases` | the project's checks on the final database, and each check on its own broken input |
| `make clocks` | the clock report (insertion, group skew, offsets, clock slew) |
| `make handoff` | GDS, netlist, Liberty, SPEF and SDC views for chip integration |
| `make image` | the layout picture (`IMAGE_STAGE=6_final` for the routed one) |
| `make eco` | timing repair of the routed database on sign-off's extraction of it, with incremental routing, as the flow variant `eco`, which `signoff/ifr.toml` names by default and `make signoff` signs off |
| `make ir-maps` | drop maps and worst nodes of both rails for both workloads (`scripts/ir_map.py`) |
| `python3 scripts/calibrate_rc.py` | fits `flow/wire_rc.tcl`, the flow's wire parasitics, to a routed build's DEF and sign-off SPEFs |

### What sign-off does not judge here

Sign-off's routing check counts the signal pads' bond pads, which lie on
TopMetal2 in the kit's pad cells, as signal nets above Metal5. That item stays
open in `signoff/pending` with a reason that starts with `tool:`, and the
project's `scripts/routing_layers.py` stands in for it: it reads the routed
DEF and fails on any signal wire above Metal5.

The project's own checks cover what the command does not: a four-state
Icarus simulation of reset, utilization, the hold-buffer share, DRC of the pad
ring with its fillers, static IR drop of the shift workload, the supply
current of each core pad, the memory BIST on the final netlist (zero-delay and
at speed), the clock report, and the scan shift (zero-delay and timed) and
mode-change simulations. Each is seen to fail on a broken input (`make check-cases`,
`tests/cases`). `scripts/ir_map.py` reports a voltage file it cannot read as
a failure.

The specification is in `doc/`: the design specification, ports and
registers, integration notes and the design review. `runs/` holds the table
of runs and a record of each run that decided something. Items that are not
met yet are listed in `signoff/pending`.
