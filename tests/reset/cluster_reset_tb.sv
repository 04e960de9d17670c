// ----------------------------------------------------------------------------
// cluster_reset_tb.sv   Four-state reset test of the cluster
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cluster_reset_tb;

  localparam real CLK_PERIOD  = 0.943;
  localparam real PCLK_PERIOD = 10.0;
  localparam int  PARTITIONS  = 8;
  localparam int  TILE_BEATS  = 512 * PARTITIONS;
  localparam int  TREES       = 2;
  localparam int  PHASES      = 3;

  // Cycles of traffic after each reset, enough for a tile load to begin
  localparam int  STRETCH     = 6000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk  = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         tree_valid;
  logic         tree_last;
  logic [127:0] tree_data;
  wire          tree_credit;
  logic         doc_tvalid;
  logic         doc_tlast;
  logic [255:0] doc_tdata;
  wire          doc_tready;
  wire          score_tvalid;
  wire          score_tlast;
  wire  [63:0]  score_tdata;
  logic         score_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [2*PARTITIONS+3:0] scan_out;

  // The two clocks are asynchronous; pclk starts a third of a period late
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(PCLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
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
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Model store and document source
  // ==========================================================================

  // The store clears its credit count while rst_n is low, and both sources
  // keep offering beats through every reset
  int credits;
  int tree_beat;
  int doc_beat;
  int documents;
  int scores;
  bit doc_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 0;
    end else begin
      credits <= credits + (tree_credit === 1'b1) - (tree_valid ? 1 : 0);
    end
    if (tree_valid)
      tree_beat <= (tree_beat + 1) % 64;
    doc_taken <= doc_tvalid && doc_tready === 1'b1;
    if (doc_tvalid && doc_tready === 1'b1) begin
      doc_beat  <= (doc_beat + 1) % TILE_BEATS;
      documents <= documents + 1;
    end
    if (score_tvalid === 1'b1 && score_tready)
      scores <= scores + 1;
  end

  always @(negedge clk) begin
    tree_valid   = rst_n && credits > 0 && ($urandom % 4) != 0;
    tree_last    = tree_beat == 63;
    tree_data    = {$urandom, $urandom, $urandom, $urandom};
    if (doc_taken || !doc_tvalid) begin
      doc_tvalid = ($urandom % 8) != 0;
      doc_tdata  = {8{$urandom}};
    end
    doc_tlast    = doc_beat == TILE_BEATS - 1;
    score_tready = ($urandom % 4) != 0;
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int waited = 0; waited < 64; waited++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0)
        break;
      if (waited == 63)
        $error("APB access to %h not completed in 64 cycles", address);
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    phase = -1;
  int    clk_checked  [PHASES];
  int    pclk_checked [PHASES];
  int    unknown      [PHASES];
  string names        [PHASES] = '{"power_on", "core_reset", "apb_reset"};
  bit    first_edge = 1'b1;

  always @(posedge clk) begin
    if (first_edge)
      $display("RESET START tree_credit %b doc_tready %b score_tvalid %b at the first edge",
               tree_credit, doc_tready, score_tvalid);
    first_edge <= 1'b0;
    if (phase >= 0) begin
      clk_checked[phase]++;
      if ($isunknown({tree_credit, doc_tready, score_tvalid, score_tlast})) begin
        if (unknown[phase] < 5)
          $display("RESET UNKNOWN %s clk cycle %0d: tree_credit %b doc_tready %b score_tvalid %b score_tlast %b",
                   names[phase], clk_checked[phase], tree_credit, doc_tready, score_tvalid, score_tlast);
        unknown[phase]++;
      end
    end
  end

  always @(posedge pclk) begin
    if (phase >= 0) begin
      pclk_checked[phase]++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        if (unknown[phase] < 5)
          $display("RESET UNKNOWN %s pclk cycle %0d: apb_pready %b apb_pslverr %b",
                   names[phase], pclk_checked[phase], apb_pready, apb_pslverr);
        unknown[phase]++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int failed;
    for (int index = 0; index < PHASES; index++) begin
      clk_checked[index]  = 0;
      pclk_checked[index] = 0;
      unknown[index]      = 0;
    end
    credits     = 0;
    tree_beat   = 0;
    doc_beat    = 0;
    documents   = 0;
    scores      = 0;
    doc_taken   = 1'b0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    doc_tvalid  = 1'b0;

    // Power-on: both resets from X, then T and enable
    repeat (8) @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    phase = 0;
    @(posedge pclk);
    #1;
    apb_access(1'b1, 12'h004, TREES);
    apb_access(1'b1, 12'h000, 32'd1);
    apb_access(1'b0, 12'h008, 32'd0);
    repeat (STRETCH) @(posedge clk);

    // Core reset alone in mid-traffic; the sources offer beats in the
    // first cycle after it ends
    @(negedge clk);
    rst_n = 1'b0;
    phase = 1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (STRETCH) @(posedge clk);

    // APB reset alone, with an access in the first pclk cycle after it
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    phase = 2;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_access(1'b0, 12'h008, 32'd0);
    apb_access(1'b0, 12'h0F0, 32'd0);
    apb_access(1'b1, 12'h004, TREES);
    apb_access(1'b1, 12'h000, 32'd1);
    repeat (STRETCH) @(posedge clk);

    failed = 0;
    for (int index = 0; index < PHASES; index++) begin
      $display("RESET PHASE %s clk_cycles %0d pclk_cycles %0d unknown %0d",
               names[index], clk_checked[index], pclk_checked[index], unknown[index]);
      if (unknown[index] != 0 || clk_checked[index] == 0 || pclk_checked[index] == 0)
        failed++;
    end
    $display("RESET TRAFFIC document beats taken %0d, score beats taken %0d", documents, scores);
    if (failed != 0) begin
      $display("RESET FAIL: %0d phases with unknown outputs", failed);
      $error("unknown outputs after reset");
    end else
      $display("RESET PASS: %0d phases", PHASES);
    $finish;
  end

endmodule
