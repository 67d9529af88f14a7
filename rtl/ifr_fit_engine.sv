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
  output logic [3:0]        fit_sparse,
  output logic [3:0]        fit_fitted
);

  localparam int REGISTERS = 16;
  localparam int ACCUMULATORS = (4 + FIT_MACS - 1) / FIT_MACS;
  localparam int BUSES = FIT_MACS + 1;
  localparam int READ_DEPTH = 5;
  localparam int TAG_BITS = 11;
  localparam int COVERAGE_WINDOW = 24;

  localparam logic [4:0] CODE_SQ8 = 5'd20;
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
    LOOK,
    SELECT,
    RUN,
    DRAIN,
    CENTRE,
    FINISH,
    OCTANT
  } state_t;

  state_t state;

  // The clear is taken through a flop of its own, because it fans out to most
  // of the engine; the hand-off below also looks at the inputs themselves so
  // that no set leaves in the first cycle of a clear.
  logic restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= dp_clear || bist_done;
    end
  end

  // 1/32 turn or more either way
  function automatic logic moved_far(input logic [15:0] moved);
    return !(moved[15:11] == 5'b00000 || (moved[15:11] == 5'b11111 && moved[10:0] != '0));
  endfunction

  // no three neighbouring octants empty
  function automatic logic coverage_met(input logic [7:0] mask);
    return (~mask & ~{mask[6:0], mask[7]} & ~{mask[5:0], mask[7:6]}) == '0;
  endfunction

  // axis selection, one cycle to look at an axis and one to take it
  logic [1:0]       select_axis;
  logic [15:0]      phase_moved;
  logic [15:0]      look_moved;
  logic             eligible;
  logic             look_eligible;
  logic [7:0]       look_index;
  logic [7:0]       look_offset;
  logic [15:0]      look_phase;
  logic [3:0]       primed;
  logic [3:0][15:0] last_phase;
  logic [3:0][7:0]  coverage;
  logic [3:0][7:0]  previous_coverage;
  logic [3:0][4:0]  window_count;
  logic [3:0]       settled;
  logic [3:0]       sparse;
  logic [3:0]       fitted;
  logic [3:0][1:0]  skipped_looks;
  logic             look_forced;
  logic             step_forced;
  logic             step_start;

  // Motion since each axis's previous look, scanned one axis a cycle. A stage
  // that moves a whole number of turns between looks shows the same newest
  // phase at every look, so the rest rule alone would skip it for ever.
  logic [1:0]       scan_axis;
  logic [15:0]      scan_moved;
  logic [3:0][15:0] look_reference;
  logic [3:0]       changed;
  logic [3:0][7:0]  first_changed;

  // next axis, sampled a cycle ahead
  logic [1:0]  candidate_axis;
  logic [15:0] candidate_phase;
  logic [15:0] candidate_last_phase;
  logic [15:0] candidate_reference;
  logic [7:0]  candidate_index;
  logic [7:0]  candidate_first;
  logic        candidate_filled;
  logic        candidate_primed;
  logic        candidate_fitted;
  logic [1:0]  candidate_skipped;
  logic        candidate_changed;

  assign candidate_axis = (state == SELECT) ? select_axis + 2'd1 : select_axis;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_phase <= '0;
      candidate_last_phase <= '0;
      candidate_reference <= '0;
      candidate_index <= '0;
      candidate_first <= '0;
      candidate_filled <= 1'b0;
      candidate_primed <= 1'b0;
      candidate_fitted <= 1'b0;
      candidate_skipped <= '0;
      candidate_changed <= 1'b0;
    end else begin
      candidate_phase <= newest_phase[candidate_axis];
      candidate_last_phase <= last_phase[candidate_axis];
      candidate_reference <= look_reference[candidate_axis];
      candidate_index <= newest_index[candidate_axis][7:0];
      candidate_first <= first_changed[candidate_axis];
      candidate_filled <= hist_count[candidate_axis] != '0;
      candidate_primed <= primed[candidate_axis];
      candidate_fitted <= fitted[candidate_axis];
      candidate_skipped <= skipped_looks[candidate_axis];
      candidate_changed <= changed[candidate_axis];
    end
  end

  ifr_fit_adder #(
    .WIDTH (16)
  ) u_phase_moved (
    .a        (candidate_phase),
    .b        (~candidate_last_phase),
    .carry_in (1'b1),
    .sum      (phase_moved)
  );

  ifr_fit_adder #(
    .WIDTH (16)
  ) u_look_moved (
    .a        (candidate_phase),
    .b        (~candidate_reference),
    .carry_in (1'b1),
    .sum      (look_moved)
  );

  ifr_fit_adder #(
    .WIDTH (16)
  ) u_scan_moved (
    .a        (newest_phase[scan_axis]),
    .b        (~look_reference[scan_axis]),
    .carry_in (1'b1),
    .sum      (scan_moved)
  );

  // Skip while the phase is within 1/32 turn of the newest at the last counted
  // step and has not moved that far since the previous look. Until a set is passed
  // the fourth such look in a row steps anyway, because the uncorrected phase
  // of an ellipse whose offset is near its radius swings over a narrow range
  // and the rule alone then steps near a few fringe phases. A forced step is
  // not counted in the window and leaves last_phase alone.
  logic moved_since_look;
  logic resting;
  logic forced;

  assign moved_since_look = candidate_changed || moved_far(look_moved);
  assign resting = candidate_primed && !moved_far(phase_moved) && !moved_since_look;
  assign forced = resting && !candidate_fitted && candidate_skipped == 2'd3;
  assign eligible = candidate_filled && (!resting || forced);

  // The step fits a sample drawn from the span that runs from the first moved
  // sample, or else the first sample after the previous look, to the newest,
  // so that its phase follows neither the step timing nor the lane's phase.
  // A draw at or above the span loses its top bit; no offset is then more than
  // twice as likely as another. The span is cut at 127 samples.
  logic [15:0] offset_random;
  logic [7:0]  span;
  logic [6:0]  span_cut;
  logic [6:0]  span_mask;
  logic [6:0]  draw;
  logic [6:0]  offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_random <= 16'h0001;
    end else if (step_start) begin
      for (int i = 0; i < 8; i++) begin
        offset_random[8 + i] <= offset_random[i];
        offset_random[i] <= offset_random[8 + i] ^ offset_random[6 + i] ^ offset_random[5 + i] ^ offset_random[3 + i];
      end
    end
  end

  assign span = candidate_index - candidate_first + 8'd1;
  assign span_cut = span[7] ? 7'h7F : span[6:0];

  always_comb begin
    span_mask = span_cut;
    for (int i = 1; i < 7; i++) begin
      span_mask = span_mask | (span_cut >> i);
    end
    draw = offset_random[6:0] & span_mask;
    offset = (draw >= span_cut) ? (draw & (span_mask >> 1)) : draw;
    if (!candidate_primed) begin
      offset = '0;
    end
  end

  // the look of an axis takes its newest phase as the reference, clears its
  // flag and starts the next span after its newest sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_axis <= '0;
      look_reference <= '0;
      changed <= '0;
      first_changed <= '0;
    end else if (restart) begin
      changed <= '0;
    end else begin
      scan_axis <= scan_axis + 2'd1;
      if (moved_far(scan_moved) && !changed[scan_axis]) begin
        changed[scan_axis] <= 1'b1;
        first_changed[scan_axis] <= newest_index[scan_axis][7:0];
      end
      if (state == LOOK) begin
        look_reference[select_axis] <= candidate_phase;
        changed[select_axis] <= 1'b0;
        first_changed[select_axis] <= candidate_index + 8'd1;
      end
    end
  end

  // microprogram, one word per issue cycle; the address of the next word is
  // kept in a flop so that the ROM is the only logic in front of the word register
  logic [7:0] rom_address;

  logic                       rom_row_first;
  logic                       rom_row_end;
  logic                       rom_memory_read;
  logic [4:0]                 rom_memory_word;
  logic [2:0]                 rom_special_operation;
  logic [1:0]                 rom_special_tag;
  logic [4:0]                 rom_special_source;
  logic [4:0]                 rom_special_destination;
  logic [REGISTERS-1:0]       rom_need_registers;
  logic                       rom_need_sample;
  logic                       rom_need_read;
  logic [REGISTERS-1:0]       rom_set_registers;
  logic [1:0]                 rom_acc_index;
  logic [FIT_MACS-1:0]        rom_unit_enable;
  logic [FIT_MACS-1:0]        rom_unit_first;
  logic [FIT_MACS-1:0]        rom_unit_last;
  logic [FIT_MACS-1:0]        rom_unit_negate;
  logic [FIT_MACS-1:0]        rom_unit_forget;
  logic [FIT_MACS-1:0]        rom_unit_store;
  logic [FIT_MACS-1:0]        rom_unit_pop;
  logic [FIT_MACS-1:0][4:0]   rom_unit_a;
  logic [FIT_MACS-1:0][4:0]   rom_unit_b;
  logic [FIT_MACS-1:0][4:0]   rom_unit_c;
  logic [FIT_MACS-1:0][4:0]   rom_unit_shift;
  logic [FIT_MACS-1:0][4:0]   rom_unit_destination;
  logic [FIT_MACS-1:0][4:0]   rom_unit_word;

  ifr_fit_microcode #(
    .FIT_MACS (FIT_MACS)
  ) u_microcode (
    .address             (rom_address),
    .row_first           (rom_row_first),
    .row_end             (rom_row_end),
    .memory_read         (rom_memory_read),
    .memory_word         (rom_memory_word),
    .special_operation   (rom_special_operation),
    .special_tag         (rom_special_tag),
    .special_source      (rom_special_source),
    .special_destination (rom_special_destination),
    .need_registers      (rom_need_registers),
    .need_sample         (rom_need_sample),
    .need_read           (rom_need_read),
    .set_registers       (rom_set_registers),
    .acc_index           (rom_acc_index),
    .unit_enable         (rom_unit_enable),
    .unit_first          (rom_unit_first),
    .unit_last           (rom_unit_last),
    .unit_negate         (rom_unit_negate),
    .unit_forget         (rom_unit_forget),
    .unit_store          (rom_unit_store),
    .unit_pop            (rom_unit_pop),
    .unit_a              (rom_unit_a),
    .unit_b              (rom_unit_b),
    .unit_c              (rom_unit_c),
    .unit_shift          (rom_unit_shift),
    .unit_destination    (rom_unit_destination),
    .unit_word           (rom_unit_word)
  );

  // current word
  logic                       row_first;
  logic                       row_end;
  logic                       memory_read;
  logic [4:0]                 memory_word;
  logic [2:0]                 special_operation;
  logic [1:0]                 special_tag;
  logic [4:0]                 special_source;
  logic [4:0]                 special_destination;
  logic [REGISTERS-1:0]       need_registers;
  logic                       need_sample;
  logic                       need_read;
  logic [REGISTERS-1:0]       set_registers;
  logic [1:0]                 acc_index;
  logic [FIT_MACS-1:0]        unit_enable;
  logic [FIT_MACS-1:0]        unit_first;
  logic [FIT_MACS-1:0]        unit_last;
  logic [FIT_MACS-1:0]        unit_negate;
  logic [FIT_MACS-1:0]        unit_forget;
  logic [FIT_MACS-1:0]        unit_store;
  logic [FIT_MACS-1:0]        unit_pop;
  logic [FIT_MACS-1:0][4:0]   unit_a;
  logic [FIT_MACS-1:0][4:0]   unit_b;
  logic [FIT_MACS-1:0][4:0]   unit_c;
  logic [FIT_MACS-1:0][4:0]   unit_shift;
  logic [FIT_MACS-1:0][4:0]   unit_destination;
  logic [FIT_MACS-1:0][4:0]   unit_word;

  // register file, busy bits and result buses
  logic [REGISTERS-1:0][47:0] registers;
  logic [REGISTERS-1:0]       busy;
  logic                       sample_busy;
  logic [15:0]                sample_i;
  logic [15:0]                sample_q;

  logic [BUSES-1:0]        bus_valid;
  logic [BUSES-1:0][4:0]   bus_destination;
  logic [BUSES-1:0][47:0]  bus_data;

  // Registers that each result bus carries in the next cycle. A busy bit is
  // cleared two cycles before its result reaches the bus, so that a consumer
  // issued then finds the value on the bus in its operand stage.
  logic [BUSES-1:0][REGISTERS-1:0] arriving;
  logic [REGISTERS-1:0]            arriving_any;
  logic [BUSES-1:0][REGISTERS-1:0] leaving;
  logic [BUSES-1:0][REGISTERS-1:0] writing;
  logic [BUSES-1:0][REGISTERS-1:0] unwriting;

  // state reads arrive in order into a small ring; a read is claimed at issue
  // and taken from the ring in the operand stage of the next cycle
  logic [READ_DEPTH-1:0][47:0] read_queue;
  logic [READ_DEPTH-1:0]       read_write_pointer;
  logic [READ_DEPTH-1:0]       read_read_pointer;
  logic [2:0]                  read_pending;
  logic                        read_arriving;
  logic [47:0]                 read_head;
  logic [2:0]                  read_outstanding;
  logic [2:0]                  read_arrived;
  logic                        read_available;

  // No forgetting in a step whose covariance has a diagonal at or above its
  // start value (2^14), seen as the diagonals arrive in pass A; the
  // covariance of a direction that the samples do not excite would otherwise
  // grow until it saturates and the steps go bad.
  logic [2:0] read_diagonal;
  logic       forget_blocked;

  // A set is passed only from a step whose diagonals are all below an eighth
  // of the start value. Four or fewer fringe phases leave a direction of the
  // conic unseen, and its diagonal then stays near the start value.
  logic       unexcited;

  assign read_arriving = read_pending[2];
  assign read_available = (read_arrived != '0);

  // write queue towards the state memory
  logic [1:0]       write_count;
  logic [1:0][7:0]  write_address;
  logic [1:0][47:0] write_data;
  logic             write_now;

  assign write_now = (write_count != '0);

  // Readiness of the whole row, checked before its first word. It is found a
  // cycle ahead into ready (below), so that issue starts from flops; the
  // direct form is kept for the assertion that the two agree.
  logic row_ready;
  logic ready;
  logic running;
  logic issue;

  always_comb begin
    row_ready = (need_registers & busy) == '0;
    if (need_sample && sample_busy) begin
      row_ready = 1'b0;
    end
    if (need_read && !read_available) begin
      row_ready = 1'b0;
    end
    if (memory_read && (write_now || read_outstanding == 3'(READ_DEPTH))) begin
      row_ready = 1'b0;
    end
  end

  assign running = (state == RUN) && !row_end;
  assign issue = running && (!row_first || ready);

  logic special_issue;
  logic read_issue;
  logic read_claim;

  assign special_issue = issue && special_operation != '0;
  assign read_issue = issue && memory_read;
  assign read_claim = issue && (unit_pop != '0);

  // operand select, decoded in the issue cycle against the registers that the
  // buses will carry, so that the operand stage is a plain AND-OR multiplexer
  localparam int SOURCE_SQ8 = REGISTERS + BUSES;
  localparam int SOURCE_SI = SOURCE_SQ8 + 1;
  localparam int SOURCE_SQ = SOURCE_SQ8 + 2;
  localparam int SOURCE_ONE2 = SOURCE_SQ8 + 3;
  localparam int SOURCE_HALF3 = SOURCE_SQ8 + 4;
  localparam int SOURCE_MEM = SOURCE_SQ8 + 5;
  localparam int SOURCES = SOURCE_SQ8 + 6;

  function automatic logic [SOURCES-1:0] source_select(input logic [4:0] code);
    logic [SOURCES-1:0] select;
    select = '0;
    if (code < 5'(REGISTERS)) begin
      for (int i = 0; i < BUSES; i++) begin
        select[REGISTERS + i] = arriving[i][code[3:0]];
      end
      select[int'(code[3:0])] = !arriving_any[code[3:0]];
    end else begin
      case (code)
        CODE_SQ8: select[SOURCE_SQ8] = 1'b1;
        CODE_SI: select[SOURCE_SI] = 1'b1;
        CODE_SQ: select[SOURCE_SQ] = 1'b1;
        CODE_ONE2: select[SOURCE_ONE2] = 1'b1;
        CODE_HALF3: select[SOURCE_HALF3] = 1'b1;
        CODE_MEM: select[SOURCE_MEM] = 1'b1;
        default: select = '0;
      endcase
    end
    return select;
  endfunction

  function automatic logic [47:0] source_value(input logic [SOURCES-1:0] select);
    logic [47:0] value;
    value = '0;
    for (int r = 0; r < REGISTERS; r++) begin
      if (select[r]) begin
        value = value | registers[r];
      end
    end
    for (int i = 0; i < BUSES; i++) begin
      if (select[REGISTERS + i]) begin
        value = value | bus_data[i];
      end
    end
    if (select[SOURCE_SQ8]) begin
      value = value | {{7{sample_q[15]}}, sample_q, 25'b0};
    end
    if (select[SOURCE_SI]) begin
      value = value | {sample_i[15], sample_i, 31'b0};
    end
    if (select[SOURCE_SQ]) begin
      value = value | {sample_q[15], sample_q, 31'b0};
    end
    if (select[SOURCE_ONE2]) begin
      value = value | VALUE_ONE2;
    end
    if (select[SOURCE_HALF3]) begin
      value = value | VALUE_HALF3;
    end
    if (select[SOURCE_MEM]) begin
      value = value | read_head;
    end
    return value;
  endfunction

  // Operand stage. Every select is held twice, for the upper and the lower
  // half of the operand, to halve its load; the second copy is stored
  // inverted so that synthesis does not merge the two flops.
  logic [FIT_MACS-1:0]               operand_valid;
  logic [FIT_MACS-1:0]               operand_pop;
  logic [FIT_MACS-1:0]               operand_first;
  logic [FIT_MACS-1:0]               operand_last;
  logic [FIT_MACS-1:0]               operand_negate;
  logic [FIT_MACS-1:0]               operand_forget;
  logic [FIT_MACS-1:0][1:0]          operand_index;
  logic [FIT_MACS-1:0][4:0]          operand_shift;
  logic [FIT_MACS-1:0][TAG_BITS-1:0] operand_tag;
  logic [FIT_MACS-1:0][SOURCES-1:0]  operand_a_select;
  logic [FIT_MACS-1:0][SOURCES-1:0]  operand_b_select;
  logic [FIT_MACS-1:0][SOURCES-1:0]  operand_a_unselect;
  logic [FIT_MACS-1:0][SOURCES-1:0]  operand_b_unselect;
  logic [FIT_MACS-1:0][2:0]          operand_c_select;
  logic [FIT_MACS-1:0][4:0]          operand_a_code;
  logic [FIT_MACS-1:0][4:0]          operand_b_code;
  logic                              special_valid;
  logic [2:0]                        special_stage_operation;
  logic [1:0]                        special_stage_tag;
  logic [4:0]                        special_stage_destination;
  logic [4:0]                        special_stage_source;
  logic [SOURCES-1:0]                special_select;
  logic [SOURCES-1:0]                special_unselect;
  logic                              clear_pipes;

  // restart and the CLEAR cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pipes <= 1'b1;
    end else begin
      clear_pipes <= dp_clear || bist_done || restart;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= '0;
      operand_pop <= '0;
      operand_first <= '0;
      operand_last <= '0;
      operand_negate <= '0;
      operand_forget <= '0;
      operand_index <= '0;
      operand_shift <= '0;
      operand_tag <= '0;
      operand_a_select <= '0;
      operand_b_select <= '0;
      operand_a_unselect <= '1;
      operand_b_unselect <= '1;
      operand_c_select <= '0;
      operand_a_code <= '0;
      operand_b_code <= '0;
      special_valid <= 1'b0;
      special_stage_operation <= '0;
      special_stage_tag <= '0;
      special_stage_destination <= '0;
      special_stage_source <= '0;
      special_select <= '0;
      special_unselect <= '1;
    end else begin
      for (int u = 0; u < FIT_MACS; u++) begin
        operand_valid[u] <= issue && unit_enable[u] && !clear_pipes;
        operand_pop[u] <= issue && unit_pop[u] && !clear_pipes;
        operand_first[u] <= unit_first[u];
        operand_last[u] <= unit_last[u];
        operand_negate[u] <= unit_negate[u];
        operand_forget[u] <= unit_forget[u] && !forget_blocked;
        operand_index[u] <= acc_index;
        operand_shift[u] <= unit_shift[u];
        operand_tag[u] <= {unit_store[u] && unit_last[u], unit_word[u], unit_last[u] ? unit_destination[u] : CODE_MEM};
        operand_a_select[u] <= source_select(unit_a[u]);
        operand_b_select[u] <= source_select(unit_b[u]);
        operand_a_unselect[u] <= ~source_select(unit_a[u]);
        operand_b_unselect[u] <= ~source_select(unit_b[u]);
        operand_c_select[u] <= {unit_c[u] == CODE_MEM, unit_c[u] == CODE_LAMBDA, unit_c[u] == CODE_ONE8};
        operand_a_code[u] <= unit_a[u];
        operand_b_code[u] <= unit_b[u];
      end
      special_valid <= special_issue && !clear_pipes;
      special_stage_operation <= special_operation;
      special_stage_tag <= special_tag;
      special_stage_destination <= special_destination;
      special_stage_source <= special_source;
      special_select <= source_select(special_source);
      special_unselect <= ~source_select(special_source);
    end
  end

  logic [FIT_MACS-1:0]               unit_busy;
  logic [FIT_MACS-1:0]               unit_next_valid;
  logic [FIT_MACS-1:0][TAG_BITS-1:0] unit_next_tag;
  logic [FIT_MACS-1:0]               unit_result_valid;
  logic [FIT_MACS-1:0][TAG_BITS-1:0] unit_result_tag;
  logic [FIT_MACS-1:0][47:0]         unit_result;

  for (genvar u = 0; u < FIT_MACS; u++) begin : g_mac
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [47:0] value_c;

    assign value_a = {source_value(operand_a_select[u])[47:32], source_value(~operand_a_unselect[u])[31:16]};
    assign value_b = {source_value(operand_b_select[u])[47:32], source_value(~operand_b_unselect[u])[31:16]};

    always_comb begin
      value_c = '0;
      if (operand_c_select[u][0]) begin
        value_c = value_c | VALUE_ONE8;
      end
      if (operand_c_select[u][1]) begin
        value_c = value_c | VALUE_LAMBDA;
      end
      if (operand_c_select[u][2]) begin
        value_c = value_c | read_head;
      end
    end

    ifr_fit_mac #(
      .ACCUMULATORS (ACCUMULATORS),
      .TAG_BITS     (TAG_BITS)
    ) u_mac (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear_pipes),
      .issue        (operand_valid[u]),
      .acc_index    (operand_index[u]),
      .first        (operand_first[u]),
      .last         (operand_last[u]),
      .negate       (operand_negate[u]),
      .forget       (operand_forget[u]),
      .operand_a    (value_a),
      .operand_b    (value_b),
      .addend       (value_c),
      .shift        (operand_shift[u]),
      .tag          (operand_tag[u]),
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

  // special functions, issued with the first word of a row
  logic [2:0] special_bad;
  logic       special_busy;
  logic       special_next_valid;
  logic [4:0] special_next_destination;

  ifr_fit_sfu u_sfu (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear_pipes),
    .step_start         (step_start),
    .issue              (special_valid),
    .operation          (special_stage_operation),
    .tag                (special_stage_tag),
    .operand            ({source_value(special_select)[47:24], source_value(~special_unselect)[23:0]}),
    .destination        (special_stage_destination),
    .next_valid         (special_next_valid),
    .next_destination   (special_next_destination),
    .result_valid       (bus_valid[FIT_MACS]),
    .result_destination (bus_destination[FIT_MACS]),
    .result             (bus_data[FIT_MACS]),
    .bad                (special_bad),
    .busy               (special_busy)
  );

  // busy bits: set at the issue of a producer, cleared two cycles before its
  // result is on a bus
  always_comb begin
    leaving = '0;
    for (int u = 0; u < FIT_MACS; u++) begin
      if (unit_next_valid[u] && unit_next_tag[u][4:0] != CODE_MEM) begin
        leaving[u][unit_next_tag[u][3:0]] = 1'b1;
      end
    end
    if (special_next_valid && special_next_destination != CODE_MEM) begin
      leaving[FIT_MACS][special_next_destination[3:0]] = 1'b1;
    end
  end

  logic [REGISTERS-1:0] leaving_any;

  always_comb begin
    leaving_any = '0;
    for (int i = 0; i < BUSES; i++) begin
      leaving_any = leaving_any | leaving[i];
    end
  end

  // The write enables of the register file are the arrival vector of the
  // cycle before, already decoded. They are held twice, one copy per half
  // word, the second inverted so that synthesis keeps both flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
      arriving_any <= '0;
      writing <= '0;
      unwriting <= '1;
      busy <= '0;
    end else if (clear_pipes) begin
      arriving <= '0;
      arriving_any <= '0;
      writing <= '0;
      unwriting <= '1;
      busy <= '0;
    end else begin
      arriving <= leaving;
      arriving_any <= leaving_any;
      writing <= arriving;
      unwriting <= ~arriving;
      busy <= (busy & ~leaving_any) | (issue ? set_registers : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      registers <= '0;
    end else begin
      for (int i = 0; i < BUSES; i++) begin
        for (int r = 0; r < REGISTERS; r++) begin
          if (writing[i][r]) begin
            registers[r][47:24] <= bus_data[i][47:24];
          end
          if (!unwriting[i][r]) begin
            registers[r][23:0] <= bus_data[i][23:0];
          end
        end
      end
    end
  end

  // read ring
  logic read_pop;

  assign read_pop = (operand_pop != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_outstanding <= '0;
      read_arrived <= '0;
      read_write_pointer <= READ_DEPTH'(1);
      read_read_pointer <= READ_DEPTH'(1);
    end else if (clear_pipes) begin
      read_outstanding <= '0;
      read_arrived <= '0;
      read_write_pointer <= READ_DEPTH'(1);
      read_read_pointer <= READ_DEPTH'(1);
    end else begin
      read_outstanding <= read_outstanding + 3'(read_issue) - 3'(read_claim);
      read_arrived <= read_arrived + 3'(read_pending[1]) - 3'(read_claim);
      if (read_arriving) begin
        read_write_pointer <= {read_write_pointer[READ_DEPTH-2:0], read_write_pointer[READ_DEPTH-1]};
      end
      if (read_pop) begin
        read_read_pointer <= {read_read_pointer[READ_DEPTH-2:0], read_read_pointer[READ_DEPTH-1]};
      end
    end
  end

  // oldest read word, kept in a flop
  logic [READ_DEPTH-1:0] read_next_pointer;

  always_comb begin
    read_next_pointer = read_read_pointer;
    if (clear_pipes) begin
      read_next_pointer = READ_DEPTH'(1);
    end else if (read_pop) begin
      read_next_pointer = {read_read_pointer[READ_DEPTH-2:0], read_read_pointer[READ_DEPTH-1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_head <= '0;
    end else begin
      read_head <= '0;
      for (int i = 0; i < READ_DEPTH; i++) begin
        if (read_next_pointer[i]) begin
          read_head <= (read_arriving && read_write_pointer[i]) ? state_dout : read_queue[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue <= '0;
    end else if (read_arriving) begin
      for (int i = 0; i < READ_DEPTH; i++) begin
        if (read_write_pointer[i]) begin
          read_queue[i] <= state_dout;
        end
      end
    end
  end

  // word register and sequencing; only the address and the row flags see the
  // clear, because every other field acts through issue alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rom_address <= '0;
      row_first <= 1'b0;
      row_end <= 1'b0;
    end else if (clear_pipes || (state != RUN && !step_start)) begin
      rom_address <= '0;
      row_first <= 1'b0;
      row_end <= 1'b0;
    end else if (step_start || issue) begin
      rom_address <= rom_address + 8'd1;
      row_first <= rom_row_first;
      row_end <= rom_row_end;
    end
  end

  // The other fields are taken without an enable: the ROM word goes into a
  // flop every cycle and the current word is picked from it or from the held
  // copy by a flop, so that issue drives no wide load enable.
  localparam int FIELD_BITS = 57 + 37 * FIT_MACS;

  logic [FIELD_BITS-1:0] rom_fields;
  logic [FIELD_BITS-1:0] fresh_fields;
  logic [FIELD_BITS-1:0] held_fields;
  logic [FIELD_BITS-1:0] word_fields;
  logic                  loaded;

  assign rom_fields = {
    rom_memory_read, rom_memory_word, rom_special_operation, rom_special_tag, rom_special_source,
    rom_special_destination, rom_need_registers, rom_need_sample, rom_need_read, rom_set_registers,
    rom_acc_index, rom_unit_enable, rom_unit_first, rom_unit_last, rom_unit_negate, rom_unit_forget,
    rom_unit_store, rom_unit_pop, rom_unit_a, rom_unit_b, rom_unit_c, rom_unit_shift, rom_unit_destination,
    rom_unit_word
  };

  assign word_fields = loaded ? fresh_fields : held_fields;

  assign {
    memory_read, memory_word, special_operation, special_tag, special_source, special_destination,
    need_registers, need_sample, need_read, set_registers, acc_index, unit_enable, unit_first, unit_last,
    unit_negate, unit_forget, unit_store, unit_pop, unit_a, unit_b, unit_c, unit_shift, unit_destination,
    unit_word
  } = word_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_fields <= '0;
      held_fields <= '0;
      loaded <= 1'b0;
    end else begin
      fresh_fields <= rom_fields;
      held_fields <= word_fields;
      loaded <= step_start || issue;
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
  logic        finish_covered;

  assign step_start = (state == SELECT) && look_eligible && !restart;
  assign drained = (busy == '0) && !sample_busy && (operand_valid == '0) && (unit_busy == '0) && !special_valid && !special_busy
                   && (read_outstanding == '0) && !write_now && !state_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      select_axis <= '0;
      look_eligible <= 1'b0;
      look_index <= '0;
      look_offset <= '0;
      look_phase <= '0;
      step_axis <= '0;
      step_phase <= '0;
      init_address <= '0;
      primed <= '0;
      last_phase <= '0;
      coverage <= '0;
      previous_coverage <= '0;
      window_count <= '0;
      settled <= '0;
      sparse <= '0;
      fitted <= '0;
      skipped_looks <= '0;
      look_forced <= 1'b0;
      step_forced <= 1'b0;
    end else if (restart) begin
      state <= CLEAR;
      primed <= '0;
      coverage <= '0;
      previous_coverage <= '0;
      window_count <= '0;
      settled <= '0;
      sparse <= '0;
      fitted <= '0;
      skipped_looks <= '0;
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
        LOOK: begin
          state <= SELECT;
          look_eligible <= eligible;
          look_forced <= forced;
          look_index <= candidate_index;
          look_offset <= {1'b0, offset};
          look_phase <= candidate_phase;
          skipped_looks[select_axis] <= eligible ? 2'd0 : candidate_skipped + 2'd1;
        end
        SELECT: begin
          select_axis <= select_axis + 2'd1;
          state <= LOOK;
          if (look_eligible) begin
            state <= RUN;
            step_axis <= select_axis;
            step_phase <= look_phase;
            step_forced <= look_forced;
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
          state <= OCTANT;
        end
        OCTANT: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= LOOK;
          if (finish_rls_ok) begin
            primed[step_axis] <= 1'b1;
            coverage[step_axis] <= finish_coverage;
          end
          if (finish_rls_ok && !step_forced) begin
            last_phase[step_axis] <= step_phase;
            window_count[step_axis] <= step_window + 5'd1;

            // the first window after a clear is dropped, because the centre
            // still moves by much of the radius from one step to the next
            if (step_window == 5'(COVERAGE_WINDOW - 1)) begin
              coverage[step_axis] <= '0;
              window_count[step_axis] <= '0;
              settled[step_axis] <= 1'b1;
              if (step_settled) begin
                previous_coverage[step_axis] <= finish_coverage;
                sparse[step_axis] <= !finish_covered;
              end
            end
          end
          if (finish_covered && finish_conversion_ok) begin
            fitted[step_axis] <= 1'b1;
          end
        end
        default: state <= CLEAR;
      endcase
    end
  end

  // sample fetch: request until granted, data in the third cycle after
  logic sample_busy_next;

  always_comb begin
    sample_busy_next = sample_busy;
    if (step_start) begin
      sample_busy_next = 1'b1;
    end
    if (grant_pipe[2]) begin
      sample_busy_next = 1'b0;
    end
    if (restart) begin
      sample_busy_next = 1'b0;
    end
  end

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
        sample_addr <= look_index - look_offset;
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

  // write queue words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else begin
      case ({store_valid, write_now})
        2'b10: begin
          write_address[write_count[0]] <= store_address;
          write_data[write_count[0]] <= store_data;
        end
        2'b01: begin
          write_address[0] <= write_address[1];
          write_data[0] <= write_data[1];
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
      write_count <= '0;
    end else if (clear_pipes) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 2'(store_valid) - 2'(write_now);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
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
      end else if (write_now) begin
        // a step whose denominator was not positive writes nothing back
        state_men <= !special_bad[0];
        state_wen <= !special_bad[0];
      end else if (read_issue) begin
        state_men <= 1'b1;
        state_ren <= 1'b1;
      end
    end
  end

  logic word_diagonal;

  assign word_diagonal = memory_word == 5'd0 || memory_word == 5'd5 || memory_word == 5'd9 || memory_word == 5'd12
                         || memory_word == 5'd14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_diagonal <= '0;
      forget_blocked <= 1'b0;
      unexcited <= 1'b0;
    end else begin
      read_diagonal <= {read_diagonal[1:0], word_diagonal};
      if (step_start) begin
        forget_blocked <= 1'b0;
      end else if (read_arriving && read_diagonal[2] && !state_dout[47] && state_dout[46]) begin
        forget_blocked <= 1'b1;
      end
      if (step_start) begin
        unexcited <= 1'b0;
      end else if (read_arriving && read_diagonal[2] && !state_dout[47] && state_dout[46:43] != '0) begin
        unexcited <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_addr <= '0;
      state_din <= '0;
    end else begin
      if (state == INIT) begin
        state_addr <= init_address;
        state_din <= init_value;
      end else if (write_now) begin
        state_addr <= write_address[0];
        state_din <= write_data[0];
      end else if (read_issue) begin
        state_addr <= {step_axis, 1'b0, memory_word};
      end
    end
  end

  // readiness for the next cycle
  function automatic logic word_ready(input logic [REGISTERS-1:0] need, input logic need_samples, input logic need_memory,
                                      input logic reads, input logic [REGISTERS-1:0] busy_after,
                                      input logic available_after, input logic full_after, input logic writing_after);
    logic result;
    result = (need & busy_after) == '0;
    if (need_samples && sample_busy_next) begin
      result = 1'b0;
    end
    if (need_memory && !available_after) begin
      result = 1'b0;
    end
    if (reads && (writing_after || full_after)) begin
      result = 1'b0;
    end
    return result;
  endfunction

  logic [REGISTERS-1:0] busy_held;
  logic [REGISTERS-1:0] busy_issued;
  logic [2:0]           arrived_held;
  logic [2:0]           arrived_issued;
  logic [2:0]           outstanding_issued;
  logic                 write_after;
  logic                 ready_rom_issued;
  logic                 ready_rom_held;
  logic                 ready_current_held;

  always_comb begin
    busy_held = busy & ~leaving_any;
    busy_issued = busy_held | set_registers;
    arrived_held = read_arrived + 3'(read_pending[1]);
    arrived_issued = arrived_held - 3'(unit_pop != '0);
    outstanding_issued = read_outstanding + 3'(memory_read) - 3'(unit_pop != '0);
    write_after = (write_count + 2'(store_valid) - 2'(write_now)) != '0;
    ready_rom_issued = word_ready(rom_need_registers, rom_need_sample, rom_need_read, rom_memory_read, busy_issued,
                                  arrived_issued != '0, outstanding_issued == 3'(READ_DEPTH), write_after);
    ready_rom_held = word_ready(rom_need_registers, rom_need_sample, rom_need_read, rom_memory_read, busy_held,
                                arrived_held != '0, read_outstanding == 3'(READ_DEPTH), write_after);
    ready_current_held = word_ready(need_registers, need_sample, need_read, memory_read, busy_held,
                                    arrived_held != '0, read_outstanding == 3'(READ_DEPTH), write_after);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (issue) begin
      ready <= ready_rom_issued;
    end else if (step_start) begin
      ready <= ready_rom_held;
    end else begin
      ready <= ready_current_held;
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

  logic [2:0] octant;

  always_comb begin
    steep = (centre_sum != '0) && (centre_difference != '0) && (centre_sum[20] == centre_difference[20]);
    if (!centre_y[19]) begin
      if (!centre_x[19]) begin
        octant = steep ? 3'd1 : 3'd0;
      end else begin
        octant = steep ? 3'd2 : 3'd3;
      end
    end else begin
      if (centre_x[19]) begin
        octant = steep ? 3'd5 : 3'd4;
      end else begin
        octant = steep ? 3'd6 : 3'd7;
      end
    end
  end

  // octant stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_octant <= '0;
    end else begin
      finish_octant <= octant;
    end
  end

  // coverage of the stepping axis
  logic [7:0] step_coverage;
  logic [7:0] step_previous;
  logic [4:0] step_window;
  logic       step_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_coverage <= '0;
      step_previous <= '0;
      step_window <= '0;
      step_settled <= 1'b0;
    end else begin
      step_coverage <= coverage[step_axis];
      step_previous <= previous_coverage[step_axis];
      step_window <= window_count[step_axis];
      step_settled <= settled[step_axis];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_rls_ok <= 1'b0;
      finish_conversion_ok <= 1'b0;
    end else begin
      finish_rls_ok <= !special_bad[0];
      finish_conversion_ok <= (special_bad == '0) && limits_ok;
    end
  end

  always_comb begin
    finish_coverage = step_coverage;
    if (finish_rls_ok) begin
      finish_coverage = step_coverage | (8'd1 << finish_octant);
    end
  end

  // the set is loaded without regard to a clear; only the pulses see it
  logic handing_off;

  assign finish_covered = step_settled && !unexcited && coverage_met(finish_coverage | step_previous);
  assign handing_off = state == FINISH && finish_covered;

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
      if (handing_off && !restart && !dp_clear && !bist_done) begin
        param_update <= finish_conversion_ok;
        fit_rejected_set <= !finish_conversion_ok;
      end
      if (handing_off && finish_conversion_ok) begin
        param_axis <= step_axis;
        param_p <= result_p[44:29];
        param_q <= result_q[44:29];
        param_g <= result_g[45:30];
        param_s <= result_s[44:29];
        param_c <= result_c[45:30];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      fit_coverage[a] = settled[a] && coverage_met(coverage[a] | previous_coverage[a]);
    end
  end

  assign fit_sparse = sparse;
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
        if (issue && unit_enable[u] && unit_last[u] && unit_store[u]) begin
          store_pending[unit_word[u]] <= 1'b1;
        end
      end
      if (write_now) begin
        store_pending[write_address[0][4:0]] <= 1'b0;
      end
    end
  end

  logic [BUSES-1:0][REGISTERS-1:0] bus_targets;
  logic [REGISTERS-1:0]            bus_targets_any;

  always_comb begin
    bus_targets = '0;
    bus_targets_any = '0;
    for (int i = 0; i < BUSES; i++) begin
      if (bus_valid[i]) begin
        bus_targets[i][bus_destination[i][3:0]] = 1'b1;
        bus_targets_any[bus_destination[i][3:0]] = 1'b1;
      end
    end
  end

  logic       checks_enabled;
  logic [2:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_enabled <= 1'b0;
      read_count <= '0;
    end else begin
      checks_enabled <= 1'b1;
      read_count <= clear_pipes ? '0 : read_count + 3'(read_arriving) - 3'(read_pop);
    end
  end

  function automatic logic operand_fresh(input logic [SOURCES-1:0] select, input logic [4:0] code);
    logic fresh;
    fresh = 1'b1;
    if (code < 5'(REGISTERS)) begin
      fresh = select[int'(code[3:0])] ? !bus_targets_any[code[3:0]] : 1'b0;
      for (int i = 0; i < BUSES; i++) begin
        if (select[REGISTERS + i]) begin
          fresh = bus_targets[i][code[3:0]];
        end
      end
    end
    return fresh;
  endfunction

  always_ff @(posedge clk) begin
    if (checks_enabled && !clear_pipes) begin
      if (read_issue) begin
        assert (!store_pending[memory_word]);
      end
      assert (!(store_valid && write_count == 2'd2));
      assert (!(read_arriving && !read_pop && read_count == 3'(READ_DEPTH)));
      assert (!(read_pop && read_count == '0));
      assert (read_outstanding == read_arrived + 3'(read_pending[0]) + 3'(read_pending[1]));
      for (int u = 0; u < FIT_MACS; u++) begin
        if (issue && unit_enable[u]) begin
          assert (unit_a[u] >= 5'(REGISTERS) || !busy[unit_a[u][3:0]]);
          assert (unit_b[u] >= 5'(REGISTERS) || !busy[unit_b[u][3:0]]);
        end
        if (operand_valid[u]) begin
          assert (operand_fresh(operand_a_select[u], operand_a_code[u]));
          assert (operand_fresh(operand_b_select[u], operand_b_code[u]));
        end
      end
      if (special_issue) begin
        assert (!busy[special_source[3:0]]);
      end
      if (special_valid) begin
        assert (operand_fresh(special_select, special_stage_source));
      end
      assert (writing == bus_targets);
      for (int i = 0; i < READ_DEPTH; i++) begin
        if (read_read_pointer[i] && read_count != '0) begin
          assert (read_head == read_queue[i]);
        end
      end
      if (running && row_first && !restart) begin
        assert (ready == row_ready);
      end
    end
  end

endmodule
