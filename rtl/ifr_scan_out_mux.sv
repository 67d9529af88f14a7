module ifr_scan_out_mux (
  input  logic data_in,
  input  logic scan_in,
  input  logic sel,
  output logic data_out
);

  sg13g2_mux2_1 u_mux (
    .A0 (data_in),
    .A1 (scan_in),
    .S  (sel),
    .X  (data_out)
  );

endmodule
