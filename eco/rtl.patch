diff --git a/rtl/csr.sv b/rtl/csr.sv
index 0d544bb..e7e404e 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -311,9 +311,13 @@ module csr #(
     end
   end
 
-  // event counters, cleared by the chip reset only
+  // event counters, cleared by the chip reset only; the loss counters hold at their top value
   assign gap_drops = gap_drop_valid ? gap_drop_count : 10'd0;
 
+  function automatic logic [15:0] saturate(input logic [16:0] sum);
+    return sum[16] ? 16'hFFFF : sum[15:0];
+  endfunction
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       detections  <= 16'd0;
@@ -328,19 +332,19 @@ module csr #(
         detections <= detections + 16'd1;
       end
       if (gap_drop_valid || count_drop_gap) begin
-        drop_gap <= drop_gap + 16'(gap_drops) + 16'(count_drop_gap);
+        drop_gap <= saturate(17'(drop_gap) + 17'(gap_drops) + 17'(count_drop_gap));
       end
       if (count_drop_late) begin
-        drop_late <= drop_late + 16'd1;
+        drop_late <= saturate(17'(drop_late) + 17'd1);
       end
       if (count_drop_full) begin
-        drop_full <= drop_full + 16'd1;
+        drop_full <= saturate(17'(drop_full) + 17'd1);
       end
       if (count_event) begin
         events <= events + 16'd1;
       end
       if (count_event_drop) begin
-        event_drops <= event_drops + 16'd1;
+        event_drops <= saturate(17'(event_drops) + 17'd1);
       end
     end
   end
diff --git a/rtl/metal_revision.sv b/rtl/metal_revision.sv
index 6ecc5ee..e41951c 100644
--- a/rtl/metal_revision.sv
+++ b/rtl/metal_revision.sv
@@ -1,17 +1,24 @@
-module metal_revision (
+module metal_revision #(
+  parameter logic [3:0] REVISION = 4'd1
+) (
   output logic [3:0] revision
 );
 
-  // Each bit comes from its own tie cell, with the opposite tie placed beside it and left open, so that a
-  // change in metal alone can move the bit's net from one to the other.
+  // Each bit has its own tie-low and tie-high cell side by side. REVISION picks the one that drives the bit and
+  // the other stays open, so that a change in metal alone can move the bit from one to the other.
   for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
+    logic low;
+    logic high;
+
     (* keep *) sg13g2_tielo u_tie (
-      .L_LO (revision[bit_index])
+      .L_LO (low)
     );
 
     (* keep *) sg13g2_tiehi u_opposite (
-      .L_HI ()
+      .L_HI (high)
     );
+
+    assign revision[bit_index] = REVISION[bit_index] ? high : low;
   end
 
 endmodule
