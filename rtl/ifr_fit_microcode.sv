module ifr_fit_microcode (
  input  logic [6:0]      address,
  output logic            memory_read,
  output logic [4:0]      memory_word,
  output logic [2:0]      special_operation,
  output logic [1:0]      special_tag,
  output logic [4:0]      special_source,
  output logic [4:0]      special_destination,
  output logic            row_end,
  output logic [3:0]      slot_enable,
  output logic [3:0]      slot_first,
  output logic [3:0]      slot_last,
  output logic [3:0]      slot_negate,
  output logic [3:0]      slot_forget,
  output logic [3:0]      slot_store,
  output logic [3:0][4:0] slot_a,
  output logic [3:0][4:0] slot_b,
  output logic [3:0][4:0] slot_c,
  output logic [3:0][4:0] slot_shift,
  output logic [3:0][4:0] slot_destination,
  output logic [3:0][4:0] slot_word
);

  localparam int ROW_BITS = 166;
  localparam int SLOT_BASE = 22;
  localparam int SLOT_BITS = 36;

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

  logic [ROW_BITS-1:0] row;

  always_comb begin
    case (address)
      7'd0: row = read_word(2) | mac(0, FIRST, SI, SI, ZERO, 14) | mac_last(1, FIRST, SI, SQ, ZERO, 13, 0);
      7'd1: row = read_word(3) | mac_last(0, NEG, SQ, SQ, ZERO, 14, 1) | mac(1, FIRST | NEG, SQ, SQ8, ZERO, 12);
      7'd2: row = read_word(4);
      7'd3: row = read_word(0) | mac(0, FIRST, MEM, SI, ZERO, 16);
      7'd4: row = read_word(1) | mac(0, NONE, MEM, SQ, ZERO, 16);
      7'd5: row = read_word(6) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      7'd6: row = read_word(7) | mac(0, NONE, MEM, 1, ZERO, 16);
      7'd7: row = read_word(8) | mac_last(0, NONE, MEM, 0, ZERO, 16, 2);
      7'd8: row = read_word(1) | mac(0, FIRST, MEM, SI, ZERO, 16);
      7'd9: row = read_word(5) | mac(0, NONE, MEM, SQ, ZERO, 16);
      7'd10: row = read_word(9) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      7'd11: row = read_word(10) | mac(0, NONE, MEM, 1, ZERO, 16);
      7'd12: row = read_word(11) | mac_last(0, NONE, MEM, 0, ZERO, 16, 3);
      7'd13: row = read_word(2) | mac(0, FIRST, MEM, SI, ZERO, 16);
      7'd14: row = read_word(6) | mac(0, NONE, MEM, SQ, ZERO, 16);
      7'd15: row = read_word(10) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      7'd16: row = read_word(12) | mac(0, NONE, MEM, 1, ZERO, 16);
      7'd17: row = read_word(13) | mac_last(0, NONE, MEM, 0, ZERO, 16, 4);
      7'd18: row = read_word(3) | mac(0, FIRST, MEM, SI, ZERO, 16);
      7'd19: row = read_word(7) | mac(0, NONE, MEM, SQ, ZERO, 16);
      7'd20: row = read_word(11) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      7'd21: row = read_word(13) | mac(0, NONE, MEM, 1, ZERO, 16);
      7'd22: row = read_word(14) | mac_last(0, NONE, MEM, 0, ZERO, 16, 5);
      7'd23: row = read_word(4) | mac(0, FIRST, MEM, SI, ZERO, 16);
      7'd24: row = read_word(8) | mac(0, NONE, MEM, SQ, ZERO, 16);
      7'd25: row = read_word(18) | mac(0, NONE, MEM, ONE2, ZERO, 16);
      7'd26: row = read_word(19) | mac(0, NONE, MEM, 1, ZERO, 16);
      7'd27: row = read_word(20) | mac_last(0, NONE, MEM, 0, ZERO, 16, 6);
      7'd28: row = read_word(16) | mac(0, FIRST, SI, 4, LAMBDA, 16) | mac(1, NEG, MEM, SI, ZERO, 12);
      7'd29: row = read_word(17) | mac(0, NONE, SQ, 5, LAMBDA, 16) | mac(1, NEG, MEM, SQ, ZERO, 12);
      7'd30: row = mac(1, NEG, MEM, ONE2, ZERO, 12);
      7'd31: row = mac(0, NONE, ONE2, 6, LAMBDA, 16) | mac(1, NEG, MEM, 1, ZERO, 12);
      7'd32: row = mac(0, NONE, 1, 2, LAMBDA, 16) | mac_last(1, NEG, MEM, 0, ZERO, 12, 7);
      7'd33: row = mac_last(0, NONE, 0, 3, LAMBDA, 16, 1);
      7'd34: row = '0;
      7'd35: row = '0;
      7'd36: row = '0;
      7'd37: row = special(SFU_NORM, 0, 1, 0);
      7'd38: row = special(SFU_SEED_LOW, 0, 0, 1);
      7'd39: row = special(SFU_DENORM, 0, 1, 8);
      7'd40: row = mac_last(0, FIRST, 2, 8, ZERO, 0, 9) | mac_last(1, FIRST, 3, 8, ZERO, 0, 10) | mac_last(2, FIRST, 4, 8, ZERO, 0, 11) | mac_last(3, FIRST, 5, 8, ZERO, 0, 12);
      7'd41: row = mac_last(0, FIRST, 6, 8, ZERO, 0, 5) | mac_last(1, FIRST, 7, 8, ZERO, 8, 2);
      7'd42: row = read_word(18);
      7'd43: row = read_word(19);
      7'd44: row = read_word(20);
      7'd45: row = read_word(16) | mac_store(0, FIRST, 11, 2, MEM, 8, 0, 18);
      7'd46: row = read_word(17) | mac_store(0, FIRST, 12, 2, MEM, 8, 1, 19);
      7'd47: row = read_word(0) | mac_store(0, FIRST, 5, 2, MEM, 8, NO_REGISTER, 20);
      7'd48: row = read_word(1) | mac_store(0, FIRST, 9, 2, MEM, 8, 3, 16);
      7'd49: row = read_word(2) | mac_store(0, FIRST, 10, 2, MEM, 8, 4, 17);
      7'd50: row = mac_store(0, FIRST | NEG | FORGET, 9, 9, MEM, 12, NO_REGISTER, 0);
      7'd51: row = mac_store(0, FIRST | NEG | FORGET, 9, 10, MEM, 12, NO_REGISTER, 1);
      7'd52: row = mac_store(0, FIRST | NEG | FORGET, 9, 11, MEM, 12, NO_REGISTER, 2) | mac_last(1, FIRST | NEG, 3, ONE2, ONE8, 14, 6);
      7'd53: row = '0;
      7'd54: row = '0;
      7'd55: row = '0;
      7'd56: row = mac_last(1, FIRST, 3, 6, ZERO, 20, 2) | mac(2, FIRST, 3, 6, ZERO, 20) | mac_last(3, FIRST, 3, 6, ZERO, 8, 7);
      7'd57: row = mac(1, FIRST, 4, 1, ZERO, 8) | mac_last(2, NEG, 4, 4, ZERO, 20, 8) | mac(3, FIRST, 4, 0, ZERO, 8);
      7'd58: row = read_word(3) | mac_last(1, NEG, 6, 0, ZERO, 8, 13) | mac_last(3, NEG, 3, 1, ZERO, 8, 14);
      7'd59: row = read_word(4);
      7'd60: row = read_word(5) | special(SFU_NORM, 1, 2, 0);
      7'd61: row = read_word(6) | special(SFU_SEED, 0, 0, 1) | mac_store(0, FIRST | NEG | FORGET, 9, 12, MEM, 12, NO_REGISTER, 3);
      7'd62: row = read_word(7) | special(SFU_NORM, 2, 8, 3) | mac_store(0, FIRST | NEG | FORGET, 9, 5, MEM, 12, NO_REGISTER, 4) | mac_last(1, FIRST, 1, 1, ZERO, 14, 2);
      7'd63: row = read_word(8) | special(SFU_SEED, 0, 3, 8) | mac_store(0, FIRST | NEG | FORGET, 10, 10, MEM, 12, NO_REGISTER, 5);
      7'd64: row = read_word(9) | mac_store(0, FIRST | NEG | FORGET, 10, 11, MEM, 12, NO_REGISTER, 6) | mac_last(2, FIRST, 8, 8, ZERO, 14, 9);
      7'd65: row = read_word(10) | mac_store(0, FIRST | NEG | FORGET, 10, 12, MEM, 12, NO_REGISTER, 7);
      7'd66: row = mac_store(0, FIRST | NEG | FORGET, 10, 5, MEM, 12, NO_REGISTER, 8) | mac_last(1, FIRST, 0, 2, ZERO, 13, 15);
      7'd67: row = mac_store(0, FIRST | NEG | FORGET, 11, 11, MEM, 12, NO_REGISTER, 9) | mac(1, FIRST, 1, HALF3, ZERO, 14);
      7'd68: row = mac_store(0, FIRST | NEG | FORGET, 11, 12, MEM, 12, NO_REGISTER, 10) | mac_last(2, FIRST, 3, 9, ZERO, 13, 0);
      7'd69: row = '0;
      7'd70: row = mac_last(1, NEG, 1, 15, ZERO, 14, 2);
      7'd71: row = mac(1, FIRST, 8, HALF3, ZERO, 14);
      7'd72: row = mac_last(1, NEG, 8, 0, ZERO, 14, 1);
      7'd73: row = '0;
      7'd74: row = read_word(11) | special(SFU_DENORM, 1, 2, 0);
      7'd75: row = read_word(12) | mac_last(1, FIRST, 6, 0, ZERO, 4, 2) | mac_last(2, FIRST | NEG, 4, 0, ZERO, 4, 3) | mac_last(3, FIRST, 7, 0, ZERO, 4, 8);
      7'd76: row = read_word(13) | special(SFU_DENORM, 2, 1, 6);
      7'd77: row = read_word(14) | mac_store(0, FIRST | NEG | FORGET, 11, 5, MEM, 12, NO_REGISTER, 11) | mac_last(1, FIRST, 6, 6, ZERO, 5, 7);
      7'd78: row = mac_store(0, FIRST | NEG | FORGET, 12, 12, MEM, 12, NO_REGISTER, 12);
      7'd79: row = mac_store(0, FIRST | NEG | FORGET, 12, 5, MEM, 12, NO_REGISTER, 13) | mac_last(1, FIRST, 8, 6, ZERO, 8, 4);
      7'd80: row = mac_store(0, FIRST | NEG | FORGET, 5, 5, MEM, 12, NO_REGISTER, 14);
      7'd81: row = mac_last(0, FIRST, 13, 7, ZERO, 8, 0) | mac_last(1, FIRST, 14, 7, ZERO, 8, 1);
      7'd82: row = '0;
      7'd83: row = '0;
      7'd84: row = '0;
      7'd85: row = '0;
      7'd86: row = END_ROW;
      default: row = '0;
    endcase
  end

  always_comb begin
    memory_read = row[0];
    memory_word = row[5:1];
    special_operation = row[8:6];
    special_tag = row[10:9];
    special_source = row[15:11];
    special_destination = row[20:16];
    row_end = row[21];
    for (int s = 0; s < 4; s++) begin
      slot_enable[s] = row[SLOT_BASE + SLOT_BITS * s];
      slot_first[s] = row[SLOT_BASE + SLOT_BITS * s + 1];
      slot_last[s] = row[SLOT_BASE + SLOT_BITS * s + 2];
      slot_negate[s] = row[SLOT_BASE + SLOT_BITS * s + 3];
      slot_a[s] = row[SLOT_BASE + SLOT_BITS * s + 4 +: 5];
      slot_b[s] = row[SLOT_BASE + SLOT_BITS * s + 9 +: 5];
      slot_c[s] = row[SLOT_BASE + SLOT_BITS * s + 14 +: 5];
      slot_shift[s] = row[SLOT_BASE + SLOT_BITS * s + 19 +: 5];
      slot_forget[s] = row[SLOT_BASE + SLOT_BITS * s + 24];
      slot_destination[s] = row[SLOT_BASE + SLOT_BITS * s + 25 +: 5];
      slot_store[s] = row[SLOT_BASE + SLOT_BITS * s + 30];
      slot_word[s] = row[SLOT_BASE + SLOT_BITS * s + 31 +: 5];
    end
  end

endmodule
