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

<img src="runs/final8_layout.png" alt="Routed layout of run final8" width="450">

**Status.** The design is not signed off. Release 1.1 is the commit tagged `v1.1`. Its
figures come from run final8, one `make signoff` of commit a9102f9 from a clean
checkout (synthesis, floorplan and placement of the same clone at commit
766ae9a, whose inputs to those stages are the same). The run reached the sealed
and filled GDS and ran `signoff run signoff/ifr.toml` in `func`, `shift` and
`capture` at the slow, typical and fast corners with extracted parasitics. Its
verdict is SIGNOFF FAIL: 23 checks pass, mutants, routing, slack and electrical
fail only on items of `signoff/pending`, and clocks fails only because that
commit's `signoff/pending` still held a row for clock items that all pass (the
row is gone since). Every miss is listed below and in `signoff/pending` with its
figure. Commits after the tag take the tree-buffer sizing of run trial9 into
the flow, which no `make signoff` has run yet.

**RTL freeze.** The RTL is frozen at commit 02b49ee, which changed the fit
engine's sample choice and coverage rule for constant fringe rates and took the
reset off the ADC pin registers, each for a finding of the design review
(`doc/design_review.rst`). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) in `func` unless the row says
otherwise. Run final8 is commit a9102f9; `runs/` holds each run's record. Clock
figures of the project's clock report use sign-off's extraction.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 140 MHz (7.142 ns), 0.2 ns setup uncertainty | setup WNS -0.202 ns, TNS -0.28 ns over 6 of 24,316 endpoints, from channel registers of the second position history to the BIST compare registers | `final8` |
| Hold, recovery, removal | met at every corner and mode | met | `final8` |
| Die | 52% utilization with the 88-pad ring | 2,800 um by 2,800 um, 7,840,000 um2 | `final8` (goal `die_area_um2`) |
| Utilization | at most 52% | 51.74% | `final8`, `scripts/utilization.tcl` |
| Planned size | 69,037 logic cells at `FIT_MACS` = 1 (size check at most 96,000) | size check passes | `final8` |
| Sample rate | at least 20.0 MS/s on the slowest axis | 20.138 | bench `test=workload`, `final8` |
| Strobe to first word | at most 16 core cycles | 15 | bench `test=workload`, `final8` |
| Fit at constant fringe rates | a set within the times of `doc/interface.rst` | seven runs pass, one listed miss; the model's check lists 48 misses | `func8` (commits 1a62e53 and 3c2242f) |
| Scan | eight chains balanced to one flop | 8 chains of 1,447 and 1,448 flops | `final8` |
| Scan shift | every chain flushes on the final netlist | passes: every chain's lag is its length less one; fails with one flop of chain 3 bypassed | `scripts/scan_shift_sim.py`, `final8` |
| Mode change | `scan_en` anywhere in its 0 to 10 ns window changes no unload | passes: the nine runs match the zero-delay run outside the 432 masked SRAM read-data bits, and each other on all 11,904 bits; fails with the raw scan request on the group muxes | `scripts/scan_mode_sim.py`, `final8` |
| Memory BIST | March C- over the nine macros, started over SPI | passes on the final netlist; fails with a stuck bit planted in one macro's model | `scripts/mbist_sim.py`, `final8` |
| Clock insertion | at most 3.5 ns in every group | latest register 3.50, 4.00 and 4.15 ns in groups 1 to 3 | `final8`, `scripts/clock_report.tcl` |
| Shift skew | at most 0.6 ns in every group | 0.37, 0.60, 0.90 and 1.21 ns in groups 0 to 3 | `final8` |
| Group offsets | 2.0 +- 0.3 ns | 1.74, 1.82 and 1.95 ns | `final8` |
| Port skew | `adc_clk` 0.5 ns, `clk` 0.75 ns | met in every mode | `final8` |
| Clock slew | at most 150 ps at typical | met | `final8` |
| Hold buffers | under 8% of cell area | 1.93% (1,810 `dlygate4sd3_1`) | `final8`, `scripts/hold_share.tcl` |
| Static IR drop | at most 2% per rail at 1.25 times the heavier workload | functional workload, the heavier (113 mW in the grid analysis): 1.64% on VDD and 1.44% on VSS; shift workload (97.0 mW): 1.28% and 1.47% | `final8`, `doc/power.rst` |
| LVS | clean | 25 of 25 items | `final8` |
| DRC | clean in the kit's deck | passes (3 of 3 items); 1,089 kit markers inside the pad cells, where a bond pad meets its I/O cell, are not counted | `final8` |
| Electrical | the Liberty and SDC limits | five SRAM data inputs at up to 0.630 ns against their 0.595 ns slew limit | `final8` |
| Routing | signals on Metal1 to Metal5 | no routed signal wire above Metal5; sign-off counts the 62 bond pads as nets on TopMetal2 | `final8`, `scripts/routing_layers.py` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | 23 of 30, 18 of 20 | `final8` |
| Coverage | 90% of lines and branches | passes (99.1% of lines and 98.1% of branches by the bench alone) | `final8` |

## Open items

Figures are run final8's (commit a9102f9) unless the row names another run.

| Item | Figure | Reason |
|---|---|---|
| Setup in `func` | -0.202 ns, 6 endpoints | The channel registers between the second and third position histories are clocked at 4.05 ns by a branch hung on a fourth-level tree net, against 2.59 ns at the BIST compare registers. A trunk from the group's root with delay cells, as the `adc_clk` port registers have, is the next step (`runs/final8.rst`). The ECO stage takes the same database to -0.068 ns at one endpoint (run `eco8`, commit e3a0679) |
| Clock insertion of groups 2 and 3, shift skew of groups 1 to 3 | 4.00 and 4.15 ns; 0.601, 0.897 and 1.212 ns | The upper tree levels are `buf_8` cells on nets of up to 0.5 pF once routed, and group 3's latest registers are the channel registers. Larger tree buffers took the latest registers 0.23 to 0.47 ns earlier in run `trial9` (commit a9102f9 with the change that commit 01986b6 takes into the flow) |
| Electrical slew at SRAM inputs | five pins at up to 0.630 ns against 0.595 ns | Long nets from the position history port; the ECO stage's pin buffers clear them (run `eco8`, commit e3a0679) |
| ECO stage | the `eco` variant of final8: setup -0.068 ns at one endpoint, electrical clean (run `eco8`, commit e3a0679) | `make signoff` signs off the base variant, so the stage's gain is not yet in the signed-off database (`runs/eco8.rst`) |
| Mutants | 23 of 30 (26 needed) | No test within the specification reaches the seven survivors; each is described in `signoff/pending` |
| Fit engine, small fringe far from the origin | no set and no `sparse` in 32 model runs (run `func8`, commit 3c2242f) | Design review finding D1; needs an RTL change. A tried change (run `func9`, branch `fit-move-rule`) cut the model's misses to 8 but lost two mutants and failed its review, so it was not taken |
| Fit engine, slow rates on offset ellipses | 16 of 216 model runs miss, sets up to 0.029 turn off against 1/64 (run `func8`, commit 3c2242f) | Design review finding D2; needs an RTL change |
| Fit engine, `sparse` after a switch from a fitted rate | later than 500 us, without bound (`make fit-rate` in run `func8`, commit 1a62e53) | Stated in `doc/interface.rst`; the listed miss of `make fit-rate` |
| Timing-driven placement | off (runs `trial7`, commit b815768, and `final7`, commit 0bd865e) | OpenSTA stops in the placer's repair with one corner as with two |
| Routing layer count in sign-off | 62 bond pads counted on TopMetal2 | `tool:` row; `scripts/routing_layers.py` stands in |
| Hand-off corner | fill in the kept north-east corner (every run, `final8` at commit a9102f9 included) | `flow/fill_layout.py` has no keep-out there; integration must clear it where the process monitor goes (`doc/integration.rst`) |

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its figures are those of run final8, a
`make signoff` of commit a9102f9 from a clean checkout; `runs/final8.rst` gives
the tool's lines and `runs/signoff.csv` the figures that sign-off recorded. The
commits after a9102f9 up to the tag change documents, records,
`signoff/pending`, the ECO stage and the clock report, which now reads
sign-off's extraction of each corner, and none of the flow's inputs up to the
final GDS, so `make signoff` from a clean checkout of the release commit builds
the same layout. Release 1.0 (tag `v1.0`, run final7) stays as it was.

`signoff run signoff/ifr.toml --release` on final8's database with this
commit's `signoff/pending` ends SIGNOFF FAIL. Its 25 other checks pass, among
them DRC, LVS, clocks, the gate-level simulation, equivalence, power, IR drop,
the bench, coverage and the record of `runs/signoff.csv`. These bars fail:

| Check | Why |
|---|---|
| slack, electrical, mutants | the misses listed under Open items; a release admits no open item |
| routing | the `tool:` row: sign-off counts the 62 bond pads on TopMetal2 as signal nets |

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
clone with an empty `HOME` took 30 minutes (`make ci` 1,804 s) at commit 0cb7899.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make bench` | the top-level testbench under `signoff` |
| `make model` | the Python reference models; the fit model's constant-rate check ends FAIL on its 48 listed misses (design review D1 and D2) |
| `make fit-rate` | the constant-rate runs of the top-level testbench, which the bench's twelve runs leave out, with their listed miss |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each rerun only when the content of its inputs changes; `finish` adds the seal ring and fill to the GDS |
| `make signoff` | the whole build, `signoff run`, the clock report, the project's checks, the scan shift and mode-change simulations, the drop maps and the hand-off views with their manifest; fails at the end with the list of failed steps |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-target check |
| `make checks`, `make check-cases` | the project's checks on the final database, and each check on its own broken input |
| `make clocks` | the clock report (insertion, group skew, offsets, clock slew) |
| `make handoff` | GDS, netlist, Liberty, SPEF and SDC views for chip integration |
| `make image` | the layout picture (`IMAGE_STAGE=6_final` for the routed one) |
| `make eco` | timing repair of the routed database on sign-off's extraction, with incremental routing, as the flow variant `eco` (run `eco8`, commit e3a0679); `signoff run signoff/ifr.toml -D variant=eco` judges it |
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
