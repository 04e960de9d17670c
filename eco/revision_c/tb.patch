--- a/tb/tsc_tb.sv
+++ b/tb/tsc_tb.sv
@@ -41,6 +41,9 @@
   localparam int  INTERVAL_MARGIN  = 100;
   localparam int  OVERHEAD_LIMIT   = 4200;
   localparam int  TRAFFIC_AFTER    = 4;
+  localparam int  FIRST_TILE_LEFT  = 8;
+  localparam int  SECOND_TILE_LEFT = 4;
+  localparam int  OVERLAP_CYCLES   = 300;
 
   // ==========================================================================
   // Cluster ports
@@ -169,6 +172,8 @@
 
   // Score sink
   int       score_ready_percent;
+  int       score_beats_taken;
+  int       score_stop_count;
   Tile      score_tile;
   int       score_index;
   int       tiles_done;
@@ -614,11 +619,17 @@
   // Score sink and checker
   // ==========================================================================
 
-  // Beats taken during a core reset belong to tiles that the reset discards
+  // Beats taken during a core reset belong to tiles that the reset discards.
+  // A stop count drives score_tready low once the run has taken that many
+  // beats.
   function automatic void score_step();
-    if (rst_n && score_tvalid === 1'b1 && score_tready === 1'b1)
+    if (rst_n && score_tvalid === 1'b1 && score_tready === 1'b1) begin
+      score_beats_taken++;
       score_taken();
-    if (score_ready_percent >= 100)
+    end
+    if (score_stop_count >= 0)
+      score_tready <= (score_beats_taken < score_stop_count);
+    else if (score_ready_percent >= 100)
       score_tready <= 1'b1;
     else
       score_tready <= random_link.chance(score_ready_percent);
@@ -1051,6 +1062,11 @@
       @(negedge clk);
   endtask
 
+  task automatic wait_score_taken(input int count);
+    while (score_beats_taken < count)
+      @(negedge clk);
+  endtask
+
   // Bench reset: both domains from time zero
   task automatic start_run();
     logic [31:0] value;
@@ -1326,6 +1342,64 @@
     end
     wait_tiles_done(tiles);
     check_end_registers(tiles, 1'b1);
+    check_drain_overlap(tiles);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Overlapping drains
+  // --------------------------------------------------------------------------
+
+  // Two one-tree tiles without gaps. The first waits at the score port until
+  // the second is loaded, then leaves all but FIRST_TILE_LEFT beats, so that
+  // the second is scored and its drain begins behind them. Busy must hold
+  // until the last beat of the second tile has been taken.
+  task automatic check_drain_overlap(input int tiles_before);
+    int beats;
+    int first;
+    int second;
+    beats            = SCORE_BEATS * partitions;
+    first            = tiles_before;
+    second           = tiles_before + 1;
+    doc_gap_percent  = 0;
+    score_stop_count = score_beats_taken;
+    apb_write(REG_TREES, 1);
+    wait_config_arrived("TREES before the overlapping drains");
+    queue_random_trees(2, 1, TREE_DEPTH);
+    queue_tile(new_tile(first, 1), 0);
+    queue_tile(new_tile(second, 1), 0);
+
+    // First tile held until the second is loaded
+    while (tiles_loaded < tiles_before + 2)
+      @(negedge clk);
+    if (score_tvalid !== 1'b1)
+      fail($sformatf("no beat of tile %0d waiting once tile %0d is loaded", first, second));
+    score_stop_count = score_beats_taken + beats - FIRST_TILE_LEFT;
+    wait_score_taken(score_stop_count);
+
+    // The second tile's SCORE follows the first's last read within about 20
+    // cycles and its drain starts 90 cycles later, well inside OVERLAP_CYCLES
+    core_cycles(OVERLAP_CYCLES);
+
+    // Rest of the first tile, all but SECOND_TILE_LEFT beats of the second
+    score_stop_count = score_beats_taken + FIRST_TILE_LEFT + beats - SECOND_TILE_LEFT;
+    wait_tiles_done(tiles_before + 1);
+    if (score_tvalid !== 1'b1)
+      fail($sformatf("no beat of tile %0d waiting behind the last beat of tile %0d", second, first));
+    wait_score_taken(score_stop_count);
+    apb_cycles(STATUS_WAIT);
+    if (score_tvalid !== 1'b1)
+      fail($sformatf("score_tvalid low with %0d beats of tile %0d untaken", SECOND_TILE_LEFT, second));
+    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'hC,
+               $sformatf("busy with %0d beats of tile %0d waiting after tile %0d", SECOND_TILE_LEFT, second, first));
+    apb_expect(REG_TILES, 32'hFFFF_FFFF, tiles_before + 1,
+               $sformatf("tiles with %0d beats of tile %0d waiting", SECOND_TILE_LEFT, second));
+
+    // Port drained
+    score_stop_count    = -1;
+    score_ready_percent = 100;
+    wait_tiles_done(tiles_before + 2);
+    check_end_registers(tiles_before + 2, 1'b1);
+    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h4, $sformatf("busy after the last beat of tile %0d", second));
   endtask
 
   // ==========================================================================
@@ -2074,6 +2148,8 @@
     trees_assigned      = 0;
     tiles_allowed       = 1'b1;
     score_ready_percent = 100;
+    score_beats_taken   = 0;
+    score_stop_count    = -1;
     score_tile          = null;
     score_index         = 0;
     tiles_done          = 0;
