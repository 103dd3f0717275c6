module port_fifo_monitor (
  input logic clk,
  input logic rst_n,
  input logic arrival,
  input logic hold,
  input logic fifo_full
);

  int functional_cycles = 0;

  initial dursley_tb.fifo_monitors++;

  // A sample that the port takes must find room in its fifo, at any digitizer rate in range. In
  // test mode the port takes a sample every core cycle, so the check waits 1000 cycles after it.
  always @(posedge clk) begin
    if (dursley_tb.test_mode) begin
      functional_cycles = 0;
    end else if (functional_cycles < 1000) begin
      functional_cycles++;
    end
    if (rst_n && arrival && !hold && functional_cycles == 1000) begin
      dursley_tb.fifo_arrivals++;
      if (fifo_full) begin
        dursley_tb.fail($sformatf("sample %0d of the digitizer reached the port while its fifo was full",
                                  dursley_tb.adc_index));
      end
    end
  end

endmodule

bind adc_rx port_fifo_monitor u_fifo_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .arrival   (arrival),
  .hold      (hold),
  .fifo_full (fifo_full)
);
