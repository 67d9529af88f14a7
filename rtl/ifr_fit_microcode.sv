module ifr_fit_microcode #(
  parameter int FIT_MACS = 1
) (
  input  logic [7:0]                 address,
  output logic                       row_first,
  output logic                       row_end,
  output logic                       memory_read,
  output logic [4:0]                 memory_word,
  output logic [2:0]                 special_operation,
  output logic [1:0]                 special_tag,
  output logic [4:0]                 special_source,
  output logic [4:0]                 special_destination,
  output logic [15:0]                need_registers,
  output logic                       need_sample,
  output logic                       need_read,
  output logic [15:0]                set_registers,
  output logic [1:0]                 acc_index,
  output logic [FIT_MACS-1:0]        unit_enable,
  output logic [FIT_MACS-1:0]        unit_first,
  output logic [FIT_MACS-1:0]        unit_last,
  output logic [FIT_MACS-1:0]        unit_negate,
  output logic [FIT_MACS-1:0]        unit_forget,
  output logic [FIT_MACS-1:0]        unit_store,
  output logic [FIT_MACS-1:0]        unit_pop,
  output logic [FIT_MACS-1:0][4:0]   unit_a,
  output logic [FIT_MACS-1:0][4:0]   unit_b,
  output logic [FIT_MACS-1:0][4:0]   unit_c,
  output logic [FIT_MACS-1:0][4:0]   unit_shift,
  output logic [FIT_MACS-1:0][4:0]   unit_destination,
  output logic [FIT_MACS-1:0][4:0]   unit_word
);

  localparam int ROW_BITS = 166;
  localparam int SLOT_BASE = 22;
  localparam int SLOT_BITS = 36;
  localparam int ROWS = 116;

  localparam int SFU_NORM = 1;
  localparam int SFU_SEED = 2;
  localparam int SFU_SEED_LOW = 3;
  localparam int SFU_DENORM = 4;

  localparam int NONE = 0;
  localparam int FIRST = 1;
  localparam int NEG = 2;
  localparam int FORGET = 4;

  // operand codes beside the 16 registers
  localparam int SQ8 = 20;
  localparam int ZERO = 24;
  localparam int SI = 25;
  localparam int SQ = 26;
  localparam int ONE2 = 27;
  localparam int ONE8 = 28;
  localparam int HALF3 = 29;
  localparam int LAMBDA = 30;
  localparam int MEM = 31;
  localparam int NO_REGISTER = 31;

  localparam logic [ROW_BITS-1:0] END_ROW = ROW_BITS'(1) << 21;

  function automatic logic [ROW_BITS-1:0] read_word(input int word);
    return ROW_BITS'(1) | (ROW_BITS'(word) << 1);
  endfunction

  function automatic logic [ROW_BITS-1:0] special(input int operation, input int tag, input int source, input int destination);
    return (ROW_BITS'(operation) << 6) | (ROW_BITS'(tag) << 9) | (ROW_BITS'(source) << 11) | (ROW_BITS'(destination) << 16);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_field(input int flags, input int a, input int b, input int c, input int shift);
    logic [SLOT_BITS-1:0] field;
    field = '0;
    field[0] = 1'b1;
    field[1] = flags[0];
    field[3] = flags[1];
    field[8:4] = 5'(a);
    field[13:9] = 5'(b);
    field[18:14] = 5'(c);
    field[23:19] = 5'(shift);
    field[24] = flags[2];
    field[29:25] = 5'(NO_REGISTER);
    return field;
  endfunction

  function automatic logic [ROW_BITS-1:0] mac(input int slot, input int flags, input int a, input int b, input int c, input int shift);
    return ROW_BITS'(slot_field(flags, a, b, c, shift)) << (SLOT_BASE + SLOT_BITS * slot);
  endfunction

  function automatic logic [ROW_BITS-1:0] mac_last(input int slot, input int flags, input int a, input int b, input int c, input int shift, input int destination);
    logic [SLOT_BITS-1:0] field;
    field = slot_field(flags, a, b, c, shift);
    field[2] = 1'b1;
    field[29:25] = 5'(destination);
    return ROW_BITS'(field) << (SLOT_BASE + SLOT_BITS * slot);
  endfunction

  function automatic logic [ROW_BITS-1:0] mac_store(input int slot, input int flags, input int a, input int b, input int c, input int shift, input int destination, input int word);
    logic [SLOT_BITS-1:0] field;
    field = slot_field(flags, a, b, c, shift);
    field[2] = 1'b1;
    field[29:25] = 5'(destination);
    field[30] = 1'b1;
    field[35:31] = 5'(word);
    return ROW_BITS'(field) << (SLOT_BASE + SLOT_BITS * slot);
  endfunction

  function automatic logic [ROW_BITS-1:0] program_row(input int number);
    logic [ROW_BITS-1:0] row;
    case (number)
      0: row = read_word(2) | mac(0, FIRST, SI, SI, ZERO, 14) | mac_last(1, FIRST, SI, SQ, ZERO, 13, 0);
      1: row = read_word(3) | mac_last(0, NEG, SQ, SQ, ZERO, 14, 1) | mac(1, FIRST | NEG, SQ, SQ8, ZERO, 12);
      2: row = read_word(4);
      3: row = read_word(0) | mac(0, FIRST, MEM, SI, ZERO, 16);
      4: row = read_word(1) | mac(0, NONE, MEM, SQ, ZERO, 16);
      5: row = read_word(6) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      6: row = read_word(7);
      7: row = read_word(8) | mac(0, NONE, MEM, 1, ZERO, 16);
      8: row = read_word(1) | mac_last(0, NONE, MEM, 0, ZERO, 16, 2);
      9: row = read_word(5) | mac(0, FIRST, MEM, SI, ZERO, 16);
      10: row = read_word(9) | mac(0, NONE, MEM, SQ, ZERO, 16);
      11: row = read_word(10) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      12: row = read_word(11) | mac(0, NONE, MEM, 1, ZERO, 16);
      13: row = read_word(2) | mac_last(0, NONE, MEM, 0, ZERO, 16, 3);
      14: row = read_word(6) | mac(0, FIRST, MEM, SI, ZERO, 16);
      15: row = read_word(10) | mac(0, NONE, MEM, SQ, ZERO, 16);
      16: row = read_word(12) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      17: row = read_word(13) | mac(0, NONE, MEM, 1, ZERO, 16);
      18: row = read_word(3) | mac_last(0, NONE, MEM, 0, ZERO, 16, 4);
      19: row = read_word(7) | mac(0, FIRST, MEM, SI, ZERO, 16);
      20: row = read_word(11) | mac(0, NONE, MEM, SQ, ZERO, 16);
      21: row = read_word(13) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      22: row = read_word(14) | mac(0, NONE, MEM, 1, ZERO, 16);
      23: row = read_word(4) | mac_last(0, NONE, MEM, 0, ZERO, 16, 5);
      24: row = read_word(8) | mac(0, FIRST, MEM, SI, ZERO, 16);
      25: row = read_word(18) | mac(0, NONE, MEM, SQ, ZERO, 16);
      26: row = read_word(19) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      27: row = read_word(20) | mac(0, NONE, MEM, 1, ZERO, 16);
      28: row = read_word(16) | mac_last(0, NONE, MEM, 0, ZERO, 16, 6);
      29: row = read_word(17) | mac(0, FIRST, SI, 4, LAMBDA, 16) | mac(1, NEG, MEM, SI, ZERO, 12);
      30: row = mac(0, NONE, SQ, 5, LAMBDA, 16) | mac(1, NEG, MEM, SQ, ZERO, 12);
      31: row = mac(1, NEG, MEM, ONE2, ZERO, 12);
      32: row = mac(1, NEG, MEM, 1, ZERO, 12);
      33: row = mac_last(1, NEG, MEM, 0, ZERO, 12, 7);
      34: row = mac(0, NONE, ONE2, 6, LAMBDA, 16);
      35: row = mac(0, NONE, 1, 2, LAMBDA, 16);
      36: row = mac_last(0, NONE, 0, 3, LAMBDA, 16, 1);
      37: row = '0;
      38: row = '0;
      39: row = '0;
      40: row = '0;
      41: row = '0;
      42: row = special(SFU_NORM, 0, 1, 0);
      43: row = '0;
      44: row = '0;
      45: row = special(SFU_SEED_LOW, 0, 0, 1);
      46: row = '0;
      47: row = '0;
      48: row = special(SFU_DENORM, 0, 1, 8);
      49: row = '0;
      50: row = '0;
      51: row = mac_last(0, FIRST, 2, 8, ZERO, 0, 0) | mac_last(1, FIRST, 3, 8, ZERO, 0, 9) | mac_last(2, FIRST, 4, 8, ZERO, 0, 10) | mac_last(3, FIRST, 5, 8, ZERO, 0, 11);
      52: row = mac_last(0, FIRST, 6, 8, ZERO, 0, 2) | mac_last(1, FIRST, 7, 8, ZERO, 8, 1);
      53: row = '0;
      54: row = '0;
      55: row = read_word(18);
      56: row = read_word(19);
      57: row = read_word(20);
      58: row = read_word(16) | mac_store(0, FIRST, 10, 1, MEM, 8, 3, 18);
      59: row = read_word(17) | mac_store(0, FIRST, 11, 1, MEM, 8, 4, 19);
      60: row = read_word(0) | mac_store(0, FIRST, 2, 1, MEM, 8, NO_REGISTER, 20);
      61: row = read_word(1) | mac_store(0, FIRST, 0, 1, MEM, 8, 5, 16);
      62: row = read_word(2) | mac_store(0, FIRST, 9, 1, MEM, 8, 6, 17);
      63: row = read_word(3) | mac_store(0, FIRST | NEG | FORGET, 0, 0, MEM, 12, NO_REGISTER, 0);
      64: row = read_word(4) | mac_store(0, FIRST | NEG | FORGET, 0, 9, MEM, 12, NO_REGISTER, 1);
      65: row = mac_store(0, FIRST | NEG | FORGET, 0, 10, MEM, 12, NO_REGISTER, 2);
      66: row = mac_store(0, FIRST | NEG | FORGET, 0, 11, MEM, 12, NO_REGISTER, 3);
      67: row = mac_store(0, FIRST | NEG | FORGET, 0, 2, MEM, 12, NO_REGISTER, 4) | mac_last(1, FIRST | NEG, 5, ONE2, ONE8, 14, 1);
      68: row = '0;
      69: row = '0;
      70: row = '0;
      71: row = '0;
      72: row = '0;
      73: row = mac_last(1, FIRST, 5, 1, ZERO, 20, 0) | mac(2, FIRST, 5, 1, ZERO, 20) | mac_last(3, FIRST, 5, 1, ZERO, 8, 7);
      74: row = mac(1, FIRST, 6, 4, ZERO, 8) | mac_last(2, NEG, 6, 6, ZERO, 20, 8) | mac(3, FIRST, 6, 3, ZERO, 8);
      75: row = read_word(5) | mac_last(1, NEG, 1, 3, ZERO, 8, 12) | mac_last(3, NEG, 5, 4, ZERO, 8, 13);
      76: row = read_word(6);
      77: row = read_word(7);
      78: row = read_word(8) | mac_store(0, FIRST | NEG | FORGET, 9, 9, MEM, 12, NO_REGISTER, 5);
      79: row = read_word(9) | special(SFU_NORM, 1, 0, 3) | mac_store(0, FIRST | NEG | FORGET, 9, 10, MEM, 12, NO_REGISTER, 6);
      80: row = read_word(10) | special(SFU_NORM, 2, 8, 0) | mac_store(0, FIRST | NEG | FORGET, 9, 11, MEM, 12, NO_REGISTER, 7);
      81: row = read_word(11) | mac_store(0, FIRST | NEG | FORGET, 9, 2, MEM, 12, NO_REGISTER, 8);
      82: row = read_word(12) | special(SFU_SEED, 0, 3, 4) | mac_store(0, FIRST | NEG | FORGET, 10, 10, MEM, 12, NO_REGISTER, 9);
      83: row = read_word(13) | special(SFU_SEED, 0, 0, 5) | mac_store(0, FIRST | NEG | FORGET, 10, 11, MEM, 12, NO_REGISTER, 10);
      84: row = read_word(14) | mac_store(0, FIRST | NEG | FORGET, 10, 2, MEM, 12, NO_REGISTER, 11);
      85: row = mac_store(0, FIRST | NEG | FORGET, 11, 11, MEM, 12, NO_REGISTER, 12) | mac_last(1, FIRST, 4, 4, ZERO, 14, 8);
      86: row = mac_store(0, FIRST | NEG | FORGET, 11, 2, MEM, 12, NO_REGISTER, 13) | mac_last(1, FIRST, 5, 5, ZERO, 14, 9);
      87: row = mac_store(0, FIRST | NEG | FORGET, 2, 2, MEM, 12, NO_REGISTER, 14);
      88: row = '0;
      89: row = '0;
      90: row = '0;
      91: row = mac_last(0, FIRST, 3, 8, ZERO, 13, 2);
      92: row = mac(0, FIRST, 4, HALF3, ZERO, 14) | mac_last(1, FIRST, 0, 9, ZERO, 13, 3);
      93: row = mac(1, FIRST, 5, HALF3, ZERO, 14);
      94: row = '0;
      95: row = '0;
      96: row = '0;
      97: row = mac_last(0, NEG, 4, 2, ZERO, 14, 0);
      98: row = mac_last(1, NEG, 5, 3, ZERO, 14, 2);
      99: row = '0;
      100: row = '0;
      101: row = '0;
      102: row = '0;
      103: row = special(SFU_DENORM, 1, 0, 4);
      104: row = special(SFU_DENORM, 2, 2, 0);
      105: row = '0;
      106: row = mac_last(0, FIRST, 1, 4, ZERO, 4, 2) | mac_last(1, FIRST | NEG, 6, 4, ZERO, 4, 3) | mac_last(2, FIRST, 7, 4, ZERO, 4, 5);
      107: row = mac_last(0, FIRST, 0, 0, ZERO, 5, 6);
      108: row = '0;
      109: row = '0;
      110: row = '0;
      111: row = '0;
      112: row = mac_last(0, FIRST, 5, 0, ZERO, 8, 4);
      113: row = mac_last(0, FIRST, 12, 6, ZERO, 8, 0) | mac_last(1, FIRST, 13, 6, ZERO, 8, 1);
      114: row = '0;
      115: row = END_ROW;
      default: row = '0;
    endcase
    return row;
  endfunction

  // A row issues as one word per group of FIT_MACS slots: slot s runs on unit
  // s % FIT_MACS with accumulator s / FIT_MACS. The words are expanded here at
  // elaboration, so the sequencer needs no slot selection.
  typedef struct packed {
    logic                     row_first;
    logic                     row_end;
    logic                     memory_read;
    logic [4:0]               memory_word;
    logic [2:0]               special_operation;
    logic [1:0]               special_tag;
    logic [4:0]               special_source;
    logic [4:0]               special_destination;
    logic [15:0]              need_registers;
    logic                     need_sample;
    logic                     need_read;
    logic [15:0]              set_registers;
    logic [1:0]               acc_index;
    logic [FIT_MACS-1:0]      unit_enable;
    logic [FIT_MACS-1:0]      unit_first;
    logic [FIT_MACS-1:0]      unit_last;
    logic [FIT_MACS-1:0]      unit_negate;
    logic [FIT_MACS-1:0]      unit_forget;
    logic [FIT_MACS-1:0]      unit_store;
    logic [FIT_MACS-1:0]      unit_pop;
    logic [FIT_MACS-1:0][4:0] unit_a;
    logic [FIT_MACS-1:0][4:0] unit_b;
    logic [FIT_MACS-1:0][4:0] unit_c;
    logic [FIT_MACS-1:0][4:0] unit_shift;
    logic [FIT_MACS-1:0][4:0] unit_destination;
    logic [FIT_MACS-1:0][4:0] unit_word;
  } word_t;

  function automatic int last_group(input logic [ROW_BITS-1:0] row);
    int group;
    group = 0;
    for (int s = 0; s < 4; s++) begin
      if (row[SLOT_BASE + SLOT_BITS * s]) begin
        group = s / FIT_MACS;
      end
    end
    return group;
  endfunction

  function automatic int count_words();
    int total;
    total = 0;
    for (int r = 0; r < ROWS; r++) begin
      total = total + last_group(program_row(r)) + 1;
    end
    return total;
  endfunction

  localparam int WORDS = count_words();

  function automatic logic [15:0] register_mask(input logic [4:0] code);
    logic [15:0] mask;
    mask = '0;
    if (code < 5'd16) begin
      mask[code[3:0]] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic is_sample(input logic [4:0] code);
    return code == 5'(SQ8) || code == 5'(SI) || code == 5'(SQ);
  endfunction

  function automatic word_t [WORDS-1:0] expand();
    word_t [WORDS-1:0] words;
    word_t             word;
    logic [ROW_BITS-1:0] row;
    logic [SLOT_BITS-1:0] field;
    logic [15:0] need;
    logic        sample;
    logic        read;
    logic [15:0] set;
    int next;
    next = 0;
    for (int r = 0; r < ROWS; r++) begin
      row = program_row(r);

      // readiness of the whole row, checked before its first word
      need = '0;
      sample = 1'b0;
      read = 1'b0;
      if (row[8:6] != '0) begin
        need = need | register_mask(row[15:11]) | register_mask(row[20:16]);
      end
      for (int s = 0; s < 4; s++) begin
        field = row[SLOT_BASE + SLOT_BITS * s +: SLOT_BITS];
        if (field[0]) begin
          need = need | register_mask(field[8:4]) | register_mask(field[13:9]);
          sample = sample || is_sample(field[8:4]) || is_sample(field[13:9]);
          read = read || field[8:4] == 5'(MEM) || field[13:9] == 5'(MEM);
          if (field[1]) begin
            need = need | register_mask(field[18:14]);
            read = read || field[18:14] == 5'(MEM);
          end
          if (field[2]) begin
            need = need | register_mask(field[29:25]);
          end
        end
      end

      for (int g = 0; g <= last_group(row); g++) begin
        word = '0;
        word.row_first = (g == 0);
        word.row_end = row[21];
        word.acc_index = 2'(g);
        set = '0;
        if (g == 0) begin
          word.memory_read = row[0];
          word.memory_word = row[5:1];
          word.special_operation = row[8:6];
          word.special_tag = row[10:9];
          word.special_source = row[15:11];
          word.special_destination = row[20:16];
          word.need_registers = need;
          word.need_sample = sample;
          word.need_read = read;
          if (row[8:6] != '0) begin
            set = set | register_mask(row[20:16]);
          end
        end
        for (int u = 0; u < FIT_MACS; u++) begin
          if (g * FIT_MACS + u < 4) begin
            field = row[SLOT_BASE + SLOT_BITS * (g * FIT_MACS + u) +: SLOT_BITS];
            word.unit_enable[u] = field[0];
            word.unit_first[u] = field[1];
            word.unit_last[u] = field[2];
            word.unit_negate[u] = field[3];
            word.unit_a[u] = field[8:4];
            word.unit_b[u] = field[13:9];
            word.unit_c[u] = field[18:14];
            word.unit_shift[u] = field[23:19];
            word.unit_forget[u] = field[24];
            word.unit_destination[u] = field[29:25];
            word.unit_store[u] = field[30];
            word.unit_word[u] = field[35:31];
            word.unit_pop[u] = field[0] && (field[8:4] == 5'(MEM) || field[13:9] == 5'(MEM) || (field[1] && field[18:14] == 5'(MEM)));
            if (field[0] && field[2]) begin
              set = set | register_mask(field[29:25]);
            end
          end
        end
        word.set_registers = set;
        words[next] = word;
        next = next + 1;
      end
    end
    return words;
  endfunction

  localparam word_t [WORDS-1:0] TABLE = expand();

  word_t word;

  always_comb begin
    word = '0;
    if (int'(address) < WORDS) begin
      word = TABLE[address];
    end
  end

  assign row_first = word.row_first;
  assign row_end = word.row_end;
  assign memory_read = word.memory_read;
  assign memory_word = word.memory_word;
  assign special_operation = word.special_operation;
  assign special_tag = word.special_tag;
  assign special_source = word.special_source;
  assign special_destination = word.special_destination;
  assign need_registers = word.need_registers;
  assign need_sample = word.need_sample;
  assign need_read = word.need_read;
  assign set_registers = word.set_registers;
  assign acc_index = word.acc_index;
  assign unit_enable = word.unit_enable;
  assign unit_first = word.unit_first;
  assign unit_last = word.unit_last;
  assign unit_negate = word.unit_negate;
  assign unit_forget = word.unit_forget;
  assign unit_store = word.unit_store;
  assign unit_pop = word.unit_pop;
  assign unit_a = word.unit_a;
  assign unit_b = word.unit_b;
  assign unit_c = word.unit_c;
  assign unit_shift = word.unit_shift;
  assign unit_destination = word.unit_destination;
  assign unit_word = word.unit_word;

endmodule
