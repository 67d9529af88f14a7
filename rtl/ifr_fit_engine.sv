module ifr_fit_engine #(
  parameter int FIT_MACS = 1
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

  localparam int REGISTERS = 16;
  localparam int ACCUMULATORS = (4 + FIT_MACS - 1) / FIT_MACS;
  localparam int BUSES = FIT_MACS + 1;
  localparam int READ_DEPTH = 4;
  localparam int TAG_BITS = 11;

  localparam logic [4:0] CODE_SQ8 = 5'd20;
  localparam logic [4:0] CODE_ZERO = 5'd24;
  localparam logic [4:0] CODE_SI = 5'd25;
  localparam logic [4:0] CODE_SQ = 5'd26;
  localparam logic [4:0] CODE_ONE2 = 5'd27;
  localparam logic [4:0] CODE_ONE8 = 5'd28;
  localparam logic [4:0] CODE_HALF3 = 5'd29;
  localparam logic [4:0] CODE_LAMBDA = 5'd30;
  localparam logic [4:0] CODE_MEM = 5'd31;

  localparam logic [47:0] VALUE_ONE2 = 48'd1 << 46;
  localparam logic [47:0] VALUE_ONE8 = 48'd1 << 40;
  localparam logic [47:0] VALUE_HALF3 = 48'd3 << 45;
  localparam logic [47:0] VALUE_LAMBDA = 48'((64'd1 << 36) / 64'd257);

  // start state: P = 2^14 I in Q16.32, theta = unit circle in Q8.40
  localparam logic [47:0] START_DELTA = 48'd1 << 46;
  localparam logic [47:0] START_HALF = 48'd1 << 39;
  localparam logic [47:0] START_MINUS_HALF = -(48'd1 << 39);

  typedef enum logic [3:0] {
    CLEAR,
    INIT,
    WAIT,
    LOOK,
    SELECT,
    RUN,
    DRAIN,
    CENTRE,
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

  // axis selection, one cycle to look at an axis and one to take it
  logic [1:0]       select_axis;
  logic [15:0]      phase_moved;
  logic             eligible;
  logic             look_eligible;
  logic [7:0]       look_index;
  logic [15:0]      look_phase;
  logic [3:0]       primed;
  logic [3:0][15:0] last_phase;
  logic [3:0][7:0]  coverage;
  logic [3:0]       fitted;

  ifr_fit_adder #(
    .WIDTH (16)
  ) u_phase_moved (
    .a        (newest_phase[select_axis]),
    .b        (~last_phase[select_axis]),
    .carry_in (1'b1),
    .sum      (phase_moved)
  );

  // skip while the phase is within 1/32 turn of the last fitted sample
  always_comb begin
    eligible = (hist_count[select_axis] != '0);
    if (primed[select_axis]) begin
      if (phase_moved[15:11] == 5'b00000 || (phase_moved[15:11] == 5'b11111 && phase_moved[10:0] != '0)) begin
        eligible = 1'b0;
      end
    end
  end

  // microprogram; the address of the next row is kept in a flop so that the
  // ROM is the only logic between it and the row register
  logic [6:0] rom_address;

  logic            rom_memory_read;
  logic [4:0]      rom_memory_word;
  logic [2:0]      rom_special_operation;
  logic [1:0]      rom_special_tag;
  logic [4:0]      rom_special_source;
  logic [4:0]      rom_special_destination;
  logic            rom_row_end;
  logic [3:0]      rom_slot_enable;
  logic [3:0]      rom_slot_first;
  logic [3:0]      rom_slot_last;
  logic [3:0]      rom_slot_negate;
  logic [3:0]      rom_slot_forget;
  logic [3:0]      rom_slot_store;
  logic [3:0][4:0] rom_slot_a;
  logic [3:0][4:0] rom_slot_b;
  logic [3:0][4:0] rom_slot_c;
  logic [3:0][4:0] rom_slot_shift;
  logic [3:0][4:0] rom_slot_destination;
  logic [3:0][4:0] rom_slot_word;

  ifr_fit_microcode u_microcode (
    .address             (rom_address),
    .memory_read         (rom_memory_read),
    .memory_word         (rom_memory_word),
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
    .slot_store          (rom_slot_store),
    .slot_a              (rom_slot_a),
    .slot_b              (rom_slot_b),
    .slot_c              (rom_slot_c),
    .slot_shift          (rom_slot_shift),
    .slot_destination    (rom_slot_destination),
    .slot_word           (rom_slot_word)
  );

  // current row
  logic            memory_read;
  logic [4:0]      memory_word;
  logic [2:0]      special_operation;
  logic [1:0]      special_tag;
  logic [4:0]      special_source;
  logic [4:0]      special_destination;
  logic            row_end;
  logic [3:0]      slot_enable;
  logic [3:0]      slot_first;
  logic [3:0]      slot_last;
  logic [3:0]      slot_negate;
  logic [3:0]      slot_forget;
  logic [3:0]      slot_store;
  logic [3:0][4:0] slot_a;
  logic [3:0][4:0] slot_b;
  logic [3:0][4:0] slot_c;
  logic [3:0][4:0] slot_shift;
  logic [3:0][4:0] slot_destination;
  logic [3:0][4:0] slot_word;
  logic [1:0]      group;

  // register file, busy bits and result buses
  logic [REGISTERS-1:0][47:0] registers;
  logic [REGISTERS-1:0]       busy;
  logic                       sample_busy;
  logic [15:0]                sample_i;
  logic [15:0]                sample_q;

  logic [BUSES-1:0]        bus_valid;
  logic [BUSES-1:0][4:0]   bus_destination;
  logic [BUSES-1:0][47:0]  bus_data;

  // state reads arrive in order and wait in a small queue for their operation
  logic [READ_DEPTH-1:0][47:0] read_queue;
  logic [2:0]                  read_count;
  logic [2:0]                  read_pending;
  logic                        read_arriving;
  logic [47:0]                 read_head;
  logic                        read_available;
  logic [2:0]                  read_outstanding;

  assign read_arriving = read_pending[2];
  assign read_head = (read_count != '0) ? read_queue[0] : state_dout;
  assign read_available = (read_count != '0) || read_arriving;

  // registers whose result bus is active in this cycle, known one cycle ahead
  // so that the issue decision does not wait for the bus comparators
  logic [REGISTERS-1:0] arriving;

  function automatic logic forwarded(input logic [4:0] code);
    return code < 5'(REGISTERS) && arriving[code[3:0]];
  endfunction

  // a register operand whose write is on a result bus in this cycle is taken
  // from that bus: this is the forwarding that keeps the MAC latency at four
  function automatic logic [47:0] register_value(input logic [4:0] code);
    logic [47:0] value;
    value = registers[code[3:0]];
    for (int i = 0; i < BUSES; i++) begin
      if (bus_valid[i] && bus_destination[i] == code) begin
        value = bus_data[i];
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] product_operand(input logic [4:0] code);
    logic [31:0] value;
    if (code < 5'(REGISTERS)) begin
      value = register_value(code)[47:16];
    end else begin
      case (code)
        CODE_SQ8: value = {{7{sample_q[15]}}, sample_q, 9'b0};
        CODE_SI: value = {sample_i[15], sample_i, 15'b0};
        CODE_SQ: value = {sample_q[15], sample_q, 15'b0};
        CODE_ONE2: value = VALUE_ONE2[47:16];
        CODE_HALF3: value = VALUE_HALF3[47:16];
        CODE_MEM: value = read_head[47:16];
        default: value = '0;
      endcase
    end
    return value;
  endfunction

  function automatic logic [47:0] addend_operand(input logic [4:0] code);
    logic [47:0] value;
    case (code)
      CODE_ONE8: value = VALUE_ONE8;
      CODE_LAMBDA: value = VALUE_LAMBDA;
      CODE_MEM: value = read_head;
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic logic code_ready(input logic [4:0] code);
    logic ready;
    ready = 1'b1;
    if (code < 5'(REGISTERS)) begin
      ready = !busy[code[3:0]] || forwarded(code);
    end else if (code == CODE_SI || code == CODE_SQ || code == CODE_SQ8) begin
      ready = !sample_busy;
    end else if (code == CODE_MEM) begin
      ready = read_available;
    end
    return ready;
  endfunction

  // write queue towards the state memory
  logic [1:0]       write_count;
  logic [1:0][7:0]  write_address;
  logic [1:0][47:0] write_data;
  logic             write_now;

  assign write_now = (write_count != '0);

  // readiness of the whole row, checked before its first group
  logic row_ready;

  always_comb begin
    row_ready = 1'b1;
    if (memory_read) begin
      row_ready = !write_now && read_outstanding < 3'(READ_DEPTH);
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
        if (slot_last[s] && slot_destination[s] != CODE_MEM) begin
          row_ready = row_ready && code_ready(slot_destination[s]);
        end
      end
    end
  end

  // groups: slot s issues on unit s % FIT_MACS with accumulator s / FIT_MACS
  logic [1:0] last_group;

  always_comb begin
    last_group = '0;
    for (int s = 0; s < 4; s++) begin
      if (slot_enable[s]) begin
        last_group = 2'(s / FIT_MACS);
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
  logic [FIT_MACS-1:0]               unit_issue;
  logic [FIT_MACS-1:0]               unit_first;
  logic [FIT_MACS-1:0]               unit_last;
  logic [FIT_MACS-1:0]               unit_negate;
  logic [FIT_MACS-1:0]               unit_forget;
  logic [FIT_MACS-1:0][4:0]          unit_a_code;
  logic [FIT_MACS-1:0][4:0]          unit_b_code;
  logic [FIT_MACS-1:0][4:0]          unit_c_code;
  logic [FIT_MACS-1:0][4:0]          unit_shift;
  logic [FIT_MACS-1:0][TAG_BITS-1:0] unit_tag;
  logic [FIT_MACS-1:0]               unit_busy;
  logic [FIT_MACS-1:0]               unit_next_valid;
  logic [FIT_MACS-1:0][TAG_BITS-1:0] unit_next_tag;
  logic [FIT_MACS-1:0]               unit_pop;
  logic [FIT_MACS-1:0]               unit_result_valid;
  logic [FIT_MACS-1:0][TAG_BITS-1:0] unit_result_tag;
  logic [FIT_MACS-1:0][47:0]         unit_result;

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
      unit_tag[u] = {1'b0, 5'd0, CODE_MEM};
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
        unit_tag[u] = {slot_store[s], slot_word[s], slot_destination[s]};
      end
      unit_pop[u] = unit_issue[u] && (unit_a_code[u] == CODE_MEM || unit_b_code[u] == CODE_MEM || (unit_first[u] && unit_c_code[u] == CODE_MEM));
    end
  end

  logic clear_pipes;

  assign clear_pipes = restart || state == CLEAR;

  for (genvar u = 0; u < FIT_MACS; u++) begin : g_mac
    ifr_fit_mac #(
      .ACCUMULATORS (ACCUMULATORS),
      .TAG_BITS     (TAG_BITS)
    ) u_mac (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear_pipes),
      .issue        (unit_issue[u]),
      .acc_index    (group),
      .first        (unit_first[u]),
      .last         (unit_last[u]),
      .negate       (unit_negate[u]),
      .forget       (unit_forget[u]),
      .operand_a    (product_operand(unit_a_code[u])),
      .operand_b    (product_operand(unit_b_code[u])),
      .addend       (addend_operand(unit_c_code[u])),
      .shift        (unit_shift[u]),
      .tag          (unit_tag[u]),
      .busy         (unit_busy[u]),
      .next_valid   (unit_next_valid[u]),
      .next_tag     (unit_next_tag[u]),
      .result_valid (unit_result_valid[u]),
      .result_tag   (unit_result_tag[u]),
      .result       (unit_result[u])
    );

    assign bus_valid[u] = unit_result_valid[u] && unit_result_tag[u][4:0] != CODE_MEM;
    assign bus_destination[u] = unit_result_tag[u][4:0];
    assign bus_data[u] = unit_result[u];
  end

  // special functions, issued with the first group
  logic       special_issue;
  logic [2:0] special_bad;
  logic       step_start;

  assign special_issue = issue && group == '0 && special_operation != '0;

  ifr_fit_sfu u_sfu (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear_pipes),
    .step_start         (step_start),
    .issue              (special_issue),
    .operation          (special_operation),
    .tag                (special_tag),
    .operand            (register_value(special_source)),
    .destination        (special_destination),
    .result_valid       (bus_valid[FIT_MACS]),
    .result_destination (bus_destination[FIT_MACS]),
    .result             (bus_data[FIT_MACS]),
    .bad                (special_bad)
  );

  logic read_issue;

  assign read_issue = issue && group == '0 && memory_read;

  // busy bits: set by the issue of a producer, cleared when its bus delivers
  logic [REGISTERS-1:0] busy_set;
  logic [REGISTERS-1:0] busy_clear;

  always_comb begin
    busy_set = '0;
    busy_clear = '0;
    if (special_issue) begin
      busy_set[special_destination[3:0]] = 1'b1;
    end
    for (int u = 0; u < FIT_MACS; u++) begin
      if (unit_issue[u] && unit_last[u] && unit_tag[u][4:0] != CODE_MEM) begin
        busy_set[unit_tag[u][3:0]] = 1'b1;
      end
    end
    busy_clear = arriving;
  end

  logic [REGISTERS-1:0] arriving_next;

  always_comb begin
    arriving_next = '0;
    if (special_issue) begin
      arriving_next[special_destination[3:0]] = 1'b1;
    end
    for (int u = 0; u < FIT_MACS; u++) begin
      if (unit_next_valid[u] && unit_next_tag[u][4:0] != CODE_MEM) begin
        arriving_next[unit_next_tag[u][3:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
    end else if (clear_pipes) begin
      arriving <= '0;
    end else begin
      arriving <= arriving_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      registers <= '0;
    end else begin
      for (int i = 0; i < BUSES; i++) begin
        if (bus_valid[i]) begin
          registers[bus_destination[i][3:0]] <= bus_data[i];
        end
      end
      if (clear_pipes) begin
        busy <= '0;
      end else begin
        busy <= (busy & ~busy_clear) | busy_set;
      end
    end
  end

  // read queue; the count of reads issued and not yet taken is kept in a
  // flop, because the row-ready decision cannot wait for a sum
  logic read_pop;

  assign read_pop = (unit_pop != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_outstanding <= '0;
    end else if (clear_pipes) begin
      read_outstanding <= '0;
    end else begin
      read_outstanding <= read_outstanding + 3'(read_issue) - 3'(read_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue <= '0;
      read_count <= '0;
    end else if (clear_pipes) begin
      read_count <= '0;
    end else begin
      case ({read_arriving, read_pop})
        2'b10: begin
          read_queue[read_count[1:0]] <= state_dout;
          read_count <= read_count + 3'd1;
        end
        2'b01: begin
          for (int i = 0; i < READ_DEPTH - 1; i++) begin
            read_queue[i] <= read_queue[i+1];
          end
          read_count <= read_count - 3'd1;
        end
        2'b11: begin
          if (read_count != '0) begin
            for (int i = 0; i < READ_DEPTH - 1; i++) begin
              read_queue[i] <= read_queue[i+1];
            end
            read_queue[read_count[1:0] - 2'd1] <= state_dout;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // row register and sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rom_address <= '0;
      group <= '0;
      memory_read <= 1'b0;
      memory_word <= '0;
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
      slot_store <= '0;
      slot_a <= '0;
      slot_b <= '0;
      slot_c <= '0;
      slot_shift <= '0;
      slot_destination <= '0;
      slot_word <= '0;
    end else if (clear_pipes || (state != RUN && !step_start)) begin
      rom_address <= '0;
      group <= '0;
      row_end <= 1'b0;
      slot_enable <= '0;
      memory_read <= 1'b0;
      special_operation <= '0;
    end else if (step_start || advance) begin
      rom_address <= rom_address + 7'd1;
      group <= '0;
      memory_read <= rom_memory_read;
      memory_word <= rom_memory_word;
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
      slot_store <= rom_slot_store;
      slot_a <= rom_slot_a;
      slot_b <= rom_slot_b;
      slot_c <= rom_slot_c;
      slot_shift <= rom_slot_shift;
      slot_destination <= rom_slot_destination;
      slot_word <= rom_slot_word;
    end else if (issue) begin
      group <= group + 2'd1;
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

  assign step_start = (state == SELECT) && look_eligible && !restart;
  assign drained = (busy == '0) && !sample_busy && (unit_busy == '0) && (read_outstanding == '0) && !write_now && !state_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      wait_count <= '0;
      select_axis <= '0;
      look_eligible <= 1'b0;
      look_index <= '0;
      look_phase <= '0;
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
            state <= LOOK;
          end
        end
        WAIT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == '0) begin
            state <= LOOK;
          end
        end
        LOOK: begin
          state <= SELECT;
          look_eligible <= eligible;
          look_index <= newest_index[select_axis][7:0];
          look_phase <= newest_phase[select_axis];
        end
        SELECT: begin
          select_axis <= select_axis + 2'd1;
          state <= LOOK;
          if (look_eligible) begin
            state <= RUN;
            step_axis <= select_axis;
            step_phase <= look_phase;
          end
        end
        RUN: begin
          if (row_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= CENTRE;
          end
        end
        CENTRE: begin
          state <= FINISH;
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
        sample_addr <= look_index;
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

  // state memory port, every pin from a flop; a queued write goes first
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

  logic            store_valid;
  logic [7:0]      store_address;
  logic [47:0]     store_data;

  always_comb begin
    store_valid = 1'b0;
    store_address = '0;
    store_data = '0;
    for (int u = 0; u < FIT_MACS; u++) begin
      if (unit_result_valid[u] && unit_result_tag[u][10]) begin
        store_valid = 1'b1;
        store_address = {step_axis, 1'b0, unit_result_tag[u][9:5]};
        store_data = unit_result[u];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_address <= '0;
      write_data <= '0;
    end else if (clear_pipes) begin
      write_count <= '0;
    end else begin
      case ({store_valid, write_now})
        2'b10: begin
          write_address[write_count[0]] <= store_address;
          write_data[write_count[0]] <= store_data;
          write_count <= write_count + 2'd1;
        end
        2'b01: begin
          write_address[0] <= write_address[1];
          write_data[0] <= write_data[1];
          write_count <= write_count - 2'd1;
        end
        2'b11: begin
          write_address[0] <= (write_count == 2'd1) ? store_address : write_address[1];
          write_data[0] <= (write_count == 2'd1) ? store_data : write_data[1];
          write_address[1] <= store_address;
          write_data[1] <= store_data;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      state_addr <= '0;
      state_din <= '0;
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[1:0], read_issue && !clear_pipes};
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
      end else if (write_now) begin
        // a step whose denominator was not positive writes nothing back
        state_men <= !special_bad[0];
        state_wen <= !special_bad[0];
        state_addr <= write_address[0];
        state_din <= write_data[0];
      end else if (read_issue) begin
        state_men <= 1'b1;
        state_ren <= 1'b1;
        state_addr <= {step_axis, 1'b0, memory_word};
      end
    end
  end

  // hand-off: limits, coverage octant and the new set
  logic [47:0] result_p;
  logic [47:0] result_q;
  logic [47:0] result_g;
  logic [47:0] result_s;
  logic [47:0] result_c;

  assign result_p = registers[0];
  assign result_q = registers[1];
  assign result_g = registers[2];
  assign result_s = registers[3];
  assign result_c = registers[4];

  // |value| <= 0.5 in Q4.44, from the bit pattern
  function automatic logic within_half(input logic [47:0] value);
    logic below;
    logic exact;
    logic above;
    below = (value[47:43] == 5'b00000);
    exact = (value[47:43] == 5'b00001) && (value[42:0] == '0);
    above = (value[47:43] == 5'b11111);
    return below || exact || above;
  endfunction

  // sample about the centre found in this step
  logic [19:0] centred_x;
  logic [19:0] centred_y;
  logic [19:0] centre_x;
  logic [19:0] centre_y;
  logic        limits_ok;

  ifr_fit_adder #(
    .WIDTH (20)
  ) u_centre_x (
    .a        ({{4{sample_i[15]}}, sample_i}),
    .b        (~{result_p[47], result_p[47:29]}),
    .carry_in (1'b1),
    .sum      (centred_x)
  );

  ifr_fit_adder #(
    .WIDTH (20)
  ) u_centre_y (
    .a        ({{4{sample_q[15]}}, sample_q}),
    .b        (~{result_q[47], result_q[47:29]}),
    .carry_in (1'b1),
    .sum      (centred_y)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_x <= '0;
      centre_y <= '0;
      limits_ok <= 1'b0;
    end else begin
      centre_x <= centred_x;
      centre_y <= centred_y;
      limits_ok <= within_half(result_p) && within_half(result_q) && within_half(result_s)
                   && result_g[47:45] == 3'b000 && result_g[44:43] != 2'b00;
    end
  end

  // |y| > |x| exactly when y + x and y - x are both non-zero with one sign
  logic [20:0] centre_sum;
  logic [20:0] centre_difference;
  logic        steep;

  ifr_fit_adder #(
    .WIDTH (21)
  ) u_centre_sum (
    .a        ({centre_y[19], centre_y}),
    .b        ({centre_x[19], centre_x}),
    .carry_in (1'b0),
    .sum      (centre_sum)
  );

  ifr_fit_adder #(
    .WIDTH (21)
  ) u_centre_difference (
    .a        ({centre_y[19], centre_y}),
    .b        (~{centre_x[19], centre_x}),
    .carry_in (1'b1),
    .sum      (centre_difference)
  );

  always_comb begin
    steep = (centre_sum != '0) && (centre_difference != '0) && (centre_sum[20] == centre_difference[20]);
    if (!centre_y[19]) begin
      if (!centre_x[19]) begin
        finish_octant = steep ? 3'd1 : 3'd0;
      end else begin
        finish_octant = steep ? 3'd2 : 3'd3;
      end
    end else begin
      if (centre_x[19]) begin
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
    finish_conversion_ok = (special_bad == '0) && limits_ok;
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

  // Words with a store still in a MAC pipeline or in the write queue. A read
  // of such a word would return a stale value, which the static schedule must
  // never ask for.
  logic [31:0] store_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_pending <= '0;
    end else if (clear_pipes) begin
      store_pending <= '0;
    end else begin
      for (int u = 0; u < FIT_MACS; u++) begin
        if (unit_issue[u] && unit_last[u] && unit_tag[u][10]) begin
          store_pending[unit_tag[u][9:5]] <= 1'b1;
        end
      end
      if (write_now) begin
        store_pending[write_address[0][4:0]] <= 1'b0;
      end
    end
  end

  function automatic logic on_bus(input logic [4:0] code);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < BUSES; i++) begin
      if (bus_valid[i] && bus_destination[i] == code) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  logic [REGISTERS-1:0] bus_targets;

  always_comb begin
    bus_targets = '0;
    for (int i = 0; i < BUSES; i++) begin
      if (bus_valid[i]) begin
        bus_targets[bus_destination[i][3:0]] = 1'b1;
      end
    end
  end

  logic checks_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_enabled <= 1'b0;
    end else begin
      checks_enabled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_enabled && !clear_pipes) begin
      if (read_issue) begin
        assert (!store_pending[memory_word]);
      end
      assert (!(store_valid && write_count == 2'd2));
      assert (!(read_arriving && !read_pop && read_count == 3'(READ_DEPTH)));
      assert (read_outstanding == read_count + 3'(read_pending[0]) + 3'(read_pending[1]) + 3'(read_pending[2]));
      for (int u = 0; u < FIT_MACS; u++) begin
        if (unit_issue[u]) begin
          assert (unit_a_code[u] >= 5'(REGISTERS) || !busy[unit_a_code[u][3:0]] || on_bus(unit_a_code[u]));
          assert (unit_b_code[u] >= 5'(REGISTERS) || !busy[unit_b_code[u][3:0]] || on_bus(unit_b_code[u]));
        end
      end
      if (special_issue) begin
        assert (!busy[special_source[3:0]] || on_bus(special_source));
      end
      assert (arriving == bus_targets);
    end
  end

endmodule
