module event_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  output logic        divided_clock,
  input  logic        evt_clock,
  input  logic        evt_ready,
  input  logic        head_valid,
  input  logic [47:0] head_word,
  output logic        head_pop,
  output logic [7:0]  evt_data,
  output logic        evt_frame,
  output logic        evt_valid
);

  logic [1:0] divider;
  logic       ready_sync;
  logic       slot_end;
  logic       sending;
  logic [2:0] byte_index;
  logic [7:0] head_byte;
  logic [7:0] next_data;
  logic       next_frame;
  logic       next_valid;

  // event clock divider
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 2'd0;
    end else begin
      divider <= divider + 2'd1;
    end
  end

  assign divided_clock = divider[1];

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (evt_ready),
    .q     (ready_sync)
  );

  // byte select, most significant first
  always_comb begin
    case (byte_index)
      3'd0:    head_byte = head_word[47:40];
      3'd1:    head_byte = head_word[39:32];
      3'd2:    head_byte = head_word[31:24];
      3'd3:    head_byte = head_word[23:16];
      3'd4:    head_byte = head_word[15:8];
      default: head_byte = head_word[7:0];
    endcase
  end

  // Staging changes at the edge that ends divider value 3, two core cycles
  // ahead of the divided clock's rising edge, so it is stable when sampled.
  assign slot_end = divider == 2'd3;
  assign head_pop = slot_end & sending & (byte_index == 3'd5) & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      byte_index <= 3'd0;
      next_data  <= 8'd0;
      next_frame <= 1'b0;
      next_valid <= 1'b0;
    end else if (clear) begin
      sending    <= 1'b0;
      byte_index <= 3'd0;
      next_data  <= 8'd0;
      next_frame <= 1'b0;
      next_valid <= 1'b0;
    end else if (slot_end) begin
      if (sending || (head_valid && ready_sync)) begin
        next_data  <= head_byte;
        next_frame <= !sending;
        next_valid <= 1'b1;
        sending    <= byte_index != 3'd5;
        byte_index <= byte_index == 3'd5 ? 3'd0 : byte_index + 3'd1;
      end else begin
        next_data  <= 8'd0;
        next_frame <= 1'b0;
        next_valid <= 1'b0;
      end
    end
  end

  // output registers on the forwarded clock
  always_ff @(posedge evt_clock or negedge rst_n) begin
    if (!rst_n) begin
      evt_data  <= 8'd0;
      evt_frame <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      evt_data  <= next_data;
      evt_frame <= next_frame;
      evt_valid <= next_valid;
    end
  end

endmodule
