--- a/tb/tsc_tb.sv
+++ b/tb/tsc_tb.sv
@@ -18,6 +18,9 @@
   localparam logic [11:0] REG_TILES      = 12'h00C;
   localparam logic [11:0] REG_HOLDS      = 12'h010;
   localparam logic [11:0] REG_PARTITIONS = 12'h014;
+  localparam logic [11:0] REG_REVISION   = 12'h018;
+
+  localparam logic [31:0] REVISION_B     = 32'h0000_0001;
 
   // ==========================================================================
   // Bench limits
@@ -37,6 +40,7 @@
   localparam int  ERROR_PRINTS     = 40;
   localparam int  INTERVAL_MARGIN  = 100;
   localparam int  OVERHEAD_LIMIT   = 4200;
+  localparam int  TRAFFIC_AFTER    = 4;
 
   // ==========================================================================
   // Cluster ports
@@ -190,6 +194,18 @@
   longint       first_beat_cycle;
   bit           apb_activity;
 
+  // APB traffic across a reset
+  string        traffic_where;
+  int           traffic_after;
+  bit           traffic_apb_reset;
+  bit           traffic_released;
+  bit           traffic_busy;
+  bit           apb_reset_watch;
+  bit [3:0]     apb_reset_history;
+  bit           burst_write[$];
+  logic [11:0]  burst_address[$];
+  logic [31:0]  burst_data[$];
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -773,6 +789,247 @@
   endtask
 
   // ==========================================================================
+  // Revision B responses
+  // ==========================================================================
+
+  function automatic string register_name(input logic [11:0] address);
+    case (address)
+      REG_CTRL:       return "CTRL";
+      REG_TREES:      return "TREES";
+      REG_STATUS:     return "STATUS";
+      REG_TILES:      return "TILES";
+      REG_HOLDS:      return "HOLDS";
+      REG_PARTITIONS: return "PARTITIONS";
+      REG_REVISION:   return "REVISION";
+      default:        return $sformatf("unmapped address %h", address);
+    endcase
+  endfunction
+
+  function automatic bit read_only(input logic [11:0] address);
+    return address == REG_TILES || address == REG_HOLDS || address == REG_PARTITIONS || address == REG_REVISION;
+  endfunction
+
+  task automatic apb_expect_revision(input string what);
+    logic [31:0] data;
+    logic        error;
+    apb_access(1'b0, REG_REVISION, 32'h0, data, error);
+    if (error !== 1'b0)
+      fail($sformatf("REVISION %s: PSLVERR on a read of %h, where revision B maps REVISION", what, REG_REVISION));
+    if (data !== REVISION_B)
+      fail($sformatf("REVISION %s: read %h, revision B reads %h", what, data, REVISION_B));
+  endtask
+
+  // TILES and HOLDS count events, so callers write them with the core idle
+  task automatic apb_write_read_only(input logic [11:0] address, input logic [31:0] data, input string what);
+    logic [31:0] value_before;
+    logic [31:0] value_after;
+    logic [31:0] unused;
+    logic        error;
+    string       name;
+    name = register_name(address);
+    apb_access(1'b0, address, 32'h0, value_before, error);
+    if (error !== 1'b0)
+      fail($sformatf("%s %s: PSLVERR on the read before the write, a read of a mapped register never errs",
+                     name, what));
+    apb_access(1'b1, address, data, unused, error);
+    if (error !== 1'b1)
+      fail($sformatf("%s %s: write of %h without PSLVERR, revision B answers a write to a read-only register with an error",
+                     name, what, data));
+    apb_access(1'b0, address, 32'h0, value_after, error);
+    if (error !== 1'b0)
+      fail($sformatf("%s %s: PSLVERR on the read after the write, a read of a mapped register never errs",
+                     name, what));
+    if (value_after !== value_before)
+      fail($sformatf("%s %s: read %h before and %h after a write of %h, a write to a read-only register has no effect in revision B",
+                     name, what, value_before, value_after, data));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Back-to-back transfers
+  // --------------------------------------------------------------------------
+
+  // One transfer from a rising pclk edge to the edge that samples PREADY, so
+  // that the next setup phase can follow its access phase at once
+  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                              output logic [31:0] read_data, output logic error, output int waits);
+    #(APB_HOLD_NS);
+    apb_psel    <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite  <= write;
+    apb_paddr   <= address;
+    apb_pwdata  <= write ? write_data : random_apb.next();
+    @(posedge pclk);
+    #(APB_HOLD_NS);
+    apb_penable <= 1'b1;
+    waits = 0;
+    forever begin
+      @(posedge pclk);
+      if (apb_pready === 1'b1)
+        break;
+      if (apb_pready !== 1'b0)
+        fail($sformatf("apb_pready unknown in the access phase at %h", address));
+      waits++;
+      if (waits > APB_WAIT_LIMIT) begin
+        fail($sformatf("APB access at %h not answered in %0d wait states", address, APB_WAIT_LIMIT));
+        break;
+      end
+    end
+    read_data = apb_prdata;
+    error     = apb_pslverr;
+    if ($isunknown(apb_pslverr))
+      fail($sformatf("apb_pslverr unknown at %h", address));
+    if (!write && $isunknown(apb_prdata))
+      fail($sformatf("apb_prdata unknown at %h", address));
+  endtask
+
+  task automatic apb_release_bus();
+    #(APB_HOLD_NS);
+    apb_psel     <= 1'b0;
+    apb_penable  <= 1'b0;
+    apb_pwrite   <= 1'b0;
+    apb_pwdata   <= random_apb.next();
+    apb_activity = 1'b1;
+  endtask
+
+  // Only a write to a read-only register errs. A read gives the expected
+  // value, which shows whether the writes before it took effect.
+  function automatic void check_transfer(input string what, input int index, input bit write,
+                                         input logic [11:0] address, input logic [31:0] value,
+                                         input logic [31:0] data, input logic error);
+    string name;
+    name = register_name(address);
+    if (write && read_only(address)) begin
+      if (error !== 1'b1)
+        fail($sformatf("%s, transfer %0d: write of %h to %s without PSLVERR, revision B answers a write to a read-only register with an error",
+                       what, index, value, name));
+    end else if (write) begin
+      if (error !== 1'b0)
+        fail($sformatf("%s, transfer %0d: PSLVERR on a write of %h to %s, which never errs, also next to an erring write",
+                       what, index, value, name));
+
+      // Software's view of CTRL and TREES
+      if (error === 1'b0 && address == REG_CTRL)
+        enable_written = value[0];
+      if (error === 1'b0 && address == REG_TREES)
+        trees_written = value[15:0];
+      if (enable_written && trees_written != 16'd0)
+        ready_allowed = 1'b1;
+    end else if (address == REG_REVISION) begin
+      if (error !== 1'b0)
+        fail($sformatf("%s, transfer %0d: PSLVERR on a read of REVISION, where revision B maps REVISION",
+                       what, index));
+      if (data !== REVISION_B)
+        fail($sformatf("%s, transfer %0d: REVISION read %h, revision B reads %h", what, index, data, REVISION_B));
+    end else begin
+      if (error !== 1'b0)
+        fail($sformatf("%s, transfer %0d: PSLVERR on a read of %s, a read of a mapped register never errs",
+                       what, index, name));
+      if (data !== value)
+        fail($sformatf("%s, transfer %0d: %s read %h, expected %h, as an erring write has no effect and a good one takes effect",
+                       what, index, name, data, value));
+    end
+  endfunction
+
+  // Each entry is a write with its data or a read with its expected value
+  function automatic void burst_add(input bit write, input logic [11:0] address, input logic [31:0] data);
+    burst_write.push_back(write);
+    burst_address.push_back(address);
+    burst_data.push_back(data);
+  endfunction
+
+  task automatic apb_expect_burst(input string what);
+    logic [31:0] data;
+    logic        error;
+    int          waits;
+    @(posedge pclk);
+    for (int k = 0; k < burst_address.size(); k++) begin
+      apb_transfer(burst_write[k], burst_address[k], burst_data[k], data, error, waits);
+      check_transfer(what, k, burst_write[k], burst_address[k], burst_data[k], data, error);
+    end
+    apb_release_bus();
+    burst_write.delete();
+    burst_address.delete();
+    burst_data.delete();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Traffic across a reset
+  // --------------------------------------------------------------------------
+
+  // Writes to the read-only registers alternate with reads of REVISION and
+  // PARTITIONS, back to back, and end with the last of traffic_after
+  // transfers begun after the caller has released the reset pin. One of the
+  // transfers around the release of an APB reset must wait for it.
+  task automatic apb_traffic();
+    logic [31:0] data;
+    logic        error;
+    int          waits;
+    int          count;
+    int          after_release;
+    int          waited;
+    count         = 0;
+    after_release = 0;
+    waited        = 0;
+    @(posedge pclk);
+    while (!traffic_released || after_release < traffic_after) begin
+      bit          write;
+      logic [11:0] address;
+      logic [31:0] value;
+      if (traffic_released)
+        after_release++;
+      write = (count % 2 == 0);
+      case (count % 8)
+        0:       address = REG_TILES;
+        1:       address = REG_REVISION;
+        2:       address = REG_HOLDS;
+        3:       address = REG_PARTITIONS;
+        4:       address = REG_PARTITIONS;
+        5:       address = REG_REVISION;
+        6:       address = REG_REVISION;
+        default: address = REG_PARTITIONS;
+      endcase
+      value = write ? random_apb.next() : address == REG_REVISION ? REVISION_B : 32'(partitions);
+      apb_transfer(write, address, value, data, error, waits);
+      check_transfer(traffic_where, count, write, address, value, data, error);
+      if (waits > 0)
+        waited++;
+      count++;
+    end
+    apb_release_bus();
+    $display("NOTE [%s] %0d APB transfers back to back across the %s, %0d with wait states",
+             test_name, count, traffic_where, waited);
+    if (traffic_apb_reset && waited == 0)
+      fail($sformatf("no transfer waited across the %s", traffic_where));
+    traffic_busy = 1'b0;
+  endtask
+
+  task automatic apb_traffic_start(input string where, input int after, input bit apb_reset);
+    traffic_where     = where;
+    traffic_after     = after;
+    traffic_apb_reset = apb_reset;
+    traffic_released  = 1'b0;
+    traffic_busy      = 1'b1;
+    fork
+      apb_traffic();
+    join_none
+  endtask
+
+  task automatic apb_traffic_stop();
+    traffic_released = 1'b1;
+    while (traffic_busy)
+      @(posedge pclk);
+  endtask
+
+  // The pin reaches the APB registers at E4 through three flops, so PREADY
+  // and PSLVERR sampled at an edge must be low when the pin was sampled low
+  // four edges before
+  always @(posedge pclk) begin
+    if (apb_reset_watch && apb_reset_history[3] && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
+      fail($sformatf("apb_pready %b and apb_pslverr %b while the APB registers are in reset", apb_pready, apb_pslverr));
+    apb_reset_history = {apb_reset_history[2:0], presetn === 1'b0};
+  end
+
+  // ==========================================================================
   // Sequencing helpers
   // ==========================================================================
 
@@ -1104,6 +1361,8 @@
     wait_tiles_done(tiles);
     check_end_registers(tiles, 1'b1);
     read_holds(holds);
+    apb_write_read_only(REG_TILES, 32'h0, "after the last tile");
+    apb_write_read_only(REG_HOLDS, 32'h0, "after the last tile");
     if (store_delay <= 5) begin
       report_interval(trees[0], interval);
       $display("NOTE [%s] steady tile interval %0d cycles", test_name, interval);
@@ -1149,16 +1408,24 @@
     arm_stops(40, STOP_NEEDED, 3 * trees, -1, 0);
     check_recovery(trees, 2, 0);
 
-    // Middle beat of a tree that the tile in SCORE waits for, in a hold
+    // Middle beat of a tree that the tile in SCORE waits for, in a hold,
+    // with APB traffic running through the reset
+    apb_traffic_start("core reset in a hold", TRAFFIC_AFTER, 1'b0);
     reset_at_stops(150, 9, "store at beat 40 in a hold");
     queue_tiles(tile_number, 3, trees);
     arm_stops(TREE_BEATS - 2, STOP_AHEAD, 2 * trees, beats - 1, 2);
+    apb_traffic_stop();
     check_recovery(trees, 2, 0);
 
-    // Late beat, document source before the tile's last beat
+    // Late beat, document source before the tile's last beat. The first
+    // transfer after the reset is a write that errs.
     reset_at_stops(0, 6, "store at beat 62, documents at the last beat");
     queue_tiles(tile_number, 3, trees);
     arm_stops(0, STOP_AHEAD, 2 * trees, 1, 2);
+    burst_add(1'b1, REG_TILES,      32'h0);
+    burst_add(1'b0, REG_REVISION,   REVISION_B);
+    burst_add(1'b0, REG_PARTITIONS, partitions);
+    apb_expect_burst("first transfers after the core reset");
     check_recovery(trees, 2, 0);
 
     // Tree boundary, document source at beat 1, then T = 8 at full rate.
@@ -1171,6 +1438,10 @@
     // The rest of the cut tile ends with doc_tlast on beat 512P - 2, which
     // costs one cycle of doc_tready low in the LOAD of the next tile
     reset_at_stops(0, 5, "store at a tree boundary, documents at beat 1");
+    burst_add(1'b0, REG_REVISION,   REVISION_B);
+    burst_add(1'b1, REG_HOLDS,      32'h0);
+    burst_add(1'b0, REG_PARTITIONS, partitions);
+    apb_expect_burst("first transfers after the last core reset");
     check_recovery(8, 3, 1);
     check_end_registers(3, 1'b1);
     check_store_count("after the last core reset");
@@ -1178,6 +1449,12 @@
       fail($sformatf("%0d trees and %0d tiles resumed after the core resets, expected 4 and 4", trees_cut, docs_cut));
     apb_expect(REG_TREES, 32'hFFFF, 8, "TREES after five core resets");
     apb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after five core resets");
+
+    // Read-only registers with the core idle
+    apb_write_read_only(REG_TILES,      32'h0,         "after five core resets");
+    apb_write_read_only(REG_HOLDS,      32'hFFFF_FFFF, "after five core resets");
+    apb_write_read_only(REG_PARTITIONS, 32'h0,         "after five core resets");
+    apb_write_read_only(REG_REVISION,   32'h0,         "after five core resets");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1266,6 +1543,9 @@
     apb_expect(REG_TREES, 32'hFFFF_FFFF, 32'h1, "TREES after the APB reset");
     apb_expect(REG_STATUS, 32'h13, 32'h0, "error flags and config_pending after the APB reset");
     apb_expect(REG_PARTITIONS, 32'hFFFF_FFFF, partitions, "PARTITIONS after the APB reset");
+    apb_expect_revision("after the APB reset in a LOAD");
+    apb_write_read_only(REG_PARTITIONS, 32'h0,         "after the APB reset in a LOAD");
+    apb_write_read_only(REG_REVISION,   32'hFFFF_FFFF, "after the APB reset in a LOAD");
 
     // Tile 1 completes with its own T, then nothing starts
     wait_tiles_done(2);
@@ -1273,6 +1553,8 @@
     core_cycles(wait_cycles);
     apb_expect(REG_STATUS, 32'h8, 32'h0, "busy with the cluster disabled");
     apb_expect(REG_TILES, 32'hFFFF_FFFF, 32'd2, "TILES after the APB reset");
+    apb_write_read_only(REG_TILES, 32'h0,         "with the cluster disabled");
+    apb_write_read_only(REG_HOLDS, 32'hFFFF_FFFF, "with the cluster disabled");
     if (tiles_started != 2)
       fail($sformatf("%0d tiles started, expected 2 before software enables again", tiles_started));
 
@@ -1281,13 +1563,22 @@
     apb_write(REG_TREES, 4);
     tiles_allowed = 1'b1;
     apb_write(REG_CTRL, 32'h1);
+
+    // Back-to-back traffic with erring writes runs into the reset
+    apb_traffic_start("APB reset in SCORE", 1, 1'b1);
     while (!(tiles_loaded == 3 && store_entry != null && !store_resend && store_beat >= 8 && store_beat <= 40
              && counted_trees.size() < trees_assigned))
       @(negedge clk);
     $display("NOTE [%s] cycle %0d: APB reset with tree %0d at beat %0d and tile 2 in SCORE",
              test_name, cycle, store_entry.tree.number, store_beat);
     tiles_allowed = 1'b0;
+    apb_reset_watch = 1'b1;
     pulse_apb_reset();
+    apb_traffic_stop();
+    apb_reset_watch = 1'b0;
+    apb_expect_revision("after the APB reset in SCORE");
+    apb_write_read_only(REG_PARTITIONS, 32'h0,         "after the APB reset in SCORE");
+    apb_write_read_only(REG_REVISION,   32'hFFFF_FFFF, "after the APB reset in SCORE");
     wait_tiles_done(3);
     core_cycles(wait_cycles);
     if (tiles_started != 3)
@@ -1299,6 +1590,21 @@
     wait_tiles_done(4);
     check_end_registers(4, 1'b1);
     check_store_count("after two APB resets");
+
+    // First transfers after an APB reset on an idle bus, a write that errs
+    // and a read of REVISION in both orders
+    apb_reset_watch = 1'b1;
+    pulse_apb_reset();
+    burst_add(1'b1, REG_TILES,      32'h0);
+    burst_add(1'b0, REG_REVISION,   REVISION_B);
+    burst_add(1'b0, REG_PARTITIONS, partitions);
+    apb_expect_burst("first transfers after the third APB reset");
+    pulse_apb_reset();
+    burst_add(1'b0, REG_REVISION,   REVISION_B);
+    burst_add(1'b1, REG_HOLDS,      32'h0);
+    burst_add(1'b0, REG_PARTITIONS, partitions);
+    apb_expect_burst("first transfers after the fourth APB reset");
+    apb_reset_watch = 1'b0;
   endtask
 
   // Software sees the reset values of CTRL and TREES again
@@ -1524,28 +1830,54 @@
     apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after write of 0");
     apb_write(REG_TREES, 32'h1);
 
-    // Read-only registers ignore writes
-    apb_write(REG_TILES, 32'h1234_5678);
-    apb_write(REG_HOLDS, 32'h1234_5678);
-    apb_write(REG_PARTITIONS, 32'h1234_5678);
+    // Read-only registers answer writes with an error
+    apb_write_read_only(REG_TILES,      32'h1234_5678, "with the core idle");
+    apb_write_read_only(REG_HOLDS,      32'h1234_5678, "with the core idle");
+    apb_write_read_only(REG_PARTITIONS, 32'h1234_5678, "with the core idle");
     apb_expect(REG_TILES,      32'hFFFF_FFFF, 32'h0,      "TILES after write");
     apb_expect(REG_HOLDS,      32'hFFFF_FFFF, 32'h0,      "HOLDS after write");
     apb_expect(REG_PARTITIONS, 32'hFFFF_FFFF, partitions, "PARTITIONS after write");
 
-    // Unmapped addresses, including aliases of mapped ones
-    apb_expect_unmapped(1'b0, 12'h018);
+    // Erring and good writes back to back
+    burst_add(1'b1, REG_TILES,      32'h0000_00EE);
+    burst_add(1'b1, REG_TREES,      32'h0000_0033);
+    burst_add(1'b0, REG_TREES,      32'h0000_0033);
+    burst_add(1'b0, REG_TILES,      32'h0);
+    apb_expect_burst("TILES written with an error, then TREES");
+    burst_add(1'b1, REG_TREES,      32'h0000_0044);
+    burst_add(1'b1, REG_PARTITIONS, 32'h0000_00EE);
+    burst_add(1'b0, REG_PARTITIONS, partitions);
+    burst_add(1'b0, REG_TREES,      32'h0000_0044);
+    apb_expect_burst("TREES written, then PARTITIONS with an error");
+    burst_add(1'b1, REG_HOLDS,      32'h0000_00EE);
+    burst_add(1'b1, REG_REVISION,   32'h0000_00EE);
+    burst_add(1'b0, REG_HOLDS,      32'h0);
+    burst_add(1'b0, REG_REVISION,   REVISION_B);
+    burst_add(1'b0, REG_TREES,      32'h0000_0044);
+    apb_expect_burst("HOLDS and REVISION written with errors");
+    burst_add(1'b1, REG_REVISION,   32'hFFFF_FFFF);
+    burst_add(1'b1, REG_TREES,      32'h0000_0001);
+    burst_add(1'b1, REG_STATUS,     32'hFFFF_FFFF);
+    burst_add(1'b0, REG_TREES,      32'h0000_0001);
+    apb_expect_burst("REVISION written with an error, then TREES and STATUS");
+
+    // REVISION and unmapped addresses, including aliases of mapped ones
+    apb_expect_revision("at 0x018");
     apb_expect_unmapped(1'b0, 12'h01C);
     apb_expect_unmapped(1'b0, 12'h100);
     apb_expect_unmapped(1'b0, 12'h400);
     apb_expect_unmapped(1'b0, 12'h808);
     apb_expect_unmapped(1'b0, 12'hFFC);
     apb_expect_unmapped(1'b0, 12'h006);
-    apb_expect_unmapped(1'b1, 12'h018);
+    apb_write_read_only(REG_REVISION, 32'hFFFF_FFFF, "at 0x018");
     apb_expect_unmapped(1'b1, 12'h001);
     apb_expect_unmapped(1'b1, 12'h400);
     apb_expect_unmapped(1'b1, 12'h404);
     apb_expect_unmapped(1'b1, 12'h808);
     apb_expect_unmapped(1'b1, 12'hFFC);
+    apb_expect_unmapped(1'b0, 12'h01A);
+    apb_expect_unmapped(1'b0, 12'h818);
+    apb_expect_unmapped(1'b1, 12'h418);
     apb_expect(REG_CTRL,  32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
     apb_expect(REG_TREES, 32'hFFFF_FFFF, 32'h1, "TREES after unmapped writes");
 
@@ -1642,10 +1974,10 @@
     apb_write(REG_TREES, 32'h0000_0003);
     apb_write(REG_TREES, trees);
     apb_write(REG_CTRL, {31'h7FFF_FFFF, enable[0]});
-    apb_write(REG_TILES, 32'hFFFF_FFFF);
-    apb_write(REG_HOLDS, 32'hFFFF_FFFF);
-    apb_write(REG_PARTITIONS, 32'hFFFF_FFFF);
-    apb_expect_unmapped(1'b1, 12'h018);
+    apb_write_read_only(REG_TILES,      32'hFFFF_FFFF, "with flag bits");
+    apb_write_read_only(REG_HOLDS,      32'hFFFF_FFFF, "with flag bits");
+    apb_write_read_only(REG_PARTITIONS, 32'hFFFF_FFFF, "with flag bits");
+    apb_write_read_only(REG_REVISION,   32'hFFFF_FFFF, "with flag bits");
     apb_expect_unmapped(1'b1, 12'h00A);
     apb_expect_unmapped(1'b1, 12'h808);
     apb_expect_unmapped(1'b0, 12'h009);
@@ -1764,6 +2096,13 @@
     first_credit_cycle  = -1;
     first_beat_cycle    = -1;
     apb_activity        = 1'b0;
+    traffic_where       = "";
+    traffic_after       = 0;
+    traffic_apb_reset   = 1'b0;
+    traffic_released    = 1'b0;
+    traffic_busy        = 1'b0;
+    apb_reset_watch     = 1'b0;
+    apb_reset_history   = 4'h0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
