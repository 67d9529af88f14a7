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

![Routed layout of run final5](runs/final5_layout.png)

**RTL freeze.** The RTL is frozen at commit d347af6. Since then only the
testbench, the constraints, the flow and the project's scripts have changed.

The design is not signed off. `make signoff` builds the chip from a clean
checkout through synthesis, scan, clock trees, routing, seal ring and fill to
the GDS, and runs `signoff run signoff/ifr.toml` in `func`, `shift` and
`capture` at the slow, typical and fast corners with extracted parasitics,
then the project's own checks. The last such run (run final5) reached the
GDS with the deck's DRC, LVS, the bench, coverage, placement and grid checks
passing; its gate-level, equivalence, power and IR checks stopped on a net
named like its buffer, and passed once the eight nets were renamed. Run
final6 rebuilt placement to GDS with the fixes that final5 called for and ran
the timing, clock and electrical checks only. Setup, some test-mode hold and
recovery paths, clock skew and slew, two electrical pins, the routing layer
count and the mutants check still miss, and each miss is listed with its
figure in `signoff/pending`.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) in `func` unless the row says
otherwise. Each names the run that made it; `runs/` holds the records.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 140 MHz (7.142 ns), 0.2 ns setup uncertainty | setup WNS -0.547 ns, TNS -2.25 ns over 28 of 23,860 endpoints (position history read-data flops) | `final6` (`final5`: -0.756 ns, 23 endpoints) |
| Hold | met at every corner and mode | `func` met at every corner (+0.076 ns at fast); `capture` -0.282 ns at the receive FIFOs' Gray-code synchronizers and `rst_n` recovery -4.534 ns at the falling-edge ADC port registers (slow) | `final6` |
| Die | 52% utilization with the 88-pad ring | 2,800 um by 2,800 um, 7,840,000 um2 | design specification, Area and utilization |
| Utilization | at most 52% | 50.51% | `final6`, `scripts/utilization.tcl` (`final5` 50.50%) |
| Planned size | about 32,000 cells (size check at most 96,000) | 69,037 logic cells at `FIT_MACS` = 1 | `place3`; size check passes in `final5` |
| Sample rate | at least 20.0 MS/s on the slowest axis | 20.138 | bench `test=workload`, `final5` |
| Strobe to first word | at most 16 core cycles | 15 | bench `test=workload`, `final5` |
| Scan | eight chains balanced to one flop | 8 chains, seven of 1,419 flops and one of 1,418 | `final5` |
| Scan shift | every chain flushes on the final netlist | passes | `scripts/scan_shift_sim.py`, `final5` with its eight port clock nets renamed |
| Mode change | `scan_en` anywhere in its 0 to 10 ns window changes no unload | passes with the 432 SRAM read-data bits masked against the zero-delay reference; the nine runs agree on every bit | `scripts/scan_mode_sim.py`, `final5` with its eight port clock nets renamed (and on the `final4` database) |
| Clock insertion, group skew and offset | at most 3.5 ns, 0.6 ns, 2.0 +- 0.3 ns | insertion up to 3.56 ns (group 2) and 4.14 ns (group 3); skew 1.46, 0.56, 0.64 and 1.32 ns (groups 0 to 3); offsets 1.77, 1.84 and 2.04 ns met | `final6`, `scripts/clock_report.tcl` |
| Hold buffers | under 8% of cell area | 1.92% (1,741 `dlygate4sd3_1`, 28,430 um2) | `final6`, `scripts/hold_share.tcl` |
| Static IR drop | at most 2% per rail at 1.25 times the heavier workload | shift workload 1.39% on VDD and 1.44% on VSS; functional workload 1.19% and 1.15% at its own power of 128.47 mW (1.6% allowed) | `final5` (`scripts/shift_ir.py`; sign-off on the renamed nets) |
| LVS | clean | 25 of 25 items | `final5` |
| DRC | clean in the kit's deck | passes, after 1,089 kit markers inside the pad cells that sign-off does not count | `final5` (and `fill3`) |
| Routing | signals on Metal1 to Metal5 | no routed signal wire above Metal5; sign-off counts the 62 bond pads as nets on TopMetal2 | `final5`, `scripts/routing_layers.py` and sign-off |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | 23 of 30, 18 of 20 | `final5` |
| Coverage | 90% of lines and branches | passes (99.1% and 98.0% at commit 6f99540) | `final5` |

## Building

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its IHP SG13G2 platform (`FLOW_HOME`), the IHP SG13G2
kit (`PDK_ROOT`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, and Python 3 with NumPy and the `klayout` module.

The test command is `make ci`. It runs `signoff lock`, the lock, design,
bench, coverage and mutants checks of `signoff`, the flow through placement
(which stops on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on the
placed database, and the floorplan check with its deliberate failure. A dry
run of `.ci/run` on a clean clone took 22 minutes (1,324 s) at commit
75a2c0b.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make bench` | the top-level testbench under `signoff` |
| `make model` | the Python reference models |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each rerun only when the content of its inputs changes; `finish` adds the seal ring and fill to the GDS |
| `make signoff` | the whole build, `signoff run`, the clock report, the project's checks, the scan shift and mode-change simulations and the hand-off views; fails at the end with the list of failed steps |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-target check |
| `make checks`, `make check-cases` | the project's checks on the final database, and each check on its own broken input |
| `make clocks` | the clock report (insertion, group skew, offsets, clock slew) |
| `make handoff` | GDS, netlist, Liberty, SPEF and SDC views for chip integration |
| `make image` | the layout picture (`IMAGE_STAGE=6_final` for the routed one) |
| `make eco` | timing repair on the routed database; it does not work yet (run `eco1`) |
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
`tests/cases`).

The specification is in `doc/`: the design specification, ports and
registers, integration notes and the design review. `runs/` holds the table
of runs and a record of each run that decided something. Items that are not
met yet are listed in `signoff/pending`.
