module ifr_fit_engine #(
  parameter int FIT_MACS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              dp_clear,
  input  logic              bist_done,
  input  logic [3:0][15:0]  newest_index,
  input  logic [3:0][8:0]   hist_count,
  input  logic [3:0][15:0]  newest_phase,
  output logic              sample_req,
  output logic [1:0]        sample_axis,
  output logic [7:0]        sample_addr,
  input  logic              sample_grant,
  input  logic [31:0]       sample_data,
  output logic              state_men,
  output logic              state_wen,
  output logic              state_ren,
  output logic [7:0]        state_addr,
  output logic [47:0]       state_din,
  input  logic [47:0]       state_dout,
  output logic              param_update,
  output logic [1:0]        param_axis,
  output logic [15:0]       param_p,
  output logic [15:0]       param_q,
  output logic [15:0]       param_g,
  output logic [15:0]       param_s,
  output logic [15:0]       param_c,
  output logic              fit_rejected_set,
  output logic [3:0]        fit_coverage,
  output logic [3:0]        fit_fitted
);

  localparam int REGISTERS = 22;
  localparam int ACCUMULATORS = (4 + FIT_MACS - 1) / FIT_MACS;
  localparam int GROUP_BITS = 2;

  localparam logic [4:0] CODE_ZERO = 5'd24;
  localparam logic [4:0] CODE_SI = 5'd25;
  localparam logic [4:0] CODE_SQ = 5'd26;
  localparam logic [4:0] CODE_ONE2 = 5'd27;
  localparam logic [4:0] CODE_ONE8 = 5'd28;
  localparam logic [4:0] CODE_HALF3 = 5'd29;
  localparam logic [4:0] CODE_LAMBDA = 5'd30;

  localparam logic [47:0] VALUE_ONE2 = 48'd1 << 46;
  localparam logic [47:0] VALUE_ONE8 = 48'd1 << 40;
  localparam logic [47:0] VALUE_HALF3 = 48'd3 << 45;
  localparam logic [47:0] VALUE_LAMBDA = 48'((64'd1 << 36) / 64'd257);

  // start state: P = 2^13 I in Q16.32, theta = unit circle in Q8.40
  localparam logic [47:0] START_DELTA = 48'd1 << 45;
  localparam logic [47:0] START_HALF = 48'd1 << 39;
  localparam logic [47:0] START_MINUS_HALF = -(48'd1 << 39);

  localparam int SKIP_PHASE = 2048;

  typedef enum logic [2:0] {
    CLEAR,
    INIT,
    WAIT,
    SELECT,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  logic restart;

  assign restart = dp_clear || bist_done;

  // pseudo-random wait before each step, so that a constant Doppler shift
  // cannot alias the chosen samples onto a few fixed phases
  logic [7:0] lfsr;
  logic [2:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 8'h01;
    end else begin
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end
  end

  // axis selection
  logic [1:0]  select_axis;
  logic [15:0] phase_moved;
  logic        eligible;
  logic [3:0]  primed;
  logic [3:0][15:0] last_phase;
  logic [3:0][7:0]  coverage;
  logic [3:0]  fitted;

  always_comb begin
    phase_moved = newest_phase[select_axis] - last_phase[select_axis];
    eligible = (hist_count[select_axis] != '0);
    if (primed[select_axis]) begin
      if ($signed(phase_moved) < SKIP_PHASE && $signed(phase_moved) > -SKIP_PHASE) begin
        eligible = 1'b0;
      end
    end
  end

  // microprogram
  logic [6:0] pc;
  logic [6:0] rom_address;

  logic [1:0]  rom_memory_operation;
  logic [4:0]  rom_memory_word;
  logic [4:0]  rom_memory_register;
  logic [2:0]  rom_special_operation;
  logic [1:0]  rom_special_tag;
  logic [4:0]  rom_special_source;
  logic [4:0]  rom_special_destination;
  logic        rom_row_end;
  logic [3:0]  rom_slot_enable;
  logic [3:0]  rom_slot_first;
  logic [3:0]  rom_slot_last;
  logic [3:0]  rom_slot_negate;
  logic [3:0]  rom_slot_forget;
  logic [3:0][4:0] rom_slot_a;
  logic [3:0][4:0] rom_slot_b;
  logic [3:0][4:0] rom_slot_c;
  logic [3:0][4:0] rom_slot_shift;
  logic [3:0][4:0] rom_slot_destination;

  assign rom_address = pc + 7'd1;

  ifr_fit_microcode u_microcode (
    .address             (rom_address),
    .memory_operation    (rom_memory_operation),
    .memory_word         (rom_memory_word),
    .memory_register     (rom_memory_register),
    .special_operation   (rom_special_operation),
    .special_tag         (rom_special_tag),
    .special_source      (rom_special_source),
    .special_destination (rom_special_destination),
    .row_end             (rom_row_end),
    .slot_enable         (rom_slot_enable),
    .slot_first          (rom_slot_first),
    .slot_last           (rom_slot_last),
    .slot_negate         (rom_slot_negate),
    .slot_forget         (rom_slot_forget),
    .slot_a              (rom_slot_a),
    .slot_b              (rom_slot_b),
    .slot_c              (rom_slot_c),
    .slot_shift          (rom_slot_shift),
    .slot_destination    (rom_slot_destination)
  );

  // current row
  logic [1:0]  memory_operation;
  logic [4:0]  memory_word;
  logic [4:0]  memory_register;
  logic [2:0]  special_operation;
  logic [1:0]  special_tag;
  logic [4:0]  special_source;
  logic [4:0]  special_destination;
  logic        row_end;
  logic [3:0]  slot_enable;
  logic [3:0]  slot_first;
  logic [3:0]  slot_last;
  logic [3:0]  slot_negate;
  logic [3:0]  slot_forget;
  logic [3:0][4:0] slot_a;
  logic [3:0][4:0] slot_b;
  logic [3:0][4:0] slot_c;
  logic [3:0][4:0] slot_shift;
  logic [3:0][4:0] slot_destination;
  logic [GROUP_BITS-1:0] group;

  // register file, busy bits and result buses
  logic [REGISTERS-1:0][47:0] registers;
  logic [REGISTERS-1:0]       busy;
  logic                       sample_busy;
  logic [15:0]                sample_i;
  logic [15:0]                sample_q;

  localparam int BUSES = FIT_MACS + 2;

  logic [BUSES-1:0]        bus_valid;
  logic [BUSES-1:0][4:0]   bus_destination;
  logic [BUSES-1:0][47:0]  bus_data;

  function automatic logic forwarded(input logic [4:0] code, input logic [BUSES-1:0] valid, input logic [BUSES-1:0][4:0] destination);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < BUSES; i++) begin
      if (valid[i] && destination[i] == code) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic [47:0] operand_value(input logic [4:0] code);
    logic [47:0] value;
    value = '0;
    if (code < 5'(REGISTERS)) begin
      value = registers[code];
      for (int i = 0; i < BUSES; i++) begin
        if (bus_valid[i] && bus_destination[i] == code) begin
          value = bus_data[i];
        end
      end
    end else begin
      case (code)
        CODE_SI: value = {sample_i[15], sample_i, 31'b0};
        CODE_SQ: value = {sample_q[15], sample_q, 31'b0};
        CODE_ONE2: value = VALUE_ONE2;
        CODE_ONE8: value = VALUE_ONE8;
        CODE_HALF3: value = VALUE_HALF3;
        CODE_LAMBDA: value = VALUE_LAMBDA;
        default: value = '0;
      endcase
    end
    return value;
  endfunction

  function automatic logic code_ready(input logic [4:0] code);
    logic ready;
    ready = 1'b1;
    if (code < 5'(REGISTERS)) begin
      ready = !busy[code] || forwarded(code, bus_valid, bus_destination);
    end else if (code == CODE_SI || code == CODE_SQ) begin
      ready = !sample_busy;
    end
    return ready;
  endfunction

  // readiness of the whole row, checked before its first group
  logic row_ready;

  always_comb begin
    row_ready = 1'b1;
    if (memory_operation == 2'd1) begin
      row_ready = row_ready && code_ready(memory_register);
    end
    if (memory_operation == 2'd2) begin
      row_ready = row_ready && code_ready(memory_register);
    end
    if (special_operation != '0) begin
      row_ready = row_ready && code_ready(special_source) && code_ready(special_destination);
    end
    for (int s = 0; s < 4; s++) begin
      if (slot_enable[s]) begin
        row_ready = row_ready && code_ready(slot_a[s]) && code_ready(slot_b[s]);
        if (slot_first[s]) begin
          row_ready = row_ready && code_ready(slot_c[s]);
        end
        if (slot_last[s]) begin
          row_ready = row_ready && code_ready(slot_destination[s]);
        end
      end
    end
  end

  // groups: slot s issues on unit s % FIT_MACS in group s / FIT_MACS
  logic [GROUP_BITS-1:0] last_group;

  always_comb begin
    last_group = '0;
    for (int s = 0; s < 4; s++) begin
      if (slot_enable[s]) begin
        last_group = GROUP_BITS'(s / FIT_MACS);
      end
    end
  end

  logic running;
  logic issue;
  logic advance;

  assign running = (state == RUN) && !row_end;
  assign issue = running && (group != '0 || row_ready);
  assign advance = issue && (group == last_group);

  // operands for the units in this group
  logic [FIT_MACS-1:0]        unit_issue;
  logic [FIT_MACS-1:0]        unit_first;
  logic [FIT_MACS-1:0]        unit_last;
  logic [FIT_MACS-1:0]        unit_negate;
  logic [FIT_MACS-1:0]        unit_forget;
  logic [FIT_MACS-1:0][4:0]   unit_a_code;
  logic [FIT_MACS-1:0][4:0]   unit_b_code;
  logic [FIT_MACS-1:0][4:0]   unit_c_code;
  logic [FIT_MACS-1:0][4:0]   unit_shift;
  logic [FIT_MACS-1:0][4:0]   unit_destination;
  logic [FIT_MACS-1:0][47:0]  unit_a;
  logic [FIT_MACS-1:0][47:0]  unit_b;
  logic [FIT_MACS-1:0][47:0]  unit_c;
  logic [FIT_MACS-1:0]        unit_busy;

  always_comb begin
    for (int u = 0; u < FIT_MACS; u++) begin
      int s;
      s = int'(group) * FIT_MACS + u;
      unit_issue[u] = 1'b0;
      unit_first[u] = 1'b0;
      unit_last[u] = 1'b0;
      unit_negate[u] = 1'b0;
      unit_forget[u] = 1'b0;
      unit_a_code[u] = CODE_ZERO;
      unit_b_code[u] = CODE_ZERO;
      unit_c_code[u] = CODE_ZERO;
      unit_shift[u] = '0;
      unit_destination[u] = '0;
      if (s < 4) begin
        unit_issue[u] = issue && slot_enable[s];
        unit_first[u] = slot_first[s];
        unit_last[u] = slot_last[s];
        unit_negate[u] = slot_negate[s];
        unit_forget[u] = slot_forget[s];
        unit_a_code[u] = slot_a[s];
        unit_b_code[u] = slot_b[s];
        unit_c_code[u] = slot_c[s];
        unit_shift[u] = slot_shift[s];
        unit_destination[u] = slot_destination[s];
      end
      unit_a[u] = operand_value(unit_a_code[u]);
      unit_b[u] = operand_value(unit_b_code[u]);
      unit_c[u] = operand_value(unit_c_code[u]);
    end
  end

  logic clear_pipes;

  assign clear_pipes = restart || state == CLEAR;

  for (genvar u = 0; u < FIT_MACS; u++) begin : g_mac
    ifr_fit_mac #(
      .ACCUMULATORS (ACCUMULATORS)
    ) u_mac (
      .clk                (clk),
      .rst_n              (rst_n),
      .clear              (clear_pipes),
      .issue              (unit_issue[u]),
      .acc_index          (2'(group)),
      .first              (unit_first[u]),
      .last               (unit_last[u]),
      .negate             (unit_negate[u]),
      .forget             (unit_forget[u]),
      .operand_a          (unit_a[u][47:16]),
      .operand_b          (unit_b[u][47:16]),
      .addend             (unit_c[u]),
      .shift              (unit_shift[u]),
      .destination        (unit_destination[u]),
      .busy               (unit_busy[u]),
      .result_valid       (bus_valid[u]),
      .result_destination (bus_destination[u]),
      .result             (bus_data[u])
    );
  end

  // special functions, issued with the first group
  logic        special_issue;
  logic [2:0]  special_bad;
  logic        step_start;

  assign special_issue = issue && group == '0 && special_operation != '0;

  ifr_fit_sfu u_sfu (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear_pipes),
    .step_start         (step_start),
    .issue              (special_issue),
    .operation          (special_operation),
    .tag                (special_tag),
    .operand            (operand_value(special_source)),
    .destination        (special_destination),
    .result_valid       (bus_valid[FIT_MACS]),
    .result_destination (bus_destination[FIT_MACS]),
    .result             (bus_data[FIT_MACS]),
    .bad                (special_bad)
  );

  // state memory reads come back on the last bus
  logic [2:0]      read_pending;
  logic [2:0][4:0] read_destination;

  assign bus_valid[FIT_MACS+1] = read_pending[2];
  assign bus_destination[FIT_MACS+1] = read_destination[2];
  assign bus_data[FIT_MACS+1] = state_dout;

  logic memory_issue;
  logic memory_read;
  logic memory_write;

  assign memory_issue = issue && group == '0;
  assign memory_read = memory_issue && memory_operation == 2'd1;
  assign memory_write = memory_issue && memory_operation == 2'd2;

  // busy bits: set by the issue of a producer, cleared when its bus delivers
  logic [REGISTERS-1:0] busy_set;
  logic [REGISTERS-1:0] busy_clear;

  always_comb begin
    busy_set = '0;
    busy_clear = '0;
    if (memory_read && memory_register < 5'(REGISTERS)) begin
      busy_set[memory_register] = 1'b1;
    end
    if (special_issue && special_destination < 5'(REGISTERS)) begin
      busy_set[special_destination] = 1'b1;
    end
    for (int u = 0; u < FIT_MACS; u++) begin
      if (unit_issue[u] && unit_last[u] && unit_destination[u] < 5'(REGISTERS)) begin
        busy_set[unit_destination[u]] = 1'b1;
      end
    end
    for (int i = 0; i < BUSES; i++) begin
      if (bus_valid[i] && bus_destination[i] < 5'(REGISTERS)) begin
        busy_clear[bus_destination[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      registers <= '0;
    end else begin
      for (int i = 0; i < BUSES; i++) begin
        if (bus_valid[i] && bus_destination[i] < 5'(REGISTERS)) begin
          registers[bus_destination[i]] <= bus_data[i];
        end
      end
      if (clear_pipes) begin
        busy <= '0;
      end else begin
        busy <= (busy & ~busy_clear) | busy_set;
      end
    end
  end

  // row register and sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '1;
      group <= '0;
      memory_operation <= '0;
      memory_word <= '0;
      memory_register <= '0;
      special_operation <= '0;
      special_tag <= '0;
      special_source <= '0;
      special_destination <= '0;
      row_end <= 1'b0;
      slot_enable <= '0;
      slot_first <= '0;
      slot_last <= '0;
      slot_negate <= '0;
      slot_forget <= '0;
      slot_a <= '0;
      slot_b <= '0;
      slot_c <= '0;
      slot_shift <= '0;
      slot_destination <= '0;
    end else if (clear_pipes || (state != RUN && !step_start)) begin
      pc <= '1;
      group <= '0;
      row_end <= 1'b0;
      slot_enable <= '0;
      memory_operation <= '0;
      special_operation <= '0;
    end else if (step_start || advance) begin
      pc <= rom_address;
      group <= '0;
      memory_operation <= rom_memory_operation;
      memory_word <= rom_memory_word;
      memory_register <= rom_memory_register;
      special_operation <= rom_special_operation;
      special_tag <= rom_special_tag;
      special_source <= rom_special_source;
      special_destination <= rom_special_destination;
      row_end <= rom_row_end;
      slot_enable <= rom_slot_enable;
      slot_first <= rom_slot_first;
      slot_last <= rom_slot_last;
      slot_negate <= rom_slot_negate;
      slot_forget <= rom_slot_forget;
      slot_a <= rom_slot_a;
      slot_b <= rom_slot_b;
      slot_c <= rom_slot_c;
      slot_shift <= rom_slot_shift;
      slot_destination <= rom_slot_destination;
    end else if (issue) begin
      group <= group + 1'b1;
    end
  end

  // step control
  logic [1:0]  step_axis;
  logic [15:0] step_phase;
  logic [7:0]  init_address;
  logic [2:0]  grant_pipe;
  logic        drained;
  logic        finish_rls_ok;
  logic        finish_conversion_ok;
  logic [2:0]  finish_octant;
  logic [7:0]  finish_coverage;

  assign step_start = (state == SELECT) && eligible && !restart;
  assign drained = (busy == '0) && !sample_busy && (unit_busy == '0) && (read_pending == '0) && !state_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      wait_count <= '0;
      select_axis <= '0;
      step_axis <= '0;
      step_phase <= '0;
      init_address <= '0;
      primed <= '0;
      last_phase <= '0;
      coverage <= '0;
      fitted <= '0;
    end else if (restart) begin
      state <= CLEAR;
      primed <= '0;
      coverage <= '0;
      fitted <= '0;
    end else begin
      case (state)
        CLEAR: begin
          state <= INIT;
          init_address <= '0;
        end
        INIT: begin
          init_address <= init_address + 8'd1;
          if (init_address == 8'hFF) begin
            state <= SELECT;
          end
        end
        WAIT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == '0) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          select_axis <= select_axis + 2'd1;
          if (eligible) begin
            state <= RUN;
            step_axis <= select_axis;
            step_phase <= newest_phase[select_axis];
          end
        end
        RUN: begin
          if (row_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= WAIT;
          wait_count <= lfsr[2:0];
          if (finish_rls_ok) begin
            primed[step_axis] <= 1'b1;
            last_phase[step_axis] <= step_phase;
            coverage[step_axis] <= finish_coverage;
          end
          if (finish_coverage == 8'hFF && finish_conversion_ok) begin
            fitted[step_axis] <= 1'b1;
          end
        end
        default: state <= CLEAR;
      endcase
    end
  end

  // sample fetch: request until granted, data in the third cycle after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_req <= 1'b0;
      sample_axis <= '0;
      sample_addr <= '0;
      grant_pipe <= '0;
      sample_busy <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else if (restart) begin
      sample_req <= 1'b0;
      grant_pipe <= '0;
      sample_busy <= 1'b0;
    end else begin
      grant_pipe <= {grant_pipe[1:0], sample_req && sample_grant};
      if (step_start) begin
        sample_req <= 1'b1;
        sample_axis <= select_axis;
        sample_addr <= newest_index[select_axis][7:0];
        sample_busy <= 1'b1;
      end else if (sample_grant) begin
        sample_req <= 1'b0;
      end
      if (grant_pipe[2]) begin
        sample_i <= sample_data[31:16];
        sample_q <= sample_data[15:0];
        sample_busy <= 1'b0;
      end
    end
  end

  // state memory port, every pin from a flop
  logic [47:0] init_value;

  always_comb begin
    init_value = '0;
    case (init_address[5:0])
      6'd0: init_value = START_DELTA;
      6'd5: init_value = START_DELTA;
      6'd9: init_value = START_DELTA;
      6'd12: init_value = START_DELTA;
      6'd14: init_value = START_DELTA;
      6'd16: init_value = START_HALF;
      6'd20: init_value = START_MINUS_HALF;
      default: init_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      state_addr <= '0;
      state_din <= '0;
      read_pending <= '0;
      read_destination <= '0;
    end else begin
      read_pending <= {read_pending[1:0], memory_read && !clear_pipes};
      read_destination <= {read_destination[1:0], memory_register};
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      if (clear_pipes) begin
        read_pending <= '0;
      end else if (state == INIT) begin
        state_men <= 1'b1;
        state_wen <= 1'b1;
        state_addr <= init_address;
        state_din <= init_value;
      end else if (memory_read) begin
        state_men <= 1'b1;
        state_ren <= 1'b1;
        state_addr <= {step_axis, 1'b0, memory_word};
      end else if (memory_write && !special_bad[0]) begin
        // a step whose denominator was not positive writes nothing back
        state_men <= 1'b1;
        state_wen <= 1'b1;
        state_addr <= {step_axis, 1'b0, memory_word};
        state_din <= operand_value(memory_register);
      end
    end
  end

  // hand-off: limits, coverage octant and the new set
  logic [47:0] result_p;
  logic [47:0] result_q;
  logic [47:0] result_g;
  logic [47:0] result_s;
  logic [47:0] result_c;
  logic signed [19:0] centred_x;
  logic signed [19:0] centred_y;
  logic [19:0] magnitude_x;
  logic [19:0] magnitude_y;
  logic        steep;

  assign result_p = registers[0];
  assign result_q = registers[1];
  assign result_g = registers[2];
  assign result_s = registers[3];
  assign result_c = registers[4];

  function automatic logic within_half(input logic [47:0] value);
    return $signed(value) <= $signed(48'd1 << 43) && $signed(value) >= -$signed(48'd1 << 43);
  endfunction

  always_comb begin
    centred_x = 20'($signed(sample_i)) - 20'($signed(result_p[47:29]));
    centred_y = 20'($signed(sample_q)) - 20'($signed(result_q[47:29]));
    magnitude_x = centred_x[19] ? 20'(-centred_x) : 20'(centred_x);
    magnitude_y = centred_y[19] ? 20'(-centred_y) : 20'(centred_y);
    steep = magnitude_y > magnitude_x;
    if (!centred_y[19]) begin
      if (!centred_x[19]) begin
        finish_octant = steep ? 3'd1 : 3'd0;
      end else begin
        finish_octant = steep ? 3'd2 : 3'd3;
      end
    end else begin
      if (centred_x[19]) begin
        finish_octant = steep ? 3'd5 : 3'd4;
      end else begin
        finish_octant = steep ? 3'd6 : 3'd7;
      end
    end
    finish_rls_ok = !special_bad[0];
    finish_coverage = coverage[step_axis];
    if (finish_rls_ok) begin
      finish_coverage = coverage[step_axis] | (8'd1 << finish_octant);
    end
    finish_conversion_ok = (special_bad == '0);
    finish_conversion_ok = finish_conversion_ok && within_half(result_p) && within_half(result_q) && within_half(result_s);
    finish_conversion_ok = finish_conversion_ok && $signed(result_g) >= $signed(48'd1 << 43) && $signed(result_g) < $signed(48'd1 << 45);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_update <= 1'b0;
      param_axis <= '0;
      param_p <= '0;
      param_q <= '0;
      param_g <= '0;
      param_s <= '0;
      param_c <= '0;
      fit_rejected_set <= 1'b0;
    end else begin
      param_update <= 1'b0;
      fit_rejected_set <= 1'b0;
      if (!restart && state == FINISH && finish_coverage == 8'hFF) begin
        if (finish_conversion_ok) begin
          param_update <= 1'b1;
          param_axis <= step_axis;
          param_p <= result_p[44:29];
          param_q <= result_q[44:29];
          param_g <= result_g[45:30];
          param_s <= result_s[44:29];
          param_c <= result_c[45:30];
        end else begin
          fit_rejected_set <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      fit_coverage[a] = coverage[a] == 8'hFF;
    end
  end

  assign fit_fitted = fitted;

  // Every operand read from the register file while its write is still in a
  // pipeline must come from the forwarding buses; a stale read is a schedule error.
  always_ff @(posedge clk) begin
    if (rst_n && issue) begin
      for (int u = 0; u < FIT_MACS; u++) begin
        if (unit_issue[u]) begin
          assert (unit_a_code[u] >= 5'(REGISTERS) || !busy[unit_a_code[u]] || forwarded(unit_a_code[u], bus_valid, bus_destination));
          assert (unit_b_code[u] >= 5'(REGISTERS) || !busy[unit_b_code[u]] || forwarded(unit_b_code[u], bus_valid, bus_destination));
          assert (!unit_first[u] || unit_c_code[u] >= 5'(REGISTERS) || !busy[unit_c_code[u]] || forwarded(unit_c_code[u], bus_valid, bus_destination));
        end
      end
    end
    if (rst_n && memory_write) begin
      assert (!busy[memory_register] || forwarded(memory_register, bus_valid, bus_destination));
    end
  end

endmodule
