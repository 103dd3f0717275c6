module event_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_push,
  input  logic [47:0] event_word,
  output logic        event_men,
  output logic        event_wen,
  output logic        event_ren,
  output logic [7:0]  event_addr,
  output logic [47:0] event_din,
  input  logic [47:0] event_dout,
  output logic        head_valid,
  output logic [47:0] head_word,
  input  logic        head_pop,
  output logic        count_event,
  output logic        count_event_drop
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] occupancy;
  logic [8:0] stored;
  logic       read_load;
  logic       full;
  logic       accept;
  logic       drop;
  logic       start_read;

  // the head word waits in the wrapper's output register
  assign head_word = event_dout;

  // a push takes the port, a head read waits for a free cycle
  assign full       = occupancy[8];
  assign accept     = event_push & ~clear & ~full;
  assign drop       = event_push & ~clear & full;
  assign start_read = ~clear & ~accept & ~head_valid & ~event_ren & ~read_load & (stored != 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_men        <= 1'b0;
      event_wen        <= 1'b0;
      event_ren        <= 1'b0;
      event_addr       <= 8'd0;
      write_pointer    <= 8'd0;
      read_pointer     <= 8'd0;
      occupancy        <= 9'd0;
      stored           <= 9'd0;
      read_load        <= 1'b0;
      head_valid       <= 1'b0;
      count_event      <= 1'b0;
      count_event_drop <= 1'b0;
    end else if (clear) begin
      event_men        <= 1'b0;
      event_wen        <= 1'b0;
      event_ren        <= 1'b0;
      write_pointer    <= 8'd0;
      read_pointer     <= 8'd0;
      occupancy        <= 9'd0;
      stored           <= 9'd0;
      read_load        <= 1'b0;
      head_valid       <= 1'b0;
      count_event      <= 1'b0;
      count_event_drop <= 1'b0;
    end else begin
      event_men        <= accept | start_read;
      event_wen        <= accept;
      event_ren        <= start_read;
      count_event      <= accept;
      count_event_drop <= drop;
      read_load        <= event_ren;

      if (accept) begin
        event_addr    <= write_pointer;
        write_pointer <= write_pointer + 8'd1;
      end else if (start_read) begin
        event_addr   <= read_pointer;
        read_pointer <= read_pointer + 8'd1;
      end

      if (accept != head_pop) begin
        occupancy <= occupancy + 9'(accept) - 9'(head_pop);
      end

      if (accept != start_read) begin
        stored <= stored + 9'(accept) - 9'(start_read);
      end

      if (read_load) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      event_din <= event_word;
    end
  end

endmodule
