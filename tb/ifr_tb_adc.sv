`timescale 1ns/1ps

module ifr_tb_adc (
  output logic        adc_clk,
  output logic        adc_frame,
  output logic [31:0] adc_d
);
  import ifr_tb_pkg::*;

  // data leaves the ADC this long after each rising edge, inside the 5.0 ns allowed
  real launch_ns = 3.0;

  logic [15:0] channel_word[8];

  // words whose cycle 0 starts in a window
  function automatic int words_between(real from_ns, real to_ns);
    int from_index = $rtoi($ceil((from_ns - first_word_ns) / sample_period_ns));
    int to_index = $rtoi($ceil((to_ns - first_word_ns) / sample_period_ns));
    return to_index - from_index;
  endfunction

  initial begin
    real period;
    if ($value$plusargs("adc_period_ns=%f", period)) begin
      adc_period_ns = period;
      sample_period_ns = 4.0 * period;
    end
    adc_clk = 0;
    adc_frame = 0;
    adc_d = '0;
    for (int channel = 0; channel < 8; channel++)
      channel_word[channel] = '0;
    #(random_real(0.0, adc_period_ns));
    first_word_ns = $realtime;

    forever begin
      for (int axis = 0; axis < AXES; axis++)
        adc_sample(axis, $realtime, channel_word[2 * axis], channel_word[2 * axis + 1]);

      for (int cycle = 0; cycle < 4; cycle++) begin
        adc_clk = 1;
        #(launch_ns);
        adc_frame = cycle == 0;
        for (int channel = 0; channel < 8; channel++)
          for (int lane = 0; lane < 4; lane++)
            adc_d[4 * channel + lane] = channel_word[channel][15 - 4 * cycle - lane];
        #(adc_period_ns / 2.0 - launch_ns);
        adc_clk = 0;
        #(adc_period_ns / 2.0);
      end
    end
  end

endmodule
