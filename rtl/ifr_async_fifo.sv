module ifr_async_fifo #(
  parameter int WIDTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             scan_shift,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  logic [7:0][WIDTH-1:0] storage;

  logic       write;
  logic [3:0] wr_bin_q;
  logic [3:0] wr_gray_q;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray_next;
  logic [3:0] rd_gray_at_wr;

  logic       read;
  logic [3:0] rd_bin_q;
  logic [3:0] rd_gray_q;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray_next;
  logic [3:0] wr_gray_at_rd;

  // write side
  assign write        = wr_en && !wr_full && !wr_clear;
  assign wr_bin_next  = wr_bin_q + {3'b000, write};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
      wr_full   <= 1'b0;
    end else if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
      wr_full   <= 1'b0;
    end else begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_gray_next;
      wr_full   <= (wr_gray_next == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
    end
  end

  // storage
  // each entry has its own clock gate in place of a load mux on every bit
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    assign entry_write = write && (wr_bin_q[2:0] == 3'(k));

    ifr_clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (entry_write),
      .scan_shift (scan_shift),
      .clk_gated  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= wr_data;
      end
    end

    assign storage[k] = entry_q;
  end

  ifr_sync #(
    .WIDTH (4)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_at_wr)
  );

  // read side
  assign read         = rd_pop && !rd_empty && !rd_clear;
  assign rd_bin_next  = rd_bin_q + {3'b000, read};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
      rd_empty  <= 1'b1;
    end else if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
      rd_empty  <= 1'b1;
    end else begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_gray_next;
      rd_empty  <= (rd_gray_next == wr_gray_at_rd);
    end
  end

  ifr_sync #(
    .WIDTH (4)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_at_rd)
  );

  // an entry is stable once its write pointer has crossed, so the head needs no register
  assign rd_data = storage[rd_bin_q[2:0]];

endmodule
