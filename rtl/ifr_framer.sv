module ifr_framer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dp_clear,
  input  logic                  out_clk_level,

  input  logic [1:0]            set_ready,
  input  logic [1:0][3:0]       set_valid,
  input  logic [1:0][3:0]       set_extrapolated,
  input  logic [1:0][3:0][47:0] set_position,
  output logic [1:0]            set_release,

  output logic [15:0]           out_d,
  output logic                  out_frame
);

  localparam logic [3:0] SYNC_PATTERN = 4'b1010;
  localparam logic [1:0] LAST_AXIS = 2'd3;
  localparam logic [1:0] LAST_PART = 2'd2;

  logic        launch;
  logic        sending;
  logic        last_sent;
  logic        send_set;
  logic        next_set;
  logic [1:0]  word_axis;
  logic [1:0]  word_part;
  logic [3:0]  frame_count;
  logic [47:0] word_position;
  logic [15:0] position_word;
  logic [15:0] header;

  // out_clk rises on the edge that ends a cycle with the divider low
  assign launch = !out_clk_level;

  // word select
  assign word_position = set_position[send_set][word_axis];
  assign header = {SYNC_PATTERN, frame_count, set_extrapolated[next_set], set_valid[next_set]};

  always_comb begin
    case (word_part)
      2'd0:    position_word = word_position[47:32];
      2'd1:    position_word = word_position[31:16];
      default: position_word = word_position[15:0];
    endcase
  end

  // Outputs load only at launch, also under dp_clear, because the bus is timed with a
  // two-cycle multicycle from clk to out_clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      last_sent   <= 1'b0;
      send_set    <= 1'b0;
      next_set    <= 1'b0;
      word_axis   <= '0;
      word_part   <= '0;
      frame_count <= '0;
      set_release <= '0;
      out_d       <= '0;
      out_frame   <= 1'b0;
    end else if (dp_clear) begin
      sending     <= 1'b0;
      last_sent   <= 1'b0;
      next_set    <= 1'b0;
      frame_count <= '0;
      set_release <= '0;
      if (launch) begin
        out_d     <= '0;
        out_frame <= 1'b0;
      end
    end else begin
      set_release <= '0;
      if (launch) begin
        if (sending && !last_sent) begin
          out_d     <= position_word;
          out_frame <= 1'b0;
          if (word_part == LAST_PART) begin
            word_part <= '0;
            word_axis <= word_axis + 2'd1;
          end else begin
            word_part <= word_part + 2'd1;
          end
          if (word_axis == LAST_AXIS && word_part == LAST_PART) begin
            last_sent              <= 1'b1;
            set_release[send_set]  <= 1'b1;
          end
        end else if (set_ready[next_set]) begin
          out_d       <= header;
          out_frame   <= 1'b1;
          sending     <= 1'b1;
          last_sent   <= 1'b0;
          send_set    <= next_set;
          next_set    <= !next_set;
          word_axis   <= '0;
          word_part   <= '0;
          frame_count <= frame_count + 4'd1;
        end else begin
          out_d     <= '0;
          out_frame <= 1'b0;
          sending   <= 1'b0;
        end
      end
    end
  end

  // output registers change only where out_clk rises
  output_on_out_clk_rise : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(out_clk_level) || (out_d == $past(out_d) && out_frame == $past(out_frame)));

endmodule
