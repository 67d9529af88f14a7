`timescale 1ns/1ps

module ifr_tb_strobe (
  output logic strobe
);
  import ifr_tb_pkg::*;

  bit running = 0;
  real period_ns = 200.0;
  real spread_ns = 7.142;
  real width_ns = 30.0;
  real last_rise_ns = -NEVER;

  initial
    strobe = 0;

  // one process drives the pin, so that the strobe record is made in one place
  bit request = 0;
  real request_high_ns = 30.0;

  initial
    forever begin
      bit close;
      wait (request);
      close = $realtime - last_rise_ns < STROBE_INTERVAL_NS;
      last_rise_ns = $realtime;
      strobe = 1;
      record_strobe(close);
      #(request_high_ns);
      strobe = 0;
      request = 0;
    end

  task automatic pulse(input real high_ns = 30.0);
    wait (!request);
    request_high_ns = high_ns;
    request = 1;
    wait (!request);
  endtask

  // periodic strobes with a random extra delay, so that every phase to clk is reached
  initial begin
    forever begin
      real spacing;
      wait (running);
      spacing = period_ns + random_real(0.0, spread_ns);
      while ($realtime - last_rise_ns < spacing - 0.001)
        #(spacing - ($realtime - last_rise_ns));
      if (running)
        pulse(width_ns);
    end
  end

  task automatic start(input real period, input real spread);
    period_ns = period;
    spread_ns = spread;
    running = 1;
  endtask

  // a level held across rst_n, recorded by the caller
  task automatic raise();
    last_rise_ns = $realtime;
    strobe = 1;
  endtask

  task automatic lower();
    strobe = 0;
  endtask

  // a single strobe at a given time, kept at least the minimum interval after the last one
  task automatic pulse_at(input real at_ns, input real high_ns = 30.0);
    if (at_ns < last_rise_ns + STROBE_INTERVAL_NS)
      at_ns = last_rise_ns + STROBE_INTERVAL_NS;
    if (at_ns > $realtime)
      #(at_ns - $realtime);
    pulse(high_ns);
  endtask

endmodule
