`timescale 1ns/1ps

// read_liberty drops the clock gate, whose Liberty has no function
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_dllrq_1 (
  input      D,
  input      GATE_N,
  input      RESET_B,
  output reg Q
);

  always_latch begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (!GATE_N) begin
      Q <= D;
    end
  end

endmodule

// the shift stagger needs the delay line's own delay, given in ns by SCAN_CELL_DELAY
module sg13g2_dlygate4sd3_1 (
  input  A,
  output X
);

`ifdef SCAN_CELL_DELAY
  assign #(`SCAN_CELL_DELAY) X = A;
`else
  assign X = A;
`endif

endmodule
