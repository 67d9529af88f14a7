`timescale 1ns/1ps

module ifr_tb_out_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        out_clk,
  input logic        out_frame,
  input logic [15:0] out_d
);
  import ifr_tb_pkg::*;

  // the output registers may change only at a clk edge on which out_clk rises
  real clk_edge_ns = -NEVER;
  real out_changed_ns = -NEVER;
  logic out_clk_at_fall = 0;
  bit changed = 0;

  always @(posedge clk)
    clk_edge_ns = $realtime;

  // judged from the first reset's release, since a netlist started from random
  // state can raise out_clk at time 0
  always @(posedge out_clk)
    if (rst_n === 1'b1 && !test_active && $realtime > rst_rise_ns && $realtime != clk_edge_ns)
      fail("out_clk rose away from a rising edge of clk");

  always @(out_d or out_frame) begin
    if (rst_n === 1'b1 && !test_active && $realtime > rst_rise_ns) begin
      if ($realtime != clk_edge_ns)
        fail($sformatf("out_d or out_frame changed away from a clk edge (out_d %h out_frame %b)",
                       out_d, out_frame));
      changed = 1;
      out_changed_ns = $realtime;
    end
  end

  // judged half a cycle later, when out_clk has settled after the edge
  always @(negedge clk) begin
    if (changed && !test_active && !(out_clk === 1'b1 && out_clk_at_fall === 1'b0))
      fail($sformatf("out_d or out_frame changed at %0.3f ns, on a clk edge on which out_clk did not rise",
                     out_changed_ns));
    changed = 0;
    out_clk_at_fall = out_clk;
  end

  always @(negedge rst_n)
    changed = 0;

  // reset levels, where out_d[2k] is not handed to the scan chains
  always @(negedge clk)
    if (rst_n === 1'b0 && !test_active && $realtime > rst_fall_ns + 1.0
        && (out_clk !== 1'b0 || out_frame !== 1'b0 || out_d !== 16'h0000))
      fail($sformatf("outputs not at 0 during rst_n (out_clk %b out_frame %b out_d %h)",
                     out_clk, out_frame, out_d));

  // first rise of out_clk after a release of rst_n inside the phase window, counted in clk
  // edges (-1 while no release is judged)
  real last_edge_ns = -NEVER;
  real last_step_ns = 0.0;
  int release_edges = -1;
  real release_ns = 0.0;
  real release_phase_ns = 0.0;

  function automatic bit functional_clock();
    return abs_real(last_step_ns - RELEASE_PERIOD_NS) < 0.001;
  endfunction

  always @(posedge rst_n) begin
    release_edges = -1;
    release_ns = $realtime;
    release_phase_ns = $realtime - last_edge_ns;
    if (test_mode === 1'b0 && functional_clock()
        && release_phase_ns >= RELEASE_PHASE_FROM_NS && release_phase_ns <= RELEASE_PHASE_TO_NS)
      release_edges = 0;
  end

  always @(negedge rst_n)
    release_edges = -1;

  // a change of the clk period ends the judgement
  always @(posedge clk) begin
    last_step_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;
    if (release_edges >= 0) begin
      if (!functional_clock()) begin
        release_edges = -1;
      end
      else if (release_edges == RELEASE_OUT_CLK_EDGE) begin
        fail($sformatf("out_clk did not rise by rising edge %0d of clk after rst_n rose at %0.3f ns (%0.3f ns after a clk edge)",
                       RELEASE_OUT_CLK_EDGE, release_ns, release_phase_ns));
        releases_judged++;
        release_edges = -1;
      end
      else begin
        release_edges++;
      end
    end
  end

  always @(posedge out_clk)
    if (release_edges >= 0) begin
      if (release_edges != RELEASE_OUT_CLK_EDGE)
        fail($sformatf("out_clk first rose on rising edge %0d of clk after rst_n rose at %0.3f ns (%0.3f ns after a clk edge), expected edge %0d",
                       release_edges, release_ns, release_phase_ns, RELEASE_OUT_CLK_EDGE));
      releases_judged++;
      release_edges = -1;
    end

endmodule
