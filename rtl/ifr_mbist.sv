module ifr_mbist (
  input  logic                  clk,
  input  logic                  rst_core_n,

  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [8:0]            fail_flag,
  output logic [8:0][7:0]       fail_address,

  output logic [8:0]            bist_en,
  output logic [8:0]            bist_men,
  output logic [8:0]            bist_wen,
  output logic [8:0]            bist_ren,
  output logic [8:0][7:0]       bist_addr,
  output logic [8:0]            bist_data,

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
  logic       next_en;
  logic       next_men;
  logic       next_wen;
  logic       next_ren;
  logic       check_expect;
  logic       check_read;
  logic [7:0] check_address;

  assign next_en = busy || start;
  assign next_men = busy && issuing;
  assign next_wen = busy && issuing && op_write;
  assign next_ren = busy && issuing && !op_write;

  // Every macro gets its own copy of the port registers, so each macro input is driven
  // by a flop placed beside it. The copies are kept because synthesis would merge them.
  (* keep *) always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_en <= '0;
      bist_men <= '0;
      bist_wen <= '0;
      bist_ren <= '0;
      bist_addr <= '0;
      bist_data <= '0;
    end else begin
      bist_en <= {9{next_en}};
      bist_men <= {9{next_men}};
      bist_wen <= {9{next_wen}};
      bist_ren <= {9{next_ren}};
      if (busy && issuing) begin
        bist_addr <= {9{address}};
        bist_data <= {9{element[0]}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_expect <= 1'b0;
      check_read <= 1'b0;
      check_address <= '0;
    end else begin
      check_read <= next_ren;
      if (busy && issuing) begin
        check_expect <= !element[0];
        check_address <= address;
      end
    end
  end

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
      check_valid_1 <= check_read;
      check_valid_2 <= check_valid_1;
      check_expect_1 <= check_expect;
      check_expect_2 <= check_expect_1;
      check_address_1 <= check_address;
      check_address_2 <= check_address_1;
      check_address_3 <= check_address_2;
    end
  end

  // compare
  // The expected word is all zeros or all ones, so each macro reduces its word both ways
  // and the expectation only picks one result.
  logic [8:0] all_zero;
  logic [8:0] all_one;

  for (genvar m = 0; m < 4; m++) begin : g_sample_compare
    assign all_zero[m] = sample_hist_dout[m] == '0;
    assign all_one[m] = &sample_hist_dout[m];
  end

  assign all_zero[4] = fit_state_dout == '0;
  assign all_one[4] = &fit_state_dout;

  for (genvar m = 0; m < 4; m++) begin : g_position_compare
    assign all_zero[5 + m] = pos_hist_dout[m] == '0;
    assign all_one[5 + m] = &pos_hist_dout[m];
  end

  assign compare_error = check_expect_2 ? ~all_one : ~all_zero;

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
