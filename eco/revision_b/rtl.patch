--- a/rtl/cluster/tsc_apb_regs.sv
+++ b/rtl/cluster/tsc_apb_regs.sv
@@ -44,8 +44,10 @@
   localparam logic [11:0] ADDRESS_TILES      = 12'h00C;
   localparam logic [11:0] ADDRESS_HOLDS      = 12'h010;
   localparam logic [11:0] ADDRESS_PARTITIONS = 12'h014;
+  localparam logic [11:0] ADDRESS_REVISION   = 12'h018;
 
   localparam logic [31:0] PARTITION_COUNT    = 32'(PARTITIONS);
+  localparam logic [31:0] REVISION_NUMBER    = 32'd1;
 
   logic        enable_q;
   logic [15:0] trees_q;
@@ -60,6 +62,7 @@
   logic        respond;
   logic        complete;
   logic        mapped;
+  logic        read_only;
   logic [31:0] read_value;
   logic        write_ctrl;
   logic        write_trees;
@@ -72,7 +75,8 @@
   // ==========================================================================
 
   // PREADY rises in the cycle after PSEL is first seen, which gives zero wait
-  // states and still completes a transfer whose setup phase fell in reset
+  // states and still completes a transfer whose setup phase fell in reset.
+  // A write to a read-only register errs like an unmapped address.
   assign respond  = apb_psel & ~ready_q;
   assign complete = apb_psel & apb_penable & ready_q;
 
@@ -82,7 +86,7 @@
       error_q <= 1'b0;
     end else begin
       ready_q <= respond;
-      error_q <= respond & ~mapped;
+      error_q <= respond & (~mapped | (apb_pwrite & read_only));
     end
   end
 
@@ -92,15 +96,29 @@
 
   always_comb begin
     mapped     = 1'b1;
+    read_only  = 1'b0;
     read_value = '0;
     case (apb_paddr)
       ADDRESS_CTRL:       read_value = {31'd0, enable_q};
       ADDRESS_TREES:      read_value = {16'd0, trees_q};
       ADDRESS_STATUS:     read_value = {27'd0, pending_q, status_busy, status_loaded, doc_error_q, tree_error_q};
-      ADDRESS_TILES:      read_value = status_tiles;
-      ADDRESS_HOLDS:      read_value = status_holds;
-      ADDRESS_PARTITIONS: read_value = PARTITION_COUNT;
-      default:            mapped     = 1'b0;
+      ADDRESS_TILES: begin
+        read_value = status_tiles;
+        read_only  = 1'b1;
+      end
+      ADDRESS_HOLDS: begin
+        read_value = status_holds;
+        read_only  = 1'b1;
+      end
+      ADDRESS_PARTITIONS: begin
+        read_value = PARTITION_COUNT;
+        read_only  = 1'b1;
+      end
+      ADDRESS_REVISION: begin
+        read_value = REVISION_NUMBER;
+        read_only  = 1'b1;
+      end
+      default: mapped = 1'b0;
     endcase
   end
 
