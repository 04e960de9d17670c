// ----------------------------------------------------------------------------
// first_tree_tb.sv   First tree of a tile sent after its documents
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module first_tree_tb;

  import tsc_tb_pkg::*;

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_TREES      = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_TILES      = 12'h00C;
  localparam logic [11:0] REG_HOLDS      = 12'h010;
  localparam logic [11:0] REG_PARTITIONS = 12'h014;

  localparam real CLK_PERIOD_NS  = 0.943;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real APB_HOLD_NS    = 1.0;
  localparam int  TILES          = 2;
  localparam int  CYCLE_LIMIT    = 30000;
  localparam int  STATUS_WAIT    = 20;

  // Interface 2.1 and 5: a beat lands 5 cycles after the port, and the
  // first score_tvalid follows the tile's last tree start by 98 + C
  localparam int  LAND_DELAY     = 5;
  localparam int  SCORE_DELAY    = 98;

  // Cycles from a tile's last document beat to its tree's first beat. The
  // two gaps end on different run phases.
  localparam int  TREE_GAP[TILES] = '{150, 203};

  // ==========================================================================
  // Cluster ports
  // ==========================================================================

  logic         clk  = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         tree_valid;
  logic         tree_last;
  logic [127:0] tree_data;
  logic         tree_credit;
  logic         doc_tvalid;
  logic         doc_tlast;
  logic [255:0] doc_tdata;
  logic         doc_tready;
  logic         score_tvalid;
  logic         score_tlast;
  logic [63:0]  score_tdata;
  logic         score_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(1.3);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  tsc_cluster dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .tree_valid   (tree_valid),
    .tree_last    (tree_last),
    .tree_data    (tree_data),
    .tree_credit  (tree_credit),
    .doc_tvalid   (doc_tvalid),
    .doc_tlast    (doc_tlast),
    .doc_tdata    (doc_tdata),
    .doc_tready   (doc_tready),
    .score_tvalid (score_tvalid),
    .score_tlast  (score_tlast),
    .score_tdata  (score_tdata),
    .score_tready (score_tready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  Random  random;
  Tile    tiles[TILES];
  Tree    trees[TILES];
  int     partitions;
  int     columns;
  int     errors;
  longint cycle;
  int     credits;
  bit     streams_on;

  int     doc_tile;
  int     doc_beat;
  longint doc_last_cycle[TILES];

  int     tree_tile;
  int     tree_beat;
  longint tree_last_cycle[TILES];

  int     score_tile;
  int     score_beat;
  longint score_first_cycle[TILES];

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Streams, sampled at each rising edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles", CYCLE_LIMIT));
      finish_run();
    end

    // Tree store
    if (!rst_n) begin
      credits = 0;
    end else begin
      if (tree_valid && tree_last)
        tree_last_cycle[tree_tile - 1] = cycle;
      if (tree_credit === 1'b1)
        credits++;
    end
    tree_valid <= 1'b0;
    tree_last  <= 1'b0;
    if (streams_on && tree_tile < TILES && doc_last_cycle[tree_tile] >= 0
        && cycle >= doc_last_cycle[tree_tile] + TREE_GAP[tree_tile] && credits > 0) begin
      credits--;
      tree_valid <= 1'b1;
      tree_last  <= (tree_beat == TREE_BEATS - 1);
      tree_data  <= trees[tree_tile].beat(tree_beat);
      tree_beat++;
      if (tree_beat == TREE_BEATS) begin
        tree_beat = 0;
        tree_tile++;
      end
    end

    // Document source
    if (doc_tvalid === 1'b1 && doc_tready === 1'b1) begin
      if (doc_tlast)
        doc_last_cycle[doc_tile] = cycle;
      doc_beat++;
      if (doc_beat == tiles[doc_tile].beats()) begin
        doc_beat = 0;
        doc_tile++;
      end
    end
    if (streams_on && doc_tile < TILES) begin
      doc_tvalid <= 1'b1;
      doc_tdata  <= tiles[doc_tile].beat(doc_beat);
      doc_tlast  <= (doc_beat == tiles[doc_tile].beats() - 1);
    end else begin
      doc_tvalid <= 1'b0;
      doc_tlast  <= 1'b0;
    end

    // Score sink
    if (rst_n && score_tvalid === 1'b1) begin
      if (score_tile >= TILES) begin
        fail($sformatf("score beat %h after the last tile", score_tdata));
      end else begin
        if (score_beat == 0)
          score_first_cycle[score_tile] = cycle;
        if (score_tdata !== tiles[score_tile].score_beat(score_beat)
            || score_tlast !== (score_beat == tiles[score_tile].score_beats() - 1))
          fail($sformatf("tile %0d score beat %0d: expected %h last %0b, got %h last %0b", score_tile,
                         score_beat, tiles[score_tile].score_beat(score_beat),
                         score_beat == tiles[score_tile].score_beats() - 1, score_tdata, score_tlast));
        score_beat++;
        if (score_beat == tiles[score_tile].score_beats()) begin
          score_beat = 0;
          score_tile++;
        end
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    #(APB_HOLD_NS);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    #(APB_HOLD_NS);
    apb_penable <= 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB access at %h: pready %b pslverr %b", address, apb_pready, apb_pslverr));
    read_data = apb_prdata;
    #(APB_HOLD_NS);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  // ==========================================================================
  // Reference scores
  // ==========================================================================

  function automatic void score_tile_model(Tile tile, Tree tree);
    tile.scores = new[tile.documents];
    for (int document = 0; document < tile.documents; document++) begin
      bit [15:0] slots;
      slots = tree.walk_slots(tile, document);
      if (slots !== tree.walk_array(tile, document))
        fail($sformatf("reference: document %0d, the padded and array walks differ", document));
      tile.scores[document] = {{16{slots[15]}}, slots};
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    $display("SUMMARY [first_tree] tiles %0d, errors %0d", score_tile, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    logic [31:0] value;

    random     = new(64'h5eed_f125_7a2e_0001);
    errors     = 0;
    cycle      = 0;
    credits    = 0;
    streams_on = 1'b0;
    doc_tile   = 0;
    doc_beat   = 0;
    tree_tile  = 0;
    tree_beat  = 0;
    score_tile = 0;
    score_beat = 0;
    foreach (doc_last_cycle[k]) begin
      doc_last_cycle[k]    = -1;
      tree_last_cycle[k]   = -1;
      score_first_cycle[k] = -1;
    end

    tree_valid   = 1'b0;
    tree_last    = 1'b0;
    tree_data    = '0;
    doc_tvalid   = 1'b0;
    doc_tlast    = 1'b0;
    doc_tdata    = '0;
    score_tready = 1'b1;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    rst_n        = 1'b0;
    presetn      = 1'b0;

    repeat (6) @(posedge pclk);
    #(3.1);
    presetn = 1'b1;
    #(0.37);
    rst_n = 1'b1;

    // apb_pready rises at the fourth pclk edge of the release
    repeat (4) @(posedge pclk);
    apb_read(REG_PARTITIONS, value);
    partitions = int'(value);
    columns    = partitions / 2;
    $display("NOTE [first_tree] PARTITIONS reads %0d", partitions);
    if (partitions != 6 && partitions != 8) begin
      fail($sformatf("PARTITIONS reads %0d", partitions));
      finish_run();
    end

    // One tree for each tile
    for (int k = 0; k < TILES; k++) begin
      tiles[k] = new(k, partitions, 1);
      tiles[k].fill(random);
      trees[k] = new(k);
      trees[k].grow(random, TREE_DEPTH, 90);
      trees[k].pack(random);
      score_tile_model(tiles[k], trees[k]);
    end

    streams_on = 1'b1;
    apb_write(REG_TREES, 1);
    apb_write(REG_CTRL, 1);

    while (score_tile < TILES)
      @(negedge clk);
    repeat (STATUS_WAIT) @(posedge pclk);

    // Interface 5: the first tree starts only once all its beats have landed
    for (int k = 0; k < TILES; k++) begin
      longint earliest;
      earliest = tree_last_cycle[k] + LAND_DELAY + SCORE_DELAY + columns;
      $display("FIGURE tile %0d: last tree beat in cycle %0d, first score in cycle %0d, %0d cycles later (at least %0d)",
               k, tree_last_cycle[k], score_first_cycle[k], score_first_cycle[k] - tree_last_cycle[k],
               earliest - tree_last_cycle[k]);
      if (score_first_cycle[k] < earliest)
        fail($sformatf("tile %0d: first score in cycle %0d, before cycle %0d, so its tree started before its last beat landed",
                       k, score_first_cycle[k], earliest));
    end

    // Interface 2.3: a whole tree and no tree behind it leave no rule to hold on
    apb_read(REG_HOLDS, value);
    $display("NOTE [first_tree] HOLDS reads %0d", value);
    if (value != 0)
      fail($sformatf("HOLDS reads %0d, expected 0", value));
    apb_read(REG_TILES, value);
    if (value != TILES)
      fail($sformatf("TILES reads %0d, expected %0d", value, TILES));
    apb_read(REG_STATUS, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("STATUS reads %h, error flags set", value));

    finish_run();
  end

endmodule
