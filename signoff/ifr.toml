include = "signoff/ifr.limits.toml"
design = "design.json"

# at this size the netlist builds take about 8 minutes and each gate-level workload run 4 to 8, so every tool
# gets four times its usual time-out
patience = 4

# the routed database of the flow (base), or of its timing repair on the routed wires (eco), which is the one
# signed off
[vars]
variant = "eco"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/flow/results/ihp-sg13g2/ifr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ifr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ifr/$variant/6_final.gds"

# functional workload over the testbench's own measurement window
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# the grid is fed only where its stubs land on the core supply pads, since a feed over every top strap shows
# almost no drop. signoff takes points, not a pattern, so flow/power_sources.tcl writes these from the database,
# and make signoff fails when they no longer match the layout.
sources.VDD = [
  ["TopMetal2", 1226.66, 2499.25],
  ["TopMetal2", 1249.99, 2499.25],
  ["TopMetal2", 1273.33, 2499.25],
  ["TopMetal2", 1323.66, 300.75],
  ["TopMetal2", 1346.99, 300.75],
  ["TopMetal2", 1370.33, 300.75],
  ["TopMetal2", 1517.66, 2499.25],
  ["TopMetal2", 1540.99, 2499.25],
  ["TopMetal2", 1564.33, 2499.25],
  ["TopMetal2", 2499.25, 1230.33],
  ["TopMetal2", 2499.25, 1260.97],
  ["TopMetal2", 300.75, 1230.33],
  ["TopMetal2", 300.75, 1260.97]
]
sources.VSS = [
  ["TopMetal1", 1225.95, 310.00],
  ["TopMetal1", 1256.83, 310.00],
  ["TopMetal1", 1277.28, 310.00],
  ["TopMetal1", 1421.42, 2490.00],
  ["TopMetal1", 1421.42, 310.00],
  ["TopMetal1", 1451.28, 2490.00],
  ["TopMetal1", 1451.28, 310.00],
  ["TopMetal2", 2490.00, 1512.85],
  ["TopMetal2", 2490.00, 1531.55],
  ["TopMetal2", 2490.00, 1563.30],
  ["TopMetal2", 310.00, 1512.85],
  ["TopMetal2", 310.00, 1531.55],
  ["TopMetal2", 310.00, 1563.30]
]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the pin reset holds the whole spi domain asynchronously, and spi_sclk is stopped while it is released (first edge at least 25 ns after rst_n rises)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clocking.u_shift_retime"]
modes = ["func"]
reason = "the shift retime flop's input is held low in functional use, so the release of its reset changes nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pin reset asserts at once and is released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the pin drives every asynchronous reset directly, timed against clk by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["strobe"]
modes = ["func"]
reason = "outside pin from the motion controller, taken through a two-flop synchronizer and an edge detector"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["func"]
reason = "held low by the board in functional use, and changed only while rst_n is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receive.g_axis[*].u_fifo_i.wr_gray_q", "u_core.u_receive.g_axis[*].u_fifo_q.wr_gray_q",
  "u_core.u_receive.g_axis[*].u_fifo_i.rd_gray_q", "u_core.u_receive.g_axis[*].u_fifo_q.rd_gray_q",
  "u_core.u_receive.g_axis[*].u_fifo_i.wr_bin_q", "u_core.u_receive.g_axis[*].u_fifo_q.wr_bin_q",
  "u_core.u_receive.g_axis[*].u_fifo_i.rd_bin_q", "u_core.u_receive.g_axis[*].u_fifo_q.rd_bin_q",
  "u_core.u_receive.sample_gray_adc"]
reason = "fifo pointers and the sample index cross in Gray code through two-flop synchronizers, and synthesis merges a pointer's top Gray bit with the equal top bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_config.axis_enable", "u_core.u_config.dp_reset", "u_core.u_config.rx_reset"]
reason = "configuration levels, each bit an independent level that the adc domain takes through its own two-flop synchronizer: a word sees the old or the new value, and both channels of an axis take the same synchronized bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receive.overflow_toggle_adc", "u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle",
  "u_core.u_spi.ack_toggle"]
reason = "toggles that announce a dropped word, an spi write, an spi read and its acknowledge, each through a two-flop synchronizer and an edge detector"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_receive.g_axis[*].u_fifo_i.g_entry[*].entry_q", "u_core.u_receive.g_axis[*].u_fifo_q.g_entry[*].entry_q"]
reason = "fifo entries are read only after the synchronized write pointer shows them written, and are not rewritten before the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_word", "u_core.u_spi.read_address"]
reason = "the spi write word and read address are held from before their toggle until the core has copied them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.holding"]
reason = "the core holding register is loaded before the acknowledge toggle and read by the spi shift register only after it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_sdfrbpq_*/SCE" = 0 }
stage = "layout"
reason = "scan flops are swapped in after synthesis and their enable comes from the shift retime flop, and the stitcher joins each chain's last flop to its scan output mux, which passes the bus only while test_mode is low"

[[allow]]
what = "latch"
names = ["u_core.scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) at each hop of a chain to the next shift group, open on the earlier group's clock, because the later group shifts 2 ns after it"

[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "the board's 5 pF load is above the output pad's Liberty limit (2.1 pF at the slow corner), while the pad's delay tables reach 15 pF"

[[timing.offset]]
name = ["u_core.u_clocking.u_shift_retime"]
reason = "the shift retime flop takes test_mode and scan_en on the falling edge of the 6 ns delay-line tap, so that the group clock muxes switch only while every tap is low; the tester holds both pins through each shift and capture phase"

[[mutants.keep]]
module = "ifr_delay_line"
reason = "a chain of delay cells whose only function is its delay, which a zero-delay simulation cannot see"

[[mutants.keep]]
module = "ifr_delay_cells"
reason = "balancing delay cells whose only function is their delay, which a zero-delay simulation cannot see"

[[mutants.keep]]
module = "ifr_hold_delay"
reason = "delay cells that hold the output bus after out_clk at the board, whose only function is their delay, which a zero-delay simulation cannot see"

# constant fringe rates, and the strobe run at the nominal adc_clk of 12.5 ns, which would take the bench past its
# twelve runs; they count for coverage and mutants, and make fit-rate runs the fit_rate ones with the listed miss as well
[[extra_bench]]
top = "ifr_tb"
files = ["tb/ifr_tb_pkg.sv", "tb/ifr_tb.sv", "tb/ifr_tb_adc.sv", "tb/ifr_tb_frames.sv", "tb/ifr_tb_out_check.sv",
  "tb/ifr_tb_spi.sv", "tb/ifr_tb_strobe.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = [
  "+test=fit_rate +rates=0.11,-0.2,0.4,-0.45",
  "+test=fit_rate +rates=0.304,-0.1156,0.4012,-0.2027",
  "+test=fit_rate +rates=0.14,-0.195,0.135,-0.19",
  "+test=fit_rate +rates=0.142857142857,-0.285714285714,0.428571428571,-0.166666666667",
  "+test=fit_rate +rates=0.0416667,-0.0105,0.001,-0.002",
  "+test=fit_rate +rates=0.25,-0.333333333333,0.14,0.45",
  "+test=fit_rate +far_offsets +rates=0.0005,-0.0006,0.0008,-0.0007",
  "+test=fit_rate +rates=0.1875,-0.3125,0.4375,0.0625",
  "+test=strobe +adc_period_ns=12.5"
]
