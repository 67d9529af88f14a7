module ifr_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  input  logic               in_valid,
  input  logic [1:0]         in_axis,
  input  logic [7:0]         in_tag,
  input  logic signed [17:0] in_x,
  input  logic signed [17:0] in_y,

  output logic               out_valid,
  output logic [1:0]         out_axis,
  output logic [1:0]         out_next_axis,
  output logic [7:0]         out_tag,
  output logic [15:0]        out_phase
);

  localparam int WIDTH = 22;
  localparam int STAGES = 12;

  // atan(2^-i) in 2^-20 turn
  localparam logic [19:0] ANGLE [15] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10
  };

  // y needs only 22 - i bits after iteration i, because |y| stays below 2^(20.3 - i) as the
  // vector closes on the x axis, so each stage computes y that narrow and stores it sign-extended
  logic                    valid_q [STAGES];
  logic [1:0]              axis_q [STAGES];
  logic [7:0]              tag_q [STAGES];
  logic signed [WIDTH-1:0] x_q [STAGES];
  logic signed [WIDTH-1:0] y_q [STAGES];
  logic [19:0]             z_q [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        valid_q[stage] <= 1'b0;
        axis_q[stage] <= '0;
        tag_q[stage] <= '0;
      end
    end else begin
      valid_q[0] <= in_valid && !flush;
      axis_q[0] <= in_axis;
      tag_q[0] <= in_tag;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid_q[stage] <= valid_q[stage-1] && !flush;
        axis_q[stage] <= axis_q[stage-1];
        tag_q[stage] <= tag_q[stage-1];
      end
    end
  end

  // quarter-turn pre-rotation and iteration 0
  // one's complement stands in for negation to save an adder, and the model does the same
  logic signed [WIDTH-1:0] x_in;
  logic signed [WIDTH-1:0] y_in;
  logic signed [WIDTH-1:0] x_rotated;
  logic signed [WIDTH-1:0] y_rotated;
  logic [19:0]             z_rotated;

  assign x_in = WIDTH'(in_x) <<< 2;
  assign y_in = WIDTH'(in_y) <<< 2;

  // the angle starts with half an output LSB, so the final truncation rounds
  always_comb begin
    if (!in_x[17]) begin
      x_rotated = x_in;
      y_rotated = y_in;
      z_rotated = 20'h00008;
    end else if (!in_y[17]) begin
      x_rotated = y_in;
      y_rotated = ~x_in;
      z_rotated = 20'h40008;
    end else begin
      x_rotated = ~y_in;
      y_rotated = x_in;
      z_rotated = 20'hC0008;
    end
  end

  // The sign of every stage's y steers the next stage across all its bits, so each
  // stage also keeps three copies of it (y, x and angle) to split that fanout.
  logic [2:0] sign_q [STAGES];

  // after the pre-rotation y is negative exactly when the input y is
  logic signed [WIDTH-1:0] y_first;
  logic signed [WIDTH-1:0] x_first;

  // add or subtract by the input sign, through carry trees
  ifr_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_y_first (
    .a        (y_rotated),
    .b        (in_y[17] ? x_rotated : ~x_rotated),
    .carry_in (!in_y[17]),
    .sum      (y_first)
  );

  ifr_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_x_first (
    .a        (x_rotated),
    .b        (in_y[17] ? ~y_rotated : y_rotated),
    .carry_in (in_y[17]),
    .sum      (x_first)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q[0] <= '0;
      y_q[0] <= '0;
      z_q[0] <= '0;
    end else begin
      x_q[0] <= x_first;
      y_q[0] <= y_first;
      z_q[0] <= in_y[17] ? z_rotated - ANGLE[0] : z_rotated + ANGLE[0];
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_q[0] <= '0;
    end else begin
      sign_q[0] <= {3{y_first[WIDTH-1]}};
    end
  end

  // one iteration per stage while x and y are wide
  for (genvar stage = 1; stage < 8; stage++) begin : g_single
    localparam int SHIFT = stage;
    localparam int Y_WIDTH = WIDTH - stage;

    logic signed [Y_WIDTH-1:0] y_narrow;
    logic signed [Y_WIDTH-1:0] x_step;
    logic signed [Y_WIDTH-1:0] y_next;
    logic signed [WIDTH-1:0]   x_next;

    assign y_narrow = y_q[stage-1][Y_WIDTH-1:0];
    assign x_step = Y_WIDTH'(x_q[stage-1] >>> SHIFT);
    assign y_next = sign_q[stage-1][0] ? y_narrow + x_step : y_narrow - x_step;

    // x grows to full width, so it gets a carry tree
    ifr_prefix_adder #(
      .WIDTH (WIDTH)
    ) u_x_step (
      .a        (x_q[stage-1]),
      .b        (sign_q[stage-1][1] ? ~(y_q[stage-1] >>> SHIFT) : (y_q[stage-1] >>> SHIFT)),
      .carry_in (sign_q[stage-1][1]),
      .sum      (x_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q[stage] <= '0;
        y_q[stage] <= '0;
        z_q[stage] <= '0;
      end else begin
        x_q[stage] <= x_next;
        y_q[stage] <= WIDTH'(y_next);
        z_q[stage] <= sign_q[stage-1][2] ? z_q[stage-1] - ANGLE[SHIFT] : z_q[stage-1] + ANGLE[SHIFT];
      end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sign_q[stage] <= '0;
      end else begin
        sign_q[stage] <= {3{y_next[Y_WIDTH-1]}};
      end
    end
  end

  // two iterations per stage with x held, since y >> 8 no longer moves x by a phase LSB
  for (genvar stage = 8; stage < 11; stage++) begin : g_pair
    localparam int FIRST = 2 * stage - 8;
    localparam int SECOND = FIRST + 1;
    localparam int MID_WIDTH = WIDTH - FIRST;
    localparam int Y_WIDTH = WIDTH - SECOND;
    localparam logic [19:0] BOTH_UP = ANGLE[FIRST] + ANGLE[SECOND];
    localparam logic [19:0] UP_DOWN = ANGLE[FIRST] - ANGLE[SECOND];

    logic signed [MID_WIDTH-1:0] y_in_narrow;
    logic signed [MID_WIDTH-1:0] y_mid;
    logic signed [Y_WIDTH-1:0]   y_next;
    logic                        up_first;
    logic                        up_second;

    assign up_first = !sign_q[stage-1][0];
    assign y_in_narrow = y_q[stage-1][MID_WIDTH-1:0];
    assign y_mid = up_first ? y_in_narrow - MID_WIDTH'(x_q[stage-1] >>> FIRST)
                            : y_in_narrow + MID_WIDTH'(x_q[stage-1] >>> FIRST);
    // Both outcomes of the second iteration are formed beside the first, and the sign of
    // the first picks one, so the two additions do not chain. Each outcome is a carry-save
    // sum of y and both steps, and its rows are kept as nets so that the area mapping cannot
    // rebuild it from y_mid.
    logic [Y_WIDTH-1:0] first_term;
    logic [Y_WIDTH-1:0] second_step;
    logic [Y_WIDTH-1:0] y_low;
    (* keep *) logic [Y_WIDTH-1:0] down_partial;
    (* keep *) logic [Y_WIDTH-1:0] down_carries;
    (* keep *) logic [Y_WIDTH-1:0] up_partial;
    (* keep *) logic [Y_WIDTH-1:0] up_carries;
    logic signed [Y_WIDTH-1:0] y_down;
    logic signed [Y_WIDTH-1:0] y_up;

    assign y_low = y_in_narrow[Y_WIDTH-1:0];
    assign first_term = up_first ? ~Y_WIDTH'(x_q[stage-1] >>> FIRST) : Y_WIDTH'(x_q[stage-1] >>> FIRST);
    assign second_step = Y_WIDTH'(x_q[stage-1] >>> SECOND);
    assign down_partial = y_low ^ first_term ^ ~second_step;
    assign down_carries = {(y_low[Y_WIDTH-2:0] & first_term[Y_WIDTH-2:0]) | (y_low[Y_WIDTH-2:0] & ~second_step[Y_WIDTH-2:0]) | (first_term[Y_WIDTH-2:0] & ~second_step[Y_WIDTH-2:0]), up_first};
    assign up_partial = y_low ^ first_term ^ second_step;
    assign up_carries = {(y_low[Y_WIDTH-2:0] & first_term[Y_WIDTH-2:0]) | (y_low[Y_WIDTH-2:0] & second_step[Y_WIDTH-2:0]) | (first_term[Y_WIDTH-2:0] & second_step[Y_WIDTH-2:0]), up_first};
    assign y_down = signed'(down_partial + down_carries + Y_WIDTH'(1));
    assign y_up = signed'(up_partial + up_carries);
    assign up_second = !y_mid[MID_WIDTH-1];
    assign y_next = up_second ? y_down : y_up;

    // the angle for either second turn is ready before the sign of y_mid, which then picks
    (* keep *) logic [19:0] z_if_up;
    (* keep *) logic [19:0] z_if_down;

    assign z_if_up = z_q[stage-1] + (sign_q[stage-1][2] ? -UP_DOWN : BOTH_UP);
    assign z_if_down = z_q[stage-1] + (sign_q[stage-1][2] ? -BOTH_UP : UP_DOWN);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q[stage] <= '0;
        y_q[stage] <= '0;
        z_q[stage] <= '0;
      end else begin
        x_q[stage] <= x_q[stage-1];
        y_q[stage] <= WIDTH'(y_next);
        z_q[stage] <= up_second ? z_if_up : z_if_down;
      end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sign_q[stage] <= '0;
      end else begin
        sign_q[stage] <= {3{y_next[Y_WIDTH-1]}};
      end
    end
  end

  // the last iteration only turns the angle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q[11] <= '0;
      y_q[11] <= '0;
      z_q[11] <= '0;
    end else begin
      x_q[11] <= '0;
      y_q[11] <= '0;
      z_q[11] <= sign_q[10][2] ? z_q[10] - ANGLE[14] : z_q[10] + ANGLE[14];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_axis = axis_q[STAGES-1];
  assign out_next_axis = axis_q[STAGES-2];
  assign out_tag = tag_q[STAGES-1];
  assign out_phase = z_q[STAGES-1][19:4];

endmodule
