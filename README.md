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

<img src="runs/final12_layout.png" alt="Routed layout of run final12" width="450">

**Status.** The design is not signed off. The figures below come from run
final12, one `make signoff` of commit 0dc2d58 in a clean clone
(`runs/final12.rst`), which built the same layout as run final11 and judged it
with the testbench of that commit. The run reached the sealed and filled GDS of
the `eco` variant and ran `signoff run signoff/ifr.toml` in `func`, `shift` and
`capture` at the slow, typical and fast corners with extracted parasitics. Its
verdict is SIGNOFF OPEN: 26 checks pass, setup, hold, electrical, clocks, DRC
and LVS among them, and only mutants and routing are open, each on its row of
`signoff/pending`. Routing's is a `tool:` row, and mutants (25 of 30, 26
needed) is a target that three studies of its survivors have missed
(`runs/mutants12.rst`). Every step of the project's own passes, the clock
report included. Release 1.3 (tag `v1.3`) is described below.

**RTL freeze.** The RTL is frozen at commit 02b49ee, which changed the fit
engine's sample choice and coverage rule for constant fringe rates and took the
reset off the ADC pin registers, each for a finding of the design review
(`doc/design_review.rst`). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) in `func` unless the row says
otherwise. Run final12 is commit 0dc2d58, signed off on its `eco` variant;
`runs/` holds each run's record. Clock figures of the project's clock report use
sign-off's extraction.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 140 MHz (7.142 ns), 0.2 ns setup uncertainty | met: setup slack 0.066 ns in `func` at slow (1.242 ns in `shift`, 3.331 ns in `capture`) | `final12` |
| Hold, recovery, removal | met at every corner and mode | met: hold slack 0.080 ns at fast in every mode | `final12` |
| Die | 52% utilization with the 88-pad ring | 2,800 um by 2,800 um, 7,840,000 um2 | `final12` (goal `die_area_um2`) |
| Utilization | at most 52% | 51.84% | `final12`, `scripts/utilization.tcl` |
| Planned size | 69,037 logic cells at `FIT_MACS` = 1 (size check at most 96,000) | size check passes (70,560 logic cells) | `final12` |
| Sample rate | at least 20.0 MS/s on the slowest axis | 20.138 | bench `test=workload`, `final12` |
| Strobe to first word | at most 16 core cycles | 15 | bench `test=workload`, `final12` |
| Fit at constant fringe rates | a set within the times of `doc/interface.rst` | eight runs of `make fit-rate` pass, one listed miss (run `ci12`, commit 0dc2d58); the model's check lists 48 misses (run `func8`, commit 3c2242f) | `ci12`, `func8` |
| Scan | eight chains balanced to one flop | 8 chains of 1,447 and 1,448 flops | `final12` |
| Scan shift | every chain flushes on the final netlist | passes: every chain's lag is its length less one; fails with one flop of chain 3 bypassed (run `final11`, commit c975e96, same netlist) | `scripts/scan_shift_sim.py`, `final12` |
| Mode change | `scan_en` anywhere in its 0 to 10 ns window changes no unload | passes: the nine runs match the zero-delay run outside the 432 masked SRAM read-data bits, and each other on all 11,904 bits; fails with the raw scan request on the group muxes (run `final11`, commit c975e96, same netlist) | `scripts/scan_mode_sim.py`, `final12` |
| Memory BIST | March C- over the nine macros, started over SPI | passes on the final netlist; fails with a stuck bit planted in one macro's model (run `final11`, commit c975e96, same netlist) | `scripts/mbist_sim.py`, `final12` |
| Clock insertion | at most 3.5 ns in every group | latest register 2.71, 2.87 and 3.03 ns in groups 1 to 3 | `final12`, `scripts/clock_report.tcl` |
| Shift skew | at most 0.6 ns in every group | 0.51, 0.39, 0.52 and 0.56 ns in groups 0 to 3 | `final12` |
| Group offsets | 2.0 +- 0.3 ns | 1.75, 1.72 and 1.79 ns | `final12` |
| Port skew | `adc_clk` 0.5 ns, `clk` 0.75 ns | met in every mode (worst 0.488 ns) | `final12` |
| Clock slew | at most 150 ps at typical | met (83 ps) | `final12` |
| Hold buffers | under 8% of cell area | 1.92% (1,785 `dlygate4sd3_1`, 34 `buf_2` and one `buf_16`) | `final12`, `scripts/hold_share.tcl` |
| Static IR drop | at most 2% per rail at 1.25 times the heavier workload | functional workload, the heavier (114 mW in the grid analysis): 1.61% on VDD and 1.52% on VSS; shift workload (97.4 mW): 1.30% and 1.17% | `final12`, `doc/power.rst` |
| LVS | clean | 25 of 25 items | `final12` |
| DRC | clean in the kit's deck | passes (3 of 3 items, 0 violations), with the kept corner free of fill | `final12` |
| Electrical | the Liberty and SDC limits | met (28 of 28 items) | `final12` |
| Routing | signals on Metal1 to Metal5 | no routed signal wire above Metal5; sign-off counts the 62 bond pads as nets on TopMetal2 | `final12`, `scripts/routing_layers.py` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | 25 of 30, 18 of 20 | `final12` |
| Coverage | 90% of lines and branches | passes (99.1% of lines and 98.1% of branches by the bench alone) | `final12` |

## Open items

Figures are run final12's (commit 0dc2d58) unless the row names another run.

| Item | Figure | Reason |
|---|---|---|
| Mutants | 25 of 30 (26 needed) | Three studies of the survivors (run `mutants12`, at commit 83120c0) added the tests that catch two of them, and showed that no test within the specification reaches the five left; each is described in `signoff/pending` |
| Fit engine, small fringe far from the origin | no set and no `sparse` in 32 model runs (run `func8`, commit 3c2242f) | Design review finding D1; needs an RTL change. A first change (run `func9`, commit ac78354 on branch `fit-move-rule`) cut the model's misses to 8 but lost two mutants and failed its review. A second, in the model (run `fit12`, commit b491987 on branch `fit-sector-rule`), cleared D1, D2 and the switch case but failed its review on a move, a rest and a move (sets up to 0.135 turn off). Its revision (run `fit12`, commit 149b312 on branch `fit-sector-rule2`) clears the review's cases but still fails 7 model runs. None was taken |
| Fit engine, slow rates on offset ellipses | 16 of 216 model runs miss, sets up to 0.029 turn off against 1/64 (run `func8`, commit 3c2242f) | Design review finding D2; needs an RTL change (the changes of runs `func9` and `fit12` above) |
| Fit engine, `sparse` after a switch from a fitted rate | later than 500 us, without bound (`make fit-rate` in run `func8`, commit 1a62e53) | Stated in `doc/interface.rst`; the listed miss of `make fit-rate` |
| Timing-driven placement | off (runs `trial7`, commit b815768, and `final7`, commit 0bd865e) | OpenSTA stops in the placer's repair with one corner as with two |
| Routing layer count in sign-off | 62 bond pads counted on TopMetal2 (run `routing12` on final11's database of commit c975e96, and run `final12`) | `tool:` row; `scripts/routing_layers.py` stands in |
| Group 3's shift skew margin | 0.560 ns against 0.6 | The tree builder hangs some registers on upper tree nets beside a `buf_16`; the ECO stage's clock buffers on the 15 earliest took the group from 0.592 ns to 0.560 ns, and a tree that leaves no register on an upper net was not tried |
| Sample time near the nominal `adc_clk` of 12.5 ns | error up to 0.105 sample with no lock within 120 us at 12.498 ns; position error from 40 us on 0.0785 turn against a bound of 0.0799 (run `tracker12` in `runs/mutants12.rst`, RTL of commit 02b49ee as at 83120c0) | A sample lasts 7.0008 core cycles there, so the crossing's quantization is not averaged. Within the bound, and stated in `doc/interface.rst`; narrowing the band needs an RTL change of the tracker, not tried |

## Release 1.3

Release 1.3 is the commit tagged `v1.3`. Its figures are those of run final11,
a `make signoff` of commit c975e96 (`runs/final11.rst` gives the tool's lines,
and `runs/signoff.csv` the figures that sign-off recorded). The commits after
c975e96 up to the tag change documents, records and `signoff/pending`, and
none of the flow's inputs, so `make signoff` of the release commit builds the
same layout. The hand-off views of `make handoff` come from the same run.
Releases 1.0 (tag `v1.0`, run final7 of commit 0bd865e), 1.1 (tag `v1.1`, run
final8 of commit a9102f9) and 1.2 (tag `v1.2`, run final10 of commit 885f53b)
stay as they were.

Against release 1.2, the project's clock report now passes (insertion, shift
skew and group offsets), the fill leaves the kept north-east corner clear, and
the deliberate failures of the scan and BIST simulations were run again on the
released netlist.

`signoff run signoff/ifr.toml -D variant=eco --release` on final11's database
(run release11, at commit ac8fe4e, whose flow inputs are c975e96's) ends
SIGNOFF FAIL: 27 checks pass, the record among them (its 20 figures are
final11's), and two fail, mutants (23 of 30, 26 needed) and routing (its
`tool:` row, 62 bond pads counted on TopMetal2), since a release admits no
open item. The release bars are therefore not met, on those two checks alone
(`runs/final11.rst`).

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
floorplan check with its deliberate failure. A dry run of `.ci/run` on a clean
clone with an empty `HOME` passed at commit 0dc2d58 (run ci12, `make ci` 1,546 s).

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make bench` | the top-level testbench under `signoff` |
| `make model` | the Python reference models; the fit model's constant-rate check ends FAIL on its 48 listed misses (design review D1 and D2; run `func8`, commit 3c2242f) |
| `make fit-rate` | the constant-rate runs of the top-level testbench, which the bench's twelve runs leave out, with their listed miss |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each rerun only when the content of its inputs changes; `finish` adds the seal ring and fill to the GDS |
| `make signoff` | the whole build with the ECO stage, `signoff run` on the `eco` variant, the clock report, the project's checks, the scan shift and mode-change simulations, the drop maps and the hand-off views with their manifest, all on the `eco` variant (`VARIANT=base` names the flow's own routed database); fails at the end with the list of failed steps |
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
ring with its fillers, static IR drop of the shift workload, the memory BIST
on the final netlist, the clock report, and the scan shift and mode-change
simulations. Each is seen to fail on a broken input (`make check-cases`,
`tests/cases`). `scripts/ir_map.py` reports a voltage file it cannot read as
a failure.

The specification is in `doc/`: the design specification, ports and
registers, integration notes and the design review. `runs/` holds the table
of runs and a record of each run that decided something. Items that are not
met yet are listed in `signoff/pending`.
