module event_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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

  // port and head control on their own clock, which runs only with a push, a read, a pop or a clear
  logic control_clock_enable;
  logic control_clock;

  assign control_clock_enable = event_push | clear | start_read | head_pop | event_men | read_load | count_event_drop;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      event_men        <= 1'b0;
      event_wen        <= 1'b0;
      event_ren        <= 1'b0;
      read_load        <= 1'b0;
      head_valid       <= 1'b0;
      count_event      <= 1'b0;
      count_event_drop <= 1'b0;
    end else if (clear) begin
      event_men        <= 1'b0;
      event_wen        <= 1'b0;
      event_ren        <= 1'b0;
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

      if (read_load) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_addr    <= 8'd0;
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      occupancy     <= 9'd0;
      stored        <= 9'd0;
    end else if (clear) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      occupancy     <= 9'd0;
      stored        <= 9'd0;
    end else begin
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
    end
  end

  // the control gate closes only where no control register would change
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) control_clock_enable
    || ({event_men, event_wen, event_ren, count_event, count_event_drop, read_load} == 6'd0
        && !accept && !drop && !start_read && !head_pop && !clear));
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk) begin
    if (accept) begin
      event_din <= event_word;
    end
  end

endmodule
