`timescale 1ns/1ps

module mac_tb;

  localparam int ACCUMULATORS = 4;
  localparam int TAG_BITS = 11;
  localparam int CHAINS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = !clk;

  logic                issue;
  logic [1:0]          acc_index;
  logic                first;
  logic                last;
  logic                negate;
  logic                forget;
  logic [31:0]         operand_a;
  logic [31:0]         operand_b;
  logic [47:0]         addend;
  logic [4:0]          shift;
  logic [TAG_BITS-1:0] tag;
  logic                busy;
  logic                next_valid;
  logic [TAG_BITS-1:0] next_tag;
  logic                result_valid;
  logic [TAG_BITS-1:0] result_tag;
  logic [47:0]         result;

  ifr_fit_mac #(
    .ACCUMULATORS (ACCUMULATORS),
    .TAG_BITS     (TAG_BITS)
  ) u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (1'b0),
    .issue        (issue),
    .acc_index    (acc_index),
    .first        (first),
    .last         (last),
    .negate       (negate),
    .forget       (forget),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .addend       (addend),
    .shift        (shift),
    .tag          (tag),
    .busy         (busy),
    .next_valid   (next_valid),
    .next_tag     (next_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result       (result)
  );

  // reference: exact sum, one floor shift, saturation to 48 bits
  logic signed [127:0] total [ACCUMULATORS];
  logic [4:0]          chain_shift [ACCUMULATORS];
  logic [47:0]         expected [2**TAG_BITS];
  int                  errors;
  int                  checked;
  int                  saturated;

  function automatic logic [47:0] saturate(input logic signed [127:0] value);
    if (value > 128'sh7FFF_FFFF_FFFF) begin
      return {1'b0, {47{1'b1}}};
    end
    if (value < -128'sh8000_0000_0000) begin
      return {1'b1, 47'b0};
    end
    return value[47:0];
  endfunction

  function automatic logic [31:0] random_operand();
    case ($urandom % 4)
      0: return 32'($signed($urandom) >>> ($urandom % 31));
      1: return 32'h8000_0000;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [47:0] random_addend();
    logic [47:0] value;
    value = {$urandom, $urandom};
    case ($urandom % 4)
      0: return 48'($signed(value) >>> ($urandom % 47));
      1: return {1'b0, {47{1'b1}}};
      default: return value;
    endcase
  endfunction

  always @(posedge clk) begin
    if (result_valid) begin
      if (result != expected[result_tag]) begin
        $display("ERROR tag %0d: result %h, expected %h", result_tag, result, expected[result_tag]);
        errors++;
      end
      checked++;
    end
  end

  initial begin
    int remaining [ACCUMULATORS];
    int next_tag_number;
    errors = 0;
    checked = 0;
    saturated = 0;
    next_tag_number = 0;
    issue = 1'b0;
    for (int i = 0; i < ACCUMULATORS; i++) begin
      remaining[i] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int chains = 0; chains < CHAINS; ) begin
      logic signed [127:0] product;
      logic signed [127:0] start;
      int index;
      @(negedge clk);
      issue = ($urandom % 8) != 0;
      index = $urandom % ACCUMULATORS;
      acc_index = 2'(index);
      first = remaining[index] == 0;
      if (first) begin
        remaining[index] = 1 + $urandom % 4;
      end
      remaining[index] = remaining[index] - (issue ? 1 : 0);
      if (!issue && first) begin
        remaining[index] = 0;
      end
      last = remaining[index] == 0;
      negate = $urandom % 2;
      forget = $urandom % 2;
      operand_a = random_operand();
      operand_b = random_operand();
      addend = random_addend();
      // shifts up to 20 keep the scaled addend inside the 70-bit accumulator
      shift = first ? 5'($urandom % 21) : chain_shift[index];
      tag = TAG_BITS'(next_tag_number);
      if (issue) begin
        product = $signed(operand_a) * $signed(operand_b);
        if (negate) begin
          product = -product;
        end
        if (first) begin
          start = $signed(addend);
          if (forget) begin
            start = start + ($signed(addend) >>> 8);
          end
          total[index] = (start <<< shift) + product;
          chain_shift[index] = shift;
        end else begin
          total[index] = total[index] + product;
        end
        if (last) begin
          expected[next_tag_number] = saturate(total[index] >>> shift);
          if (expected[next_tag_number] != total[index][47 + shift -: 48]) begin
            saturated++;
          end
          next_tag_number = (next_tag_number + 1) % (2 ** TAG_BITS);
          chains++;
        end
      end
    end
    @(negedge clk);
    issue = 1'b0;
    repeat (10) @(negedge clk);
    $display("checked %0d chains, %0d saturated", checked, saturated);
    if (errors == 0 && checked == CHAINS && saturated > 0) begin
      $display("MAC UNIT PASS");
    end else begin
      $display("MAC UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
