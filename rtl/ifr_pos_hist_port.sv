module ifr_pos_hist_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dp_clear,

  input  logic [3:0]       wr_en,
  input  logic [7:0]       wr_addr,
  input  logic [63:0]      wr_data,

  input  logic [3:0]       ph_re,
  input  logic [3:0][7:0]  ph_raddr,
  output logic [3:0][63:0] ph_rdata,

  output logic [3:0]       mem_men,
  output logic [3:0]       mem_wen,
  output logic [3:0]       mem_ren,
  output logic [3:0][7:0]  mem_addr,
  output logic [3:0][63:0] mem_din,
  input  logic [3:0][63:0] mem_dout
);

  // two write-buffer entries shared by the four macros, entry 0 the older
  // the lane writes at most one macro per cycle and the extrapolator reads every macro in the
  // same two cycles of a strobe, so no more than two writes ever wait
  logic [1:0]       entry_valid;
  logic [1:0][1:0]  entry_axis;
  logic [1:0][7:0]  entry_addr;
  logic [1:0][63:0] entry_data;

  logic [3:0] read;
  logic       incoming;
  logic [1:0] incoming_axis;

  assign read = ph_re & {4{~dp_clear}};
  assign incoming = wr_en != '0 && !dp_clear;

  always_comb begin
    incoming_axis = '0;
    for (int axis = 0; axis < 4; axis++) begin
      if (wr_en[axis]) begin
        incoming_axis = 2'(axis);
      end
    end
  end

  // one waiting entry goes to its macro per cycle, the older first
  // entry 1 cannot pass an older entry of its own axis, since a read that holds back entry 0 holds back entry 1 too
  logic drain_0;
  logic drain_1;

  assign drain_0 = entry_valid[0] && !read[entry_axis[0]];
  assign drain_1 = !drain_0 && entry_valid[1] && !read[entry_axis[1]];

  // an incoming write goes straight to its macro unless a read or an older write of its axis is in the way
  logic waiting;
  logic direct;
  logic push;

  assign waiting = (entry_valid[0] && entry_axis[0] == incoming_axis) ||
                   (entry_valid[1] && entry_axis[1] == incoming_axis);
  assign direct = incoming && !read[incoming_axis] && !waiting;
  assign push = incoming && !direct;

  // the extrapolator's read wins the macro
  // Write address and data are chosen from the entries alone: the oldest waiting entry of the
  // macro's axis if there is one, else the incoming word. That is the word written whenever
  // the macro writes, and it keeps the arbitration out of the wide macro inputs. The write
  // enable is the same drain and direct-write rule, written per macro.
  logic [3:0] pick_0;
  logic [3:0] pick_1;

  always_comb begin
    for (int axis = 0; axis < 4; axis++) begin
      pick_0[axis] = entry_valid[0] && entry_axis[0] == 2'(axis);
      pick_1[axis] = entry_valid[1] && entry_axis[1] == 2'(axis);
      mem_ren[axis] = read[axis];
      mem_wen[axis] = !read[axis] && (pick_0[axis] || (pick_1[axis] && !drain_0) || (!pick_1[axis] && wr_en[axis] && !dp_clear));
      mem_men[axis] = mem_ren[axis] || mem_wen[axis];
      if (read[axis]) begin
        mem_addr[axis] = ph_raddr[axis];
      end else if (pick_0[axis]) begin
        mem_addr[axis] = entry_addr[0];
      end else if (pick_1[axis]) begin
        mem_addr[axis] = entry_addr[1];
      end else begin
        mem_addr[axis] = wr_addr;
      end
      if (pick_0[axis]) begin
        mem_din[axis] = entry_data[0];
      end else if (pick_1[axis]) begin
        mem_din[axis] = entry_data[1];
      end else begin
        mem_din[axis] = wr_data;
      end
    end
  end

  // entries that stay keep their order, and a pushed write goes behind them
  logic keep_0;
  logic keep_1;

  assign keep_0 = entry_valid[0] && !drain_0;
  assign keep_1 = entry_valid[1] && !drain_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (dp_clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= keep_0 || keep_1 || push;
      entry_valid[1] <= (keep_0 && keep_1) || ((keep_0 || keep_1) && push);
    end
  end

  // the clear only empties the buffer, so the entry words load without it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_axis <= '0;
      entry_addr <= '0;
      entry_data <= '0;
    end else begin
      if (!keep_0 && keep_1) begin
        entry_axis[0] <= entry_axis[1];
        entry_addr[0] <= entry_addr[1];
        entry_data[0] <= entry_data[1];
      end else if (!keep_0 && !keep_1 && push) begin
        entry_axis[0] <= incoming_axis;
        entry_addr[0] <= wr_addr;
        entry_data[0] <= wr_data;
      end
      if (keep_0 != keep_1 && push) begin
        entry_axis[1] <= incoming_axis;
        entry_addr[1] <= wr_addr;
        entry_data[1] <= wr_data;
      end
    end
  end

  // a third waiting write would be lost
  assert property (@(posedge clk) disable iff (dp_clear) !(keep_0 && keep_1 && push));
  assert property (@(posedge clk) (wr_en & (wr_en - 4'd1)) == 4'd0);

  // a read of an address that is still waiting returns the newest waiting word
  // nothing of the read axis drains in the read cycle, so the word sits in a known entry during
  // the next cycle and is copied there for the cycle in which the macro's word would arrive
  logic [3:0] hit;
  logic [3:0] hit_slot;
  logic [3:0] hit_1;
  logic [3:0] slot_1;
  logic [3:0][3:0] hit_2;
  logic [3:0][3:0] slot_2;
  logic [1:0][63:0] bypass_data;

  always_comb begin
    for (int axis = 0; axis < 4; axis++) begin
      hit[axis] = 1'b0;
      hit_slot[axis] = 1'b0;
      if (entry_valid[0] && entry_axis[0] == 2'(axis) && entry_addr[0] == ph_raddr[axis]) begin
        hit[axis] = 1'b1;
        hit_slot[axis] = 1'b0;
      end
      if (entry_valid[1] && entry_axis[1] == 2'(axis) && entry_addr[1] == ph_raddr[axis]) begin
        hit[axis] = 1'b1;
        hit_slot[axis] = keep_0;
      end
      if (incoming && incoming_axis == 2'(axis) && wr_addr == ph_raddr[axis]) begin
        hit[axis] = 1'b1;
        hit_slot[axis] = keep_0 || keep_1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_1 <= '0;
      slot_1 <= '0;
      bypass_data <= '0;
    end else begin
      hit_1 <= read & hit;
      slot_1 <= hit_slot;
      if (hit_1 != '0) begin
        bypass_data <= entry_data;
      end
    end
  end

  // The bypass selects are registered once per 16-bit slice of the read word, so none
  // of them fans out to all 64 multiplexers. The copies are kept from being merged.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_2 <= '0;
      slot_2 <= '0;
    end else begin
      hit_2 <= {4{hit_1 & {4{~dp_clear}}}};
      slot_2 <= {4{slot_1}};
    end
  end

  always_comb begin
    for (int axis = 0; axis < 4; axis++) begin
      for (int slice = 0; slice < 4; slice++) begin
        ph_rdata[axis][16*slice +: 16] = hit_2[slice][axis] ? bypass_data[slot_2[slice][axis]][16*slice +: 16] : mem_dout[axis][16*slice +: 16];
      end
    end
  end

endmodule
