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

![Placed layout of run place3](runs/place3_layout.png)

The design is not signed off. The current RTL has been synthesized,
scan-stitched and placed on the 2.5 mm trial die. The clock tree, routing and
GDS stages have run once as a trial on the RTL before its retiming, and a
whole sign-off run is still to come. The cell count, the utilization, the shift
workload's IR drop and the mutants check miss their targets, and the misses
are listed in `signoff/pending`.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C). Placement figures use
estimated wire parasitics and ideal clocks, so they are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 140 MHz (7.142 ns), 0.2 ns setup uncertainty, 5% derate, placed WNS no worse than about -0.36 ns | placed: core clock -0.07 ns, all clocks -0.67 ns (the `adc_clk` first stage against an ideal clock); with the first clock tree: -0.23 ns, TNS -2.77 ns, `adc_clk` +1.87 ns | `place3`, `cts1` |
| Planned size | about 32,000 cells (size check at most 96,000) | 69,037 logic cells at `FIT_MACS` = 1 | `place3` |
| Utilization | at most 52% | 63.0% on the 2.5 mm trial die (the die is set at RTL freeze; about 2.8 mm is needed) | `place3` |
| Sample rate | at least 20.0 MS/s on the slowest axis | 20.138 | bench `test=workload` |
| Strobe to first word | at most 16 core cycles | 15 | bench `test=workload` |
| Scan | eight chains balanced to one flop | 8 chains of 1,418 and 1,419 flops | `place3` |
| Mode change | `scan_en` anywhere in its 0 to 10 ns window moves no shift edge | passes at 0.5, 5.0 and 9.5 ns | `scripts/scan_mode_sim.py` on `place1` |
| Clock insertion, group skew and offset | at most 3.5 ns, 0.6 ns, 2.0 +- 0.3 ns | trial on the RTL before retiming: 3.43 ns; skew up to 0.78 ns; offsets 2.31 to 3.02 ns | `route0` |
| Hold buffers | under 8% of cell area | 0.26% after the clock tree; output bus hold misses by 1.47 ns | `cts1` |
| Static IR drop | at most 2% per rail at 1.25 times the heavier workload | shift workload 2.11% on VDD, 1.11% on VSS (functional workload not measured) | `scripts/shift_ir.py` on `place1` |
| Routing | signals on Metal1 to Metal5 | checked at placement (`place3`); the trial routed on Metal2 to Metal5 with no router or antenna violations | `route0` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | 23 of 30, 18 of 20 | `signoff --only mutants` at commit f721dd2 |
| Coverage | 90% of lines and branches | 99.1% and 98.0% | `signoff --only coverage` at commit 6f99540 |

## Building

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its IHP SG13G2 platform (`FLOW_HOME`), the IHP SG13G2
kit (`PDK_ROOT`), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, and
Python 3 with NumPy.

The test command is `make ci`. It runs the lock, design, bench and mutants
checks of `signoff`, the flow through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), `signoff run --early` on the placed database, and the
floorplan check with its deliberate failure.

| Command | What it does |
|---|---|
| `make ci` | the test command |
| `make bench` | the top-level testbench under `signoff` |
| `make model` | the Python reference models |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun only when the content of its inputs changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-target check |
| `make image` | the placed layout picture |

The specification is in `doc/`: the design specification, ports and
registers, integration notes and the design review. `runs/` holds the table
of runs and a record of each run that decided something. Items that are not
met yet are listed in `signoff/pending`.
