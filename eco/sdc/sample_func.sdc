# Sample time ECO: functional constraints read after flow/sdc/func.sdc (specification, Crossings).
# Both are crossings from adc_clk to clk that the frozen constraints bound at 7.0 ns; these are tighter.

# The sample toggle into its first synchronizer stage. Its delay is part of the toggle's crossing offset, which the
# tracker takes as 0.125 ns; eco/sample_offset.py measures the offset itself on the layout.
set_max_delay 1.0 -ignore_clock_latency \
  -from [get_cells {u_core.u_receive.sample_toggle_adc*}] \
  -to [get_pins {u_core.u_sample_time.u_toggle_sync.stage1_q*/D}]

# The Gray count into its first stages. The tracker's count error has no centring in the count's crossing window,
# so a jump leaves the sample time within half a cycle plus this bound of the true time, and the bound keeps that
# under 0.143 sample, where no toggle edge is taken for its neighbour.
set_max_delay 3.5 -ignore_clock_latency \
  -from [get_cells {u_core.u_receive.sample_gray_adc*}] \
  -to [get_pins {u_core.u_sample_time.u_sync.stage1_q*/D}]
