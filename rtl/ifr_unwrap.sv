module ifr_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,
  input  logic [1:0]  in_axis,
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

  assign last_selected = last_phase[in_axis];
  assign turns_selected = turns[in_axis];
  assign turns_up = turns_selected + 32'd1;
  assign turns_down = turns_selected - 32'd1;
  assign difference = {1'b0, in_phase} - {1'b0, last_selected};
  assign below = difference[16];
  assign delta = difference[15:0];

  // the step wraps past zero when its sign disagrees with the unsigned order
  always_comb begin
    if (first[in_axis]) begin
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
      out_first <= first[in_axis];
    end
  end

endmodule
