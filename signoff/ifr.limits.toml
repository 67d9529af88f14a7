# Toile-IFR chip (level ifr): the specification's targets.
# Targets are at the slow corner, with hold also at the fast one.
kind = "block"
kit = "ihp-sg13g2"

# the first estimate was 32,000 cells; trial synthesis at FIT_MACS = 1, the
# smallest setting, gave 69,037 logic cells, which is now the planned size.
# This setting is kept from the first estimate's ceiling (twice it), so the
# size check holds the synthesized count to 1.5 times 64,000 = 96,000
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# static drop of 2% per rail at 1.25 times the heavier workload is 1.6% at
# the workload's own power, since static drop is linear in current
[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# longest bound on a clock-domain crossing or an asynchronous input
[timing]
max_delay_ns = 7.0

# core clock from the clk pad: 140 MHz in function, 40 MHz in both test modes
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.2]

# output bus clock, forwarded from the core clock divided by two
[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.2]

# ADC forwarded clock, asynchronous to the core
[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.05, 0.2]

# ADC lanes and frame, against adc_clk at its pin
[[timing.port]]
name = ["adc_d*", "adc_frame"]
modes = ["func"]
input_ns = [0.0, 5.0]

# output bus, against out_clk at its pin
[[timing.port]]
name = ["out_d*", "out_frame"]
modes = ["func"]
output_ns = [0.0, 7.1]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 20.0]

# tester timing in both test modes, against clk at its pin
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# board conditions at every pin
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 5000

# sustained sample rate of the slowest axis, from the workload run
[[goal]]
figure = "bench_axis_msps"
min = 20.0

# strobe pin to first output word, worst over the run
[[goal]]
figure = "bench_strobe_latency_cycles"
max = 16

# die set at RTL freeze: 2,800 um square from 52% utilization inside the
# 88-pad ring (design specification, Area and utilization)
[[goal]]
figure = "die_area_um2"
max = 7840000
