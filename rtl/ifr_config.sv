module ifr_config (
  input  logic                  clk,
  input  logic                  rst_core_n,

  input  logic                  reg_write,
  input  logic [6:0]            reg_write_address,
  input  logic [15:0]           reg_write_data,
  input  logic                  reg_read,
  input  logic [6:0]            reg_read_address,
  output logic                  reg_read_valid,
  output logic [15:0]           reg_read_data,

  output logic                  rx_reset,
  output logic                  dp_reset,
  output logic                  fixed_params,
  output logic [3:0]            axis_enable,
  output logic                  bist_start,
  output logic                  irq,
  output logic [15:0]           doppler_limit,
  output logic [3:0][15:0]      offset,
  output logic [3:0][15:0]      fixed_p,
  output logic [3:0][15:0]      fixed_q,
  output logic [3:0][15:0]      fixed_g,
  output logic [3:0][15:0]      fixed_s,
  output logic [3:0][15:0]      fixed_c,

  input  logic [3:0][15:0]      param_p,
  input  logic [3:0][15:0]      param_q,
  input  logic [3:0][15:0]      param_g,
  input  logic [3:0][15:0]      param_s,
  input  logic [3:0][15:0]      param_c,
  input  logic [3:0]            fit_in_use,
  input  logic [3:0]            fit_coverage,
  input  logic [3:0]            fit_sparse,
  input  logic [3:0][15:0]      sample_count,

  input  logic [3:0]            position_lost_set,
  input  logic [3:0]            doppler_over_set,
  input  logic                  strobe_overrun_set,
  input  logic                  age_range_set,
  input  logic                  fit_rejected_set,
  input  logic [3:0]            overflow_toggle_adc,

  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic [8:0]            bist_fail_flag,
  input  logic [8:0][7:0]       bist_fail_address
);

  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_MASK = 7'h03;
  localparam logic [6:0] ADDRESS_DOPPLER_LIMIT = 7'h04;
  localparam logic [6:0] ADDRESS_OFFSET = 7'h08;
  localparam logic [6:0] ADDRESS_FIXED = 7'h10;

  localparam logic [15:0] CHIP_ID = 16'h4946;
  localparam logic [15:0] UNITY = 16'h4000;
  localparam logic [15:0] DOPPLER_LIMIT_RESET = 16'h7333;

  // control
  logic control_dp_reset;
  logic control_write;

  assign control_write = reg_write && (reg_write_address == ADDRESS_CONTROL);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_reset <= 1'b0;
      control_dp_reset <= 1'b0;
      fixed_params <= 1'b0;
      axis_enable <= 4'hF;
    end else if (control_write) begin
      rx_reset <= reg_write_data[0];
      control_dp_reset <= reg_write_data[1];
      fixed_params <= reg_write_data[2];
      axis_enable <= reg_write_data[7:4];
    end
  end

  // the datapath is held while BIST runs even if CONTROL.dp_reset is cleared,
  // because the lane and fit engine would otherwise reach macros that BIST owns
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_reset <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      dp_reset <= control_dp_reset || bist_busy;
      bist_start <= control_write && reg_write_data[8] && reg_write_data[1] && control_dp_reset && !bist_busy;
    end
  end

  // status flags
  logic [3:0]  overflow_sync;
  logic [3:0]  overflow_seen;
  logic [3:0]  overflow_event;
  logic [3:0]  axis_disabled;
  logic [13:0] status;
  logic [13:0] status_set;
  logic [13:0] status_clear;
  logic [13:0] irq_mask;

  ifr_sync #(.WIDTH(4)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (overflow_toggle_adc),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow_seen <= '0;
    end else begin
      overflow_seen <= overflow_sync;
    end
  end

  assign overflow_event = overflow_sync ^ overflow_seen;

  // position_lost is set for as long as rx_reset is held, and when an axis is disabled
  assign axis_disabled = control_write ? (axis_enable & ~reg_write_data[7:4]) : '0;
  assign status_set[3:0] = position_lost_set | overflow_event | axis_disabled | {4{rx_reset}};
  assign status_set[7:4] = doppler_over_set;
  assign status_set[8] = strobe_overrun_set;
  assign status_set[9] = age_range_set;
  assign status_set[10] = fit_rejected_set;
  assign status_set[11] = 1'b0;
  assign status_set[12] = bist_done;
  assign status_set[13] = bist_fail;

  assign status_clear = (reg_write && (reg_write_address == ADDRESS_STATUS)) ? reg_write_data[13:0] : '0;

  // a set in the cycle of a write-one-to-clear wins
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status <= '0;
    end else begin
      status <= status_set | (status & ~status_clear);
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_mask <= '0;
      irq <= 1'b0;
    end else begin
      if (reg_write && (reg_write_address == ADDRESS_IRQ_MASK)) begin
        irq_mask <= reg_write_data[13:0];
      end
      irq <= |(status & irq_mask);
    end
  end

  // limits and offsets
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      doppler_limit <= DOPPLER_LIMIT_RESET;
    end else if (reg_write && (reg_write_address == ADDRESS_DOPPLER_LIMIT)) begin
      doppler_limit <= reg_write_data;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_axis
    localparam logic [6:0] FIXED_BASE = ADDRESS_FIXED + 7'(8 * a);

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        offset[a] <= '0;
      end else if (reg_write && (reg_write_address == ADDRESS_OFFSET + 7'(a))) begin
        offset[a] <= reg_write_data;
      end
    end

    // fixed parameters, reset to the identity set
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        fixed_p[a] <= '0;
        fixed_q[a] <= '0;
        fixed_g[a] <= UNITY;
        fixed_s[a] <= '0;
        fixed_c[a] <= UNITY;
      end else if (reg_write) begin
        if (reg_write_address == FIXED_BASE) begin
          fixed_p[a] <= reg_write_data;
        end
        if (reg_write_address == FIXED_BASE + 7'd1) begin
          fixed_q[a] <= reg_write_data;
        end
        if (reg_write_address == FIXED_BASE + 7'd2) begin
          fixed_g[a] <= reg_write_data;
        end
        if (reg_write_address == FIXED_BASE + 7'd3) begin
          fixed_s[a] <= reg_write_data;
        end
        if (reg_write_address == FIXED_BASE + 7'd4) begin
          fixed_c[a] <= reg_write_data;
        end
      end
    end
  end

  // read mux
  // address bits [4:3] plus 2 give the axis in both the FIXED (0x10..0x2F)
  // and the PARAM (0x30..0x4F) block
  logic [3:0]  read_block;
  logic [2:0]  read_index;
  logic [1:0]  read_word;
  logic [1:0]  read_axis;
  logic [3:0]  read_macro;
  logic [15:0] fixed_word;
  logic [15:0] param_word;
  logic [15:0] read_value;

  assign read_block = reg_read_address[6:3];
  assign read_index = reg_read_address[2:0];
  assign read_word = reg_read_address[1:0];
  assign read_axis = reg_read_address[4:3] + 2'd2;
  assign read_macro = reg_read_address[3:0];

  always_comb begin
    case (read_index)
      3'd0: fixed_word = fixed_p[read_axis];
      3'd1: fixed_word = fixed_q[read_axis];
      3'd2: fixed_word = fixed_g[read_axis];
      3'd3: fixed_word = fixed_s[read_axis];
      3'd4: fixed_word = fixed_c[read_axis];
      default: fixed_word = '0;
    endcase
  end

  always_comb begin
    case (read_index)
      3'd0: param_word = param_p[read_axis];
      3'd1: param_word = param_q[read_axis];
      3'd2: param_word = param_g[read_axis];
      3'd3: param_word = param_s[read_axis];
      3'd4: param_word = param_c[read_axis];
      default: param_word = '0;
    endcase
  end

  // read pipeline
  // Every register is sampled in the cycle after reg_read, as a FIXED word, a PARAM word and
  // one word of the remaining blocks, and the block picks among them a cycle later.
  logic [15:0] other_word;
  logic [15:0] fixed_word_q;
  logic [15:0] param_word_q;
  logic [15:0] other_word_q;
  logic [1:0]  read_source_q;
  logic        read_pending;

  always_comb begin
    other_word = '0;
    case (read_block)
      4'h0: begin
        case (read_index)
          3'd0: other_word = CHIP_ID;
          3'd1: other_word = {8'h00, axis_enable, 1'b0, fixed_params, control_dp_reset, rx_reset};
          3'd2: other_word = {1'b0, bist_busy, status};
          3'd3: other_word = {2'b00, irq_mask};
          3'd4: other_word = doppler_limit;
          default: other_word = '0;
        endcase
      end
      4'h1: begin
        if (read_index < 3'd4) begin
          other_word = offset[read_word];
        end else if (read_index == 3'd4) begin
          other_word = {4'h0, fit_sparse, fit_coverage, fit_in_use};
        end
      end
      4'hA, 4'hB: begin
        if (read_macro < 4'd9) begin
          other_word = {bist_fail_flag[read_macro], 7'h00, bist_fail_address[read_macro]};
        end
      end
      4'hC: begin
        if (read_index < 3'd4) begin
          other_word = sample_count[read_word];
        end
      end
      default: other_word = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pending <= 1'b0;
      read_source_q <= '0;
      fixed_word_q <= '0;
      param_word_q <= '0;
      other_word_q <= '0;
    end else begin
      read_pending <= reg_read;
      if (reg_read) begin
        if (read_block >= 4'h2 && read_block <= 4'h5) begin
          read_source_q <= 2'd1;
        end else if (read_block >= 4'h6 && read_block <= 4'h9) begin
          read_source_q <= 2'd2;
        end else begin
          read_source_q <= 2'd0;
        end
        fixed_word_q <= fixed_word;
        param_word_q <= param_word;
        other_word_q <= other_word;
      end
    end
  end

  always_comb begin
    case (read_source_q)
      2'd1: read_value = fixed_word_q;
      2'd2: read_value = param_word_q;
      default: read_value = other_word_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_read_valid <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_read_valid <= read_pending;
      if (read_pending) begin
        reg_read_data <= read_value;
      end
    end
  end

endmodule
