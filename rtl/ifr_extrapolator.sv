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

  logic [8:0]  compensation;
  logic [23:0] strobe_base;

  logic        active;
  logic        settle;
  logic [3:0]  step;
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

  logic [1:0]  first_axis;
  logic [1:0]  second_axis;
  logic [1:0]  check_axis;
  logic [63:0] first_entry;
  logic [63:0] second_entry;
  logic [47:0] first_position;
  logic        first_index_ok;
  logic [15:0] second_index;
  logic [47:0] difference;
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
  logic [55:0]        scaled_sum;
  logic [47:0]        result;

  // strobe time
  // strobe_base is sample_time one cycle late, so it takes off 1.5 cycles for the
  // synchronizer's mean 2.5. It is frozen while a strobe is computed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compensation <= '0;
      strobe_base  <= '0;
    end else begin
      compensation <= 9'((18'(sample_period_inc) * 18'd3 + 18'd256) >> 9);
      if (!active && !accept) begin
        strobe_base <= sample_time - 24'(compensation);
      end
    end
  end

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

      if (accept) begin
        active      <= 1'b1;
        step        <= 4'd1;
        compute_set <= write_set;
        write_set   <= !write_set;
      end else if (active && step == LAST_STEP) begin
        active <= 1'b0;
        step   <= '0;
      end else if (active) begin
        step <= step + 4'd1;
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

  assign sample_offset = (sample_axis == 2'd0) ? offset[0] : held_offset[sample_axis];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target     <= '0;
      newest     <= '0;
      oldest_age <= '0;
      few        <= 1'b0;
      empty      <= 1'b0;
    end else begin
      target     <= strobe_base - {8'd0, sample_offset};
      newest     <= newest_index[sample_axis];
      oldest_age <= (hist_count[sample_axis] >= SPAN_LIMIT) ? 8'(SPAN_LIMIT - 9'd1) : 8'(hist_count[sample_axis] - 9'd1);
      few        <= hist_count[sample_axis] < 9'd2;
      empty      <= hist_count[sample_axis] == 9'd0;
    end
  end

  // entry choice, axis k in step k+1
  assign decide_axis = axis_delay[DECIDE_STEP - 4'd1];
  assign index = target[23:8];
  assign age = newest - index;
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
      decide_first = newest - {8'd0, oldest_age};
      decide_advance = 1'b0;
      decide_multiplier = '0;
    end else if (near) begin
      decide_first = newest - 16'd1;
      decide_advance = 1'b1;
      decide_multiplier = {{1'b0, lead_low} + 5'd1, target[7:0]};
    end else begin
      decide_first = newest - 16'd1;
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
  assign first_axis = axis_delay[FIRST_DATA_STEP - 4'd1];
  assign second_axis = axis_delay[SECOND_DATA_STEP - 4'd1];
  assign first_entry = ph_rdata[first_axis];
  assign second_entry = ph_rdata[second_axis];
  assign second_index = first_index[second_axis] + 16'(advance[second_axis]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_position <= '0;
      first_index_ok <= 1'b0;
      difference     <= '0;
      indices_ok     <= 1'b0;
      check_base     <= '0;
    end else begin
      first_position <= zero[first_axis] ? 48'd0 : first_entry[63:16];
      first_index_ok <= first_entry[15:0] == first_index[first_axis];
      difference     <= second_entry[63:16] - first_position;
      indices_ok     <= first_index_ok && second_entry[15:0] == second_index;
      check_base     <= first_position;
    end
  end

  // status, axis k in step k+6
  // Consecutive entries differ by one unwrap step, a signed 16-bit value. Any other pair
  // is reported as invalid at its first entry, so the multiplier needs only 16 bits.
  assign check_axis = axis_delay[CHECK_STEP - 4'd1];
  assign one_step = difference[47:15] == '0 || difference[47:15] == '1;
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
  assign step_difference = signed'(difference[15:0]);
  assign factor = multiplier[check_axis];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product  <= '0;
      high_product <= '0;
      keep_step    <= 1'b0;
      sum_base     <= '0;
    end else begin
      low_product  <= step_difference * signed'({1'b0, factor[6:0]});
      high_product <= step_difference * signed'({1'b0, factor[12:7]});
      keep_step    <= one_step && !zero[check_axis];
      sum_base     <= check_base;
    end
  end

  // rounded sum, axis k in step k+7
  assign scaled_sum = {sum_base, 8'd0} + (keep_step ? 56'(low_product) + {49'(high_product), 7'd0} : 56'd0) + 56'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= scaled_sum[55:8];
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
