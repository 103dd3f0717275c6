module spi_slave (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        pad_rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  output logic        write_valid,
  output logic [6:0]  write_address,
  output logic [31:0] write_data,
  output logic        read_valid,
  output logic [6:0]  read_address,
  input  logic [31:0] read_data
);

  logic        unblocked;
  logic        spi_rst_n;
  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic [7:0]  command;
  logic        miso_bit;
  logic [6:0]  address_hold;
  logic [31:0] data_hold;
  logic        write_toggle;
  logic        read_toggle;
  logic        write_toggle_sync;
  logic        read_toggle_sync;
  logic        write_toggle_seen;
  logic        read_toggle_seen;
  logic        command_edge;
  logic        last_write_edge;
  logic        read_launch_edge;
  logic        read_shift_edges;

  // blocking flag
  // A chip reset voids the rest of a transaction until spi_cs_n goes high,
  // so the flag is a latch open while spi_cs_n is high and cleared by the
  // pad reset. A kit cell is used because a generic latch may be mapped with
  // the reset folded into its data pin, which races the gate as reset ends.
  reset_latch u_unblocked (
    .gate  (spi_cs_n),
    .d     (1'b1),
    .rst_n (pad_rst_n),
    .q     (unblocked)
  );

  assign spi_rst_n = test_mode ? pad_rst_n : (unblocked & ~spi_cs_n);

  // frame decode
  assign command_edge     = bit_count == 6'd7;
  assign last_write_edge  = bit_count == 6'd39 && command[7];
  assign read_launch_edge = bit_count == 6'd15 && !command[7];
  assign read_shift_edges = bit_count >= 6'd16 && bit_count <= 6'd46 && !command[7];

  // bit counter, command and shift register
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count <= 6'd0;
      command   <= 8'd0;
      shift     <= 32'd0;
      miso_bit  <= 1'b0;
    end else begin
      if (bit_count != 6'd48) begin
        bit_count <= bit_count + 6'd1;
      end

      if (command_edge) begin
        command <= {shift[6:0], spi_mosi};
      end

      // The core answered the read toggle of edge 8 long before edge 16, so
      // its read data is stable when it crosses here.
      if (read_launch_edge) begin
        shift    <= {read_data[30:0], 1'b0};
        miso_bit <= read_data[31];
      end else if (read_shift_edges) begin
        shift    <= {shift[30:0], 1'b0};
        miso_bit <= shift[31];
      end else begin
        shift    <= {shift[30:0], spi_mosi};
        miso_bit <= 1'b0;
      end
    end
  end

  assign spi_miso = miso_bit;

  // holding registers, cleared by the chip reset only
  always_ff @(posedge spi_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      address_hold <= 7'd0;
      data_hold    <= 32'd0;
      write_toggle <= 1'b0;
      read_toggle  <= 1'b0;
    end else begin
      if (last_write_edge) begin
        address_hold <= command[6:0];
        data_hold    <= {shift[30:0], spi_mosi};
        write_toggle <= ~write_toggle;
      end else if (command_edge && !shift[6]) begin
        address_hold <= {shift[5:0], spi_mosi};
        read_toggle  <= ~read_toggle;
      end
    end
  end

  // core side
  sync_2ff #(
    .WIDTH (2)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({read_toggle, write_toggle}),
    .q     ({read_toggle_sync, write_toggle_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen  <= 1'b0;
      write_valid       <= 1'b0;
      read_valid        <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen  <= read_toggle_sync;
      write_valid       <= write_toggle_sync != write_toggle_seen;
      read_valid        <= read_toggle_sync != read_toggle_seen;
    end
  end

  // holding registers are stable once the toggle has been seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 7'd0;
      write_data    <= 32'd0;
      read_address  <= 7'd0;
    end else begin
      if (write_toggle_sync != write_toggle_seen) begin
        write_address <= address_hold;
        write_data    <= data_hold;
      end

      if (read_toggle_sync != read_toggle_seen) begin
        read_address <= address_hold;
      end
    end
  end

endmodule
