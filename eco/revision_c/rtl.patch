--- a/rtl/cluster/tsc_status.sv
+++ b/rtl/cluster/tsc_status.sv
@@ -31,6 +31,7 @@
   logic [31:0] tiles_q;
   logic [31:0] holds_q;
   logic        egress_q;
+  logic        egress_second_q;
   logic        tree_error_q;
   logic        doc_error_q;
   logic        ready_q;
@@ -54,12 +55,18 @@
   // Busy
   // ==========================================================================
 
-  // Scores stay busy from the drain start until the last beat has left
+  // Tiles between their drain start and their last take, counted as one
+  // bit for one or more and a second bit for two. The next drain may start
+  // once the one before has presented its last read, while that tile's beats
+  // still wait in the FIFO, and it cannot present its own last read before
+  // they have all been taken, so no third tile joins them.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      egress_q <= 1'b0;
+      egress_q        <= 1'b0;
+      egress_second_q <= 1'b0;
     end else begin
-      egress_q <= drain_start | (egress_q & ~stat_tile_done);
+      egress_q        <= drain_start | egress_second_q | (egress_q & ~stat_tile_done);
+      egress_second_q <= egress_q & ~stat_tile_done & (drain_start | egress_second_q);
     end
   end
 
