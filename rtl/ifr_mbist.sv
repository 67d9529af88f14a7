module ifr_mbist (
  input  logic                  clk,
  input  logic                  rst_core_n,

  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [8:0]            fail_flag,
  output logic [8:0][7:0]       fail_address,

  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [7:0]            bist_addr,
  output logic [63:0]           bist_din,

  input  logic [3:0][31:0]      sample_hist_dout,
  input  logic [47:0]           fit_state_dout,
  input  logic [3:0][63:0]      pos_hist_dout
);

  // march elements, in order
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       issuing;
  logic [2:0] drain_count;

  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       step_address;
  logic       last_address;
  logic       element_end;
  logic       final_op;
  logic [7:0] next_element_start;

  assign two_ops = (element >= 3'd1) && (element <= 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || (two_ops && phase);
  assign step_address = !two_ops || phase;
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);
  assign element_end = step_address && last_address;
  assign final_op = element_end && (element == 3'd5);
  assign next_element_start = ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'h00;

  // sequencer
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= 1'b0;
      fail <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          issuing <= 1'b1;
          element <= '0;
          address <= '0;
          phase <= 1'b0;
          drain_count <= '0;
        end
      end else if (issuing) begin
        phase <= two_ops && !phase;
        if (element_end) begin
          element <= element + 3'd1;
          address <= next_element_start;
        end else if (step_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
        if (final_op) begin
          issuing <= 1'b0;
        end
      end else begin
        // four cycles bring the last read back through the compare
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'd4) begin
          busy <= 1'b0;
          done <= 1'b1;
          fail <= |fail_flag;
        end
      end
    end
  end

  // memory port
  // bist_en leads the first access and trails the last by at least one cycle,
  // as the macro needs its enables low around a change of A_BIST_EN
  logic write_bit;
  logic check_expect;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      write_bit <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      bist_en <= busy || start;
      bist_men <= busy && issuing;
      bist_wen <= busy && issuing && op_write;
      bist_ren <= busy && issuing && !op_write;
      if (busy && issuing) begin
        bist_addr <= address;
        write_bit <= element[0];
        check_expect <= !element[0];
      end
    end
  end

  assign bist_din = {64{write_bit}};

  // read check pipeline
  // a read visible in cycle t is back in the wrappers' dout in cycle t+2
  logic       check_valid_1;
  logic       check_valid_2;
  logic       check_expect_1;
  logic       check_expect_2;
  logic [7:0] check_address_1;
  logic [7:0] check_address_2;
  logic [7:0] check_address_3;
  logic [8:0] mismatch;
  logic [8:0] compare_error;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_valid_1 <= 1'b0;
      check_valid_2 <= 1'b0;
      check_expect_1 <= 1'b0;
      check_expect_2 <= 1'b0;
      check_address_1 <= '0;
      check_address_2 <= '0;
      check_address_3 <= '0;
    end else begin
      check_valid_1 <= bist_ren;
      check_valid_2 <= check_valid_1;
      check_expect_1 <= check_expect;
      check_expect_2 <= check_expect_1;
      check_address_1 <= bist_addr;
      check_address_2 <= check_address_1;
      check_address_3 <= check_address_2;
    end
  end

  // compare
  for (genvar m = 0; m < 4; m++) begin : g_sample_compare
    assign compare_error[m] = |(sample_hist_dout[m] ^ {32{check_expect_2}});
  end

  assign compare_error[4] = |(fit_state_dout ^ {48{check_expect_2}});

  for (genvar m = 0; m < 4; m++) begin : g_position_compare
    assign compare_error[5 + m] = |(pos_hist_dout[m] ^ {64{check_expect_2}});
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mismatch <= '0;
    end else begin
      mismatch <= compare_error & {9{check_valid_2}};
    end
  end

  // first failure per macro
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fail_flag <= '0;
      fail_address <= '0;
    end else if (start && !busy) begin
      fail_flag <= '0;
      fail_address <= '0;
    end else begin
      for (int m = 0; m < 9; m++) begin
        if (mismatch[m] && !fail_flag[m]) begin
          fail_flag[m] <= 1'b1;
          fail_address[m] <= check_address_3;
        end
      end
    end
  end

endmodule
