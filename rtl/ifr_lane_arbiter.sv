module ifr_lane_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic [3:0]       fifo_i_empty,
  input  logic [3:0]       fifo_q_empty,
  input  logic [3:0][23:0] fifo_i_data,
  input  logic [3:0][15:0] fifo_q_data,
  output logic [3:0]       fifo_pop,
  output logic             pair_valid,
  output logic [1:0]       pair_axis,
  output logic [7:0]       pair_tag,
  output logic [15:0]      pair_i,
  output logic [15:0]      pair_q
);

  logic [1:0] last_axis;
  logic [3:0] ready;
  logic [3:0] choice;
  logic [3:0] grant;
  logic [1:0] grant_axis;
  logic [1:0] candidate;

  assign ready = ~fifo_i_empty & ~fifo_q_empty;

  // round robin, starting after the axis served last
  // the flush gates the choice last, so it stays off the round-robin chain
  always_comb begin
    choice = '0;
    grant_axis = last_axis;
    candidate = last_axis;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_axis + 2'(offset);
      if (ready[candidate] && choice == '0) begin
        choice[candidate] = 1'b1;
        grant_axis = candidate;
      end
    end
  end

  assign grant = choice & {4{~flush}};

  assign fifo_pop = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_axis <= 2'd3;
      pair_valid <= 1'b0;
      pair_axis <= '0;
      pair_tag <= '0;
      pair_i <= '0;
      pair_q <= '0;
    end else begin
      pair_valid <= grant != '0;
      if (flush) begin
        last_axis <= 2'd3;
      end else if (grant != '0) begin
        last_axis <= grant_axis;
      end
      if (grant != '0) begin
        pair_axis <= grant_axis;
        pair_tag <= fifo_i_data[grant_axis][23:16];
        pair_i <= fifo_i_data[grant_axis][15:0];
        pair_q <= fifo_q_data[grant_axis];
      end
    end
  end

endmodule
