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

  // after the pre-rotation y is negative exactly when the input y is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q[0] <= '0;
      y_q[0] <= '0;
      z_q[0] <= '0;
    end else if (!in_y[17]) begin
      x_q[0] <= x_rotated + y_rotated;
      y_q[0] <= y_rotated - x_rotated;
      z_q[0] <= z_rotated + ANGLE[0];
    end else begin
      x_q[0] <= x_rotated - y_rotated;
      y_q[0] <= y_rotated + x_rotated;
      z_q[0] <= z_rotated - ANGLE[0];
    end
  end

  // one iteration per stage while x and y are wide
  for (genvar stage = 1; stage < 8; stage++) begin : g_single
    localparam int SHIFT = stage;
    localparam int Y_WIDTH = WIDTH - stage;

    logic signed [Y_WIDTH-1:0] y_narrow;
    logic signed [Y_WIDTH-1:0] x_step;
    logic signed [Y_WIDTH-1:0] y_next;

    assign y_narrow = y_q[stage-1][Y_WIDTH-1:0];
    assign x_step = Y_WIDTH'(x_q[stage-1] >>> SHIFT);
    assign y_next = y_q[stage-1][WIDTH-1] ? y_narrow + x_step : y_narrow - x_step;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q[stage] <= '0;
        y_q[stage] <= '0;
        z_q[stage] <= '0;
      end else if (!y_q[stage-1][WIDTH-1]) begin
        x_q[stage] <= x_q[stage-1] + (y_q[stage-1] >>> SHIFT);
        y_q[stage] <= WIDTH'(y_next);
        z_q[stage] <= z_q[stage-1] + ANGLE[SHIFT];
      end else begin
        x_q[stage] <= x_q[stage-1] - (y_q[stage-1] >>> SHIFT);
        y_q[stage] <= WIDTH'(y_next);
        z_q[stage] <= z_q[stage-1] - ANGLE[SHIFT];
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
    logic [19:0]                 angle_step;

    assign up_first = !y_q[stage-1][WIDTH-1];
    assign y_in_narrow = y_q[stage-1][MID_WIDTH-1:0];
    assign y_mid = up_first ? y_in_narrow - MID_WIDTH'(x_q[stage-1] >>> FIRST)
                            : y_in_narrow + MID_WIDTH'(x_q[stage-1] >>> FIRST);
    assign up_second = !y_mid[MID_WIDTH-1];
    assign y_next = up_second ? y_mid[Y_WIDTH-1:0] - Y_WIDTH'(x_q[stage-1] >>> SECOND)
                              : y_mid[Y_WIDTH-1:0] + Y_WIDTH'(x_q[stage-1] >>> SECOND);

    always_comb begin
      case ({up_first, up_second})
        2'b11: angle_step = BOTH_UP;
        2'b10: angle_step = UP_DOWN;
        2'b01: angle_step = -UP_DOWN;
        default: angle_step = -BOTH_UP;
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q[stage] <= '0;
        y_q[stage] <= '0;
        z_q[stage] <= '0;
      end else begin
        x_q[stage] <= x_q[stage-1];
        y_q[stage] <= WIDTH'(y_next);
        z_q[stage] <= z_q[stage-1] + angle_step;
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
      z_q[11] <= y_q[10][WIDTH-1] ? z_q[10] - ANGLE[14] : z_q[10] + ANGLE[14];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_axis = axis_q[STAGES-1];
  assign out_tag = tag_q[STAGES-1];
  assign out_phase = z_q[STAGES-1][19:4];

endmodule
