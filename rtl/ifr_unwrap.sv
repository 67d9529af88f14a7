module ifr_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,
  input  logic [1:0]  in_axis,
  input  logic [1:0]  next_axis,
  input  logic [7:0]  in_tag,
  input  logic [15:0] in_phase,

  output logic        out_valid,
  output logic [1:0]  out_axis,
  output logic [7:0]  out_tag,
  output logic [15:0] out_phase,
  output logic [47:0] out_position,
  output logic [15:0] out_delta,
  output logic        out_first
);

  // pos[15:0] always equals the last phase, so the low word doubles as phi_last
  logic [3:0][31:0] turns;
  logic [3:0][15:0] last_phase;
  logic [3:0]       first;

  // one axis can arrive on consecutive cycles, so the state loop closes in one cycle
  logic [15:0] last_selected;
  logic [31:0] turns_selected;
  logic [31:0] turns_up;
  logic [31:0] turns_down;
  logic [16:0] difference;
  logic        below;
  logic [15:0] delta;
  logic [31:0] turns_next;

  // The axis arrives a cycle early as well and is decoded into one-hot selects, one copy
  // each for the phase, the turns and the first flag, so that no axis bit fans out to all
  // the state multiplexers. The copies are kept from being merged.
  logic [2:0][3:0] select_q;
  logic            first_selected;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      select_q <= {3{4'b0001 << next_axis}};
    end
  end

  always_comb begin
    last_selected = '0;
    turns_selected = '0;
    first_selected = 1'b0;
    for (int axis = 0; axis < 4; axis++) begin
      last_selected = last_selected | (last_phase[axis] & {16{select_q[0][axis]}});
      turns_selected = turns_selected | (turns[axis] & {32{select_q[1][axis]}});
      first_selected = first_selected | (first[axis] && select_q[2][axis]);
    end
  end

  // carry trees rather than ripple chains, since the loop has to close in one cycle
  ifr_prefix_adder #(
    .WIDTH (32)
  ) u_turns_up (
    .a        (turns_selected),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (turns_up)
  );

  ifr_prefix_adder #(
    .WIDTH (32)
  ) u_turns_down (
    .a        (turns_selected),
    .b        ('1),
    .carry_in (1'b0),
    .sum      (turns_down)
  );

  ifr_prefix_adder #(
    .WIDTH (17)
  ) u_difference (
    .a        ({1'b0, in_phase}),
    .b        ({1'b1, ~last_selected}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign below = difference[16];
  assign delta = difference[15:0];

  // the step wraps past zero when its sign disagrees with the unsigned order
  always_comb begin
    if (first_selected) begin
      turns_next = '0;
    end else if (!delta[15] && below) begin
      turns_next = turns_up;
    end else if (delta[15] && !below) begin
      turns_next = turns_down;
    end else begin
      turns_next = turns_selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turns <= '0;
      last_phase <= '0;
      first <= '1;
    end else if (clear) begin
      turns <= '0;
      last_phase <= '0;
      first <= '1;
    end else if (in_valid) begin
      turns[in_axis] <= turns_next;
      last_phase[in_axis] <= in_phase;
      first[in_axis] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_axis <= '0;
      out_tag <= '0;
      out_phase <= '0;
      out_position <= '0;
      out_delta <= '0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid && !clear;
      out_axis <= in_axis;
      out_tag <= in_tag;
      out_phase <= in_phase;
      out_position <= {turns_next, in_phase};
      out_delta <= delta;
      out_first <= first_selected;
    end
  end

endmodule
