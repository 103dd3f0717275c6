module history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,

  input  logic        hist_wr_valid,
  input  logic [8:0]  hist_wr_channel,
  input  logic [3:0]  hist_wr_slot,
  input  logic [15:0] hist_wr_data,
  input  logic [15:0] sweep,

  input  logic        array_read_request,
  input  logic [1:0]  array_read_bank,
  input  logic [8:0]  array_read_address,
  output logic        array_read_grant,
  output logic [63:0] array_read_data,

  input  logic        array_write_request,
  input  logic [1:0]  array_write_bank,
  input  logic [8:0]  array_write_address,
  input  logic [63:0] array_write_data,
  output logic        array_write_grant,

  output logic [15:0] written_sweep,
  output logic [8:0]  written_channel,
  output logic [8:0]  written_age,
  input  logic        port_halted,

  output logic        history0_men,
  output logic        history0_wen,
  output logic        history0_ren,
  output logic [8:0]  history0_addr,
  output logic [63:0] history0_din,
  output logic [63:0] history0_bm,
  input  logic [63:0] history0_dout,

  output logic        history1_men,
  output logic        history1_wen,
  output logic        history1_ren,
  output logic [8:0]  history1_addr,
  output logic [63:0] history1_din,
  output logic [63:0] history1_bm,
  input  logic [63:0] history1_dout,

  output logic        history2_men,
  output logic        history2_wen,
  output logic        history2_ren,
  output logic [8:0]  history2_addr,
  output logic [63:0] history2_din,
  output logic [63:0] history2_bm,
  input  logic [63:0] history2_dout
);

  logic [6:0]  channel_row;
  logic [1:0]  channel_bank;
  logic [3:0]  slot_offset;
  logic [15:0] sample_sweep;

  site_location u_location (
    .channel (hist_wr_channel),
    .bank    (channel_bank),
    .row     (channel_row)
  );

  // the sample's sweep is the one nearest the sweep counter with the same low four bits
  assign slot_offset  = hist_wr_slot - sweep[3:0];
  assign sample_sweep = sweep + {{12{slot_offset[3]}}, slot_offset};

  // port control clock
  // The port enables and the read return pipeline move only with a write or read on its way to
  // the banks, or while a returned bank still shifts through.
  logic       control_clock_enable;
  logic       control_clock;
  logic [1:0] return_bank [3];
  logic       return_moving;
  logic [2:0] port_men;
  logic [2:0] port_wen;
  logic [2:0] port_ren;
  logic       filter_valid;

  assign return_moving        = return_bank[1] != return_bank[0] || return_bank[2] != return_bank[1];
  assign control_clock_enable = hist_wr_valid || filter_valid || array_read_request || array_write_request
                             || |port_men || return_moving;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  // filter write, registered once before the banks
  logic [1:0]  filter_bank;
  logic [8:0]  filter_address;
  logic [1:0]  filter_lane;
  logic [15:0] filter_data;
  logic [8:0]  filter_channel;
  logic [15:0] filter_sweep;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= hist_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_wr_valid) begin
      filter_bank    <= channel_bank;
      filter_address <= {channel_row, hist_wr_slot[3:2]};
      filter_lane    <= hist_wr_slot[1:0];
      filter_data    <= hist_wr_data;
      filter_channel <= hist_wr_channel;
      filter_sweep   <= sample_sweep;
    end
  end

  // filter writes first, then the array
  logic       read_blocked;
  logic       write_blocked;
  logic [2:0] filter_hit;
  logic [2:0] read_hit;
  logic [2:0] write_hit;

  assign read_blocked      = clear || (filter_valid && filter_bank == array_read_bank);
  assign array_read_grant  = array_read_request && !read_blocked;
  assign write_blocked     = clear || (filter_valid && filter_bank == array_write_bank);
  assign array_write_grant = array_write_request && !write_blocked;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      filter_hit[bank] = filter_valid && filter_bank == 2'(bank);
      read_hit[bank]   = array_read_grant && array_read_bank == 2'(bank);
      write_hit[bank]  = array_write_grant && array_write_bank == 2'(bank);
    end
  end

  // bank ports
  logic [8:0]      port_address [3];
  logic [63:0]     port_data [3];
  logic [3:0]      port_lanes [3];

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= '0;
      port_wen <= '0;
      port_ren <= '0;
    end else begin
      port_men <= filter_hit | read_hit | write_hit;
      port_wen <= filter_hit | write_hit;
      port_ren <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (filter_hit[bank]) begin
        port_address[bank] <= filter_address;
        port_data[bank]    <= {4{filter_data}};
        port_lanes[bank]   <= 4'b0001 << filter_lane;
      end else if (read_hit[bank]) begin
        port_address[bank] <= array_read_address;
      end else if (write_hit[bank]) begin
        port_address[bank] <= array_write_address;
        port_data[bank]    <= array_write_data;
        port_lanes[bank]   <= 4'b1111;
      end
    end
  end

  assign history0_men  = port_men[0];
  assign history0_wen  = port_wen[0];
  assign history0_ren  = port_ren[0];
  assign history0_addr = port_address[0];
  assign history0_din  = port_data[0];
  assign history0_bm   = {{16{port_lanes[0][3]}}, {16{port_lanes[0][2]}}, {16{port_lanes[0][1]}}, {16{port_lanes[0][0]}}};

  assign history1_men  = port_men[1];
  assign history1_wen  = port_wen[1];
  assign history1_ren  = port_ren[1];
  assign history1_addr = port_address[1];
  assign history1_din  = port_data[1];
  assign history1_bm   = {{16{port_lanes[1][3]}}, {16{port_lanes[1][2]}}, {16{port_lanes[1][1]}}, {16{port_lanes[1][0]}}};

  assign history2_men  = port_men[2];
  assign history2_wen  = port_wen[2];
  assign history2_ren  = port_ren[2];
  assign history2_addr = port_address[2];
  assign history2_din  = port_data[2];
  assign history2_bm   = {{16{port_lanes[2][3]}}, {16{port_lanes[2][2]}}, {16{port_lanes[2][1]}}, {16{port_lanes[2][0]}}};

  // read data returns three cycles after the grant
  always_ff @(posedge control_clock) begin
    if (array_read_grant) begin
      return_bank[0] <= array_read_bank;
    end
    return_bank[1] <= return_bank[0];
    return_bank[2] <= return_bank[1];
  end

  always_comb begin
    case (return_bank[2])
      2'd1:    array_read_data = history1_dout;
      2'd2:    array_read_data = history2_dout;
      default: array_read_data = history0_dout;
    endcase
  end

  // write position, taken when the filter write reaches its bank
  logic [11:0] written_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_sweep   <= '0;
      written_channel <= '0;
      written_cycles  <= '0;
    end else if (filter_valid) begin
      written_sweep   <= filter_sweep;
      written_channel <= filter_channel;
      written_cycles  <= '0;
    end else if (!port_halted && written_cycles != 12'hfff) begin
      written_cycles <= written_cycles + 12'd1;
    end
  end

  // the control gate closes only where no control register would change
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) control_clock_enable
    || ({hist_wr_valid, filter_hit | read_hit | write_hit, filter_hit | write_hit, read_hit}
     == {filter_valid, port_men, port_wen, port_ren}
     && !return_moving && !array_read_grant));
  // verilator lint_on SYNCASYNCNET

  // A slot lasts at least eight cycles, so this never undercounts the slots passed while the port
  // runs. While it is stopped or held in reset the age stands still, because the next sample write
  // comes only after a gap, which drops every queued record.
  assign written_age = written_cycles[11:3];

endmodule
