module centroid_loop_monitor #(
  parameter int LIMIT = 12
) (
  input logic       clk,
  input logic       rst_n,
  input logic       classify_lock,
  input logic       classify_grant,
  input logic [2:0] bank_men,
  input logic [2:0] bank_wen
);

  logic classify_at_pins = 1'b0;
  bit   open = 1'b0;
  int   cycle = 0;
  int   first_read = 0;
  int   length;
  int   written = 0;
  int   unwritten = 0;
  int   longest = 0;

  // An access granted by the arbiter reaches the macro pins a cycle later, so the grant is
  // delayed by a cycle to tell the classifier's accesses at the pins from the others.
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      open = 1'b0;
    end else if (classify_at_pins && (|bank_wen)) begin
      if (open) begin
        // first read to write-back at the pins, both cycles counted
        length = cycle - first_read + 1;
        written++;
        if (length > longest) begin
          longest = length;
          $display("FIGURE centroid_loop_cycles %0d", longest);
        end
        if (length > LIMIT) begin
          $display("%0.1f ns: a centroid loop took %0d cycles, from the read in cycle %0d to the write in %0d, over the limit of %0d",
                   $realtime, length, first_read, cycle, LIMIT);
          $display("BENCH FAIL centroid loop");
          $finish;
        end
      end
      open = 1'b0;
    end else if (classify_at_pins && (|bank_men)) begin
      if (!open) first_read = cycle;
      open = 1'b1;
    end else if (open && !classify_lock) begin
      // unsorted with no free unit, or cut by a sorter reset: nothing is written back
      unwritten++;
      open = 1'b0;
    end

    classify_at_pins = rst_n && classify_grant;
  end

  final begin
    $display("centroid loop: %0d classifications written back, %0d with nothing to write, longest %0d cycles",
             written, unwritten, longest);
  end

endmodule

bind centroid_arbiter centroid_loop_monitor u_loop_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .classify_lock  (classify_lock),
  .classify_grant (classify_grant),
  .bank_men       (bank_men),
  .bank_wen       (bank_wen)
);
