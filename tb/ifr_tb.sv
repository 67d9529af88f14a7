`timescale 1ns/1ps

module ifr_tb;
  import ifr_tb_pkg::*;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] IRQ_MASK = 7'h03;
  localparam logic [6:0] DOPPLER_LIMIT = 7'h04;
  localparam logic [6:0] OFFSET = 7'h08;
  localparam logic [6:0] FIT_STATUS = 7'h0C;
  localparam logic [6:0] FIXED = 7'h10;
  localparam logic [6:0] PARAM = 7'h30;
  localparam logic [6:0] BIST_RESULT = 7'h50;
  localparam logic [6:0] SAMPLE_COUNT = 7'h60;

  localparam logic [15:0] STATUS_ALL = 16'h37FF;
  localparam logic [15:0] RUN = 16'h00F0;
  localparam logic [15:0] RX_RESET = 16'h0001;
  localparam logic [15:0] DP_RESET = 16'h0002;
  localparam logic [15:0] FIXED_PARAMS = 16'h0004;
  localparam logic [15:0] BIST_START = 16'h0100;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic adc_clk;
  logic adc_frame;
  logic [31:0] adc_d;
  logic strobe;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic irq;
  logic out_clk;
  logic out_frame;
  logic [15:0] out_d;

  // in the test modes the bench drives the ADC pins against clk
  bit test_drive = 0;
  logic test_frame = 0;
  logic [31:0] test_d = '0;
  logic pin_adc_frame;
  logic [31:0] pin_adc_d;

  assign pin_adc_frame = test_drive ? test_frame : adc_frame;
  assign pin_adc_d = test_drive ? test_d : adc_d;

  ifr_chip dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .adc_clk  (adc_clk),
    .adc_frame(pin_adc_frame),
    .adc_d    (pin_adc_d),
    .strobe   (strobe),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .out_clk  (out_clk),
    .out_frame(out_frame),
    .out_d    (out_d)
  );

  ifr_tb_adc adc (
    .adc_clk  (adc_clk),
    .adc_frame(adc_frame),
    .adc_d    (adc_d)
  );

  ifr_tb_spi spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  ifr_tb_strobe strobes (
    .strobe(strobe)
  );

  ifr_tb_frames frames (
    .out_clk  (out_clk),
    .out_frame(out_frame),
    .out_d    (out_d)
  );

  ifr_tb_out_check out_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .out_clk  (out_clk),
    .out_frame(out_frame),
    .out_d    (out_d)
  );

  // core clock, stopped low while clock_running is 0
  bit clock_running = 1;

  initial begin
    clk = 0;
    forever begin
      #(clk_period_ns / 2.0);
      if (clk)
        clk = 0;
      else if (clock_running)
        clk = 1;
    end
  end

  always @(negedge clk)
    if (rst_n === 1'b0 && $realtime > rst_fall_ns + 1.0 && irq !== 1'b0)
      fail("irq not 0 during rst_n");

  // register access
  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    spi.write(address, value);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    spi.read(address, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected,
                                 input logic [15:0] mask, input string what);
    logic [15:0] value;
    spi.read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", what, address, value,
                     expected, mask));
  endtask

  task automatic set_control(input logic [15:0] value);
    spi.write(CONTROL, value);
  endtask

  task automatic clear_status();
    spi.write(STATUS, STATUS_ALL);
  endtask

  // FIXED takes the true set with fixed_params at 0, then fixed_params makes every axis use it
  task automatic program_true_parameters();
    if (control_word[2])
      set_control(control_word & ~FIXED_PARAMS);
    for (int axis = 0; axis < AXES; axis++)
      for (int k = 0; k < 5; k++) begin
        logic [15:0] identity = (k == 2 || k == 4) ? 16'h4000 : 16'h0000;
        if (true_parameter(axis, k) != identity)
          write_register(FIXED + 7'(8 * axis + k), true_parameter(axis, k));
      end
    set_control(control_word | FIXED_PARAMS);
    note_true_parameters(spi.last_edge24_ns);
  endtask

  task automatic set_offsets(input logic [15:0] offset0, input logic [15:0] offset1,
                             input logic [15:0] offset2, input logic [15:0] offset3);
    write_register(OFFSET + 7'd0, offset0);
    write_register(OFFSET + 7'd1, offset1);
    write_register(OFFSET + 7'd2, offset2);
    write_register(OFFSET + 7'd3, offset3);
  endtask

  task automatic pulse_reset(input real low_ns);
    rst_n = 0;
    note_rst_fall();
    #(low_ns);
    rst_n = 1;
    note_rst_rise();
  endtask

  // a pulse of the given length whose release comes a given time after a rising edge of clk
  task automatic pulse_reset_at_phase(input real low_ns, input real phase_ns);
    real edges = $ceil(low_ns / clk_period_ns);
    @(posedge clk);
    #(edges * clk_period_ns + phase_ns - low_ns);
    pulse_reset(low_ns);
  endtask

  // time of the start of the first ADC word at or after a time
  function automatic real word_start_after(real at_ns);
    real count = $ceil((at_ns - first_word_ns) / sample_period_ns);
    return first_word_ns + count * sample_period_ns;
  endfunction

  // wait so that the edge 24 of the next write comes at a given time
  task automatic align_write_edge(input real edge_ns);
    real start_ns = edge_ns - 23.0 * SPI_PERIOD_NS - SPI_PERIOD_NS / 2.0;
    if (start_ns < $realtime)
      fail("write edge placed in the past");
    else
      #(start_ns - $realtime);
  endtask

  // rst_n falls after time 0, so that every asynchronous reset sees an edge
  task automatic start_run(input real reset_ns);
    test_mode = 0;
    scan_en = 0;
    #(1.0);
    rst_n = 0;
    note_rst_fall();
    #(reset_ns);
    rst_n = 1;
    note_rst_rise();
    #(100.0);
  endtask

  task automatic finish_run();
    strobes.running = 0;
    #(1000.0);
    frames.check_lost($realtime - 800.0);
    $display("frames %0d checked %0d, positions judged %0d, worst latency %0.2f core cycles",
             frames.frames_received, frames_checked, positions_checked, worst_latency_cycles);
    $display("rst_n releases judged for the first rise of out_clk %0d", releases_judged);
    if (rest_checked > 0)
      $display("positions at rest %0d, worst error %0.2f LSB", rest_checked, worst_rest_error * 65536.0);
    if (ages_checked > 0)
      $display("data ages %0d, worst error %0.4f sample against %0.4f", ages_checked, worst_age_samples,
               age_limit_samples());
    if (frames_checked == 0)
      fail("no frame was checked");
    if (releases_judged == 0)
      fail("no release of rst_n came inside the phase window, so the first rise of out_clk was not judged");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // sample counts over a window of at least 10 us, one pair of reads per axis
  task automatic measure_sample_rate(output real slowest, output real from_ns, output real to_ns);
    logic [15:0] first_count[AXES];
    logic [15:0] last_count[AXES];
    real first_ns[AXES];
    real last_ns[AXES];
    slowest = 1.0e9;
    for (int axis = 0; axis < AXES; axis++) begin
      read_register(SAMPLE_COUNT + 7'(axis), first_count[axis]);
      first_ns[axis] = spi.last_edge8_ns;
    end
    from_ns = first_ns[0];
    #(10500.0 - ($realtime - first_ns[0]));
    for (int axis = 0; axis < AXES; axis++) begin
      real rate;
      int counted;
      int sent;
      read_register(SAMPLE_COUNT + 7'(axis), last_count[axis]);
      last_ns[axis] = spi.last_edge8_ns;
      counted = int'(16'(last_count[axis] - first_count[axis]));
      sent = adc.words_between(first_ns[axis], last_ns[axis]);
      rate = $itor(counted) * 1000.0 / (last_ns[axis] - first_ns[axis]);
      $display("axis %0d: %0d samples unwrapped in %0.1f ns (%0d words sent), %0.3f MS/s", axis, counted,
               last_ns[axis] - first_ns[axis], sent, rate);
      if (counted < sent - 2 || counted > sent + 2)
        fail($sformatf("axis %0d unwrapped %0d samples while %0d words were sent", axis, counted, sent));
      if (rate < slowest)
        slowest = rate;
    end
    to_ns = last_ns[AXES - 1];
  endtask

  // fringe set-ups
  task automatic circles(input real velocity0, input real velocity1, input real velocity2,
                         input real velocity3);
    real velocity[AXES] = '{velocity0, velocity1, velocity2, velocity3};
    real level[AXES] = '{0.62, 0.55, 0.70, 0.48};
    for (int axis = 0; axis < AXES; axis++) begin
      start_motion(axis, random_real(0.0, 1.0), velocity[axis]);
      set_ellipse(axis, level[axis], 0, 0, 16384, 0);
    end
  endtask

  task automatic stop_strobes();
    strobes.running = 0;
  endtask

  task automatic expect_status(input logic [15:0] expected, input logic [15:0] mask, input string what);
    expect_register(STATUS, expected, mask, what);
  endtask

  task automatic expect_irq(input logic expected, input string what);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  // positions are judged from 40 us after the last rst_n, rx_reset or clock stop
  task automatic wait_settled();
    if (settle_from_ns + SAMPLE_TIME_SETTLE_NS + 500.0 > $realtime)
      #(settle_from_ns + SAMPLE_TIME_SETTLE_NS + 500.0 - $realtime);
  endtask

  // a read whose edge 8, where the core samples the register, comes at a given time
  task automatic read_register_at(input logic [6:0] address, input real edge_ns, output logic [15:0] value);
    real start_ns = edge_ns - 7.0 * SPI_PERIOD_NS - SPI_PERIOD_NS / 2.0;
    if (start_ns < $realtime)
      fail("read edge placed in the past");
    else
      #(start_ns - $realtime);
    read_register(address, value);
  endtask

  // sustained workload: every axis at full Doppler, fit engine running, strobes at 5 MHz
  task automatic test_workload();
    real rate;
    real from_ns;
    real to_ns;
    logic [15:0] value;
    watchdog_ns = 150000.0;
    start_motion(0, random_real(0.0, 1.0), 0.45);
    start_motion(1, random_real(0.0, 1.0), -0.45);
    start_motion(2, random_real(0.0, 1.0), 0.45);
    start_motion(3, random_real(0.0, 1.0), -0.45);
    set_ellipse(0, 0.60, 983, -655, 17039, 1144);
    set_ellipse(1, 0.55, -819, 983, 15729, -1715);
    set_ellipse(2, 0.65, 492, 655, 17367, 858);
    set_ellipse(3, 0.50, -655, -492, 15565, -1430);
    start_run(150.0);

    // the accuracy bound is judged with FIXED holding the true sets, since the fit needs
    // longer than this run to reach its own bound; the fit engine keeps running meanwhile
    program_true_parameters();
    strobes.start(STROBE_INTERVAL_NS, clk_period_ns);
    set_offsets(16'h0000, 16'h0280, 16'h0A40, 16'h6480);
    wait_settled();
    clear_status();
    measure_sample_rate(rate, from_ns, to_ns);

    read_register(STATUS, value);
    $display("STATUS %h", value);
    if (value[3:0] != 4'h0 || value[8] || value[9])
      fail($sformatf("STATUS %h: position_lost, strobe_overrun or age_range set under the workload", value));
    read_register(FIT_STATUS, value);
    $display("FIT_STATUS %h", value);

    $display("FIGURE axis_msps %0.3f", rate);
    $display("FIGURE strobe_latency_cycles %0d", $rtoi($ceil(worst_latency_cycles - 1.0e-6)));
    $display("FIGURE workload_from_ns %0.0f", from_ns);
    $display("FIGURE workload_to_ns %0.0f", to_ns);
  endtask

  // FIFO stall: only axis 0 runs, the core clock stops for five samples, and the lane then
  // takes axis 0 on consecutive cycles while a strobe reads its position history
  // no strobe or frame may be in flight when the clock stops, because a pulse or a frame
  // stretched over the stop has no defined timing
  task automatic stall_clock(input int strobe_cycle);
    int stopped_cycles = $rtoi($ceil(5.0 * sample_period_ns / clk_period_ns));
    real restart;
    if (strobes.last_rise_ns + 600.0 > $realtime)
      #(strobes.last_rise_ns + 600.0 - $realtime);
    @(negedge clk);
    clock_running = 0;
    #(clk_period_ns / 2.0 + stopped_cycles * clk_period_ns - clk_period_ns / 4.0);
    clock_running = 1;
    #(clk_period_ns / 4.0);
    restart = $realtime;
    note_clock_restart();
    strobes.pulse_at(restart + strobe_cycle * clk_period_ns);
  endtask

  task automatic test_stall();
    logic [15:0] value;
    real release_ns;
    watchdog_ns = 200000.0;

    // accuracy is owed only 40 us after a clock stop, longer than the history lasts, so the
    // entries written in a burst are held to 0.2 turn instead; at 5.5/256 turn per sample
    // that allows 9 samples of sample-time error, while an entry one history length old is
    // half a turn off
    tracking_limit = 0.2;
    circles(5.5 / 256.0, 0.2, 0.2, 0.2);
    start_run(150.0);
    set_control(16'h0010 | DP_RESET | FIXED_PARAMS);
    note_true_parameters(spi.last_edge24_ns);
    set_control(16'h0010 | FIXED_PARAMS);
    release_ns = spi.last_edge24_ns;
    strobes.start(STROBE_INTERVAL_NS, sample_period_ns);
    #(3000.0);
    stop_strobes();

    // the strobe comes later in each round, to meet the burst of history writes
    for (int round = 0; round < 8; round++) begin
      real stall_ns = $realtime;
      stall_clock(5 * round);
      #(600.0);
      strobes.pulse_at($realtime);
      #(3000.0);

      // later strobes read the entries written in and around the burst
      begin
        real age = ($realtime + 1300.0 - stall_ns + 300.0) / sample_period_ns;
        write_register(OFFSET, 16'($rtoi(age * 256.0)));
      end
      strobes.start(STROBE_INTERVAL_NS, sample_period_ns);
      #(1800.0);
      stop_strobes();
      write_register(OFFSET, 16'h0000);
    end

    strobes.start(STROBE_INTERVAL_NS, sample_period_ns);
    wait_settled();
    #(2000.0);

    read_register(STATUS, value);
    if (value[0] || value[8])
      fail($sformatf("STATUS %h: position_lost or strobe_overrun after the stalls", value));
    read_register(SAMPLE_COUNT, value);
    begin
      int sent = adc.words_between(release_ns, spi.last_edge8_ns);
      if (int'(value) < sent - 3 - int'(HISTORY_LATENCY_SAMPLES) || int'(value) > sent + 3)
        fail($sformatf("axis 0 unwrapped %0d samples while %0d words were sent", value, sent));
    end
  endtask

  // rst_n alone, in mid-traffic, in each cycle of a crossing, and over the soft resets
  task automatic restart_traffic();
    set_control(RUN | FIXED_PARAMS);
    note_true_parameters(spi.last_edge24_ns);
    strobes.start(STROBE_INTERVAL_NS, clk_period_ns);
  endtask

  task automatic check_rst_release(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] value;
    real rise_ns = $realtime;
    fork
      begin
        read_register(address, value);
        if (value !== expected)
          fail($sformatf("first access after rst_n: register 0x%02h reads %h, expected %h", address, value,
                         expected));
      end
      strobes.pulse_at(rise_ns + RST_RELEASE_NS);
    join
  endtask

  task automatic test_reset_hard();
    logic [15:0] value;
    watchdog_ns = 600000.0;
    circles(0.3, -0.25, 0.2, -0.35);
    start_run(150.0);
    restart_traffic();
    #(3000.0);

    // alone in mid-traffic, at the minimum length; the reads before it leave the SPI
    // handshake in either state, and the first read after it is not of ID
    for (int pass = 0; pass < 3; pass++) begin
      real rise_ns;
      logic [6:0] first_address[3] = '{DOPPLER_LIMIT, CONTROL, ID};
      logic [15:0] first_value[3] = '{16'h7333, RUN, 16'h4946};
      #(random_real(200.0, 1500.0));
      for (int count = 0; count <= pass; count++)
        read_register(OFFSET + 7'(count), value);
      stop_strobes();
      #(250.0);
      pulse_reset_at_phase(100.0, random_real(RELEASE_PHASE_FROM_NS, RELEASE_PHASE_TO_NS));
      rise_ns = $realtime;
      check_rst_release(first_address[pass], first_value[pass]);
      expect_register(CONTROL, RUN, 16'hFFFF, "CONTROL after rst_n");
      read_register(SAMPLE_COUNT + 7'(pass), value);
      begin
        int kept = adc.words_between(rise_ns + RST_RELEASE_NS, spi.last_edge8_ns);
        int possible = adc.words_between(rise_ns, spi.last_edge8_ns);
        if (int'(value) < kept - int'(HISTORY_LATENCY_SAMPLES) || int'(value) > possible)
          fail($sformatf("SAMPLE_COUNT %0d after rst_n, expected %0d to %0d", value,
                         kept - int'(HISTORY_LATENCY_SAMPLES), possible));
      end
      restart_traffic();
      #(2500.0);
      expect_status(16'h0000, 16'h00FF, "position_lost and doppler_over after rst_n");
    end

    // in each core cycle of a write's crossing, and once before its edge 24
    for (int cycle = -1; cycle < 6; cycle++) begin
      real edge_before = spi.last_edge24_ns;
      stop_strobes();
      fork
        write_register(OFFSET + 7'd1, 16'h1230 + 16'(cycle + 1));
        begin
          if (cycle < 0) begin
            #(20.0 * SPI_PERIOD_NS);
          end
          else begin
            wait (spi.last_edge24_ns != edge_before);
            #(cycle * clk_period_ns + random_real(0.0, clk_period_ns));
          end
          pulse_reset(100.0);
        end
      join
      note_offset_lost(1);
      #(200.0);
      expect_register(OFFSET + 7'd1, 16'h0000, 16'hFFFF, $sformatf("OFFSET[1] after rst_n in cycle %0d of a write", cycle));
      expect_register(CONTROL, RUN, 16'hFFFF, "CONTROL after rst_n during a write");
      restart_traffic();
      #(1500.0);
    end

    // in each core cycle of a read's crossing, with reads right after the release
    for (int cycle = 0; cycle < 6; cycle++) begin
      real edge_before = spi.last_edge8_ns;
      stop_strobes();
      fork
        read_register(OFFSET + 7'd2, value);
        begin
          wait (spi.last_edge8_ns != edge_before);
          #(cycle * clk_period_ns + random_real(0.0, clk_period_ns));
          pulse_reset(100.0);
        end
      join
      expect_register(CONTROL, RUN, 16'hFFFF, $sformatf("CONTROL after rst_n in cycle %0d of a read", cycle));
      expect_register(DOPPLER_LIMIT, 16'h7333, 16'hFFFF, "DOPPLER_LIMIT after rst_n during a read");
      restart_traffic();
      #(1500.0);
    end

    // in each core cycle of a strobe's crossing and of its frame's launch
    for (int cycle = 0; cycle < 6; cycle++) begin
      real strobe_ns = $realtime + 300.0;
      stop_strobes();
      fork
        strobes.pulse_at(strobe_ns);
      join_none
      #(strobe_ns + cycle * 2.0 * clk_period_ns + random_real(0.0, clk_period_ns) - $realtime);
      pulse_reset(100.0);
      restart_traffic();
      #(1500.0);
    end

    // a strobe already high when rst_n rises counts as a rising edge, so it sends a frame
    stop_strobes();
    #(300.0);
    rst_n = 0;
    note_rst_fall();
    #(50.0);
    strobes.raise();
    #(50.0);
    rst_n = 1;
    note_rst_rise();
    record_strobe(1);
    strobe_frame[strobe_total - 1] = 1;
    #(RST_RELEASE_NS + 100.0);
    strobes.lower();
    #(300.0);
    restart_traffic();
    #(1500.0);

    // in each adc_clk cycle of a word
    for (int cycle = 0; cycle < 4; cycle++) begin
      real at_ns = word_start_after($realtime + 300.0) + cycle * adc_period_ns
        + random_real(0.0, adc_period_ns);
      stop_strobes();
      #(at_ns - $realtime);
      pulse_reset(100.0);
      restart_traffic();
      wait_settled();
      #(1500.0);
    end

    // together with both soft resets
    set_control(RUN | RX_RESET | DP_RESET);
    #(random_real(100.0, 600.0));
    stop_strobes();
    pulse_reset(100.0);
    expect_register(CONTROL, RUN, 16'hFFFF, "CONTROL after rst_n over the soft resets");
    restart_traffic();
    wait_settled();
    #(2000.0);
    expect_status(16'h0000, 16'h00FF, "position_lost and doppler_over after the last rst_n");
  endtask

  // soft resets alone, together, and released at several adc_clk phases
  task automatic soft_reset(input logic [15:0] bits);
    stop_strobes();
    set_control(RUN | FIXED_PARAMS | bits);
    set_control(RUN | FIXED_PARAMS);
    strobes.pulse_at(spi.last_edge24_ns + SOFT_RELEASE_NS);
  endtask

  task automatic test_reset_soft();
    logic [15:0] value;
    watchdog_ns = 400000.0;
    circles(0.3, -0.25, 0.2, -0.35);
    start_run(150.0);
    restart_traffic();
    set_offsets(16'h0000, 16'h1480, 16'h0340, 16'h7800);
    #(3000.0);
    clear_status();
    expect_status(16'h0000, 16'h00FF, "flags before the soft resets");

    // receive reset alone
    #(random_real(0.0, 500.0));
    soft_reset(RX_RESET);
    expect_status(16'h000F, 16'h00FF, "right after rx_reset");
    strobes.start(STROBE_INTERVAL_NS, clk_period_ns);
    #(3000.0);
    expect_status(16'h000F, 16'h00FF, "after traffic following rx_reset");
    clear_status();

    // datapath reset alone
    #(random_real(0.0, 500.0));
    soft_reset(DP_RESET);
    expect_register(FIT_STATUS, 16'h0000, 16'hFFFF, "FIT_STATUS right after dp_reset");
    read_register(SAMPLE_COUNT, value);
    begin
      int possible = adc.words_between(spi.last_edge24_ns - sample_period_ns, spi.last_edge8_ns);
      if (int'(value) > possible)
        fail($sformatf("SAMPLE_COUNT %0d right after dp_reset, at most %0d possible", value, possible));
    end
    strobes.start(STROBE_INTERVAL_NS, clk_period_ns);
    #(3000.0);
    expect_status(16'h0000, 16'h00FF, "after traffic following dp_reset");

    // both together
    #(random_real(0.0, 500.0));
    soft_reset(RX_RESET | DP_RESET);
    strobes.start(STROBE_INTERVAL_NS, clk_period_ns);
    #(3000.0);
    expect_status(16'h000F, 16'h00FF, "after rx_reset and dp_reset together");
    clear_status();
    wait_settled();

    // set and released at every half adc_clk cycle of a word, under traffic
    for (int phase = 0; phase < 8; phase++) begin
      align_write_edge(word_start_after($realtime + 1300.0) + phase * adc_period_ns / 2.0);
      set_control(RUN | FIXED_PARAMS | DP_RESET);
      align_write_edge(word_start_after($realtime + 1300.0) + ((3 * phase) % 8) * adc_period_ns / 2.0);
      set_control(RUN | FIXED_PARAMS);
      #(1500.0 + random_real(0.0, 500.0));
    end
    for (int phase = 0; phase < 4; phase++) begin
      align_write_edge(word_start_after($realtime + 1300.0) + (2 * phase + 1) * adc_period_ns / 2.0);
      set_control(RUN | FIXED_PARAMS | RX_RESET);
      align_write_edge(word_start_after($realtime + 1300.0) + phase * adc_period_ns);
      set_control(RUN | FIXED_PARAMS);
      wait_settled();
      #(1000.0 + random_real(0.0, 500.0));
    end
    #(1000.0);
    expect_status(16'h000F, 16'h00FF, "after the phase sweep");
  endtask

  // register access, SPI edge cases and irq
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] shadow[128];
    watchdog_ns = 500000.0;
    circles(0.17, -0.23, 0.29, -0.11);
    start_run(150.0);

    // reset values
    expect_register(ID, 16'h4946, 16'hFFFF, "ID");
    expect_register(CONTROL, 16'h00F0, 16'hFFFF, "CONTROL reset value");
    expect_register(STATUS, 16'h0000, 16'hFFFF, "STATUS reset value");
    expect_register(IRQ_MASK, 16'h0000, 16'hFFFF, "IRQ_MASK reset value");
    expect_register(DOPPLER_LIMIT, 16'h7333, 16'hFFFF, "DOPPLER_LIMIT reset value");
    expect_register(FIT_STATUS, 16'h0000, 16'hFFFF, "FIT_STATUS reset value");
    for (int axis = 0; axis < AXES; axis++)
      expect_register(OFFSET + 7'(axis), 16'h0000, 16'hFFFF, "OFFSET reset value");

    // the fit may pass a set of its own within tens of microseconds, so PARAM is read with
    // fixed_params holding the identity set
    restart_traffic();
    for (int axis = 0; axis < AXES; axis++) begin
      for (int k = 0; k < 5; k++) begin
        logic [15:0] identity = (k == 2 || k == 4) ? 16'h4000 : 16'h0000;
        expect_register(FIXED + 7'(8 * axis + k), identity, 16'hFFFF, "FIXED reset value");
        expect_register(PARAM + 7'(8 * axis + k), identity, 16'hFFFF, "PARAM reset value");
      end
    end
    for (int macro = 0; macro < 9; macro++)
      expect_register(BIST_RESULT + 7'(macro), 16'h0000, 16'hFFFF, "BIST_RESULT reset value");
    foreach (shadow[address])
      shadow[address] = 16'h0000;
    for (int address = 0; address < 128; address += 9)
      if (!(address < 5 || (address >= 8 && address <= 12) || (address >= 16 && address < 64 && address % 8 < 5)
            || (address >= 80 && address < 89) || (address >= 96 && address < 100)))
        expect_register(7'(address), 16'h0000, 16'hFFFF, "unmapped address");
    begin
      logic [6:0] beside[10] = '{7'h05, 7'h07, 7'h0D, 7'h0F, 7'h15, 7'h3F, 7'h59, 7'h64, 7'h67, 7'h68};
      foreach (beside[index])
        expect_register(beside[index], 16'h0000, 16'hFFFF, "unmapped address beside a register block");
    end

    // read after write
    for (int axis = 0; axis < AXES; axis++) begin
      shadow[OFFSET + axis] = 16'($urandom);
      write_register(OFFSET + 7'(axis), shadow[OFFSET + axis]);
    end
    shadow[DOPPLER_LIMIT] = 16'($urandom) | 16'h8000;
    write_register(DOPPLER_LIMIT, shadow[DOPPLER_LIMIT]);
    shadow[IRQ_MASK] = 16'h0000;
    for (int axis = 0; axis < AXES; axis++)
      expect_register(OFFSET + 7'(axis), shadow[OFFSET + axis], 16'hFFFF, "OFFSET read after write");
    expect_register(DOPPLER_LIMIT, shadow[DOPPLER_LIMIT], 16'hFFFF, "DOPPLER_LIMIT read after write");
    write_register(IRQ_MASK, 16'h3000);
    expect_register(IRQ_MASK, 16'h3000, 16'h37FF, "IRQ_MASK read after write");
    write_register(IRQ_MASK, 16'h0000);

    // every FIXED register of every axis holds its own word, and with fixed_params the
    // lane's PARAM set follows it; no strobe runs while these sets are in use
    stop_strobes();
    set_control(RUN);
    note_parameters_unknown();
    for (int axis = 0; axis < AXES; axis++)
      for (int k = 0; k < 5; k++) begin
        shadow[FIXED + 8 * axis + k] = 16'($urandom);
        write_register(FIXED + 7'(8 * axis + k), shadow[FIXED + 8 * axis + k]);
      end
    for (int axis = 0; axis < AXES; axis++)
      for (int k = 0; k < 5; k++)
        expect_register(FIXED + 7'(8 * axis + k), shadow[FIXED + 8 * axis + k], 16'hFFFF,
                        $sformatf("FIXED[%0d][%0d] read after write", axis, k));
    set_control(RUN | FIXED_PARAMS);
    #(2.0 * sample_period_ns + SOFT_ACT_NS);
    for (int axis = 0; axis < AXES; axis++)
      for (int k = 0; k < 5; k++)
        expect_register(PARAM + 7'(8 * axis + k), shadow[FIXED + 8 * axis + k], 16'hFFFF,
                        $sformatf("PARAM[%0d][%0d] with fixed_params", axis, k));

    // identity sets back, and a datapath reset restarts the positions
    set_control(RUN);
    for (int axis = 0; axis < AXES; axis++)
      for (int k = 0; k < 5; k++) begin
        shadow[FIXED + 8 * axis + k] = (k == 2 || k == 4) ? 16'h4000 : 16'h0000;
        write_register(FIXED + 7'(8 * axis + k), shadow[FIXED + 8 * axis + k]);
      end
    set_control(RUN | FIXED_PARAMS | DP_RESET);
    set_control(RUN | FIXED_PARAMS);
    note_true_parameters(spi.last_edge24_ns);
    strobes.start(STROBE_INTERVAL_NS, clk_period_ns);

    // reserved bits, read-only and unmapped addresses
    set_control(16'hFE08 | RUN | FIXED_PARAMS);
    expect_register(CONTROL, RUN | FIXED_PARAMS, 16'hFFFF, "CONTROL reserved bits and bist_start");
    write_register(ID, 16'hFFFF);
    write_register(PARAM + 7'd1, 16'h1234);
    write_register(BIST_RESULT + 7'd3, 16'hFFFF);
    write_register(FIT_STATUS, 16'hFFFF);
    write_register(7'h05, 16'hFFFF);
    write_register(7'h15, 16'hFFFF);
    write_register(7'h7F, 16'hFFFF);
    expect_register(ID, 16'h4946, 16'hFFFF, "ID after a write");
    expect_register(PARAM + 7'd1, 16'h0000, 16'hFFFF, "PARAM after a write");
    expect_register(BIST_RESULT + 7'd3, 16'h0000, 16'hFFFF, "BIST_RESULT after a write");
    expect_register(7'h05, 16'h0000, 16'hFFFF, "unmapped address after a write");
    expect_register(7'h15, 16'h0000, 16'hFFFF, "unmapped address after a write");
    expect_register(7'h7F, 16'h0000, 16'hFFFF, "unmapped address after a write");

    // sticky flags, write 1 to clear, irq
    strobes.start(STROBE_INTERVAL_NS, clk_period_ns);
    write_register(DOPPLER_LIMIT, 16'h7333);
    clear_status();
    expect_status(16'h0000, 16'h33FF, "STATUS cleared");
    write_register(IRQ_MASK, 16'h0001);
    expect_irq(0, "irq with no flag");
    set_control(16'h00E0 | FIXED_PARAMS);
    #(15.0);
    expect_irq(1, "irq after position_lost[0]");
    expect_status(16'h0001, 16'h000F, "position_lost[0] after axis 0 disabled");
    write_register(STATUS, 16'h0000);
    expect_status(16'h0001, 16'h000F, "STATUS after writing 0");
    write_register(STATUS, 16'h0001);
    #(15.0);
    expect_irq(0, "irq after the flag is cleared");
    set_control(16'h00C0 | FIXED_PARAMS);
    #(200.0);
    expect_irq(0, "irq with the flag masked");
    write_register(IRQ_MASK, 16'h0002);
    #(15.0);
    expect_irq(1, "irq after the mask is set");
    write_register(IRQ_MASK, 16'h0000);
    #(15.0);
    expect_irq(0, "irq after the mask is cleared");
    set_control(RUN | FIXED_PARAMS | DP_RESET);
    set_control(RUN | FIXED_PARAMS);
    clear_status();

    // cut short before edge 24: no write
    spi.write_cut(OFFSET + 7'd2, ~shadow[OFFSET + 2], 8);
    spi.write_cut(OFFSET + 7'd2, ~shadow[OFFSET + 2], 16);
    spi.write_cut(OFFSET + 7'd2, ~shadow[OFFSET + 2], 23);
    expect_register(OFFSET + 7'd2, shadow[OFFSET + 2], 16'hFFFF, "OFFSET[2] after writes cut short");

    // spi_cs_n at the earliest time: exactly one access each
    for (int pass = 0; pass < 4; pass++) begin
      shadow[OFFSET + 3] = 16'($urandom);
      shadow[OFFSET + 0] = 16'($urandom);
      spi.write_early(OFFSET + 7'd3, shadow[OFFSET + 3]);
      spi.write_early(OFFSET + 7'd0, shadow[OFFSET + 0]);
      spi.read_early(OFFSET + 7'd3, value);
      if (value !== shadow[OFFSET + 3])
        fail($sformatf("OFFSET[3] reads %h after a write with spi_cs_n raised early, expected %h", value,
                       shadow[OFFSET + 3]));
      spi.read_early(OFFSET + 7'd0, value);
      if (value !== shadow[OFFSET + 0])
        fail($sformatf("OFFSET[0] reads %h after a write with spi_cs_n raised early, expected %h", value,
                       shadow[OFFSET + 0]));
    end

    // edges past 24 start no second write, a read cut short changes nothing
    spi.write_long(OFFSET + 7'd1, 16'h2222, OFFSET + 7'd2, 16'h3333);
    shadow[OFFSET + 1] = 16'h2222;
    spi.read_cut(OFFSET + 7'd1, 12);
    spi.read_cut(OFFSET + 7'd1, 24);
    for (int axis = 0; axis < AXES; axis++)
      expect_register(OFFSET + 7'(axis), shadow[OFFSET + axis], 16'hFFFF, "OFFSET after long and cut accesses");
    expect_register(DOPPLER_LIMIT, 16'h7333, 16'hFFFF, "DOPPLER_LIMIT after the SPI cases");
    expect_register(CONTROL, RUN | FIXED_PARAMS, 16'hFFFF, "CONTROL after the SPI cases");

    // a write while rst_n is low takes no effect
    stop_strobes();
    #(250.0);
    rst_n = 0;
    note_rst_fall();
    write_register(OFFSET + 7'd1, 16'h7777);
    write_register(CONTROL, 16'h0007);
    rst_n = 1;
    note_rst_rise();
    expect_register(OFFSET + 7'd1, 16'h0000, 16'hFFFF, "OFFSET[1] written during rst_n");
    expect_register(CONTROL, RUN, 16'hFFFF, "CONTROL written during rst_n");
  endtask

  // strobes at and beyond the minimum interval, at every phase of clk and out_clk
  task automatic test_strobe();
    logic [15:0] value;
    watchdog_ns = 650000.0;
    circles(0.2, -0.37, 0.33, -0.15);
    start_run(150.0);
    restart_traffic();
    stop_strobes();
    set_offsets(16'h0000, 16'h0740, 16'h1E80, 16'h0080);
    strobes.start(STROBE_INTERVAL_NS, 300.0);
    wait_settled();
    stop_strobes();
    clear_status();

    for (int phase = 0; phase < 8; phase++) begin
      real start_ns = $realtime + 400.0;
      start_ns = $ceil(start_ns / (2.0 * clk_period_ns)) * 2.0 * clk_period_ns + phase * clk_period_ns / 4.0;
      for (int index = 0; index < 8; index++)
        strobes.pulse_at(start_ns + index * STROBE_INTERVAL_NS, 15.0 + 5.0 * (index % 3));
    end
    strobes.start(STROBE_INTERVAL_NS, 300.0);
    #(8000.0);
    stop_strobes();
    #(600.0);
    read_register(STATUS, value);
    if (value[8])
      fail("strobe_overrun set with strobes at or beyond the minimum interval");

    // strobes around edge 24 of an OFFSET write: old value before it, new one from 100 ns after
    begin
      real shift_ns[12] = '{-20.0, -8.0, -3.0, -1.0, 0.5, 3.0, 8.0, 20.0, 50.0, 99.0, 101.0, 150.0};
      for (int index = 0; index < 12; index++) begin
        int axis = index % AXES;
        real edge_ns = $realtime + 1500.0;
        logic [15:0] word = offset_word[axis] ^ 16'h4000;
        fork
          begin
            #(edge_ns + shift_ns[index] - $realtime);
            strobes.pulse(20.0);
          end
        join_none
        align_write_edge(edge_ns);
        write_register(OFFSET + 7'(axis), word);
        #(300.0);
      end
    end
    #(600.0);

    // three strobes 40 ns apart: each sends its own frame or is dropped, and one is dropped
    clear_status();
    #(600.0);
    strobes.pulse(20.0);
    #(20.0);
    strobes.pulse(20.0);
    #(20.0);
    strobes.pulse(20.0);
    #(600.0);
    expect_status(16'h0100, 16'h0100, "strobe_overrun after three close strobes");
    strobes.start(STROBE_INTERVAL_NS, 50.0);
    #(2000.0);

    test_coverage();
  endtask

  // data-age offsets inside and at the end of a full history, beyond a filling one, and
  // beyond the extrapolation range of a disabled axis
  task automatic test_offsets();
    logic [15:0] value;
    watchdog_ns = 500000.0;
    circles(0.21, -0.31, 0.13, -0.4);
    start_run(150.0);
    restart_traffic();
    strobes.start(STROBE_INTERVAL_NS, 30.0);
    set_offsets(16'h0000, 16'h1480, 16'h80C0, 16'hF000);
    wait_settled();
    clear_status();
    #(3000.0);
    expect_status(16'h0000, 16'h0200, "age_range with every offset inside a full history");
    set_offsets(16'hFA00, 16'hFD80, 16'hFFFF, 16'h0500);
    #(3000.0);
    expect_status(16'h0000, 16'h0200, "age_range with offsets up to the largest in a full history");

    // axis 3 disabled: extrapolated for 16 samples past its newest entry, then out of range
    // with that entry reported, also once the other axes have written every address again
    set_control(16'h0070 | FIXED_PARAMS);
    #(3000.0);
    expect_status(16'h0208, 16'h0208, "age_range and position_lost[3] with axis 3 disabled");
    #(300.0 * sample_period_ns);

    // a fresh history: old targets are out of range until the history reaches them
    set_offsets(16'h0000, 16'h0A00, 16'h3C00, 16'hFFFF);
    clear_status();
    set_control(RUN | FIXED_PARAMS | DP_RESET);
    set_control(RUN | FIXED_PARAMS);
    #(2000.0);
    expect_status(16'h0200, 16'h0200, "age_range with targets before the history");
    #(12000.0);
    write_register(OFFSET + 7'd3, 16'hF000);
    #(1000.0);
    clear_status();
    #(2000.0);
    expect_status(16'h0000, 16'h0200, "age_range once the history covers every target");

    test_rest();
  endtask

  // coverage from a stage at rest, 1/8 turn further at each position, so that each position is
  // counted once in the window: the first 24 are dropped, and coverage_complete must rise with
  // the fifth octant after them, since the uncounted steps at the 24th position mark its octant
  // in the next window and no three neighbours are then left empty; circles near full scale
  // keep the fitted centre close to the true one from the starting state on
  localparam real FIT_REFRESH_NS = 12000.0;
  localparam int FIT_WINDOW = 24;

  task automatic test_coverage();
    logic [15:0] value;
    real base[AXES];
    stop_strobes();
    for (int axis = 0; axis < AXES; axis++) begin
      real phase = true_phase(axis, $realtime);
      base[axis] = $floor(phase) + (2.0 * $itor(axis) + 1.0) / 16.0;
      set_velocity(axis, 0.0);
      set_ellipse(axis, 0.85, -1311, 983, 16384, 0);
      if (base[axis] > phase + 0.5)
        base[axis] -= 1.0;
      set_rest_phase(axis, base[axis]);
    end
    program_true_parameters();
    set_control(RUN | FIXED_PARAMS | DP_RESET);
    set_control(RUN | FIXED_PARAMS);
    strobes.start(STROBE_INTERVAL_NS, 300.0);
    for (int position = 0; position < FIT_WINDOW + 8; position++) begin
      if (position > 0)
        for (int axis = 0; axis < AXES; axis++)
          set_rest_phase(axis, base[axis] + $itor(position) / 8.0);
      #(FIT_REFRESH_NS);
      read_register(FIT_STATUS, value);
      if (position >= FIT_WINDOW - 1)
        $display("FIT_STATUS %h after %0d positions", value, position + 1);
      if (value[7:4] !== (position >= FIT_WINDOW + 4 ? 4'hF : 4'h0) || value[11:8] !== 4'h0)
        fail($sformatf("FIT_STATUS %h after %0d positions 1/8 turn apart", value, position + 1));
    end
    stop_strobes();
  endtask

  // stage at rest at one phase after another, about 0.38 turn apart so that the steps stay
  // under DOPPLER_LIMIT and reach every octant; the amplitude changes with every phase
  task automatic rest_sweep(input int steps);
    real phase[AXES];
    for (int axis = 0; axis < AXES; axis++)
      phase[axis] = true_phase(axis, $realtime);
    for (int step = 0; step < steps; step++) begin
      for (int axis = 0; axis < AXES; axis++) begin
        real offset_i = abs_real($itor(ellipse_p[axis]) / 32768.0);
        real offset_q = abs_real($itor(ellipse_q[axis]) / 32768.0);
        real largest = 0.98 - offset_i;
        if ((0.98 - offset_q) * gain_ratio(axis) < largest)
          largest = (0.98 - offset_q) * gain_ratio(axis);
        phase[axis] += 0.382 + random_real(-0.02, 0.02);
        amplitude[axis] = random_real(0.26, largest);
        set_rest_phase(axis, phase[axis]);
      end
      #(30.0 * sample_period_ns);
    end
  endtask

  // exact true sets of strong ellipse errors, a datapath reset to restart the positions, and
  // offsets that interpolate and extrapolate
  task automatic test_rest();
    int sets[3][AXES][4] = '{
      '{'{983, -655, 17039, 1144}, '{-819, 983, 15729, -1715}, '{492, 655, 17367, 858}, '{-655, -492, 15565, -1430}},
      '{'{6554, -3277, 21299, 9830}, '{-4915, 5734, 12288, -12000}, '{2458, 8192, 24576, 14000}, '{-8192, -1638, 11469, -6554}},
      '{'{0, 0, 16384, 0}, '{12000, -9000, 29000, 16000}, '{-13000, 11000, 9000, -16000}, '{300, -200, 16500, 100}}};
    for (int round = 0; round < 3; round++) begin
      stop_strobes();
      for (int axis = 0; axis < AXES; axis++) begin
        set_velocity(axis, 0.0);
        set_ellipse(axis, 0.5, sets[round][axis][0], sets[round][axis][1], sets[round][axis][2],
                    sets[round][axis][3]);
      end
      set_control(RUN);
      for (int axis = 0; axis < AXES; axis++)
        for (int k = 0; k < 5; k++)
          write_register(FIXED + 7'(8 * axis + k), true_parameter(axis, k));
      set_control(RUN | FIXED_PARAMS);
      note_true_parameters(spi.last_edge24_ns);
      set_control(RUN | FIXED_PARAMS | DP_RESET);
      set_control(RUN | FIXED_PARAMS);
      set_offsets(16'h0000, 16'h0380, 16'h0800, 16'h0C40);
      clear_status();
      strobes.start(STROBE_INTERVAL_NS, 300.0);
      rest_sweep(60);
    end
    stop_strobes();
    #(1000.0);
    if (rest_checked < 3 * 60 * 2)
      fail($sformatf("only %0d positions judged at rest", rest_checked));
    expect_status(16'h0000, 16'h00F0, "doppler_over with the stage at rest");
  endtask

  // phase steps just inside and just past DOPPLER_LIMIT, at the reset limit and at another
  task automatic test_doppler();
    logic [15:0] value;
    real limit;
    real margin = 48.0 / 65536.0;
    watchdog_ns = 250000.0;
    limit = $itor(16'h7333) / 65536.0;
    circles(limit - margin, -(limit - margin), limit + margin, -(limit + margin));
    start_run(150.0);
    restart_traffic();
    set_offsets(16'h0000, 16'h0300, 16'h1000, 16'h4000);
    #(1000.0);
    clear_status();
    #(3000.0);
    expect_status(16'h00C0, 16'h00F0, "doppler_over at the reset limit");

    write_register(IRQ_MASK, 16'h0040);
    #(15.0);
    expect_irq(1, "irq on doppler_over[2]");

    // axis 2 back under the limit: its flag stays clear, axis 3 sets its own again
    set_velocity(2, 0.2);
    #(1000.0);
    clear_status();
    #(15.0);
    expect_irq(0, "irq after doppler_over[2] is cleared below the limit");
    expect_status(16'h0080, 16'h00F0, "doppler_over with only axis 3 past the limit");

    // full Doppler exactly, positions only
    for (int axis = 0; axis < AXES; axis++)
      set_velocity(axis, (axis % 2 == 0) ? 0.45 : -0.45);
    wait_settled();
    #(3000.0);

    // just inside and just past a lower limit
    set_velocity(0, 0.12);
    set_velocity(1, -0.13);
    set_velocity(2, 8257.0 / 65536.0);
    set_velocity(3, -8126.0 / 65536.0);
    #(1000.0);
    write_register(DOPPLER_LIMIT, 16'h2000);
    #(1000.0);
    clear_status();
    #(3000.0);
    expect_status(16'h0060, 16'h00F0, "doppler_over at DOPPLER_LIMIT 0x2000");
    expect_irq(1, "irq on doppler_over[2] at the lower limit");

    // sets that drive the corrected signal past the lane's range: (Q - q) g below and above
    // it on axes 1 and 2, and the product with c both ways on axis 3
    stop_strobes();
    write_register(DOPPLER_LIMIT, 16'h7333);
    set_velocity(0, 0.004);
    set_velocity(1, -0.006);
    set_velocity(2, 0.005);
    set_velocity(3, -0.007);
    for (int axis = 1; axis < AXES; axis++)
      amplitude[axis] = 0.9;
    set_control(RUN);
    write_register(FIXED + 7'(8 * 1 + 1), 16'h7000);
    write_register(FIXED + 7'(8 * 1 + 2), 16'hC000);
    write_register(FIXED + 7'(8 * 2 + 1), 16'h9000);
    write_register(FIXED + 7'(8 * 2 + 2), 16'hC000);
    write_register(FIXED + 7'(8 * 3 + 2), 16'h8000);
    write_register(FIXED + 7'(8 * 3 + 4), 16'hC000);
    set_control(RUN | FIXED_PARAMS | DP_RESET);
    set_control(RUN | FIXED_PARAMS);
    note_true_parameters(spi.last_edge24_ns);
    note_other_set(1, 16'h0000, 16'h7000, 16'hC000, 16'h0000, 16'h4000, spi.last_edge24_ns);
    note_other_set(2, 16'h0000, 16'h9000, 16'hC000, 16'h0000, 16'h4000, spi.last_edge24_ns);
    note_other_set(3, 16'h0000, 16'h0000, 16'h8000, 16'h0000, 16'hC000, spi.last_edge24_ns);
    set_offsets(16'h1400, 16'h1400, 16'h1400, 16'h1400);
    strobes.start(STROBE_INTERVAL_NS, clk_period_ns);
    #(12000.0);
  endtask

  // steps of velocity every 4 us, so that the fit's own sampling never locks to the fringe
  task automatic vary_velocities();
    forever begin
      #(4000.0);
      for (int axis = 0; axis < AXES; axis++) begin
        real velocity = velocity_at(axis, $realtime) * random_real(0.85, 1.15);
        if (abs_real(velocity) > 0.3)
          velocity = velocity * 0.3 / abs_real(velocity);
        if (abs_real(velocity) < 0.05)
          velocity = velocity * 0.05 / abs_real(velocity);
        set_velocity(axis, velocity);
      end
    end
  endtask

  // memory BIST, then traffic on which every axis's fit converges
  task automatic test_bist();
    logic [15:0] value;
    real start_ns;
    real covered_ns[AXES];
    logic [3:0] covered;
    bit converged = 0;
    watchdog_ns = 1000000.0;
    start_motion(0, random_real(0.0, 1.0), 0.11);
    start_motion(1, random_real(0.0, 1.0), -0.17);
    start_motion(2, random_real(0.0, 1.0), 0.23);
    start_motion(3, random_real(0.0, 1.0), -0.07);
    set_ellipse(0, 0.50, 1966, -1311, 18350, 2855);
    set_ellipse(1, 0.55, -1638, 2294, 14418, -3425);
    set_ellipse(2, 0.45, 2621, 1311, 17203, 4277);
    set_ellipse(3, 0.60, -2294, -1966, 15073, -2283);
    start_run(150.0);

    // bist_start is ignored unless dp_reset is already 1
    set_control(RUN | BIST_START);
    set_control(RUN | DP_RESET | BIST_START);
    #(100.0);
    expect_status(16'h0000, 16'h7000, "bist_start without dp_reset already set");
    set_control(RUN | DP_RESET);
    set_control(RUN | DP_RESET | BIST_START);
    start_ns = spi.last_edge24_ns;
    expect_status(16'h4000, 16'h7000, "bist_busy after bist_start");
    set_control(RUN);

    // a run takes 2,565 cycles from the cycle after the write reaches CONTROL
    read_register_at(STATUS, start_ns + 2000.0 * clk_period_ns, value);
    if ((value & 16'h7000) !== 16'h4000)
      fail($sformatf("STATUS %h 2,000 cycles into the BIST, expected bist_busy alone", value));
    read_register_at(STATUS, start_ns + SOFT_ACT_NS + 2570.0 * clk_period_ns, value);
    if ((value & 16'h7000) !== 16'h1000)
      fail($sformatf("STATUS %h after 2,565 cycles of BIST, expected bist_done alone", value));
    for (int macro = 0; macro < 9; macro++)
      expect_register(BIST_RESULT + 7'(macro), 16'h0000, 16'hFFFF, "BIST_RESULT after a passing run");

    // the datapath left reset when the BIST ended; each axis must converge
    restart_axes(start_ns + 2565.0 * clk_period_ns, SOFT_ACT_NS + SOFT_RELEASE_NS);
    count_restart = 1;
    strobes.start(STROBE_INTERVAL_NS, 50.0);
    fork
      vary_velocities();
    join_none
    for (int axis = 0; axis < AXES; axis++)
      covered_ns[axis] = NEVER;
    while (!converged && $realtime < start_ns + 250000.0) begin
      #(4000.0);
      read_register(FIT_STATUS, value);
      for (int axis = 0; axis < AXES; axis++)
        if (value[4 + axis] && covered_ns[axis] == NEVER)
          covered_ns[axis] = spi.last_edge8_ns;
      converged = value == 16'h00FF;
    end
    $display("FIT_STATUS %h at %0.0f ns", value, $realtime);
    if (!converged) begin
      fail($sformatf("fit of every axis not converged 250 us after BIST: FIT_STATUS %h", value));
      return;
    end
    read_register(STATUS, value);
    $display("STATUS %h", value);
    clear_status();

    // the accuracy bound holds from 200 us after coverage_complete
    for (int axis = 0; axis < AXES; axis++)
      accurate_from_ns[axis] = covered_ns[axis] + 200000.0;
    #(covered_ns[0] + 200000.0 - $realtime);
    for (int axis = 1; axis < AXES; axis++)
      if (covered_ns[axis] + 200000.0 > $realtime)
        #(covered_ns[axis] + 200000.0 - $realtime);
    #(3000.0);
    for (int axis = 0; axis < AXES; axis++) begin
      logic [15:0] set[5];
      real error;
      for (int k = 0; k < 5; k++)
        read_register(PARAM + 7'(8 * axis + k), set[k]);
      error = correction_error(axis, set[0], set[1], set[2], set[3], set[4]);
      $display("axis %0d: PARAM %h %h %h %h %h, worst phase error %0.5f turn", axis, set[0], set[1],
               set[2], set[3], set[4], error);
      if (error > 1.0 / 64.0)
        fail($sformatf("axis %0d: fitted set leaves a phase error of %0.5f turn", axis, error));
    end
    expect_status(16'h0000, 16'h0400, "fit_rejected on valid ellipses");

    // ellipses whose conversion fails the checks: p of 0.6 on axis 0, g of 2.5 on axis 1 and
    // s of 0.6 on axis 2 keep the identity set and set fit_rejected, while axis 3 is fitted
    set_control(RUN | DP_RESET);
    set_ellipse(0, 0.35, 19661, 0, 16384, 0);
    set_ellipse(1, 0.80, 0, 0, 40960, 0);
    set_ellipse(2, 0.50, 0, 0, 16384, 19661);
    set_ellipse(3, 0.60, 0, -1956, 16384, 0);
    note_parameters_unknown();
    for (int axis = 0; axis < 3; axis++)
      unjudged[axis] = 1;
    set_control(RUN);
    start_ns = spi.last_edge24_ns;

    // no time to coverage is specified, so the rules below are judged for whichever axes
    // reach it within 250 us
    value = 16'h0000;
    while (value[7:4] != 4'hF && $realtime < start_ns + 250000.0) begin
      #(4000.0);
      read_register(FIT_STATUS, value);
    end
    $display("FIT_STATUS %h at %0.0f ns", value, $realtime);
    covered = value[7:4];
    clear_status();
    for (int pass = 0; pass < 4; pass++) begin
      #(8000.0);
      read_register(FIT_STATUS, value);
      if (value[2:0] != 3'b000 || (covered[3] && !value[3]))
        fail($sformatf("FIT_STATUS %h with axes 0 to 2 outside the checks and coverage %h before", value,
                       covered));
      for (int axis = 0; axis < 3; axis++)
        for (int k = 0; k < 5; k++)
          expect_register(PARAM + 7'(8 * axis + k), (k == 2 || k == 4) ? 16'h4000 : 16'h0000, 16'hFFFF,
                          $sformatf("PARAM[%0d][%0d] after rejected fits", axis, k));
    end
    if (covered[2:0] != 3'b000)
      expect_status(16'h0400, 16'h0400, "fit_rejected after results outside the checks");
    if (covered[3]) begin
      logic [15:0] set[5];
      real error;
      for (int k = 0; k < 5; k++)
        read_register(PARAM + 7'(24 + k), set[k]);
      error = correction_error(3, set[0], set[1], set[2], set[3], set[4]);
      $display("axis 3: PARAM %h %h %h %h %h, worst phase error %0.5f turn", set[0], set[1], set[2], set[3],
               set[4], error);
      if (error > 1.0 / 64.0)
        fail($sformatf("axis 3: fitted set leaves a phase error of %0.5f turn", error));
    end
  endtask

  // fit at constant fringe rates
  localparam real FIT_WITHIN_NS = 300000.0;
  localparam real FAR_FIT_WITHIN_NS = 1500000.0;
  localparam real SPARSE_WITHIN_NS = 500000.0;
  localparam real FIT_POLL_NS = 2000.0;

  // a rate of 0, 1/4, 1/3 or 1/2 turn per sample, either sign, shows fewer than five phases
  function automatic bit few_phases(real rate);
    for (int n = 1; n <= 4; n++)
      if (abs_real($itor(n) * rate - nearest_integer($itor(n) * rate)) < 1.0e-9)
        return 1;
    return 0;
  endfunction

  task automatic read_set(input int axis, output logic [15:0] set[5]);
    for (int k = 0; k < 5; k++)
      read_register(PARAM + 7'(8 * axis + k), set[k]);
  endtask

  // +rates=r0,r1,r2,r3 in turn per sample; +switch=a,r moves axis a to rate r once the others
  // are settled and back to its own rate once sparse is seen; +far_offsets puts axes 0 to 2 on
  // ellipses whose offset exceeds their smaller semi-axis
  task automatic test_fit_rate();
    string text;
    real rate[AXES];
    bit few[AXES];
    real fitted_ns[AXES];
    real sparse_ns[AXES];
    bit far[AXES];
    real fit_within_ns[AXES];
    real wait_ns = SPARSE_WITHIN_NS;
    logic [15:0] value;
    logic [15:0] held[5];
    logic [15:0] later[5];
    real release_ns;
    real switch_ns;
    bit done;
    int switch_axis = -1;
    real switch_rate = 0.0;
    watchdog_ns = 1200000.0;
    if (!$value$plusargs("rates=%s", text)
        || $sscanf(text, "%f,%f,%f,%f", rate[0], rate[1], rate[2], rate[3]) != 4) begin
      fail("+rates= needs four rates");
      return;
    end
    if ($value$plusargs("switch=%s", text) && $sscanf(text, "%d,%f", switch_axis, switch_rate) != 2) begin
      fail("+switch= needs an axis and a rate");
      return;
    end
    set_ellipse(0, 0.50, 1966, -1311, 18350, 2855);
    set_ellipse(1, 0.55, -1638, 2294, 14418, -3425);
    set_ellipse(2, 0.45, 2621, 1311, 17203, 4277);
    set_ellipse(3, 0.60, -2294, -1966, 15073, -2283);
    if ($test$plusargs("far_offsets")) begin
      set_ellipse(0, 0.10, 9830, -9830, 11469, 11207);
      set_ellipse(1, 0.14, -9830, 9830, 22938, -11207);
      set_ellipse(2, 0.30, 9830, 9830, 22938, 11207);
      set_ellipse(3, 0.50, 3277, -6554, 19661, 5690);
      for (int axis = 0; axis < 3; axis++)
        far[axis] = 1;
      watchdog_ns = 2000000.0;
    end

    // few-phase axes start in mid-octant, so that no phase sits on an octant edge
    for (int axis = 0; axis < AXES; axis++) begin
      few[axis] = few_phases(rate[axis]);
      start_motion(axis, few[axis] ? 1.0 / 16.0 : random_real(0.0, 1.0), rate[axis]);
      fitted_ns[axis] = NEVER;
      sparse_ns[axis] = NEVER;
      fit_within_ns[axis] = far[axis] && abs_real(rate[axis]) >= 0.0005 && abs_real(rate[axis]) <= 0.005
                            ? FAR_FIT_WITHIN_NS : FIT_WITHIN_NS;
      if (fit_within_ns[axis] > wait_ns)
        wait_ns = fit_within_ns[axis];
      $display("axis %0d: %0.6f turn per sample%s", axis, rate[axis], few[axis] ? ", fewer than five phases" : "");
    end
    start_run(150.0);
    release_ns = rst_rise_ns;

    // the uncorrected phase of a far offset does not go round, so positions are left open
    for (int axis = 0; axis < AXES; axis++)
      if (far[axis])
        unjudged[axis] = 1;
    strobes.start(2000.0, 300.0);

    done = 0;
    while (!done && $realtime < release_ns + wait_ns) begin
      #(FIT_POLL_NS);
      read_register(FIT_STATUS, value);
      done = 1;
      for (int axis = 0; axis < AXES; axis++) begin
        if (value[axis] && fitted_ns[axis] == NEVER)
          fitted_ns[axis] = spi.last_edge8_ns;
        if (value[8 + axis] && sparse_ns[axis] == NEVER)
          sparse_ns[axis] = spi.last_edge8_ns;
        if (few[axis] ? sparse_ns[axis] == NEVER : fitted_ns[axis] == NEVER)
          done = 0;
      end
    end
    $display("FIT_STATUS %h at %0.0f ns", value, $realtime);
    for (int axis = 0; axis < AXES; axis++) begin
      logic [15:0] set[5];
      real error;
      read_set(axis, set);
      error = correction_error(axis, set[0], set[1], set[2], set[3], set[4]);
      $display("axis %0d: rate %0.6f, fitted after %0.1f us, sparse after %0.1f us, PARAM %h %h %h %h %h, phase error %0.5f turn",
               axis, rate[axis], fitted_ns[axis] == NEVER ? -1.0 : (fitted_ns[axis] - release_ns) / 1000.0,
               sparse_ns[axis] == NEVER ? -1.0 : (sparse_ns[axis] - release_ns) / 1000.0,
               set[0], set[1], set[2], set[3], set[4], error);
      if (few[axis]) begin
        if (fitted_ns[axis] != NEVER)
          fail($sformatf("axis %0d at %0.6f turn per sample left the identity set", axis, rate[axis]));
        if (sparse_ns[axis] == NEVER)
          fail($sformatf("axis %0d at %0.6f turn per sample: sparse not set within %0.0f us", axis, rate[axis],
                         SPARSE_WITHIN_NS / 1000.0));
        for (int k = 0; k < 5; k++)
          if (set[k] !== ((k == 2 || k == 4) ? 16'h4000 : 16'h0000))
            fail($sformatf("axis %0d at %0.6f turn per sample: PARAM[%0d] %h", axis, rate[axis], k, set[k]));
      end else if (fitted_ns[axis] > release_ns + fit_within_ns[axis]) begin
        fail($sformatf("axis %0d at %0.6f turn per sample not fitted within %0.0f us", axis, rate[axis],
                       fit_within_ns[axis] / 1000.0));
      end
    end
    expect_status(16'h0000, 16'h0400, "fit_rejected on valid ellipses");
    if (switch_axis < 0 || fitted_ns[switch_axis] == NEVER)
      return;

    // a fitted axis that moves to a rate of fewer than five phases keeps its last set
    set_velocity(switch_axis, switch_rate);
    switch_ns = $realtime;
    value = '0;
    while (!value[8 + switch_axis] && $realtime < switch_ns + SPARSE_WITHIN_NS) begin
      #(FIT_POLL_NS);
      read_register(FIT_STATUS, value);
    end
    $display("axis %0d at %0.6f turn per sample: FIT_STATUS %h after %0.1f us", switch_axis, switch_rate, value,
             (spi.last_edge8_ns - switch_ns) / 1000.0);
    if (!value[8 + switch_axis]) begin
      fail($sformatf("axis %0d: sparse not set within %0.0f us at %0.6f turn per sample", switch_axis,
                     SPARSE_WITHIN_NS / 1000.0, switch_rate));
      return;
    end
    read_set(switch_axis, held);
    #(50000.0);
    read_set(switch_axis, later);
    read_register(FIT_STATUS, value);
    if (!value[switch_axis] || !value[8 + switch_axis])
      fail($sformatf("axis %0d: FIT_STATUS %h 50 us into sparse", switch_axis, value));
    for (int k = 0; k < 5; k++)
      if (later[k] !== held[k])
        fail($sformatf("axis %0d: PARAM[%0d] moved from %h to %h while sparse", switch_axis, k, held[k], later[k]));

    // back to its own rate: sparse clears and sets are passed again
    set_velocity(switch_axis, rate[switch_axis]);
    switch_ns = $realtime;
    while (value[8 + switch_axis] && $realtime < switch_ns + SPARSE_WITHIN_NS) begin
      #(FIT_POLL_NS);
      read_register(FIT_STATUS, value);
    end
    $display("axis %0d back at %0.6f turn per sample: FIT_STATUS %h after %0.1f us", switch_axis, rate[switch_axis],
             value, (spi.last_edge8_ns - switch_ns) / 1000.0);
    if (value[8 + switch_axis] || !value[4 + switch_axis])
      fail($sformatf("axis %0d: FIT_STATUS %h %0.0f us after its rate returned", switch_axis, value,
                     SPARSE_WITHIN_NS / 1000.0));
  endtask

  // test modes at the pins: out_d[2k] carries the end of chain k while test_mode is 1, and
  // scan_en is ignored while test_mode is 0
  localparam real TEST_PERIOD_NS = 25.0;
  localparam real TEST_INPUT_NS = 12.0;
  // at least the longest scan chain: eight chains of 1,418 or 1,419 flops in the routed netlist of
  // run final1, so that zeros shifted in for CHAIN_LIMIT cycles have reached every chain's end
  localparam int CHAIN_LIMIT = 1500;

  // one ADC word every four cycles of clk, lane 0 of every channel (the scan inputs) at 0
  task automatic drive_test_words(input int cycles);
    logic [15:0] word[8];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(TEST_INPUT_NS);
      if (cycle % 4 == 0)
        for (int axis = 0; axis < AXES; axis++)
          adc_sample(axis, $realtime, word[2 * axis], word[2 * axis + 1]);
      test_frame = cycle % 4 == 0;
      for (int channel = 0; channel < 8; channel++)
        for (int lane = 0; lane < 4; lane++)
          test_d[4 * channel + lane] = lane == 0 ? 1'b0 : word[channel][15 - 4 * (cycle % 4) - lane];
    end
  endtask

  // a strobe pulse inside the input window of the test modes, two clk cycles wide
  task automatic test_strobe_pulse();
    @(posedge clk);
    #(TEST_INPUT_NS);
    strobes.pulse(2.0 * TEST_PERIOD_NS);
  endtask

  task automatic enter_capture_mode();
    stop_strobes();
    #(1000.0);
    rst_n = 0;
    note_rst_fall();
    #(50.0);
    test_mode = 1;
    scan_en = 0;
    test_drive = 1;
    test_frame = 0;
    test_d = '0;
    clk_period_ns = TEST_PERIOD_NS;
    test_active = 1;
    #(200.0);
    @(posedge clk);
    #(TEST_INPUT_NS);
    rst_n = 1;
    note_rst_rise();
  endtask

  // back to function with scan_en left at 1
  task automatic leave_test_mode(input real period);
    #(100.0);
    rst_n = 0;
    note_rst_fall();
    #(50.0);
    test_mode = 0;
    test_drive = 0;
    test_active = 0;
    clk_period_ns = period;
    #(100.0);
    rst_n = 1;
    note_rst_rise();
  endtask

  bit check_scan_out = 0;

  // out_d[2k] is judged late in the cycle, where a scan output must be valid
  always @(posedge clk) begin
    #(TEST_PERIOD_NS - 10.0);
    if (check_scan_out && rst_n === 1'b1 && (out_d & 16'h5555) !== 16'h0000)
      fail($sformatf("shift mode: out_d %h after the chains were loaded with zeros, expected 0 on out_d[2k]",
                     out_d));
  end

  task automatic test_modes();
    real period = clk_period_ns;
    real rate;
    real from_ns;
    real to_ns;
    logic [15:0] value;
    watchdog_ns = 400000.0;
    start_motion(0, random_real(0.0, 1.0), 0.02);
    start_motion(1, random_real(0.0, 1.0), -0.004);
    start_motion(2, random_real(0.0, 1.0), 0.05);
    start_motion(3, random_real(0.0, 1.0), -0.04);
    set_ellipse(0, 0.60, 1311, -983, 17531, 1966);
    set_ellipse(1, 0.55, -1638, 655, 15401, -2621);
    set_ellipse(2, 0.65, 819, 1475, 16875, 3277);
    set_ellipse(3, 0.50, -1147, -1802, 14746, -1311);
    start_run(150.0);
    restart_traffic();
    #(3000.0);

    // capture, then shift: zeros on the scan inputs empty every chain, and out_d[2k] then
    // stays 0 while strobes and ADC words come, which in the RTL still run the datapath
    enter_capture_mode();
    fork
      drive_test_words(200);
      begin
        #(1000.0);
        test_strobe_pulse();
      end
    join
    @(posedge clk);
    #(5.0);
    scan_en = 1;
    fork
      drive_test_words(CHAIN_LIMIT + 600);
      begin
        repeat (CHAIN_LIMIT + 1)
          @(posedge clk);
        check_scan_out = 1;
      end
      begin
        for (int index = 0; index < (CHAIN_LIMIT + 600) / 48; index++) begin
          test_strobe_pulse();
          #(1000.0);
        end
      end
    join
    check_scan_out = 0;

    // function with scan_en still 1: registers at reset, true sets of distinct ellipses and
    // slow fringes, so that the bound comes close to 1/64 turn over every phase; the first
    // sample of axis 3 comes at about 0.75 turn, where a position that continued from 0 would
    // be a turn off, and that of axis 1 half a turn from 0, which is no phase step and sets
    // no doppler_over
    set_phase(1, 0.5 - velocity_at(1, $realtime) * 250.0 / sample_period_ns);
    set_phase(3, 0.75 - velocity_at(3, $realtime) * 250.0 / sample_period_ns);
    leave_test_mode(period);
    read_register(ID, value);
    if (value !== 16'h4946)
      fail($sformatf("ID reads %h after the test modes", value));
    expect_register(CONTROL, RUN, 16'hFFFF, "CONTROL after the test modes");
    program_true_parameters();
    restart_traffic();
    wait_settled();
    #(12000.0);
    expect_status(16'h0000, 16'h00FF, "flags with scan_en at 1 in function");
    measure_sample_rate(rate, from_ns, to_ns);
  endtask

  string test;
  real watchdog_ns = 400000.0;

  initial begin
    real period;
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    for (int axis = 0; axis < AXES; axis++) begin
      axis_enabled[axis] = 1;
      accurate_from_ns[axis] = NEVER;
      other_set_from_ns[axis] = NEVER;
      rest_from_ns[axis] = NEVER;
      unjudged[axis] = 0;
      restart_ns[axis] = NEVER;
      kept_from_ns[axis] = NEVER;
      epoch[axis] = 0;
      starved[axis] = 0;
      offset_word[axis] = '0;
      offset_previous[axis] = '0;
      offset_written_ns[axis] = -NEVER;
    end
    $display("test %s, clk %0.3f ns, adc_clk %0.3f ns", test, clk_period_ns, adc_period_ns);

    case (test)
      "workload": test_workload();
      "stall": test_stall();
      "reset_hard": test_reset_hard();
      "reset_soft": test_reset_soft();
      "spi": test_spi();
      "strobe": test_strobe();
      "offsets": test_offsets();
      "doppler": test_doppler();
      "bist": test_bist();
      "fit_rate": test_fit_rate();
      "modes": test_modes();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  initial begin
    #(1.0);
    #(watchdog_ns);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
