module csr #(
  parameter int WINDOW_POSITIONS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic [6:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic         read_valid,
  input  logic [6:0]   read_address,
  output logic [31:0]  read_data,
  output logic [15:0]  coef_b0,
  output logic [15:0]  coef_b1,
  output logic [15:0]  coef_b2,
  output logic [15:0]  coef_a1,
  output logic [15:0]  coef_a2,
  output logic [7:0]   threshold,
  output logic [15:0]  threshold_min,
  output logic [3:0]   refractory,
  output logic [3:0]   feature_shift,
  output logic [3:0]   template_shift,
  output logic [2:0]   move_shift,
  output logic [14:0]  accept_limit,
  output logic [14:0]  merge_limit,
  output logic [7:0]   split_limit,
  output logic [15:0]  supervisor_interval,
  output logic         supervisor_enable,
  output logic [383:0] enable_map,
  output logic         sort_clear,
  output logic         port_reset,
  output logic         accept_samples,
  output logic         basis_swap_request,
  output logic         bist_start,
  input  logic         init_done,
  input  logic         memory_test_active,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [9:0]   bist_fail,
  input  logic         basis_bank,
  input  logic         swap_pending,
  input  logic         adc_running,
  input  logic         history_valid,
  input  logic [15:0]  sweep,
  input  logic         count_detection,
  input  logic         count_drop_gap,
  input  logic         gap_drop_valid,
  input  logic [9:0]   gap_drop_count,
  input  logic         count_drop_late,
  input  logic         count_drop_full,
  input  logic         count_event,
  input  logic         count_event_drop,
  output logic         host_basis_request,
  output logic         host_basis_write,
  output logic [5:0]   host_basis_addr,
  output logic [63:0]  host_basis_wdata,
  input  logic         host_basis_done,
  input  logic [63:0]  host_basis_rdata,
  input  logic         host_basis_refused,
  output logic         host_centroid_request,
  output logic         host_centroid_write,
  output logic [1:0]   host_centroid_bank,
  output logic [8:0]   host_centroid_addr,
  output logic [63:0]  host_centroid_wdata,
  input  logic         host_centroid_done,
  input  logic [63:0]  host_centroid_rdata
);

  localparam logic [6:0] ADDRESS_ID                  = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL             = 7'h01;
  localparam logic [6:0] ADDRESS_COMMAND             = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS              = 7'h03;
  localparam logic [6:0] ADDRESS_THRESHOLD           = 7'h04;
  localparam logic [6:0] ADDRESS_THRESHOLD_MIN       = 7'h05;
  localparam logic [6:0] ADDRESS_REFRACTORY          = 7'h06;
  localparam logic [6:0] ADDRESS_COEF_B0             = 7'h07;
  localparam logic [6:0] ADDRESS_COEF_B1             = 7'h08;
  localparam logic [6:0] ADDRESS_COEF_B2             = 7'h09;
  localparam logic [6:0] ADDRESS_COEF_A1             = 7'h0A;
  localparam logic [6:0] ADDRESS_COEF_A2             = 7'h0B;
  localparam logic [6:0] ADDRESS_SHIFTS              = 7'h0C;
  localparam logic [6:0] ADDRESS_ACCEPT_LIMIT        = 7'h0D;
  localparam logic [6:0] ADDRESS_MERGE_LIMIT         = 7'h0E;
  localparam logic [6:0] ADDRESS_SPLIT_LIMIT         = 7'h0F;
  localparam logic [6:0] ADDRESS_SUPERVISOR_INTERVAL = 7'h10;
  localparam logic [6:0] ADDRESS_MEM_ADDR            = 7'h11;
  localparam logic [6:0] ADDRESS_MEM_WDATA_LO        = 7'h12;
  localparam logic [6:0] ADDRESS_MEM_WDATA_HI        = 7'h13;
  localparam logic [6:0] ADDRESS_MEM_RDATA_LO        = 7'h14;
  localparam logic [6:0] ADDRESS_MEM_RDATA_HI        = 7'h15;
  localparam logic [6:0] ADDRESS_SWEEP               = 7'h16;
  localparam logic [6:0] ADDRESS_BUILD               = 7'h17;
  localparam logic [6:0] ADDRESS_DETECTIONS          = 7'h18;
  localparam logic [6:0] ADDRESS_DROP_GAP            = 7'h19;
  localparam logic [6:0] ADDRESS_DROP_LATE           = 7'h1A;
  localparam logic [6:0] ADDRESS_DROP_FULL           = 7'h1B;
  localparam logic [6:0] ADDRESS_EVENTS              = 7'h1C;
  localparam logic [6:0] ADDRESS_EVENT_DROPS         = 7'h1D;

  localparam logic [31:0] CHIP_ID = 32'h44535053;
  localparam logic [3:0]  LAYER_REVISION = 4'd3;

  logic         write_enable;
  logic         read_enable;
  logic         control_sort_reset;
  logic         control_adc_reset;
  logic [8:0]   memory_word;
  logic [1:0]   memory_target;
  logic [63:0]  memory_wdata;
  logic [63:0]  memory_rdata;
  logic         memory_busy;
  logic         memory_error;
  logic         memory_write;
  logic         memory_to_basis;
  logic         command_write;
  logic         memory_request;
  logic         memory_refused;
  logic         memory_done;
  logic [15:0]  detections;
  logic [15:0]  drop_gap;
  logic [15:0]  drop_late;
  logic [15:0]  drop_full;
  logic [15:0]  events;
  logic [15:0]  event_drops;
  logic [9:0]   gap_drops;
  logic         map_write;
  logic [3:0]   map_word;
  logic [31:0]  map_read;
  logic [31:0]  status;
  logic [31:0]  read_value;
  logic [3:0]   metal_revision;

  metal_revision u_metal_revision (
    .revision (metal_revision)
  );

  // host access opens once initialization has ended
  assign write_enable = write_valid & init_done;
  assign read_enable  = read_valid & init_done;

  // command clock
  // The control bits and the command and memory request registers change only on a host write or
  // while a request is out, so their gate is closed between host transfers.
  logic command_clock_enable;
  logic command_clock;

  assign command_clock_enable = write_enable | memory_busy | basis_swap_request | bist_start
                              | host_basis_request | host_centroid_request;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (command_clock)
  );

  // control bits
  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      control_sort_reset <= 1'b0;
      control_adc_reset  <= 1'b0;
      supervisor_enable  <= 1'b0;
    end else if (write_enable && write_address == ADDRESS_CONTROL) begin
      control_sort_reset <= write_data[0];
      control_adc_reset  <= write_data[1];
      supervisor_enable  <= write_data[2];
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold           <= 8'd24;
      threshold_min       <= 16'd256;
      refractory          <= 4'd2;
      coef_b0             <= 16'd5407;
      coef_b1             <= 16'd0;
      coef_b2             <= -16'sd5407;
      coef_a1             <= -16'sd19661;
      coef_a2             <= 16'd5734;
      feature_shift       <= 4'd8;
      template_shift      <= 4'd6;
      move_shift          <= 3'd4;
      accept_limit        <= 15'd400;
      merge_limit         <= 15'd100;
      split_limit         <= 8'd200;
      supervisor_interval <= 16'd256;
      memory_word         <= 9'd0;
      memory_target       <= 2'd0;
      memory_wdata        <= 64'd0;
    end else if (write_enable) begin
      case (write_address)
        ADDRESS_THRESHOLD:           threshold           <= write_data[7:0];
        ADDRESS_THRESHOLD_MIN:       threshold_min       <= write_data[15:0];
        ADDRESS_REFRACTORY:          refractory          <= write_data[3:0];
        ADDRESS_COEF_B0:             coef_b0             <= write_data[15:0];
        ADDRESS_COEF_B1:             coef_b1             <= write_data[15:0];
        ADDRESS_COEF_B2:             coef_b2             <= write_data[15:0];
        ADDRESS_COEF_A1:             coef_a1             <= write_data[15:0];
        ADDRESS_COEF_A2:             coef_a2             <= write_data[15:0];
        ADDRESS_SHIFTS: begin
          feature_shift  <= write_data[3:0];
          template_shift <= write_data[7:4];
          move_shift     <= write_data[10:8];
        end
        ADDRESS_ACCEPT_LIMIT:        accept_limit        <= write_data[14:0];
        ADDRESS_MERGE_LIMIT:         merge_limit         <= write_data[14:0];
        ADDRESS_SPLIT_LIMIT:         split_limit         <= write_data[7:0];
        ADDRESS_SUPERVISOR_INTERVAL: supervisor_interval <= write_data[15:0];
        ADDRESS_MEM_ADDR: begin
          memory_word   <= write_data[8:0];
          memory_target <= write_data[13:12];
        end
        ADDRESS_MEM_WDATA_LO:        memory_wdata[31:0]  <= write_data;
        ADDRESS_MEM_WDATA_HI:        memory_wdata[63:32] <= write_data;
        default: begin
        end
      endcase
    end
  end

  // enable map, words 0x20 to 0x2B
  assign map_word  = write_address[3:0];
  assign map_write = write_enable && write_address[6:4] == 3'd2 && write_address[3:2] != 2'd3;

  for (genvar word_index = 0; word_index < 12; word_index++) begin : g_map
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_map[32*word_index +: 32] <= 32'hFFFFFFFF;
      end else if (map_write && map_word == 4'(word_index)) begin
        enable_map[32*word_index +: 32] <= write_data;
      end
    end
  end

  // derived controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_clear     <= 1'b1;
      port_reset     <= 1'b0;
      accept_samples <= 1'b0;
    end else begin
      sort_clear     <= control_sort_reset | memory_test_active;
      port_reset     <= control_adc_reset;
      accept_samples <= init_done & ~memory_test_active;
    end
  end

  // commands
  assign command_write  = write_enable && write_address == ADDRESS_COMMAND;
  assign memory_request = command_write && (write_data[2] || write_data[3]);

  // a memory request in the same write as BIST_START is refused with it
  assign memory_refused = memory_busy | memory_test_active | write_data[1] | (write_data[2] & write_data[3]);

  assign memory_to_basis = memory_target == 2'd3;
  assign memory_done     = host_basis_done | host_centroid_done | host_basis_refused;

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      basis_swap_request    <= 1'b0;
      bist_start            <= 1'b0;
      host_basis_request    <= 1'b0;
      host_centroid_request <= 1'b0;
      memory_write          <= 1'b0;
      memory_busy           <= 1'b0;
      memory_error          <= 1'b0;
    end else begin
      basis_swap_request    <= command_write & write_data[0];
      bist_start            <= command_write & write_data[1];
      host_basis_request    <= 1'b0;
      host_centroid_request <= 1'b0;

      if (memory_request) begin
        memory_error <= memory_refused;

        if (!memory_refused) begin
          memory_busy           <= 1'b1;
          memory_write          <= write_data[3];
          host_basis_request    <= memory_to_basis;
          host_centroid_request <= !memory_to_basis;
        end
      end

      if (memory_busy && memory_done) begin
        memory_busy <= 1'b0;

        if (host_basis_refused) begin
          memory_error <= 1'b1;
        end
      end
    end
  end

  assign host_basis_write    = memory_write;
  assign host_basis_addr     = memory_word[5:0];
  assign host_basis_wdata    = memory_wdata;
  assign host_centroid_write = memory_write;
  assign host_centroid_bank  = memory_target;
  assign host_centroid_addr  = memory_word;
  assign host_centroid_wdata = memory_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_rdata <= 64'd0;
    end else if (memory_busy && !memory_write) begin
      if (host_basis_done) begin
        memory_rdata <= host_basis_rdata;
      end else if (host_centroid_done) begin
        memory_rdata <= host_centroid_rdata;
      end
    end
  end

  // event counters, cleared by the chip reset only; the loss counters hold at their top value
  assign gap_drops = gap_drop_valid ? gap_drop_count : 10'd0;

  function automatic logic [15:0] saturate(input logic [16:0] sum);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detections  <= 16'd0;
      drop_gap    <= 16'd0;
      drop_late   <= 16'd0;
      drop_full   <= 16'd0;
      events      <= 16'd0;
      event_drops <= 16'd0;
    end else begin
      // each counter loads only on its own pulse, so synthesis gates its clock
      if (count_detection) begin
        detections <= detections + 16'd1;
      end
      if (gap_drop_valid || count_drop_gap) begin
        drop_gap <= saturate(17'(drop_gap) + 17'(gap_drops) + 17'(count_drop_gap));
      end
      if (count_drop_late) begin
        drop_late <= saturate(17'(drop_late) + 17'd1);
      end
      if (count_drop_full) begin
        drop_full <= saturate(17'(drop_full) + 17'd1);
      end
      if (count_event) begin
        events <= events + 16'd1;
      end
      if (count_event_drop) begin
        event_drops <= saturate(17'(event_drops) + 17'd1);
      end
    end
  end

  // read back
  assign status = {6'd0, bist_fail, 7'd0, history_valid, adc_running, swap_pending, basis_bank,
                   memory_error, memory_busy, bist_done, bist_busy, init_done};

  always_comb begin
    case (read_address[3:0])
      4'd0:    map_read = enable_map[31:0];
      4'd1:    map_read = enable_map[63:32];
      4'd2:    map_read = enable_map[95:64];
      4'd3:    map_read = enable_map[127:96];
      4'd4:    map_read = enable_map[159:128];
      4'd5:    map_read = enable_map[191:160];
      4'd6:    map_read = enable_map[223:192];
      4'd7:    map_read = enable_map[255:224];
      4'd8:    map_read = enable_map[287:256];
      4'd9:    map_read = enable_map[319:288];
      4'd10:   map_read = enable_map[351:320];
      4'd11:   map_read = enable_map[383:352];
      default: map_read = 32'd0;
    endcase
  end

  always_comb begin
    case (read_address)
      ADDRESS_ID:                  read_value = CHIP_ID;
      ADDRESS_CONTROL:             read_value = {29'd0, supervisor_enable, control_adc_reset, control_sort_reset};
      ADDRESS_STATUS:              read_value = status;
      ADDRESS_THRESHOLD:           read_value = {24'd0, threshold};
      ADDRESS_THRESHOLD_MIN:       read_value = {16'd0, threshold_min};
      ADDRESS_REFRACTORY:          read_value = {28'd0, refractory};
      ADDRESS_COEF_B0:             read_value = {16'd0, coef_b0};
      ADDRESS_COEF_B1:             read_value = {16'd0, coef_b1};
      ADDRESS_COEF_B2:             read_value = {16'd0, coef_b2};
      ADDRESS_COEF_A1:             read_value = {16'd0, coef_a1};
      ADDRESS_COEF_A2:             read_value = {16'd0, coef_a2};
      ADDRESS_SHIFTS:              read_value = {21'd0, move_shift, template_shift, feature_shift};
      ADDRESS_ACCEPT_LIMIT:        read_value = {17'd0, accept_limit};
      ADDRESS_MERGE_LIMIT:         read_value = {17'd0, merge_limit};
      ADDRESS_SPLIT_LIMIT:         read_value = {24'd0, split_limit};
      ADDRESS_SUPERVISOR_INTERVAL: read_value = {16'd0, supervisor_interval};
      ADDRESS_MEM_ADDR:            read_value = {18'd0, memory_target, 3'd0, memory_word};
      ADDRESS_MEM_WDATA_LO:        read_value = memory_wdata[31:0];
      ADDRESS_MEM_WDATA_HI:        read_value = memory_wdata[63:32];
      ADDRESS_MEM_RDATA_LO:        read_value = memory_rdata[31:0];
      ADDRESS_MEM_RDATA_HI:        read_value = memory_rdata[63:32];
      ADDRESS_SWEEP:               read_value = {16'd0, sweep};
      ADDRESS_BUILD:               read_value = {20'd0, metal_revision, LAYER_REVISION, 2'd0, 2'(WINDOW_POSITIONS)};
      ADDRESS_DETECTIONS:          read_value = {16'd0, detections};
      ADDRESS_DROP_GAP:            read_value = {16'd0, drop_gap};
      ADDRESS_DROP_LATE:           read_value = {16'd0, drop_late};
      ADDRESS_DROP_FULL:           read_value = {16'd0, drop_full};
      ADDRESS_EVENTS:              read_value = {16'd0, events};
      ADDRESS_EVENT_DROPS:         read_value = {16'd0, event_drops};
      default:                     read_value = read_address[6:4] == 3'd2 ? map_read : 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else if (read_valid) begin
      read_data <= read_enable ? read_value : 32'd0;
    end
  end

endmodule
