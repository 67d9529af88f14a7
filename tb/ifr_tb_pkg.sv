`timescale 1ns/1ps

package ifr_tb_pkg;

  localparam int AXES = 4;
  localparam int MAX_STROBES = 4096;
  localparam int MAX_SEGMENTS = 256;
  localparam real NEVER = 1.0e15;

  // port timing and reset windows
  localparam real SPI_PERIOD_NS = 50.0;
  localparam real LATENCY_LIMIT_CYCLES = 16.0;
  localparam real STROBE_INTERVAL_NS = 200.0;
  localparam real RST_RELEASE_NS = 50.0;
  localparam real SOFT_RELEASE_NS = 150.0;
  localparam real SOFT_ACT_NS = 50.0;
  localparam real OFFSET_SETTLE_NS = 100.0;
  localparam real SAMPLE_TIME_SETTLE_NS = 40000.0;
  localparam real EXTRAPOLATION_SAMPLES = 16.0;

  // phase window of a rst_n release after a clk edge, and the clk edge after the release on
  // which out_clk then first rises
  localparam real RELEASE_PERIOD_NS = 7.142;
  localparam real RELEASE_PHASE_FROM_NS = 0.2;
  localparam real RELEASE_PHASE_TO_NS = 4.7;
  localparam int RELEASE_OUT_CLK_EDGE = 3;

  // a generous bound on the acquisition-to-history latency, which is about five samples
  localparam real HISTORY_LATENCY_SAMPLES = 10.0;

  // phase accuracy at rest, 2^-16 turn, for a corrected radius of 0.25 full scale or more
  localparam real REST_LIMIT = 4.0 / 65536.0;
  localparam real REST_RADIUS = 0.25;

  // data age: the strobe's half core cycle, the sample time's worst error after settling
  // and the 1/256 sample of T, plus a phase allowance for the ADC's own rounding
  localparam real TIME_RESOLUTION_SAMPLES = 1.0 / 256.0;
  localparam real AGE_PHASE_MARGIN = 8.0 / 65536.0;
  localparam real AGE_VELOCITY_FROM = 0.1;

  real clk_period_ns = 7.142;
  real adc_period_ns = 12.4;
  real sample_period_ns = 49.6;
  real first_word_ns = 0.0;

  int error_count = 0;
  int error_limit = 20;
  int seed = 1;

  // several processes can fail in one time step, and $finish lets that step complete
  bit stopped = 0;

  function automatic void fail(string message);
    if (stopped)
      return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      stopped = 1;
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * $itor($urandom % 1000001) / 1000000.0;
  endfunction

  function automatic real abs_real(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real nearest_integer(real value);
    return $floor(value + 0.5);
  endfunction

  // stage at rest: the phase of the corrected ADC words, from the time the phase was set
  real rest_phase[AXES];
  real rest_from_ns[AXES];

  // fringe motion: piecewise constant velocity, phase in turns
  real segment_start_ns[AXES][MAX_SEGMENTS];
  real segment_phase[AXES][MAX_SEGMENTS];
  real segment_velocity[AXES][MAX_SEGMENTS];
  int segment_count[AXES];

  function automatic void start_motion(int axis, real phase, real velocity);
    segment_start_ns[axis][0] = 0.0;
    segment_phase[axis][0] = phase;
    segment_velocity[axis][0] = velocity;
    segment_count[axis] = 1;
    rest_from_ns[axis] = NEVER;
  endfunction

  function automatic real true_phase(int axis, real at_ns);
    int index = segment_count[axis] - 1;
    while (index > 0 && segment_start_ns[axis][index] > at_ns)
      index--;
    return segment_phase[axis][index]
      + segment_velocity[axis][index] * (at_ns - segment_start_ns[axis][index]) / sample_period_ns;
  endfunction

  function automatic real velocity_at(int axis, real at_ns);
    int index = segment_count[axis] - 1;
    while (index > 0 && segment_start_ns[axis][index] > at_ns)
      index--;
    return segment_velocity[axis][index];
  endfunction

  function automatic void set_velocity(int axis, real velocity);
    int index = segment_count[axis];
    if (index >= MAX_SEGMENTS) begin
      fail("motion segment table full");
      return;
    end
    segment_phase[axis][index] = true_phase(axis, $realtime);
    segment_start_ns[axis][index] = $realtime;
    segment_velocity[axis][index] = velocity;
    segment_count[axis] = index + 1;
    rest_from_ns[axis] = NEVER;
  endfunction

  // a jump of the fringe phase, for a time when no sample is taken
  function automatic void set_phase(int axis, real phase);
    int index = segment_count[axis];
    if (index >= MAX_SEGMENTS) begin
      fail("motion segment table full");
      return;
    end
    segment_phase[axis][index] = phase;
    segment_start_ns[axis][index] = $realtime;
    segment_velocity[axis][index] = velocity_at(axis, $realtime);
    segment_count[axis] = index + 1;
    rest_from_ns[axis] = NEVER;
  endfunction

  // linear interpolation and extrapolation are exact only away from a velocity step
  function automatic bit velocity_steady(int axis, real at_ns);
    real margin = 10.0 * sample_period_ns;
    for (int index = 1; index < segment_count[axis]; index++)
      if (abs_real(segment_start_ns[axis][index] - at_ns) < margin)
        return 0;
    return 1;
  endfunction

  function automatic real fastest_velocity(int axis, real from_ns, real to_ns);
    real fastest = abs_real(velocity_at(axis, from_ns));
    for (int index = 1; index < segment_count[axis]; index++)
      if (segment_start_ns[axis][index] > from_ns && segment_start_ns[axis][index] <= to_ns
          && abs_real(segment_velocity[axis][index]) > fastest)
        fastest = abs_real(segment_velocity[axis][index]);
    return fastest;
  endfunction

  // ellipse of each axis, full scale 1.0: I = p + A cos(phase), Q = q + (A / g) sin(phase + alpha)
  real amplitude[AXES];
  logic signed [15:0] ellipse_p[AXES];
  logic signed [15:0] ellipse_q[AXES];
  logic [15:0] ellipse_g[AXES];
  logic signed [15:0] ellipse_s[AXES];

  function automatic void set_ellipse(int axis, real level, int p, int q, int g, int s);
    amplitude[axis] = level;
    ellipse_p[axis] = 16'(p);
    ellipse_q[axis] = 16'(q);
    ellipse_g[axis] = 16'(g);
    ellipse_s[axis] = 16'(s);
    rest_from_ns[axis] = NEVER;
  endfunction

  function automatic real gain_ratio(int axis);
    return $itor(ellipse_g[axis]) / 16384.0;
  endfunction

  function automatic real quadrature_sine(int axis);
    return $itor(ellipse_s[axis]) / 32768.0;
  endfunction

  function automatic logic [15:0] inverse_cosine_word(int axis);
    real sine = quadrature_sine(axis);
    return 16'($rtoi(nearest_integer(16384.0 / $sqrt(1.0 - sine * sine))));
  endfunction

  // FIXED[a][k] word that holds the true parameter k of the axis
  function automatic logic [15:0] true_parameter(int axis, int k);
    case (k)
      0: return ellipse_p[axis];
      1: return ellipse_q[axis];
      2: return ellipse_g[axis];
      3: return ellipse_s[axis];
      default: return inverse_cosine_word(axis);
    endcase
  endfunction

  function automatic void adc_sample(int axis, real at_ns, output logic [15:0] i_word,
                                     output logic [15:0] q_word);
    real angle = 2.0 * 3.14159265358979 * true_phase(axis, at_ns);
    real alpha = $asin(quadrature_sine(axis));
    real i_value = $itor(ellipse_p[axis]) / 32768.0 + amplitude[axis] * $cos(angle);
    real q_value = $itor(ellipse_q[axis]) / 32768.0
      + amplitude[axis] / gain_ratio(axis) * $sin(angle + alpha);
    i_word = to_q15(i_value);
    q_word = to_q15(q_value);
  endfunction

  function automatic logic [15:0] to_q15(real value);
    real scaled = nearest_integer(value * 32768.0);
    if (scaled > 32767.0)
      scaled = 32767.0;
    if (scaled < -32768.0)
      scaled = -32768.0;
    return 16'($rtoi(scaled));
  endfunction

  function automatic real word_phase(int axis, output real radius);
    logic [15:0] i_word;
    logic [15:0] q_word;
    real x;
    real y;
    real phase;
    adc_sample(axis, $realtime, i_word, q_word);
    x = ($itor($signed(i_word)) - $itor(ellipse_p[axis])) / 32768.0;
    y = (($itor($signed(q_word)) - $itor(ellipse_q[axis])) / 32768.0 * $itor(ellipse_g[axis]) / 16384.0
         - x * $itor(ellipse_s[axis]) / 32768.0) * $itor(inverse_cosine_word(axis)) / 16384.0;
    radius = $sqrt(x * x + y * y);
    phase = $atan2(y, x) / (2.0 * 3.14159265358979);
    return phase - $floor(phase);
  endfunction

  // a jump of a stage at rest; only a radius of 0.25 full scale or more is held to the
  // accuracy at rest
  function automatic void set_rest_phase(int axis, real phase);
    real radius;
    set_phase(axis, phase);
    rest_phase[axis] = word_phase(axis, radius);
    rest_from_ns[axis] = radius >= REST_RADIUS ? $realtime : NEVER;
  endfunction

  // worst phase error, in turns, of a correction set against the true ellipse of an axis
  function automatic real correction_error(int axis, logic [15:0] p, logic [15:0] q,
                                           logic [15:0] g, logic [15:0] s, logic [15:0] c);
    real worst = 0.0;
    for (int step = 0; step < 64; step++) begin
      real phase = $itor(step) / 64.0;
      real angle = 2.0 * 3.14159265358979 * phase;
      real alpha = $asin(quadrature_sine(axis));
      real i_value = $itor(ellipse_p[axis]) / 32768.0 + amplitude[axis] * $cos(angle);
      real q_value = $itor(ellipse_q[axis]) / 32768.0
        + amplitude[axis] / gain_ratio(axis) * $sin(angle + alpha);
      real x = i_value - $itor($signed(p)) / 32768.0;
      real y = ((q_value - $itor($signed(q)) / 32768.0) * $itor(g) / 16384.0
                - x * $itor($signed(s)) / 32768.0) * $itor(c) / 16384.0;
      real seen = $atan2(y, x) / (2.0 * 3.14159265358979);
      real error = seen - phase;
      error = error - nearest_integer(error);
      if (abs_real(error) > worst)
        worst = abs_real(error);
    end
    return worst;
  endfunction

  // register shadows and reset history
  logic [15:0] control_word = 16'h00F0;
  logic [15:0] offset_word[AXES];
  logic [15:0] offset_previous[AXES];
  real offset_written_ns[AXES];

  bit rst_held = 1;
  bit rx_held = 0;
  bit dp_held = 0;
  bit axis_enabled[AXES];
  real rst_fall_ns = 0.0;
  real rst_rise_ns = NEVER;
  real rx_set_ns = -NEVER;
  real rx_clear_ns = -NEVER;
  real dp_set_ns = -NEVER;
  real dp_clear_ns = -NEVER;

  // per axis: release that restarted the position, words surely kept from, accuracy from
  real restart_ns[AXES];
  real kept_from_ns[AXES];
  real accurate_from_ns[AXES];
  real disabled_ns[AXES];
  int epoch[AXES];
  bit starved[AXES];

  // the sample time settles after rst_n, rx_reset and a stop of clk
  real settle_from_ns = 0.0;

  // in the test modes the bus carries the scan chains and no frame is specified
  bit test_active = 0;

  // where no accuracy is owed, a run may still bound the error against the true phase and
  // the whole-turn offset, in turns (0 leaves such positions unjudged)
  real tracking_limit = 0.0;

  // correction set in use where it is not the true one
  real other_set_from_ns[AXES];
  real other_p[AXES];
  real other_q[AXES];
  real other_g[AXES];
  real other_s[AXES];
  real other_c[AXES];

  // an ellipse whose correction is left open: its frames are not judged at all
  bit unjudged[AXES];

  // frame cut window and frame counter restart
  real cut_from_ns = -NEVER;
  real cut_to_ns = -NEVER;
  bit count_restart = 1;
  real cut_start_ns[$];

  // a reset that cut the frames soon after a strobe excuses its missing frame
  function automatic bit cut_after(real at_ns);
    foreach (cut_start_ns[index])
      if (cut_start_ns[index] >= at_ns && cut_start_ns[index] < at_ns + 700.0)
        return 1;
    return 0;
  endfunction

  function automatic void restart_axes(real release_ns, real keep_delay_ns);
    for (int axis = 0; axis < AXES; axis++) begin
      restart_ns[axis] = release_ns;
      kept_from_ns[axis] = axis_enabled[axis] ? release_ns + keep_delay_ns : NEVER;
      starved[axis] = !axis_enabled[axis];
      epoch[axis]++;
    end
  endfunction

  function automatic void note_rst_fall();
    $display("%0.3f ns: rst_n low", $realtime);
    rst_held = 1;
    rst_fall_ns = $realtime;
    rst_rise_ns = NEVER;
    rx_held = 0;
    dp_held = 0;
    cut_from_ns = $realtime;
    cut_to_ns = NEVER;
    cut_start_ns.push_back($realtime);
    count_restart = 1;
    control_word = 16'h00F0;
    for (int axis = 0; axis < AXES; axis++) begin
      offset_word[axis] = 16'h0000;
      offset_previous[axis] = 16'h0000;
      offset_written_ns[axis] = -NEVER;
      axis_enabled[axis] = 1;
      accurate_from_ns[axis] = NEVER;
      other_set_from_ns[axis] = NEVER;
      rest_from_ns[axis] = NEVER;
      unjudged[axis] = 0;
      epoch[axis]++;
    end
  endfunction

  function automatic void note_rst_rise();
    $display("%0.3f ns: rst_n high", $realtime);
    rst_held = 0;
    rst_rise_ns = $realtime;
    settle_from_ns = $realtime;
    cut_to_ns = $realtime + RST_RELEASE_NS;
    restart_axes($realtime, RST_RELEASE_NS);
  endfunction

  // soft reset and control writes, called with the time of edge 24
  function automatic void note_control(real edge_ns, logic [15:0] value);
    bit rx_next = value[0];
    bit dp_next = value[1];
    if (rx_next != rx_held || dp_next != dp_held)
      $display("%0.3f ns: CONTROL %h written (edge 24)", edge_ns, value);
    if (dp_next && !dp_held) begin
      dp_set_ns = edge_ns;
      cut_from_ns = edge_ns;
      cut_start_ns.push_back(edge_ns);
      cut_to_ns = NEVER;
      count_restart = 1;
    end
    if (!dp_next && dp_held) begin
      dp_clear_ns = edge_ns;
      cut_to_ns = edge_ns + SOFT_RELEASE_NS;
      restart_axes(edge_ns, SOFT_RELEASE_NS);
    end
    if (rx_next && !rx_held)
      rx_set_ns = edge_ns;
    if (!rx_next && rx_held) begin
      rx_clear_ns = edge_ns;
      settle_from_ns = edge_ns + SOFT_RELEASE_NS;
      restart_axes(edge_ns, SOFT_RELEASE_NS);
    end
    rx_held = rx_next;
    dp_held = dp_next;
    control_word = value & 16'h00F7;
    for (int axis = 0; axis < AXES; axis++) begin
      if (!value[4 + axis] && axis_enabled[axis]) begin
        kept_from_ns[axis] = NEVER;
        disabled_ns[axis] = edge_ns;
      end

      // an axis enabled with an empty history starts its position at its first word
      if (value[4 + axis] && !axis_enabled[axis] && starved[axis]) begin
        restart_ns[axis] = edge_ns;
        kept_from_ns[axis] = edge_ns + SOFT_RELEASE_NS;
        starved[axis] = 0;
        epoch[axis]++;
      end
      axis_enabled[axis] = value[4 + axis];
    end
  endfunction

  // a write whose edge 24 came right after rst_n rose, which the slave never saw whole
  function automatic void note_offset_lost(int axis);
    offset_word[axis] = 16'h0000;
    offset_previous[axis] = 16'h0000;
    offset_written_ns[axis] = -NEVER;
  endfunction

  // every completed SPI write passes here at its edge 24
  function automatic void note_write(logic [6:0] address, logic [15:0] value, real edge_ns);
    if (rst_held)
      return;
    if (address == 7'h01)
      note_control(edge_ns, value);
    else if (address >= 7'h08 && address < 7'h0C)
      note_offset(int'(address) - 8, edge_ns, value);
  endfunction

  function automatic void note_offset(int axis, real edge_ns, logic [15:0] value);
    offset_previous[axis] = offset_word[axis];
    offset_word[axis] = value;
    offset_written_ns[axis] = edge_ns;
  endfunction

  // fixed_params set with FIXED holding the true set: every later sample is corrected exactly
  function automatic void note_true_parameters(real edge_ns);
    for (int axis = 0; axis < AXES; axis++) begin
      accurate_from_ns[axis] = edge_ns + SOFT_ACT_NS + sample_period_ns;
      other_set_from_ns[axis] = NEVER;
    end
  endfunction

  function automatic void note_parameters_unknown();
    for (int axis = 0; axis < AXES; axis++) begin
      accurate_from_ns[axis] = NEVER;
      other_set_from_ns[axis] = NEVER;
    end
  endfunction

  // a set other than the true one: the position follows the phase of the signal that the
  // correction formula gives, judged to a limit of the bench's own because the lane
  // saturates where that signal leaves its range
  localparam real OTHER_SET_LIMIT = 1.0 / 32.0;

  function automatic void note_other_set(int axis, logic [15:0] p, logic [15:0] q, logic [15:0] g,
                                         logic [15:0] s, logic [15:0] c, real edge_ns);
    other_p[axis] = $itor($signed(p)) / 32768.0;
    other_q[axis] = $itor($signed(q)) / 32768.0;
    other_g[axis] = $itor(g) / 16384.0;
    other_s[axis] = $itor($signed(s)) / 32768.0;
    other_c[axis] = $itor(c) / 16384.0;
    other_set_from_ns[axis] = edge_ns + SOFT_ACT_NS + sample_period_ns;
    accurate_from_ns[axis] = NEVER;
  endfunction

  function automatic real corrected_phase(int axis, real at_ns);
    real angle = 2.0 * 3.14159265358979 * true_phase(axis, at_ns);
    real alpha = $asin(quadrature_sine(axis));
    real i_value = $itor(ellipse_p[axis]) / 32768.0 + amplitude[axis] * $cos(angle);
    real q_value = $itor(ellipse_q[axis]) / 32768.0
      + amplitude[axis] / gain_ratio(axis) * $sin(angle + alpha);
    real x = i_value - other_p[axis];
    real y = ((q_value - other_q[axis]) * other_g[axis] - x * other_s[axis]) * other_c[axis];
    return $atan2(y, x) / (2.0 * 3.14159265358979);
  endfunction

  function automatic void note_clock_restart();
    settle_from_ns = $realtime;
  endfunction

  // strobe records: what each strobe's frame must show
  real strobe_time[MAX_STROBES];
  real strobe_target[MAX_STROBES][AXES];
  real strobe_target_other[MAX_STROBES][AXES];
  real strobe_offset[MAX_STROBES][AXES];
  int strobe_frame[MAX_STROBES];
  int strobe_valid[MAX_STROBES][AXES];
  int strobe_extrapolated[MAX_STROBES][AXES];
  bit strobe_accurate[MAX_STROBES][AXES];
  bit strobe_other_set[MAX_STROBES][AXES];
  bit strobe_unjudged[MAX_STROBES][AXES];
  bit strobe_steady[MAX_STROBES][AXES];
  bit strobe_empty[MAX_STROBES][AXES];
  bit strobe_oldest[MAX_STROBES][AXES];
  bit strobe_newest[MAX_STROBES][AXES];
  real strobe_entry_from[MAX_STROBES][AXES];
  real strobe_entry_to[MAX_STROBES][AXES];
  bit strobe_close[MAX_STROBES];
  bit strobe_settled[MAX_STROBES];
  int strobe_epoch[MAX_STROBES][AXES];
  bit strobe_rest[MAX_STROBES][AXES];
  real strobe_rest_phase[MAX_STROBES][AXES];
  int strobe_total = 0;

  // 1 sure, 0 sure not, -1 either
  function automatic int frame_expected(real at_ns);
    if (rst_held || at_ns < rst_rise_ns + RST_RELEASE_NS)
      return (rst_held || at_ns < rst_rise_ns) ? 0 : -1;
    if (at_ns > rst_fall_ns - 600.0 && at_ns < rst_fall_ns)
      return -1;
    if (dp_held)
      return at_ns < dp_set_ns + SOFT_ACT_NS ? -1 : 0;
    if (at_ns < dp_clear_ns + SOFT_RELEASE_NS)
      return -1;
    return 1;
  endfunction

  function automatic void record_strobe(bit close);
    int index = strobe_total;
    real now = $realtime;
    if (index >= MAX_STROBES) begin
      fail("strobe table full");
      return;
    end
    strobe_time[index] = now;
    strobe_close[index] = close;
    strobe_frame[index] = frame_expected(now);
    strobe_settled[index] = now > settle_from_ns + SAMPLE_TIME_SETTLE_NS;
    for (int axis = 0; axis < AXES; axis++) begin
      real offset = $itor(offset_word[axis]) / 256.0;
      real offset_other = $itor(offset_previous[axis]) / 256.0;
      real target = now - offset * sample_period_ns;
      real target_other = target;
      real newest_bound = now - HISTORY_LATENCY_SAMPLES * sample_period_ns;
      real used_from;
      bit rx_in_reset = rx_held && now > rx_set_ns + SOFT_ACT_NS;
      if (now < offset_written_ns[axis] + OFFSET_SETTLE_NS)
        target_other = now - offset_other * sample_period_ns;
      strobe_offset[index][axis] = offset;
      strobe_target[index][axis] = target;
      strobe_target_other[index][axis] = target_other;
      strobe_epoch[index][axis] = epoch[axis];
      strobe_empty[index][axis] = rx_in_reset || starved[axis];
      strobe_oldest[index][axis] = 0;
      strobe_newest[index][axis] = 0;
      strobe_entry_from[index][axis] = 0.0;
      strobe_entry_to[index][axis] = 0.0;

      // valid: a full history covers every offset, and a disabled axis extrapolates 16 samples
      if (rx_in_reset || (starved[axis] && !rx_held && !rst_held))
        strobe_valid[index][axis] = 0;
      else if (!rx_held && !rst_held && !axis_enabled[axis] && kept_from_ns[axis] == NEVER
               && target > disabled_ns[axis] + SOFT_RELEASE_NS + (EXTRAPOLATION_SAMPLES + 1.0) * sample_period_ns + clk_period_ns
               && target_other > disabled_ns[axis] + SOFT_RELEASE_NS + (EXTRAPOLATION_SAMPLES + 1.0) * sample_period_ns + clk_period_ns) begin
        strobe_valid[index][axis] = 0;
        strobe_newest[index][axis] = accurate_from_ns[axis] < disabled_ns[axis] - HISTORY_LATENCY_SAMPLES * sample_period_ns;
        strobe_entry_from[index][axis] = disabled_ns[axis] - HISTORY_LATENCY_SAMPLES * sample_period_ns;
        strobe_entry_to[index][axis] = disabled_ns[axis] + SOFT_RELEASE_NS + sample_period_ns;
      end
      else if (!rx_held && axis_enabled[axis]
               && now > kept_from_ns[axis] + (2.0 + HISTORY_LATENCY_SAMPLES) * sample_period_ns
               && target > kept_from_ns[axis] + sample_period_ns + clk_period_ns
               && target_other > kept_from_ns[axis] + sample_period_ns + clk_period_ns)
        strobe_valid[index][axis] = 1;
      else if (now + 4.0 * clk_period_ns < restart_ns[axis] + sample_period_ns)
        strobe_valid[index][axis] = 0;
      else if (target < restart_ns[axis] - sample_period_ns - clk_period_ns
               && target_other < restart_ns[axis] - sample_period_ns - clk_period_ns) begin
        strobe_valid[index][axis] = 0;

        // with two entries or more and none overwritten yet, the oldest is the first sample
        strobe_oldest[index][axis] = axis_enabled[axis] && !rx_held
          && now > kept_from_ns[axis] + (2.0 + HISTORY_LATENCY_SAMPLES) * sample_period_ns
          && now < restart_ns[axis] + 240.0 * sample_period_ns
          && accurate_from_ns[axis] < restart_ns[axis] - sample_period_ns;
        strobe_entry_from[index][axis] = restart_ns[axis] - sample_period_ns;
        strobe_entry_to[index][axis] = kept_from_ns[axis] + sample_period_ns;
      end
      else
        strobe_valid[index][axis] = -1;

      // extrapolated, when valid
      if (offset <= 0.4 && offset_other <= 0.4)
        strobe_extrapolated[index][axis] = 1;
      else if (offset >= HISTORY_LATENCY_SAMPLES + 2.0 && offset_other >= HISTORY_LATENCY_SAMPLES + 2.0)
        strobe_extrapolated[index][axis] = 0;
      else
        strobe_extrapolated[index][axis] = -1;

      // accuracy bound: samples used were corrected with the true set at constant velocity
      used_from = (target < newest_bound ? target : newest_bound) - 2.0 * sample_period_ns;
      if (target_other < used_from + 2.0 * sample_period_ns)
        used_from = target_other - 2.0 * sample_period_ns;
      strobe_steady[index][axis] = velocity_steady(axis, target) && velocity_steady(axis, target_other);
      strobe_accurate[index][axis] = used_from > accurate_from_ns[axis] && strobe_steady[index][axis]
        && strobe_settled[index];
      strobe_other_set[index][axis] = used_from > other_set_from_ns[axis] && strobe_steady[index][axis]
        && strobe_settled[index];
      strobe_unjudged[index][axis] = unjudged[axis];

      // every entry used holds the same word, corrected with the true set
      strobe_rest[index][axis] = used_from > rest_from_ns[axis] + sample_period_ns
        && used_from > accurate_from_ns[axis];
      strobe_rest_phase[index][axis] = rest_phase[axis];
    end
    if (test_active)
      for (int axis = 0; axis < AXES; axis++) begin
        strobe_valid[index][axis] = -1;
        strobe_extrapolated[index][axis] = -1;
        strobe_accurate[index][axis] = 0;
        strobe_other_set[index][axis] = 0;
        strobe_steady[index][axis] = 0;
        strobe_empty[index][axis] = 0;
        strobe_oldest[index][axis] = 0;
        strobe_newest[index][axis] = 0;
        strobe_rest[index][axis] = 0;
      end
    if (test_active)
      strobe_frame[index] = -1;
    strobe_total = index + 1;
  endfunction

  function automatic real accuracy_bound(int axis, int index);
    real from_ns = strobe_target[index][axis] - 12.0 * sample_period_ns;
    real velocity = fastest_velocity(axis, from_ns, strobe_time[index]);
    return velocity * clk_period_ns / sample_period_ns + 1.0 / 64.0;
  endfunction

  // the sample time settles to 0.015 sample at every ADC clock period but 12.5 ns, where the
  // crossing's quantization cannot be averaged and 0.11 sample is left
  function automatic real tracker_error_samples();
    return abs_real(adc_period_ns - 12.5) < 0.03 ? 0.11 : 0.015;
  endfunction

  function automatic real age_limit_samples();
    return 0.5 * clk_period_ns / sample_period_ns + tracker_error_samples() + TIME_RESOLUTION_SAMPLES;
  endfunction

  // figures
  real worst_latency_cycles = 0.0;
  int rest_checked = 0;
  real worst_rest_error = 0.0;
  int ages_checked = 0;
  real worst_age_samples = 0.0;
  int frames_checked = 0;
  int positions_checked = 0;
  int releases_judged = 0;

endpackage
