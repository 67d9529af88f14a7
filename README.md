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

<img src="runs/final7_layout.png" alt="Routed layout of run final7" width="450">

**Status.** The design is not signed off. Release 1.0 is the commit tagged `v1.0`. Its
figures come from run final7, one `make signoff` of commit 0bd865e from a clean
checkout (the commits after it change documents, records, tests and the
project's scripts, not the build). The
run reached the sealed and filled GDS and ran `signoff run signoff/ifr.toml` in
`func`, `shift` and `capture` at the slow, typical and fast corners with
extracted parasitics. Its verdict is SIGNOFF OPEN: 23 checks pass, and mutants, routing,
slack, clocks and electrical fail only on items of `signoff/pending`. Every miss is listed below and in
`signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 02b49ee, which changed the fit
engine's sample choice and coverage rule for constant fringe rates and took the
reset off the ADC pin registers, each for a finding of the design review
(`doc/design_review.rst`). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) in `func` unless the row says
otherwise. Run final7 is commit 0bd865e; `runs/` holds each run's record.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 140 MHz (7.142 ns), 0.2 ns setup uncertainty | setup WNS -0.565 ns, TNS -6.40 ns over 42 of 24,316 endpoints, around the position histories | `final7` |
| Hold, recovery, removal | met at every corner and mode | met in `func` and `shift`; `capture` hold -0.091 ns at four `spi_mosi` paths; no recovery or removal miss | `final7` |
| Die | 52% utilization with the 88-pad ring | 2,800 um by 2,800 um, 7,840,000 um2 | `final7` (goal `die_area_um2`) |
| Utilization | at most 52% | 51.29% | `final7`, `scripts/utilization.tcl` |
| Planned size | 69,037 logic cells at `FIT_MACS` = 1 (size check at most 96,000) | size check passes | `final7` |
| Sample rate | at least 20.0 MS/s on the slowest axis | 20.138 | bench `test=workload`, `final7` |
| Strobe to first word | at most 16 core cycles | 15 | bench `test=workload`, `final7` |
| Fit at constant fringe rates | a set within the times of `doc/interface.rst` | seven runs pass, one listed miss; the model's check lists 48 misses | `func8` (commits 1a62e53 and 3c2242f) |
| Scan | eight chains balanced to one flop | 8 chains of 1,447 and 1,448 flops | `final7` |
| Scan shift | every chain flushes on the final netlist | passes: every chain's lag is its length less one; fails with one flop of chain 3 bypassed | `scripts/scan_shift_sim.py`, `final7` |
| Mode change | `scan_en` anywhere in its 0 to 10 ns window changes no unload | passes: the nine runs match the zero-delay run outside the 432 masked SRAM read-data bits, and each other on all 11,904 bits | `scripts/scan_mode_sim.py`, `final7` |
| Memory BIST | March C- over the nine macros, started over SPI | passes on the final netlist | `scripts/mbist_sim.py`, `final7` |
| Clock insertion | at most 3.5 ns in every group | 3.33, 3.74 and 4.20 ns in groups 1 to 3 | `final7`, `scripts/clock_report.tcl` |
| Shift skew | at most 0.6 ns in every group | 0.44, 0.54, 0.81 and 1.36 ns in groups 0 to 3 | `final7` |
| Group offsets | 2.0 +- 0.3 ns | 1.52, 2.01 and 1.91 ns | `final7` |
| Port skew | `adc_clk` 0.5 ns, `clk` 0.75 ns | `adc_clk` 0.915 ns (33 of 33 registers); `clk` in `capture` 1.028 ns, in `shift` 0.901 ns | `final7` |
| Clock slew | at most 150 ps at typical | 151 ps at one pin | `final7` |
| Hold buffers | under 8% of cell area | 1.69% (1,566 `dlygate4sd3_1`) | `final7`, `scripts/hold_share.tcl` |
| Static IR drop | at most 2% per rail at 1.25 times the heavier workload | functional workload, the heavier (113 mW in the grid analysis): 1.58% on VDD and 1.44% on VSS; shift workload (96.4 mW): 1.28% and 1.26% | `final7`, `doc/power.rst` |
| LVS | clean | 25 of 25 items | `final7` |
| DRC | clean in the kit's deck | passes (3 of 3 items); 1,089 kit markers inside the pad cells, where a bond pad meets its I/O cell, are not counted | `final7` |
| Electrical | the Liberty and SDC limits | 8 pins over the slew limit at slow (2.554 ns against 2.507 ns) | `final7` |
| Routing | signals on Metal1 to Metal5 | no routed signal wire above Metal5; sign-off counts the 62 bond pads as nets on TopMetal2 | `final7`, `scripts/routing_layers.py` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | 23 of 30, 17 of 20; 18 of 20 with the far-offset run of commit 052c3df, which catches the rest-rule mutant | `final7`; `func8` (commit 1a62e53) |
| Coverage | 90% of lines and branches | passes (99.1% of lines and 98.1% of branches by the bench alone) | `final7` |

## Open items

Figures are run final7's (commit 0bd865e) unless the row names another run.

| Item | Figure | Reason |
|---|---|---|
| Setup in `func` | -0.565 ns, 42 endpoints (`final7`) | The channels' registers between facing SRAMs are clocked up to 0.9 ns after their tree's mean: their branch buffers hang on fourth-level tree nets that route later than estimated. A trunk from each group's second level to each channel is the next step (`runs/final7.rst`) |
| Clock insertion, group 2 and 3 shift skew, `clk` port skew in the test modes | 3.74 and 4.20 ns; 0.81 and 1.36 ns; 1.028 and 0.901 ns | Same cause |
| Offset of group 0 to 1 | 1.52 ns against 1.7 | Group 0's gated registers now meet its ungated ones, later than before; the first tap needs more delay in `shift` |
| `adc_clk` port skew | 0.915 ns against 0.5 | One branch buffer a side found no early enough tree net within reach; final6's per-cluster hanging (0.689 ns) was better |
| `capture` hold at `spi_mosi` | -0.091 ns, 4 paths | Met at the tree with placement parasitics; the routed database needs an ECO |
| Clock slew, electrical slew | 151 ps at one pin; 8 pins at 2.554 ns against 2.507 ns | Found in `final7`, not yet traced |
| ECO stage | 983 Metal1 spacing violations on clock nets (run `eco2`, commit 75a2c0b's database) | `make eco` now reads the routed database back (run `eco2`) but its detailed route does not clear them |
| Mutants | 23 of 30 (26 needed; run `func8`, commit 1a62e53) | No test within the specification reaches the seven survivors; each is described in `signoff/pending` |
| Fit engine, small fringe far from the origin | no set and no `sparse` in 32 model runs (run `func8`, commit 3c2242f) | Design review finding D1; needs an RTL change |
| Fit engine, slow rates on offset ellipses | 16 of 216 model runs miss, sets up to 0.029 turn off against 1/64 (run `func8`, commit 3c2242f) | Design review finding D2; needs an RTL change |
| Fit engine, `sparse` after a switch from a fitted rate | later than 500 us, without bound (`make fit-rate` in run `func8`) | Stated in `doc/interface.rst`; the listed miss of `make fit-rate` |
| Timing-driven placement | off (runs `trial7` and `final7`) | OpenSTA stops in the placer's repair with one corner as with two (runs trial7 and final7) |
| Routing layer count in sign-off | 62 bond pads counted on TopMetal2 | `tool:` row; `scripts/routing_layers.py` stands in |
| Hand-off corner | fill in the kept north-east corner | `flow/fill_layout.py` has no keep-out there; integration must clear it where the process monitor goes (`doc/integration.rst`) |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures are those of run final7, a
`make signoff` of commit 0bd865e from a clean checkout; `runs/final7.rst` gives
the tool's lines and `runs/signoff.csv` the figures that sign-off recorded. The
commits after 0bd865e change documents, records, the project's scripts and the
constant-rate tests, and none of the flow's inputs, so `make signoff` from a
clean checkout of the release commit builds the same layout. Its mutants check
then also runs the far-offset constant-rate run and catches 18 of 20 mutants in
the control logic, where final7 caught 17.

`signoff run signoff/ifr.toml --release` on final7's database (commit
0bd865e) ends SIGNOFF FAIL. Its 23 other checks pass, among them DRC, LVS, the
gate-level simulation, equivalence, power, IR drop, the bench and coverage.
These bars fail:

| Check | Why |
|---|---|
| slack, clocks, electrical, mutants | the misses listed under Open items; a release admits no open item |
| routing | the `tool:` row: sign-off counts the 62 bond pads on TopMetal2 as signal nets |
| record | that run compared final7's figures with run final5's in `runs/signoff.csv`; final7's own run (`--record`) wrote its figures there, which this commit holds |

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
clone took 26 minutes (1,567 s) at commit 1a62e53.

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
| `make eco` | timing repair on the routed database; it reads the database back but does not route clean yet (run `eco2`) |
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
