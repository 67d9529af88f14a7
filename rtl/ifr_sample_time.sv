module ifr_sample_time #(
  parameter logic [7:0]  ADC_LATENCY = 8'd192,
  parameter logic [23:0] INC_RESET = 24'd2396458
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_clear,
  input  logic [7:0]  sample_gray_adc,
  output logic [23:0] sample_time,
  output logic [15:0] sample_period_inc,
  output logic [15:0] sample_index_next
);

  // s(t) and the increment carry 24 fraction bits, of which the ports show 8 and 16
  logic [39:0] time_q;
  logic [23:0] inc_q;
  logic [15:0] count_q;
  logic        step_one_q;
  logic        armed_q;
  logic        acquired_q;
  logic        error_valid_q;
  logic        jump_q;
  logic [39:0] error_q;
  logic [1:0]  gear_q;
  logic [9:0]  corrections_q;
  logic [25:0] latency_q;

  logic [7:0] gray_sync;

  ifr_sync #(.WIDTH(8)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_gray_adc),
    .q     (gray_sync)
  );

  // synchronized count, extended to 16 bits
  logic [7:0] binary;
  logic [7:0] step;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      binary[bit_index] = ^(gray_sync >> bit_index);
    end
  end

  assign step = binary - count_q[7:0];

  // a step to count was measured at count - 1 + ADC_LATENCY, 2.5 cycles of synchronizer and
  // count register ago
  logic [25:0] latency_next;
  logic [39:0] measured;
  logic [39:0] error;
  logic        far;

  assign latency_next = {2'b00, ADC_LATENCY, 16'h0000} - 26'h1000000 + {1'b0, inc_q, 1'b0} + {3'b000, inc_q[23:1]};

  // error = measured - time_q, with the three terms reduced to two ahead of one carry tree
  logic [39:0] latency_extended;
  logic [39:0] time_inverted;
  logic [39:0] error_partial;
  logic [39:0] error_carries;

  assign measured = {count_q, 24'h000000};
  assign latency_extended = {{14{latency_q[25]}}, latency_q};
  assign time_inverted = ~time_q;
  assign error_partial = measured ^ latency_extended ^ time_inverted;
  assign error_carries = {(measured[38:0] & latency_extended[38:0]) | (measured[38:0] & time_inverted[38:0]) | (latency_extended[38:0] & time_inverted[38:0]), 1'b0};

  ifr_prefix_adder #(
    .WIDTH (40)
  ) u_error_adder (
    .a         (error_partial),
    .b         (error_carries),
    .carry_in  (1'b1),
    .sum       (error)
  );

  assign far = !(error[39:25] == '0 || error[39:25] == '1);

  // loop filter, gear shifted from fast acquisition to slow tracking
  logic [23:0] frequency_correction;
  logic [9:0]  gear_limit;
  logic [9:0]  corrections_next;
  logic [1:0]  gear_next;

  always_comb begin
    case (gear_q)
      2'd0: begin
        frequency_correction = error_q[29:6];
        gear_limit = 10'd64;
      end
      2'd1: begin
        frequency_correction = error_q[34:11];
        gear_limit = 10'd576;
      end
      default: begin
        frequency_correction = error_q[38:15];
        gear_limit = 10'd0;
      end
    endcase
  end

  assign corrections_next = corrections_q + 10'd1;

  always_comb begin
    gear_next = gear_q;
    if (error_valid_q && jump_q) begin
      gear_next = '0;
    end else if (error_valid_q && gear_q != 2'd2 && corrections_next == gear_limit) begin
      gear_next = gear_q + 2'd1;
    end
  end

  // phase correction
  // The geared correction is registered a cycle ahead from the next error and gear, so the
  // time step below starts from flops and one multiplexer.
  logic [39:0] error_next;
  logic        jump_next;
  logic [39:0] geared_correction;
  logic [39:0] time_addend;

  assign error_next = step_one_q ? error : error_q;
  assign jump_next = step_one_q && (!acquired_q || far);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geared_correction <= '0;
    end else begin
      case (gear_next)
        2'd0: geared_correction <= {{2{error_next[39]}}, error_next[39:2]};
        2'd1: geared_correction <= {{4{error_next[39]}}, error_next[39:4]};
        default: geared_correction <= {{6{error_next[39]}}, error_next[39:6]};
      endcase
    end
  end

  // The choice between the whole error and the geared one is registered too, once per
  // 10-bit slice to keep its fanout low. The copies are kept from being merged.
  logic [3:0] take_error;
  logic [3:0] take_geared;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_error <= '0;
      take_geared <= '0;
    end else if (rx_clear) begin
      take_error <= '0;
      take_geared <= '0;
    end else begin
      take_error <= {4{step_one_q && armed_q && jump_next}};
      take_geared <= {4{step_one_q && armed_q && !jump_next}};
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      time_addend[10*slice +: 10] = (error_q[10*slice +: 10] & {10{take_error[slice]}}) | (geared_correction[10*slice +: 10] & {10{take_geared[slice]}});
    end
  end

  // time step
  // The three terms are reduced to two first, so only one carry tree lies in the loop.
  logic [39:0] time_partial;
  logic [39:0] time_carries;
  logic [39:0] time_next;

  assign time_partial = time_q ^ {16'h0000, inc_q} ^ time_addend;
  assign time_carries = {(time_q[38:0] & {16'h0000, inc_q[22:0]}) | (time_q[38:0] & time_addend[38:0]) | ({16'h0000, inc_q[22:0]} & time_addend[38:0]), 1'b0};

  ifr_prefix_adder #(
    .WIDTH (40)
  ) u_time_adder (
    .a         (time_partial),
    .b         (time_carries),
    .carry_in  (1'b0),
    .sum       (time_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_q <= '0;
    end else begin
      latency_q <= latency_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= '0;
      inc_q <= INC_RESET;
      count_q <= '0;
      step_one_q <= 1'b0;
      armed_q <= 1'b0;
      acquired_q <= 1'b0;
      error_valid_q <= 1'b0;
      jump_q <= 1'b0;
      error_q <= '0;
      gear_q <= '0;
      corrections_q <= '0;
    end else if (rx_clear) begin
      time_q <= '0;
      inc_q <= INC_RESET;
      count_q <= {8'h00, binary};
      step_one_q <= 1'b0;
      armed_q <= 1'b0;
      acquired_q <= 1'b0;
      error_valid_q <= 1'b0;
      jump_q <= 1'b0;
      error_q <= '0;
      gear_q <= '0;
      corrections_q <= '0;
    end else begin
      count_q <= count_q + {8'h00, step};
      step_one_q <= step == 8'd1;
      error_valid_q <= step_one_q && armed_q;
      jump_q <= jump_next;
      error_q <= error_next;
      gear_q <= gear_next;
      if (step_one_q) begin
        armed_q <= 1'b1;
      end
      if (error_valid_q) begin
        acquired_q <= 1'b1;
      end

      time_q <= time_next;
      if (error_valid_q && jump_q) begin
        corrections_q <= '0;
      end else if (error_valid_q) begin
        inc_q <= inc_q + frequency_correction;
        if (gear_q != 2'd2) begin
          corrections_q <= corrections_next;
        end
      end
    end
  end

  assign sample_time = time_q[39:16];
  assign sample_period_inc = inc_q[23:8];
  assign sample_index_next = count_q;

endmodule
