module ifr_sample_hist_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lane_we,
  input  logic [1:0]       lane_axis,
  input  logic [7:0]       lane_addr,
  input  logic [31:0]      lane_data,
  input  logic             fit_req,
  input  logic [1:0]       fit_axis,
  input  logic [7:0]       fit_addr,
  output logic             fit_grant,
  output logic [31:0]      fit_data,
  output logic [3:0]       hist_men,
  output logic [3:0]       hist_wen,
  output logic [3:0]       hist_ren,
  output logic [3:0][7:0]  hist_addr,
  output logic [3:0][31:0] hist_din,
  input  logic [3:0][31:0] hist_dout
);

  // the lane's write always wins; a fit read to the same history retries
  assign fit_grant = fit_req && !(lane_we && lane_axis == fit_axis);

  logic [31:0]      write_data;
  logic [2:0][1:0]  read_axis;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_men <= '0;
      hist_wen <= '0;
      hist_ren <= '0;
      hist_addr <= '0;
      write_data <= '0;
      read_axis <= '0;
    end else begin
      read_axis <= {read_axis[1:0], fit_axis};
      if (lane_we) begin
        write_data <= lane_data;
      end
      for (int a = 0; a < 4; a++) begin
        hist_men[a] <= 1'b0;
        hist_wen[a] <= 1'b0;
        hist_ren[a] <= 1'b0;
        if (lane_we && lane_axis == 2'(a)) begin
          hist_men[a] <= 1'b1;
          hist_wen[a] <= 1'b1;
          hist_addr[a] <= lane_addr;
        end else if (fit_grant && fit_axis == 2'(a)) begin
          hist_men[a] <= 1'b1;
          hist_ren[a] <= 1'b1;
          hist_addr[a] <= fit_addr;
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      hist_din[a] = write_data;
    end
  end

  assign fit_data = hist_dout[read_axis[2]];

endmodule
