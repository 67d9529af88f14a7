module ifr_spi_slave (
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        rst_core_n,
  output logic        reg_write,
  output logic [6:0]  reg_write_address,
  output logic [15:0] reg_write_data,
  output logic        reg_read,
  output logic [6:0]  reg_read_address,
  input  logic        reg_read_valid,
  input  logic [15:0] reg_read_data
);

  // frame start
  // spi_sclk is stopped while spi_cs_n is high, so spi_cs_n clears frame_open
  // asynchronously and the next rising edge restarts the bit counter. in the
  // test modes rst_n resets frame_open instead, from its pin.
  logic open_rst_n;
  logic frame_open;

  assign open_rst_n = test_mode ? rst_n : ~spi_cs_n;

  always_ff @(posedge clk_spi or negedge open_rst_n) begin
    if (!open_rst_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= 1'b1;
    end
  end

  // frame logic
  logic [5:0]  bit_count;
  logic [15:0] shift;
  logic [7:0]  command;
  logic        miso_q;

  logic        reading;
  logic        command_edge;
  logic        load_edge;
  logic        unload_edges;
  logic        write_edge;

  logic        ack_sync;
  logic        read_toggle;
  logic        ack_toggle;
  logic [15:0] holding;
  logic [15:0] read_word;

  assign reading = command[7];
  assign command_edge = frame_open && (bit_count == 6'd7);
  assign load_edge = frame_open && reading && (bit_count == 6'd15);
  assign unload_edges = frame_open && reading && (bit_count >= 6'd16) && (bit_count <= 6'd30);
  assign write_edge = frame_open && !reading && (bit_count == 6'd23);

  // read data crosses from the core qualified by the acknowledge
  assign read_word = (ack_sync == read_toggle) ? holding : 16'h0000;

  // frame_open survives rst_n. a frame that finds it set with the counter still
  // at 0 began before rst_n rose, so its remainder is parked at count 63 and
  // makes no access.
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
    end else if (frame_open) begin
      if (bit_count == 6'd0) begin
        bit_count <= 6'd63;
      end else if (bit_count < 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
    end else begin
      bit_count <= 6'd1;
    end
  end

  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      command <= '0;
    end else begin
      if (load_edge) begin
        shift <= {read_word[14:0], 1'b0};
      end else begin
        shift <= {shift[14:0], spi_mosi};
      end

      if (command_edge) begin
        command <= {shift[6:0], spi_mosi};
      end

    end
  end

  // miso output flop
  // spi_miso comes straight from this flop, so no path runs from the spi_cs_n pin
  // to the spi_miso pin. spi_cs_n high clears it asynchronously, which ends a read
  // cut short at once. in the test modes rst_n alone resets it.
  logic miso_rst_n;

  assign miso_rst_n = rst_n && open_rst_n;

  always_ff @(posedge clk_spi or negedge miso_rst_n) begin
    if (!miso_rst_n) begin
      miso_q <= 1'b0;
    end else if (load_edge) begin
      miso_q <= read_word[15];
    end else if (unload_edges) begin
      miso_q <= shift[15];
    end else begin
      miso_q <= 1'b0;
    end
  end

  assign spi_miso = miso_q;

  // held words and request toggles
  logic [22:0] write_word;
  logic        write_toggle;
  logic [6:0]  read_address;

  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_toggle <= 1'b0;
      read_address <= '0;
      read_toggle <= 1'b0;
    end else begin
      if (write_edge) begin
        write_word <= {command[6:0], shift[14:0], spi_mosi};
        write_toggle <= !write_toggle;
      end

      if (command_edge && shift[6]) begin
        read_address <= {shift[5:0], spi_mosi};
        read_toggle <= !read_toggle;
      end
    end
  end

  ifr_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk_spi),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // core side of the handshake
  logic write_toggle_sync;
  logic read_toggle_sync;
  logic write_seen;
  logic read_seen;
  logic write_arrived;
  logic read_arrived;

  ifr_sync #(.WIDTH(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     ({read_toggle, write_toggle}),
    .q     ({read_toggle_sync, write_toggle_sync})
  );

  assign write_arrived = (write_toggle_sync != write_seen);
  assign read_arrived = (read_toggle_sync != read_seen);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      reg_write <= 1'b0;
      reg_write_address <= '0;
      reg_write_data <= '0;
      reg_read <= 1'b0;
      reg_read_address <= '0;
    end else begin
      write_seen <= write_toggle_sync;
      read_seen <= read_toggle_sync;
      reg_write <= write_arrived;
      reg_read <= read_arrived;

      if (write_arrived) begin
        reg_write_address <= write_word[22:16];
        reg_write_data <= write_word[15:0];
      end

      if (read_arrived) begin
        reg_read_address <= read_address;
      end
    end
  end

  // read holding register and acknowledge
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      holding <= '0;
      ack_toggle <= 1'b0;
    end else if (reg_read_valid) begin
      holding <= reg_read_data;
      ack_toggle <= read_seen;
    end
  end

endmodule
