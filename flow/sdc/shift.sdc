# clocks
create_clock -name clk -period 25.0 [get_ports clk]

# shift mode is test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds rst_n high through every shift phase
set_case_analysis 1 [get_ports rst_n]

# the retime flop's output is left free here, so that its paths to every scan enable and clock gate are
# timed from the falling edge of the latest tap; the group muxes' select arcs are cut instead, since a
# select that changes only while every mux input is low passes no edge to the trees (scripts/scan_mode_sim.py
# shows it with scan_en changing early, mid and late in its window)
set_disable_timing -from S -to X [get_cells {u_core.u_clocking.u_mux_g1.u_mux u_core.u_clocking.u_mux_g2.u_mux u_core.u_clocking.u_mux_g3.u_mux u_core.u_clocking.u_spi_shift_mux.u_mux}]

# a constant select does not stop the timer from passing a clock through the other mux input, so the undelayed
# inputs of the group muxes and of the spi shift mux are cut by hand
set_disable_timing -from A0 -to X [get_cells {u_core.u_clocking.u_mux_g1.u_mux u_core.u_clocking.u_mux_g2.u_mux u_core.u_clocking.u_mux_g3.u_mux u_core.u_clocking.u_spi_shift_mux.u_mux}]

# while shifting every scan flop takes SCD, so its functional D input is not captured. D is not timed in this mode,
# where groups 1 to 3 clock 2 to 6 ns after the data that group 0 and the pins launch; it is timed in func and
# capture. Chain hops from SCD to SCD stay timed.
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"] -filter "name == D"]

# the srams are not in the chains and their inputs are not timed in this mode. What an sram reads at the last load
# edge reaches its read-data flops at capture, so a test program masks those flops, as scripts/scan_mode_sim.py does
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "direction == input && name !~ *CLK"]

# each group mux passes its own delay-line tap while shifting, so groups 1 to 3 shift 2, 4 and 6 ns after group 0
create_generated_clock -name clk_g1 -source [get_ports clk] -combinational [get_pins u_core.u_clocking.u_mux_g1.u_mux/X]
create_generated_clock -name clk_g2 -source [get_ports clk] -combinational [get_pins u_core.u_clocking.u_mux_g2.u_mux/X]
create_generated_clock -name clk_g3 -source [get_ports clk] -combinational [get_pins u_core.u_clocking.u_mux_g3.u_mux/X]

# the spi registers of group 3 take tap 6 through its balancing delay and two muxes
create_generated_clock -name clk_g3_spi -source [get_ports clk] -combinational \
  [get_pins u_core.u_clocking.u_spi_test_mux.u_mux/X]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode selects the chain at every scan output mux in both test modes, and a constant select does not stop the
# timer from passing the unselected bus input, so that arc is cut by hand
set_disable_timing -from A0 -to X [get_cells {u_core.g_scan_out[*].u_scan_out_mux.u_mux}]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# tester, every pin within 10 ns of the clk edge
set_input_delay -clock clk -max 10.0 [all_inputs -no_clocks]
set_input_delay -clock clk -min 0.0 [all_inputs -no_clocks]
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# while shifting the tester compares only the eight scan outputs (out_d[0], out_d[2] ... out_d[14]), so the other
# outputs carry no data that it reads
set_false_path -to [get_ports {out_d[1] out_d[3] out_d[5] out_d[7] out_d[9] out_d[11] out_d[13] out_d[15] out_frame out_clk irq spi_miso}]
