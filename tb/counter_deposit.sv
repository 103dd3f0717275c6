module counter_deposit;

  initial dursley_tb.deposit_present = 1'b1;

  // The value is forced after a falling edge and released 1 ns later, before any rising edge,
  // and the counter keeps it until it next counts.
  always @(posedge dursley_tb.deposit_request) begin
    @(negedge dursley_tb.clk_core);
    case (dursley_tb.deposit_address)
      7'h18: force dursley_tb.dut.u_core.u_csr.detections = dursley_tb.deposit_value;
      7'h19: force dursley_tb.dut.u_core.u_csr.drop_gap = dursley_tb.deposit_value;
      7'h1A: force dursley_tb.dut.u_core.u_csr.drop_late = dursley_tb.deposit_value;
      7'h1B: force dursley_tb.dut.u_core.u_csr.drop_full = dursley_tb.deposit_value;
      7'h1C: force dursley_tb.dut.u_core.u_csr.events = dursley_tb.deposit_value;
      7'h1D: force dursley_tb.dut.u_core.u_csr.event_drops = dursley_tb.deposit_value;
      default: dursley_tb.fail($sformatf("no counter at register %02h", dursley_tb.deposit_address));
    endcase
    #1.0;
    case (dursley_tb.deposit_address)
      7'h18: release dursley_tb.dut.u_core.u_csr.detections;
      7'h19: release dursley_tb.dut.u_core.u_csr.drop_gap;
      7'h1A: release dursley_tb.dut.u_core.u_csr.drop_late;
      7'h1B: release dursley_tb.dut.u_core.u_csr.drop_full;
      7'h1C: release dursley_tb.dut.u_core.u_csr.events;
      7'h1D: release dursley_tb.dut.u_core.u_csr.event_drops;
      default: ;
    endcase
    dursley_tb.deposit_request = 1'b0;
  end

endmodule

bind dursley_tb counter_deposit u_counter_deposit ();
