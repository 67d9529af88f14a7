# clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name adc_clk -period 12.4 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# out_clk is the divider flop of group 3 forwarded through u_out_clk_buf and its pad, so the port carries clk/2
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode and scan_en are tied low on the board in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the timer cannot see through the retime flop that its output is 0 while test_mode is 0, so the group muxes
# would pass the delay-line taps too and every scan flop would stay in shift
set_case_analysis 0 [get_pins u_core.u_clocking.u_shift_retime/Q]

# a constant select does not stop the timer from passing a clock through the other mux input, so the test inputs
# of the adc and spi clock muxes and the delay-line taps of the group muxes are cut by hand
set_disable_timing -from A1 -to X [get_cells {u_core.u_clocking.u_adc_test_mux.u_mux u_core.u_clocking.u_spi_test_mux.u_mux}]
set_disable_timing -from A1 -to X [get_cells {u_core.u_clocking.u_mux_g1.u_mux u_core.u_clocking.u_mux_g2.u_mux u_core.u_clocking.u_mux_g3.u_mux}]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# adc lanes, valid from 5.0 ns after the adc_clk rising edge at the pins
set_input_delay -clock adc_clk -max 5.0 [get_ports {adc_d[*] adc_frame}]
set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_d[*] adc_frame}]

# output bus, captured by the board on the out_clk rising edge
set_output_delay -clock out_clk -max 7.1 [get_ports {out_d[*] out_frame}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_d[*] out_frame}]

# the forwarded clock itself must leave within one clk period of the clk pin, which the board's timing of the bus
# against out_clk assumes
set_output_delay -clock clk 0.0 [get_ports out_clk]

# the output registers are launched only on the clk edge on which out_clk rises and hold their word for two clk
# periods, so setup is taken one clk period later; the monitor ifr_tb_out_check in the testbench fails any run in
# which out_d or out_frame changes on another edge
set_multicycle_path -setup 2 -start -from [get_clocks clk] -to [get_clocks out_clk]
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to [get_clocks out_clk]

# spi, mode 0: the master drives on the falling edge and samples on the rising edge
set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# asynchronous pins: rst_n and strobe go through synchronizers, irq is a level that the host polls. The inputs get
# an arrival at clk so that the bound is timed at all; the bound then replaces the clk relation
set_input_delay -clock clk 0.0 [get_ports {rst_n strobe}]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n strobe}]
set_false_path -hold -from [get_ports {rst_n strobe}]
set_max_delay 7.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# crossings: fifo pointers and control bits cross through two-flop synchronizers, and fifo and spi words are
# held until a synchronized flag announces them, so only a bound on the wire and logic delay is kept
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
