module ifr_extrapolator (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dp_clear,

  input  logic                  strobe_pulse,
  input  logic [23:0]           sample_time,
  input  logic [15:0]           sample_period_inc,
  input  logic [3:0][15:0]      offset,

  input  logic [3:0][15:0]      newest_index,
  input  logic [3:0][8:0]       hist_count,
  output logic [3:0]            ph_re,
  output logic [3:0][7:0]       ph_raddr,
  input  logic [3:0][63:0]      ph_rdata,

  output logic [1:0]            set_ready,
  output logic [1:0][3:0]       set_valid,
  output logic [1:0][3:0]       set_extrapolated,
  output logic [1:0][3:0][47:0] set_position,
  input  logic [1:0]            set_release,

  output logic                  strobe_overrun_set,
  output logic                  age_range_set
);

  // Axis k passes every stage one cycle after axis k-1. The step counts cycles from the
  // accepted pulse (step 0), and axis k is in the stage named X in step X + k.
  localparam logic [3:0] DECIDE_STEP = 4'd1;
  localparam logic [3:0] FIRST_DATA_STEP = 4'd4;
  localparam logic [3:0] SECOND_DATA_STEP = 4'd5;
  localparam logic [3:0] CHECK_STEP = 4'd6;
  localparam logic [3:0] WRITE_STEP = 4'd8;
  localparam logic [3:0] READY_STEP = 4'd9;
  localparam logic [3:0] AGE_FLAG_STEP = 4'd10;
  localparam logic [3:0] LAST_STEP = 4'd11;

  localparam logic [8:0] SPAN_LIMIT = 9'd254;

  // partial products of a step times seven factor bits, reduced to two rows by full adders
  function automatic logic [45:0] product_rows(input logic signed [15:0] a, input logic [6:0] b);
    logic [6:0][22:0] rows;
    logic [4:0][22:0] level_1;
    logic [3:0][22:0] level_2;
    logic [2:0][22:0] level_3;
    for (int j = 0; j < 7; j++) begin
      rows[j] = b[j] ? (23'(a) << j) : 23'd0;
    end
    for (int k = 0; k < 2; k++) begin
      level_1[2*k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
      level_1[2*k+1] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2]) | (rows[3*k+1] & rows[3*k+2])) << 1;
    end
    level_1[4] = rows[6];
    level_2[0] = level_1[0] ^ level_1[1] ^ level_1[2];
    level_2[1] = ((level_1[0] & level_1[1]) | (level_1[0] & level_1[2]) | (level_1[1] & level_1[2])) << 1;
    level_2[2] = level_1[3];
    level_2[3] = level_1[4];
    level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
    level_3[1] = ((level_2[0] & level_2[1]) | (level_2[0] & level_2[2]) | (level_2[1] & level_2[2])) << 1;
    level_3[2] = level_2[3];
    return {level_3[0] ^ level_3[1] ^ level_3[2], 23'(((level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2])) << 1)};
  endfunction

  logic [8:0]  compensation;
  logic [23:0] strobe_base;
  logic [23:0] fresh_base;
  logic [23:0] held_base;
  logic        base_loaded;

  logic        active;
  logic        settle;
  logic [3:0]  step;
  logic [3:0]  step_next;
  logic        compute_set;
  logic        write_set;
  logic [1:0]  busy;
  logic        accept;

  logic [1:0]       sample_axis;
  logic [5:0][1:0]  axis_delay;
  logic [3:1][15:0] held_offset;
  logic [15:0]      sample_offset;
  logic [23:0] target;
  logic [15:0] newest;
  logic [15:0] newest_before;
  logic [15:0] oldest;
  logic [7:0]  oldest_age_next;
  logic [7:0]  oldest_age;
  logic        few;
  logic        empty;

  logic [1:0]  decide_axis;
  logic [15:0] index;
  logic [15:0] age;
  logic [3:0]  lead_low;
  logic        behind;
  logic        in_history;
  logic        near;
  logic [15:0] decide_first;
  logic        decide_advance;
  logic [12:0] decide_multiplier;

  logic [3:0][15:0] first_index;
  logic [3:0]       advance;
  logic [3:0][12:0] multiplier;
  logic [3:0]       zero;
  logic [3:0]       ahead;
  logic [3:0]       in_range;

  logic [1:0]  first_next_axis;
  logic [1:0]  second_next_axis;
  logic [1:0]  check_axis;
  logic [63:0] first_entry;
  logic [63:0] second_entry;
  logic [47:0] first_position;
  logic        first_index_ok;
  logic [15:0] first_expected;
  logic [15:0] second_expected;
  logic        first_zero;
  logic [3:0][3:0] first_pick;
  logic [3:0][3:0] second_pick;
  logic [16:0] low_difference;
  logic [31:0] second_high;
  logic [31:0] base_high_plus;
  logic [31:0] base_high_minus;
  logic        indices_ok;
  logic        one_step;
  logic        axis_valid;
  logic [47:0] check_base;

  logic signed [15:0] step_difference;
  logic [12:0]        factor;
  logic signed [22:0] low_product;
  logic signed [21:0] high_product;
  logic               keep_step;
  logic [47:0]        sum_base;
  logic [29:0]        product_sum;
  logic [21:0]        rounded;
  logic [47:0]        result_base;
  logic [23:0]        result_high_plus;
  logic [23:0]        result_high_minus;
  logic [24:0]        result_low;
  logic [47:0]        result;

  // strobe time
  // strobe_base is sample_time one cycle late, so it takes off 1.5 cycles for the
  // synchronizer's mean 2.5. It is frozen while a strobe is computed.
  // The subtraction is registered every cycle and the freeze is applied after it, so the
  // acceptance logic never sits in front of the subtractor.
  logic [23:0] fresh_base_next;

  ifr_prefix_adder #(
    .WIDTH (24)
  ) u_base_adder (
    .a        (sample_time),
    .b        (~24'(compensation)),
    .carry_in (1'b1),
    .sum      (fresh_base_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compensation <= '0;
      fresh_base   <= '0;
      held_base    <= '0;
      base_loaded  <= 1'b0;
    end else begin
      compensation <= 9'((18'(sample_period_inc) * 18'd3 + 18'd256) >> 9);
      fresh_base   <= fresh_base_next;
      held_base    <= strobe_base;
      base_loaded  <= !active && !accept;
    end
  end

  assign strobe_base = base_loaded ? fresh_base : held_base;

  // acceptance and sets
  // settle keeps out a pulse in the cycle before strobe_base is fresh again.
  assign accept = strobe_pulse && !dp_clear && !active && !settle && !busy[write_set];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active             <= 1'b0;
      settle             <= 1'b0;
      step               <= '0;
      compute_set        <= 1'b0;
      write_set          <= 1'b0;
      busy               <= '0;
      set_ready          <= '0;
      strobe_overrun_set <= 1'b0;
    end else if (dp_clear) begin
      active             <= 1'b0;
      settle             <= 1'b0;
      step               <= '0;
      compute_set        <= 1'b0;
      write_set          <= 1'b0;
      busy               <= '0;
      set_ready          <= '0;
      strobe_overrun_set <= 1'b0;
    end else begin
      strobe_overrun_set <= strobe_pulse && !accept;
      settle             <= active;
      step               <= step_next;

      if (accept) begin
        active      <= 1'b1;
        compute_set <= write_set;
        write_set   <= !write_set;
      end else if (active && step == LAST_STEP) begin
        active <= 1'b0;
      end

      for (int s = 0; s < 2; s++) begin
        if (accept && write_set == 1'(s)) begin
          busy[s] <= 1'b1;
        end else if (set_release[s]) begin
          busy[s] <= 1'b0;
        end

        if (active && step == READY_STEP && compute_set == 1'(s)) begin
          set_ready[s] <= 1'b1;
        end else if (set_release[s]) begin
          set_ready[s] <= 1'b0;
        end
      end
    end
  end

  // target time and history state, axis k in step k
  assign sample_axis = step[1:0];

  // The axis of the next step is decoded a cycle ahead into one-hot selects, one copy each
  // for the offset, the newest index and the count. The copies are kept from being merged.
  logic [2:0][3:0]  axis_pick;
  logic [15:0]      newest_selected;
  logic [8:0]       count_selected;

  always_comb begin
    if (dp_clear) begin
      step_next = '0;
    end else if (accept) begin
      step_next = 4'd1;
    end else if (active && step == LAST_STEP) begin
      step_next = '0;
    end else if (active) begin
      step_next = step + 4'd1;
    end else begin
      step_next = step;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_pick <= {3{4'b0001}};
    end else begin
      axis_pick <= {3{4'b0001 << step_next[1:0]}};
    end
  end

  always_comb begin
    sample_offset = offset[0] & {16{axis_pick[0][0]}};
    newest_selected = '0;
    count_selected = '0;
    for (int a = 1; a < 4; a++) begin
      sample_offset = sample_offset | (held_offset[a] & {16{axis_pick[0][a]}});
    end
    for (int a = 0; a < 4; a++) begin
      newest_selected = newest_selected | (newest_index[a] & {16{axis_pick[1][a]}});
      count_selected = count_selected | (hist_count[a] & {9{axis_pick[2][a]}});
    end
  end

  // Later stages take their axis from this delay line rather than from step, to keep the
  // fanout of step low. Entry j holds the axis of step j+1 cycles ago.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_delay <= '0;
    end else begin
      axis_delay <= {axis_delay[4:0], sample_axis};
    end
  end

  // Offsets of axes 1 to 3 are held from the pulse cycle, so a write in that cycle reaches
  // no axis of this strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_offset <= '0;
    end else if (accept) begin
      held_offset <= offset[3:1];
    end
  end

  assign oldest_age_next = (count_selected >= SPAN_LIMIT) ? 8'(SPAN_LIMIT - 9'd1) : 8'(count_selected - 9'd1);

  // age of the target, newest - floor(T), formed here from the terms of T so that the
  // decision stage starts from a register
  // The fraction bits of the newest index are set to ones, so the difference borrows
  // nothing into the integer part.
  logic [23:0] age_minuend;
  logic [23:0] age_subtrahend;
  logic [23:0] age_partial;
  logic [23:0] age_carries;
  logic [23:0] age_sum;

  assign age_minuend = {newest_selected, 8'hFF};
  assign age_subtrahend = ~strobe_base;
  assign age_partial = age_minuend ^ age_subtrahend ^ {8'd0, sample_offset};
  assign age_carries = {(age_minuend[22:0] & age_subtrahend[22:0]) | (age_minuend[22:0] & {7'd0, sample_offset}) | (age_subtrahend[22:0] & {7'd0, sample_offset}), 1'b0};

  logic [23:0] target_next;

  ifr_prefix_adder #(
    .WIDTH (24)
  ) u_target_adder (
    .a        (strobe_base),
    .b        (~{8'd0, sample_offset}),
    .carry_in (1'b1),
    .sum      (target_next)
  );

  ifr_prefix_adder #(
    .WIDTH (24)
  ) u_age_adder (
    .a        (age_partial),
    .b        (age_carries),
    .carry_in (1'b1),
    .sum      (age_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target        <= '0;
      age           <= '0;
      newest        <= '0;
      newest_before <= '0;
      oldest        <= '0;
      oldest_age    <= '0;
      few           <= 1'b0;
      empty         <= 1'b0;
    end else begin
      target        <= target_next;
      age           <= age_sum[23:8];
      newest        <= newest_selected;
      newest_before <= newest_selected - 16'd1;
      oldest        <= newest_selected - {8'd0, oldest_age_next};
      oldest_age    <= oldest_age_next;
      few           <= count_selected < 9'd2;
      empty         <= count_selected == 9'd0;
    end
  end

  // entry choice, axis k in step k+1
  assign decide_axis = axis_delay[DECIDE_STEP - 4'd1];
  assign index = target[23:8];
  assign behind = age != 16'd0 && !age[15];
  assign in_history = age[15:8] == 8'd0 && age[7:0] <= oldest_age;
  // lead = index - newest, below 16 samples
  assign near = age == 16'd0 || (age[15:4] == 12'hFFF && age[3:0] != 4'd0);
  assign lead_low = 4'd0 - age[3:0];

  always_comb begin
    if (few) begin
      decide_first = newest;
      decide_advance = 1'b0;
      decide_multiplier = '0;
    end else if (behind && in_history) begin
      decide_first = index;
      decide_advance = 1'b1;
      decide_multiplier = {5'd0, target[7:0]};
    end else if (behind) begin
      decide_first = oldest;
      decide_advance = 1'b0;
      decide_multiplier = '0;
    end else if (near) begin
      decide_first = newest_before;
      decide_advance = 1'b1;
      decide_multiplier = {{1'b0, lead_low} + 5'd1, target[7:0]};
    end else begin
      decide_first = newest_before;
      decide_advance = 1'b1;
      decide_multiplier = 13'h100;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_index <= '0;
      advance     <= '0;
      multiplier  <= '0;
      zero        <= '0;
      ahead       <= '0;
      in_range    <= '0;
    end else if (active && step >= DECIDE_STEP && step < DECIDE_STEP + 4'd4) begin
      first_index[decide_axis] <= decide_first;
      advance[decide_axis]     <= decide_advance;
      multiplier[decide_axis]  <= decide_multiplier;
      zero[decide_axis]        <= empty;
      ahead[decide_axis]       <= !few && !behind;
      in_range[decide_axis]    <= !few && (behind ? in_history : near);
    end
  end

  // history reads, axis k in steps k+2 and k+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_re    <= '0;
      ph_raddr <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        ph_re[a] <= !dp_clear && active && (step == DECIDE_STEP + 4'(a) || step == DECIDE_STEP + 4'(a + 1));
        if (active && step == DECIDE_STEP + 4'(a)) begin
          ph_raddr[a] <= decide_first[7:0];
        end else if (active && step == DECIDE_STEP + 4'(a + 1)) begin
          ph_raddr[a] <= ph_raddr[a] + 8'(advance[a]);
        end
      end
    end
  end

  // entry pair, axis k in steps k+4 and k+5
  // The axis choice and the expected indices are registered a cycle ahead, from axis_delay
  // one entry earlier. Each 16-bit slice of the read words has its own one-hot select, so
  // no select fans out to all 128 multiplexers. The copies are kept from being merged.
  assign first_next_axis = axis_delay[FIRST_DATA_STEP - 4'd2];
  assign second_next_axis = axis_delay[SECOND_DATA_STEP - 4'd2];

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pick  <= '0;
      second_pick <= '0;
    end else begin
      first_pick  <= {4{4'b0001 << first_next_axis}};
      second_pick <= {4{4'b0001 << second_next_axis}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_expected  <= '0;
      second_expected <= '0;
      first_zero      <= 1'b0;
    end else begin
      first_expected  <= first_index[first_next_axis];
      second_expected <= first_index[second_next_axis] + 16'(advance[second_next_axis]);
      first_zero      <= zero[first_next_axis];
    end
  end

  logic [31:0] base_high_plus_next;
  logic [31:0] base_high_minus_next;

  // neighbours of the high word
  ifr_prefix_adder #(
    .WIDTH (32)
  ) u_base_high_plus (
    .a        (first_position[47:16]),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (base_high_plus_next)
  );

  ifr_prefix_adder #(
    .WIDTH (32)
  ) u_base_high_minus (
    .a        (first_position[47:16]),
    .b        ({32{1'b1}}),
    .carry_in (1'b0),
    .sum      (base_high_minus_next)
  );

  logic [16:0] low_difference_next;

  ifr_prefix_adder #(
    .WIDTH (17)
  ) u_low_difference (
    .a        ({1'b0, second_entry[31:16]}),
    .b        ({1'b1, ~first_position[15:0]}),
    .carry_in (1'b1),
    .sum      (low_difference_next)
  );

  always_comb begin
    first_entry = '0;
    second_entry = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int a = 0; a < 4; a++) begin
        first_entry[16*slice +: 16] = first_entry[16*slice +: 16] | (ph_rdata[a][16*slice +: 16] & {16{first_pick[slice][a]}});
        second_entry[16*slice +: 16] = second_entry[16*slice +: 16] | (ph_rdata[a][16*slice +: 16] & {16{second_pick[slice][a]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_position  <= '0;
      first_index_ok  <= 1'b0;
      low_difference  <= '0;
      second_high     <= '0;
      base_high_plus  <= '0;
      base_high_minus <= '0;
      indices_ok      <= 1'b0;
      check_base      <= '0;
    end else begin
      first_position  <= first_zero ? 48'd0 : first_entry[63:16];
      first_index_ok  <= first_entry[15:0] == first_expected;
      low_difference  <= low_difference_next;
      second_high     <= second_entry[63:32];
      base_high_plus  <= base_high_plus_next;
      base_high_minus <= base_high_minus_next;
      indices_ok      <= first_index_ok && second_entry[15:0] == second_expected;
      check_base      <= first_position;
    end
  end

  // status, axis k in step k+6
  // Consecutive entries differ by one unwrap step, a signed 16-bit value. Any other pair
  // is reported as invalid at its first entry, so the multiplier needs only 16 bits.
  // The 48-bit difference is never formed. Its low 16 bits come with a borrow, and the high
  // words must then be equal or one apart, which is checked against the first word plus
  // and minus one.
  logic borrow;
  logic low_negative;
  logic high_same;
  logic high_above;
  logic high_below;

  assign check_axis = axis_delay[CHECK_STEP - 4'd1];
  assign borrow = low_difference[16];
  assign low_negative = low_difference[15];
  assign high_same = second_high == check_base[47:16];
  assign high_above = second_high == base_high_plus;
  assign high_below = second_high == base_high_minus;
  assign one_step = borrow ? ((high_above && !low_negative) || (high_same && low_negative))
                           : ((high_same && !low_negative) || (high_below && low_negative));
  assign axis_valid = in_range[check_axis] && indices_ok && one_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid        <= '0;
      set_extrapolated <= '0;
      age_range_set    <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int a = 0; a < 4; a++) begin
          if (active && step == CHECK_STEP + 4'(a) && compute_set == 1'(s)) begin
            set_valid[s][a]        <= axis_valid;
            set_extrapolated[s][a] <= axis_valid && ahead[a];
          end
        end
      end
      age_range_set <= !dp_clear && active && step == AGE_FLAG_STEP && set_valid[compute_set] != 4'hF;
    end
  end

  // step times factor, axis k in step k+6
  // The factor has 8 fraction bits and reaches 17.0 ahead of the newest entry.
  assign step_difference = signed'(low_difference[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor <= '0;
    end else begin
      factor <= multiplier[axis_delay[CHECK_STEP - 4'd2]];
    end
  end

  logic [45:0] low_rows;
  logic [45:0] high_rows;
  logic [22:0] low_product_next;
  logic [22:0] high_product_next;

  assign low_rows = product_rows(step_difference, factor[6:0]);
  assign high_rows = product_rows(step_difference, {1'b0, factor[12:7]});

  ifr_prefix_adder #(
    .WIDTH (23)
  ) u_low_product (
    .a        (low_rows[45:23]),
    .b        (low_rows[22:0]),
    .carry_in (1'b0),
    .sum      (low_product_next)
  );

  ifr_prefix_adder #(
    .WIDTH (23)
  ) u_high_product (
    .a        (high_rows[45:23]),
    .b        (high_rows[22:0]),
    .carry_in (1'b0),
    .sum      (high_product_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product  <= '0;
      high_product <= '0;
      keep_step    <= 1'b0;
      sum_base     <= '0;
    end else begin
      low_product  <= signed'(low_product_next);
      high_product <= signed'(high_product_next[21:0]);
      keep_step    <= one_step && !zero[check_axis];
      sum_base     <= check_base;
    end
  end

  // rounded step, axis k in step k+7
  // The base has no fraction bits, so the rounded sum is the base plus the product rounded
  // on its own. The base's high half is prepared plus and minus one for the carry.
  logic [29:0] low_term;
  logic [29:0] high_term;
  logic [29:0] product_partial;
  logic [29:0] product_carries;

  assign low_term = keep_step ? 30'(low_product) : 30'd0;
  assign high_term = keep_step ? {23'(high_product), 7'd0} : 30'd0;
  assign product_partial = low_term ^ high_term ^ 30'd128;
  assign product_carries = ((low_term & high_term) | ((low_term | high_term) & 30'd128)) << 1;

  ifr_prefix_adder #(
    .WIDTH (30)
  ) u_product_sum (
    .a        (product_partial),
    .b        (product_carries),
    .carry_in (1'b0),
    .sum      (product_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded           <= '0;
      result_base       <= '0;
      result_high_plus  <= '0;
      result_high_minus <= '0;
    end else begin
      rounded           <= product_sum[29:8];
      result_base       <= sum_base;
      result_high_plus  <= sum_base[47:24] + 24'd1;
      result_high_minus <= sum_base[47:24] - 24'd1;
    end
  end

  // base plus step, axis k in step k+8
  logic rounded_negative;

  assign rounded_negative = rounded[21];

  ifr_prefix_adder #(
    .WIDTH (25)
  ) u_result_low (
    .a        ({1'b0, result_base[23:0]}),
    .b        ({1'b0, {2{rounded[21]}}, rounded}),
    .carry_in (1'b0),
    .sum      (result_low)
  );

  always_comb begin
    result[23:0] = result_low[23:0];
    if (result_low[24] && !rounded_negative) begin
      result[47:24] = result_high_plus;
    end else if (!result_low[24] && rounded_negative) begin
      result[47:24] = result_high_minus;
    end else begin
      result[47:24] = result_base[47:24];
    end
  end

  // position into the set, axis k in step k+8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_position <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int a = 0; a < 4; a++) begin
          if (active && step == WRITE_STEP + 4'(a) && compute_set == 1'(s)) begin
            set_position[s][a] <= result;
          end
        end
      end
    end
  end

endmodule
