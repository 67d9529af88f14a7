module ifr_core #(
  parameter int FIT_MACS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        adc_clk,
  input  logic        adc_frame,
  input  logic [31:0] adc_d,

  input  logic        strobe,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  output logic        out_clk,
  output logic        out_frame,
  output logic [15:0] out_d
);

  // clocks and resets
  logic clk_adc;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic clk_spi;
  logic scan_shift;
  logic out_clk_level;
  logic rst_core_n;
  logic rst_adc_n;
  logic rx_clear;
  logic dp_clear;
  logic rx_clear_adc;
  logic dp_hold_adc;
  logic dp_clear_receive;
  logic dp_clear_lane;
  logic dp_clear_pos_hist;
  logic dp_clear_fit;
  logic dp_clear_strobe;
  logic dp_clear_extrap;
  logic dp_clear_framer;
  logic rx_clear_receive;
  logic rx_clear_sample_time;
  logic rx_clear_lane;

  // receive to lane
  logic [3:0]       fifo_i_empty;
  logic [3:0]       fifo_q_empty;
  logic [3:0][23:0] fifo_i_data;
  logic [3:0][15:0] fifo_q_data;
  logic [3:0]       fifo_pop;
  logic [7:0]       sample_gray_adc;
  logic [3:0]       overflow_toggle_adc;

  // sample time
  logic [23:0] sample_time;
  logic [15:0] sample_period_inc;
  logic [15:0] sample_index_next;

  // lane results
  logic [3:0][15:0] newest_index;
  logic [3:0][8:0]  hist_count;
  logic [3:0][15:0] newest_phase;
  logic [3:0]       doppler_over_set;
  logic [3:0][15:0] sample_count;
  logic [3:0]       fit_in_use;
  logic [3:0][15:0] param_p;
  logic [3:0][15:0] param_q;
  logic [3:0][15:0] param_g;
  logic [3:0][15:0] param_s;
  logic [3:0][15:0] param_c;

  // fit engine results
  logic        param_update;
  logic [1:0]  param_axis;
  logic [15:0] param_update_p;
  logic [15:0] param_update_q;
  logic [15:0] param_update_g;
  logic [15:0] param_update_s;
  logic [15:0] param_update_c;
  logic [3:0]  fit_coverage;
  logic [3:0]  fit_sparse;
  logic        fit_rejected_set;

  // configuration
  logic             reg_write;
  logic [6:0]       reg_write_address;
  logic [15:0]      reg_write_data;
  logic             reg_read;
  logic [6:0]       reg_read_address;
  logic             reg_read_valid;
  logic [15:0]      reg_read_data;
  logic             rx_reset;
  logic             dp_reset;
  logic             fixed_params;
  logic [3:0]       axis_enable;
  logic             bist_start;
  logic [15:0]      doppler_limit;
  logic [3:0][15:0] offset;
  logic [3:0][15:0] fixed_p;
  logic [3:0][15:0] fixed_q;
  logic [3:0][15:0] fixed_g;
  logic [3:0][15:0] fixed_s;
  logic [3:0][15:0] fixed_c;

  // sample histories
  logic [3:0]       sh_we;
  logic [3:0][7:0]  sh_addr;
  logic [3:0][31:0] sh_wdata;
  logic             lane_we;
  logic [1:0]       lane_axis;
  logic             sample_req;
  logic [1:0]       sample_axis;
  logic [7:0]       sample_addr;
  logic             sample_grant;
  logic [31:0]      sample_data;
  logic [3:0]       sh_men;
  logic [3:0]       sh_wen;
  logic [3:0]       sh_ren;
  logic [3:0][7:0]  sh_mem_addr;
  logic [3:0][31:0] sh_din;
  logic [3:0][31:0] sh_dout;

  // fit state
  logic        fs_men;
  logic        fs_wen;
  logic        fs_ren;
  logic [7:0]  fs_addr;
  logic [47:0] fs_din;
  logic [47:0] fs_dout;

  // position histories
  logic [3:0]       ph_we;
  logic [7:0]       ph_waddr;
  logic [63:0]      ph_wdata;
  logic [3:0]       ph_re;
  logic [3:0][7:0]  ph_raddr;
  logic [3:0][63:0] ph_rdata;
  logic [3:0]       ph_men;
  logic [3:0]       ph_wen;
  logic [3:0]       ph_ren;
  logic [3:0][7:0]  ph_addr;
  logic [3:0][63:0] ph_din;
  logic [3:0][63:0] ph_dout;

  // memory test
  logic             bist_busy;
  logic             bist_done;
  logic             bist_fail;
  logic [8:0]       bist_fail_flag;
  logic [8:0][7:0]  bist_fail_address;
  logic [8:0]       bist_en;
  logic [8:0]       bist_men;
  logic [8:0]       bist_wen;
  logic [8:0]       bist_ren;
  logic [8:0][7:0]  bist_addr;
  logic [8:0]       bist_data;

  // report
  logic                  strobe_pulse;
  logic [1:0]            set_ready;
  logic [1:0][3:0]       set_valid;
  logic [1:0][3:0]       set_extrapolated;
  logic [1:0][3:0][47:0] set_position;
  logic [1:0]            set_release;
  logic                  strobe_overrun_set;
  logic                  age_range_set;
  logic [15:0]           frame_d;
  logic                  frame_flag;
  logic [15:0]           held_d;

  ifr_clocking u_clocking (
    .clk           (clk),
    .adc_clk       (adc_clk),
    .spi_sclk      (spi_sclk),
    .rst_n         (rst_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_adc       (clk_adc),
    .clk_g1        (clk_g1),
    .clk_g2        (clk_g2),
    .clk_g3        (clk_g3),
    .clk_spi       (clk_spi),
    .scan_shift    (scan_shift),
    .out_clk       (out_clk),
    .out_clk_level (out_clk_level)
  );

  ifr_resets u_resets (
    .clk_core     (clk_g3),
    .clk_adc      (clk_adc),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rx_reset     (rx_reset),
    .dp_reset     (dp_reset),
    .rst_core_n   (rst_core_n),
    .rst_adc_n    (rst_adc_n),
    .rx_clear     (rx_clear),
    .dp_clear     (dp_clear),
    .rx_clear_adc (rx_clear_adc),
    .dp_hold_adc  (dp_hold_adc)
  );

  // clear copies
  // Every unit takes its clears from its own flop, one cycle after u_resets, so the
  // wide clear fanout stays local. The copies are kept because synthesis would merge them.
  (* keep *) always_ff @(posedge clk_g1 or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_clear_receive     <= 1'b0;
      dp_clear_lane        <= 1'b0;
      dp_clear_pos_hist    <= 1'b0;
      rx_clear_receive     <= 1'b0;
      rx_clear_sample_time <= 1'b0;
      rx_clear_lane        <= 1'b0;
    end else begin
      dp_clear_receive     <= dp_clear;
      dp_clear_lane        <= dp_clear;
      dp_clear_pos_hist    <= dp_clear;
      rx_clear_receive     <= rx_clear;
      rx_clear_sample_time <= rx_clear;
      rx_clear_lane        <= rx_clear;
    end
  end

  (* keep *) always_ff @(posedge clk_g2 or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_clear_fit <= 1'b0;
    end else begin
      dp_clear_fit <= dp_clear;
    end
  end

  (* keep *) always_ff @(posedge clk_g3 or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_clear_strobe <= 1'b0;
      dp_clear_extrap <= 1'b0;
      dp_clear_framer <= 1'b0;
    end else begin
      dp_clear_strobe <= dp_clear;
      dp_clear_extrap <= dp_clear;
      dp_clear_framer <= dp_clear;
    end
  end

  // group 0
  ifr_receive u_receive (
    .clk_adc             (clk_adc),
    .rst_adc_n           (rst_adc_n),
    .rx_clear_adc        (rx_clear_adc),
    .dp_hold_adc         (dp_hold_adc),
    .axis_enable         (axis_enable),
    .adc_frame           (adc_frame),
    .adc_d               (adc_d),
    .scan_shift          (scan_shift),
    .clk_core            (clk_g1),
    .rst_core_n          (rst_core_n),
    .rx_clear            (rx_clear_receive),
    .dp_clear            (dp_clear_receive),
    .fifo_pop            (fifo_pop),
    .fifo_i_empty        (fifo_i_empty),
    .fifo_q_empty        (fifo_q_empty),
    .fifo_i_data         (fifo_i_data),
    .fifo_q_data         (fifo_q_data),
    .sample_gray_adc     (sample_gray_adc),
    .overflow_toggle_adc (overflow_toggle_adc)
  );

  // group 1
  ifr_sample_time u_sample_time (
    .clk               (clk_g1),
    .rst_n             (rst_core_n),
    .rx_clear          (rx_clear_sample_time),
    .sample_gray_adc   (sample_gray_adc),
    .sample_time       (sample_time),
    .sample_period_inc (sample_period_inc),
    .sample_index_next (sample_index_next)
  );

  ifr_lane u_lane (
    .clk               (clk_g1),
    .rst_n             (rst_core_n),
    .dp_clear          (dp_clear_lane),
    .rx_clear          (rx_clear_lane),
    .fifo_i_empty      (fifo_i_empty),
    .fifo_q_empty      (fifo_q_empty),
    .fifo_i_data       (fifo_i_data),
    .fifo_q_data       (fifo_q_data),
    .fifo_pop          (fifo_pop),
    .sample_index_next (sample_index_next),
    .param_update      (param_update),
    .param_axis        (param_axis),
    .param_update_p    (param_update_p),
    .param_update_q    (param_update_q),
    .param_update_g    (param_update_g),
    .param_update_s    (param_update_s),
    .param_update_c    (param_update_c),
    .fixed_params      (fixed_params),
    .fixed_p           (fixed_p),
    .fixed_q           (fixed_q),
    .fixed_g           (fixed_g),
    .fixed_s           (fixed_s),
    .fixed_c           (fixed_c),
    .doppler_limit     (doppler_limit),
    .param_p           (param_p),
    .param_q           (param_q),
    .param_g           (param_g),
    .param_s           (param_s),
    .param_c           (param_c),
    .fit_in_use        (fit_in_use),
    .sample_count      (sample_count),
    .doppler_over_set  (doppler_over_set),
    .sh_we             (sh_we),
    .sh_addr           (sh_addr),
    .sh_wdata          (sh_wdata),
    .ph_we             (ph_we),
    .ph_waddr          (ph_waddr),
    .ph_wdata          (ph_wdata),
    .newest_index      (newest_index),
    .hist_count        (hist_count),
    .newest_phase      (newest_phase),
    .newest_valid      ()
  );

  ifr_pos_hist_port u_pos_hist_port (
    .clk      (clk_g1),
    .rst_n    (rst_core_n),
    .dp_clear (dp_clear_pos_hist),
    .wr_en    (ph_we),
    .wr_addr  (ph_waddr),
    .wr_data  (ph_wdata),
    .ph_re    (ph_re),
    .ph_raddr (ph_raddr),
    .ph_rdata (ph_rdata),
    .mem_men  (ph_men),
    .mem_wen  (ph_wen),
    .mem_ren  (ph_ren),
    .mem_addr (ph_addr),
    .mem_din  (ph_din),
    .mem_dout (ph_dout)
  );

  // group 2
  // the lane writes one axis a cycle, so its write enables are one-hot and share
  // one address and data register
  assign lane_we   = |sh_we;
  assign lane_axis = {sh_we[3] | sh_we[2], sh_we[3] | sh_we[1]};

  ifr_sample_hist_port u_sample_hist_port (
    .clk       (clk_g2),
    .rst_n     (rst_core_n),
    .lane_we   (lane_we),
    .lane_axis (lane_axis),
    .lane_addr (sh_addr[0]),
    .lane_data (sh_wdata[0]),
    .fit_req   (sample_req),
    .fit_axis  (sample_axis),
    .fit_addr  (sample_addr),
    .fit_grant (sample_grant),
    .fit_data  (sample_data),
    .hist_men  (sh_men),
    .hist_wen  (sh_wen),
    .hist_ren  (sh_ren),
    .hist_addr (sh_mem_addr),
    .hist_din  (sh_din),
    .hist_dout (sh_dout)
  );

  ifr_fit_engine #(
    .FIT_MACS (FIT_MACS)
  ) u_fit (
    .clk              (clk_g2),
    .rst_n            (rst_core_n),
    .dp_clear         (dp_clear_fit),
    .bist_done        (bist_done),
    .newest_index     (newest_index),
    .hist_count       (hist_count),
    .newest_phase     (newest_phase),
    .sample_req       (sample_req),
    .sample_axis      (sample_axis),
    .sample_addr      (sample_addr),
    .sample_grant     (sample_grant),
    .sample_data      (sample_data),
    .state_men        (fs_men),
    .state_wen        (fs_wen),
    .state_ren        (fs_ren),
    .state_addr       (fs_addr),
    .state_din        (fs_din),
    .state_dout       (fs_dout),
    .param_update     (param_update),
    .param_axis       (param_axis),
    .param_p          (param_update_p),
    .param_q          (param_update_q),
    .param_g          (param_update_g),
    .param_s          (param_update_s),
    .param_c          (param_update_c),
    .fit_rejected_set (fit_rejected_set),
    .fit_coverage     (fit_coverage),
    .fit_sparse       (fit_sparse),
    .fit_fitted       ()
  );

  ifr_sram_256x32 u_sample_hist_0 (
    .clk       (clk_g2),
    .rst_n     (rst_core_n),
    .men       (sh_men[0]),
    .wen       (sh_wen[0]),
    .ren       (sh_ren[0]),
    .addr      (sh_mem_addr[0]),
    .din       (sh_din[0]),
    .dout      (sh_dout[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr[0]),
    .bist_din  ({32{bist_data[0]}})
  );

  ifr_sram_256x32 u_sample_hist_1 (
    .clk       (clk_g2),
    .rst_n     (rst_core_n),
    .men       (sh_men[1]),
    .wen       (sh_wen[1]),
    .ren       (sh_ren[1]),
    .addr      (sh_mem_addr[1]),
    .din       (sh_din[1]),
    .dout      (sh_dout[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  ({32{bist_data[1]}})
  );

  ifr_sram_256x32 u_sample_hist_2 (
    .clk       (clk_g2),
    .rst_n     (rst_core_n),
    .men       (sh_men[2]),
    .wen       (sh_wen[2]),
    .ren       (sh_ren[2]),
    .addr      (sh_mem_addr[2]),
    .din       (sh_din[2]),
    .dout      (sh_dout[2]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_addr (bist_addr[2]),
    .bist_din  ({32{bist_data[2]}})
  );

  ifr_sram_256x32 u_sample_hist_3 (
    .clk       (clk_g2),
    .rst_n     (rst_core_n),
    .men       (sh_men[3]),
    .wen       (sh_wen[3]),
    .ren       (sh_ren[3]),
    .addr      (sh_mem_addr[3]),
    .din       (sh_din[3]),
    .dout      (sh_dout[3]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr[3]),
    .bist_din  ({32{bist_data[3]}})
  );

  ifr_sram_256x48 u_fit_state (
    .clk       (clk_g2),
    .rst_n     (rst_core_n),
    .men       (fs_men),
    .wen       (fs_wen),
    .ren       (fs_ren),
    .addr      (fs_addr),
    .din       (fs_din),
    .dout      (fs_dout),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr[4]),
    .bist_din  ({48{bist_data[4]}})
  );

  // group 3
  ifr_sram_256x64 u_pos_hist_0 (
    .clk       (clk_g3),
    .rst_n     (rst_core_n),
    .men       (ph_men[0]),
    .wen       (ph_wen[0]),
    .ren       (ph_ren[0]),
    .addr      (ph_addr[0]),
    .din       (ph_din[0]),
    .dout      (ph_dout[0]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen[5]),
    .bist_ren  (bist_ren[5]),
    .bist_addr (bist_addr[5]),
    .bist_din  ({64{bist_data[5]}})
  );

  ifr_sram_256x64 u_pos_hist_1 (
    .clk       (clk_g3),
    .rst_n     (rst_core_n),
    .men       (ph_men[1]),
    .wen       (ph_wen[1]),
    .ren       (ph_ren[1]),
    .addr      (ph_addr[1]),
    .din       (ph_din[1]),
    .dout      (ph_dout[1]),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen[6]),
    .bist_ren  (bist_ren[6]),
    .bist_addr (bist_addr[6]),
    .bist_din  ({64{bist_data[6]}})
  );

  ifr_sram_256x64 u_pos_hist_2 (
    .clk       (clk_g3),
    .rst_n     (rst_core_n),
    .men       (ph_men[2]),
    .wen       (ph_wen[2]),
    .ren       (ph_ren[2]),
    .addr      (ph_addr[2]),
    .din       (ph_din[2]),
    .dout      (ph_dout[2]),
    .bist_en   (bist_en[7]),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen[7]),
    .bist_ren  (bist_ren[7]),
    .bist_addr (bist_addr[7]),
    .bist_din  ({64{bist_data[7]}})
  );

  ifr_sram_256x64 u_pos_hist_3 (
    .clk       (clk_g3),
    .rst_n     (rst_core_n),
    .men       (ph_men[3]),
    .wen       (ph_wen[3]),
    .ren       (ph_ren[3]),
    .addr      (ph_addr[3]),
    .din       (ph_din[3]),
    .dout      (ph_dout[3]),
    .bist_en   (bist_en[8]),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen[8]),
    .bist_ren  (bist_ren[8]),
    .bist_addr (bist_addr[8]),
    .bist_din  ({64{bist_data[8]}})
  );

  ifr_strobe_sync u_strobe_sync (
    .clk          (clk_g3),
    .rst_n        (rst_core_n),
    .dp_clear     (dp_clear_strobe),
    .strobe       (strobe),
    .strobe_pulse (strobe_pulse)
  );

  ifr_extrapolator u_extrap (
    .clk                (clk_g3),
    .rst_n              (rst_core_n),
    .dp_clear           (dp_clear_extrap),
    .strobe_pulse       (strobe_pulse),
    .sample_time        (sample_time),
    .sample_period_inc  (sample_period_inc),
    .offset             (offset),
    .newest_index       (newest_index),
    .hist_count         (hist_count),
    .ph_re              (ph_re),
    .ph_raddr           (ph_raddr),
    .ph_rdata           (ph_rdata),
    .set_ready          (set_ready),
    .set_valid          (set_valid),
    .set_extrapolated   (set_extrapolated),
    .set_position       (set_position),
    .set_release        (set_release),
    .strobe_overrun_set (strobe_overrun_set),
    .age_range_set      (age_range_set)
  );

  ifr_framer u_framer (
    .clk              (clk_g3),
    .rst_n            (rst_core_n),
    .dp_clear         (dp_clear_framer),
    .out_clk_level    (out_clk_level),
    .set_ready        (set_ready),
    .set_valid        (set_valid),
    .set_extrapolated (set_extrapolated),
    .set_position     (set_position),
    .set_release      (set_release),
    .out_d            (frame_d),
    .out_frame        (frame_flag)
  );

  ifr_spi_slave u_spi (
    .clk_spi           (clk_spi),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .clk               (clk_g3),
    .rst_core_n        (rst_core_n),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_read          (reg_read),
    .reg_read_address  (reg_read_address),
    .reg_read_valid    (reg_read_valid),
    .reg_read_data     (reg_read_data)
  );

  // position_lost is raised inside the configuration block from rx_reset, overflow
  // and axis disable, so no unit drives its set input
  ifr_config u_config (
    .clk                 (clk_g3),
    .rst_core_n          (rst_core_n),
    .reg_write           (reg_write),
    .reg_write_address   (reg_write_address),
    .reg_write_data      (reg_write_data),
    .reg_read            (reg_read),
    .reg_read_address    (reg_read_address),
    .reg_read_valid      (reg_read_valid),
    .reg_read_data       (reg_read_data),
    .rx_reset            (rx_reset),
    .dp_reset            (dp_reset),
    .fixed_params        (fixed_params),
    .axis_enable         (axis_enable),
    .bist_start          (bist_start),
    .irq                 (irq),
    .doppler_limit       (doppler_limit),
    .offset              (offset),
    .fixed_p             (fixed_p),
    .fixed_q             (fixed_q),
    .fixed_g             (fixed_g),
    .fixed_s             (fixed_s),
    .fixed_c             (fixed_c),
    .param_p             (param_p),
    .param_q             (param_q),
    .param_g             (param_g),
    .param_s             (param_s),
    .param_c             (param_c),
    .fit_in_use          (fit_in_use),
    .fit_coverage        (fit_coverage),
    .fit_sparse          (fit_sparse),
    .sample_count        (sample_count),
    .position_lost_set   (4'b0000),
    .doppler_over_set    (doppler_over_set),
    .strobe_overrun_set  (strobe_overrun_set),
    .age_range_set       (age_range_set),
    .fit_rejected_set    (fit_rejected_set),
    .overflow_toggle_adc (overflow_toggle_adc),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_flag      (bist_fail_flag),
    .bist_fail_address   (bist_fail_address)
  );

  ifr_mbist u_mbist (
    .clk              (clk_g3),
    .rst_core_n       (rst_core_n),
    .start            (bist_start),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_fail),
    .fail_flag        (bist_fail_flag),
    .fail_address     (bist_fail_address),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .sample_hist_dout (sh_dout),
    .fit_state_dout   (fs_dout),
    .pos_hist_dout    (ph_dout)
  );

  // output bus hold at the board
  // the bus and out_clk leave on the same clk edge, and out_clk reaches its pin
  // through the divider and a longer path, so the bus is delayed by about 3.6 ns at
  // the slow corner and 1.6 ns at the fast one to change after out_clk rises. The
  // scan outputs join after the delay, which the tester's output window has no room for.
  ifr_hold_delay #(
    .WIDTH (17),
    .CELLS (6)
  ) u_out_hold_delay (
    .data_in  ({frame_flag, frame_d}),
    .data_out ({out_frame, held_d})
  );

  // scan outputs
  // chain k leaves on out_d[2k], and the stitcher connects scan_in of each mux. the
  // select is test_mode and not scan_shift, because scan_shift rises about 19 ns after
  // the edge at which scan_en rises, too late for the last flop's capture to meet the
  // tester's output window.
  for (genvar k = 0; k < 8; k++) begin : g_scan_out
    ifr_scan_out_mux u_scan_out_mux (
      .data_in  (held_d[2*k]),
      .scan_in  (1'b0),
      .sel      (test_mode),
      .data_out (out_d[2*k])
    );

    assign out_d[2*k+1] = held_d[2*k+1];
  end

endmodule
