// ----------------------------------------------------------------------------
// tsc_tb.sv   Self-checking testbench of the tree scorer cluster
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tsc_tb;

  import tsc_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_TREES      = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_TILES      = 12'h00C;
  localparam logic [11:0] REG_HOLDS      = 12'h010;
  localparam logic [11:0] REG_PARTITIONS = 12'h014;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam real PCLK_PERIOD_NS   = 10.0;
  localparam real APB_HOLD_NS      = 1.0;
  localparam int  RESET_GRACE      = 3;
  localparam int  TEST_RESET_GRACE = 1;
  localparam int  TEST_RELEASE     = 120;
  localparam int  PENDING_POLLS    = 12;
  localparam int  CLOSED_CYCLES    = 300;
  localparam int  RUNNING_FIRST    = 47;
  localparam int  STATUS_WAIT      = 50;
  localparam int  APB_WAIT_LIMIT   = 32;
  localparam int  WATCHDOG_CYCLES  = 40000;
  localparam int  ERROR_PRINTS     = 40;
  localparam int  INTERVAL_MARGIN  = 100;
  localparam int  OVERHEAD_LIMIT   = 4200;

  // ==========================================================================
  // Cluster ports
  // ==========================================================================

  logic         clk;
  logic         pclk;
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
  logic         test_mode;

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
    .test_mode    (test_mode),
    .scan_in      ('0),
    .scan_out     ()
  );

  // ==========================================================================
  // Run settings and bench state
  // ==========================================================================

  string  test_name;
  int     seed;
  real    period_ns;
  int     partitions;
  int     errors;
  longint cycle;
  longint cycle_limit;
  int     idle_cycles;
  Random  random_trees;
  Random  random_docs;
  Random  random_link;
  Random  random_store;
  Random  random_apb;

  // Model store
  TreeEntry store_queue[$];
  TreeEntry store_entry;
  bit       store_resend;
  bit       store_malformed;
  int       store_beat;
  int       store_delay;
  int       store_gate;
  bit       answer_patterns;
  int       answer_pattern;
  int       answer_beat;
  int       beat_delay;
  bit       beat_delay_drawn;
  longint   credit_ready[$];
  bit       creditless_request;
  int       creditless_sent;
  int       malformed_sent;
  int       trees_cut;
  int       beats_sent;
  Tree      counted_trees[$];
  bit       tree_cut;
  int       store_stop_beat;
  int       store_stop_need;
  int       store_stop_after;
  bit       store_stopped;
  bit       resend_changed;

  // Document source
  DocEntry  doc_queue[$];
  DocEntry  doc_entry;
  int       doc_index;
  int       doc_gate;
  int       doc_gap_percent;
  bit       doc_cut;
  int       docs_cut;
  int       doc_stop_index;
  int       doc_stop_after;
  bit       doc_stopped;
  int       flawed_docs_done;
  int       tiles_started;
  int       tiles_loaded;
  int       trees_assigned;
  bit       tiles_allowed;
  Tile      loaded_tiles[$];
  Tile      finished_tiles[$];

  // Score sink
  int       score_ready_percent;
  Tile      score_tile;
  int       score_index;
  int       tiles_done;

  // Protocol monitors
  bit           score_valid_before;
  bit           score_ready_before;
  bit           score_last_before;
  logic [63:0]  score_data_before;
  bit           doc_valid_before;
  bit           doc_ready_before;
  bit           doc_last_before;
  logic [255:0] doc_data_before;
  bit           reset_before;
  int           reset_cycles;
  bit           release_ready_seen;
  int           reset_tiles_base;
  bit           enable_written;
  bit [15:0]    trees_written;
  bit           ready_allowed;
  longint       reset_end_cycle;
  longint       first_credit_cycle;
  longint       first_beat_cycle;
  bit           apb_activity;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("MISMATCH [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    $display("SUMMARY [%s] tiles checked %0d, tree beats %0d, trees counted %0d, errors %0d",
             test_name, finished_tiles.size(), beats_sent, counted_trees.size(), errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk       = 1'b0;
    pclk      = 1'b0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    test_mode = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      begin : core_clock
        real high;
        real low;
        high = $floor(period_ns * 500.0) / 1000.0;
        low  = period_ns - high;
        forever begin
          #(low);
          clk = 1'b1;
          #(high);
          clk = 1'b0;
        end
      end
      begin : apb_clock
        #(1.3);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
    join_none
  end

  // ==========================================================================
  // Core clock domain: store, document source, score sink, monitors
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    idle_cycles++;
    if (apb_activity) begin
      idle_cycles  = 0;
      apb_activity = 1'b0;
    end

    check_core_reset();
    check_streams();
    store_step();
    doc_step();
    score_step();

    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no activity for %0d cycles (tiles done %0d, loaded %0d, trees counted %0d)",
                     idle_cycles, tiles_done, tiles_loaded, counted_trees.size()));
      finish_run();
    end
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // The stream control outputs are gated by the synchronised reset from E3
  // of the assertion, which the bench samples at E4. In test mode the pin is
  // the reset, so only the output register lies between the pin and them.
  function automatic void check_core_reset();
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > (test_mode === 1'b1 ? TEST_RESET_GRACE : RESET_GRACE)) begin
        if (tree_credit !== 1'b0)
          fail("tree_credit not low during the core reset");
        if (doc_tready !== 1'b0)
          fail("doc_tready not low during the core reset");
        if (score_tvalid !== 1'b0)
          fail("score_tvalid not low during the core reset");
      end
    end else if (!reset_before) begin
      core_reset_ended();
    end else if (reset_cycles > 0) begin
      if (test_mode === 1'b1 && ready_allowed && !release_ready_seen && cycle - reset_end_cycle <= TEST_RELEASE) begin
        if (doc_tready === 1'b1) begin
          release_ready_seen = 1'b1;
          $display("NOTE [%s] doc_tready high %0d cycles after the test-mode core reset",
                   test_name, cycle - reset_end_cycle);
        end else if (cycle - reset_end_cycle == TEST_RELEASE) begin
          fail($sformatf("doc_tready still low %0d cycles after the core reset pin rose in test mode", TEST_RELEASE));
        end
      end
      if (cycle - reset_end_cycle > 16 && $isunknown({tree_credit, doc_tready, score_tvalid}))
        fail("stream control output unknown after the core reset");
    end
    reset_before = rst_n;
  endfunction

  // The first beat on each link after the reset is beat 0. A frame begun
  // before the reset is sent to its end and belongs to no tile or tree.
  function automatic void core_reset_ended();
    reset_end_cycle    = cycle;
    release_ready_seen = 1'b0;
    tree_cut           = (store_entry != null && store_beat > 0);
    doc_cut            = (doc_entry != null && doc_index > 0);
    ready_allowed      = enable_written && trees_written != 16'd0;
    reset_tiles_base   = finished_tiles.size();
    counted_trees.delete();
    loaded_tiles.delete();
    score_tile         = null;
    score_index        = 0;
    trees_assigned     = 0;
    tiles_done         = 0;
    tiles_loaded       = 0;
    first_credit_cycle = -1;
    first_beat_cycle   = -1;
    if (tree_cut)
      $display("NOTE [%s] cycle %0d: store resumes tree %0d at beat %0d after the core reset",
               test_name, cycle, store_entry.tree.number, store_beat);
    if (doc_cut)
      $display("NOTE [%s] cycle %0d: document source resumes at beat %0d after the core reset",
               test_name, cycle, doc_index);
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Stream rules on both streams
  // --------------------------------------------------------------------------

  function automatic void check_streams();
    if (rst_n && reset_before) begin
      if (score_valid_before && !score_ready_before) begin
        if (score_tvalid !== 1'b1)
          fail("score_tvalid dropped before the beat was taken");
        else if (score_tdata !== score_data_before || score_tlast !== score_last_before)
          fail($sformatf("score beat changed while stalled: %h/%0b to %h/%0b",
                         score_data_before, score_last_before, score_tdata, score_tlast));
      end
      if (doc_valid_before && !doc_ready_before) begin
        if (doc_tvalid !== 1'b1 || doc_tdata !== doc_data_before || doc_tlast !== doc_last_before)
          fail("bench broke the document stream rules");
      end
      if ($isunknown(score_tvalid) || (score_tvalid && $isunknown({score_tlast, score_tdata})))
        fail("score stream unknown");
      if (!ready_allowed && doc_tready === 1'b1)
        fail("doc_tready high although enable with T above zero was not written since the reset");
    end
    score_valid_before = (score_tvalid === 1'b1);
    score_ready_before = (score_tready === 1'b1);
    score_last_before  = score_tlast;
    score_data_before  = score_tdata;
    doc_valid_before   = (doc_tvalid === 1'b1);
    doc_ready_before   = (doc_tready === 1'b1);
    doc_last_before    = doc_tlast;
    doc_data_before    = doc_tdata;
  endfunction

  // ==========================================================================
  // Model store
  // ==========================================================================

  function automatic void store_step();
    bit [127:0] data;
    bit         last;
    bit         creditless;

    tree_valid <= 1'b0;
    tree_last  <= 1'b0;

    // The count clears while the core is in reset
    if (!rst_n) begin
      credit_ready.delete();
      return;
    end

    // Credit of the cycle that ended; the first after a gap starts a burst
    if (tree_credit === 1'b1) begin
      credit_ready.push_back(cycle);
      idle_cycles = 0;
      if (first_credit_cycle < 0)
        first_credit_cycle = cycle;
    end
    if (credit_ready.size() > CREDIT_LIMIT)
      fail($sformatf("%0d credits outstanding, more than %0d", credit_ready.size(), CREDIT_LIMIT));

    if (store_entry == null) begin
      if (store_queue.size() == 0 || store_queue[0].gate > store_gate)
        return;
      store_entry     = store_queue.pop_front();
      store_beat      = 0;
      store_resend    = 1'b0;
      store_malformed = (store_entry.kind == TREE_WHOLE && store_entry.flaw != FLAW_NONE);
      choose_answer();
    end

    if (store_stop_here()) begin
      store_stopped = 1'b1;
      return;
    end

    creditless = creditless_request && credit_ready.size() == 0
              && store_entry.kind == TREE_WHOLE && !store_malformed && !tree_cut;
    if (!creditless) begin
      if (credit_ready.size() == 0)
        return;
      if (!beat_delay_drawn) begin
        beat_delay       = answer_delay();
        beat_delay_drawn = 1'b1;
      end
      if (credit_ready[0] + longint'(beat_delay) > cycle)
        return;
      void'(credit_ready.pop_front());
    end
    beat_delay_drawn = 1'b0;

    data = store_entry.beat(store_beat, random_link);
    if (resend_changed && store_resend && store_entry.flaw == FLAW_EARLY && store_entry.flaw_beat >= RUNNING_FIRST)
      data = ~data;
    last = store_entry.last(store_beat, store_resend);
    tree_valid <= 1'b1;
    tree_last  <= last;
    tree_data  <= data;
    beats_sent++;
    idle_cycles = 0;
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;

    if (creditless) begin
      creditless_request = 1'b0;
      creditless_sent++;
      store_malformed = 1'b1;
      $display("NOTE [%s] cycle %0d: beat %0d of tree %0d sent without credit",
               test_name, cycle, store_beat, store_entry.tree.number);
    end

    if (last)
      store_pass_done();
    else
      store_beat++;
  endfunction

  // The store stops before a chosen beat of a tree that the loaded tiles
  // need (STOP_NEEDED) or do not need yet (STOP_AHEAD)
  localparam int STOP_ANY    = 0;
  localparam int STOP_NEEDED = 1;
  localparam int STOP_AHEAD  = 2;

  function automatic bit store_stop_here();
    bit needed;
    if (store_stopped)
      return 1'b1;
    if (store_stop_beat < 0 || tree_cut || store_resend || store_beat != store_stop_beat
        || trees_assigned < store_stop_after)
      return 1'b0;
    needed = counted_trees.size() < trees_assigned;
    case (store_stop_need)
      STOP_NEEDED: return needed;
      STOP_AHEAD:  return !needed;
      default:     return 1'b1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Answer delay of each beat
  // --------------------------------------------------------------------------

  // A delay of 5 or less keeps every beat inside its landing window, so only
  // fixed and jittered answers are drawn then
  function automatic void choose_answer();
    answer_pattern = ANSWER_FIXED;
    if (answer_patterns && store_entry.kind == TREE_WHOLE)
      answer_pattern = random_store.range(ANSWER_FIXED, store_delay > 5 ? ANSWER_SINGLE : ANSWER_JITTER);
    answer_beat = random_store.range(0, TREE_BEATS - 1);
  endfunction

  function automatic int answer_delay();
    case (answer_pattern)
      ANSWER_JITTER: return random_store.range(0, store_delay);
      ANSWER_TAIL:   return store_beat >= TAIL_FIRST ? random_store.range(store_delay - 3, store_delay + 3) : 0;
      ANSWER_HEAD:   return store_beat <= HEAD_LAST ? random_store.range(store_delay - 3, store_delay + 3) : 0;
      ANSWER_SINGLE: return store_beat == answer_beat ? random_store.range(10, 40) : 0;
      default:       return store_delay;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // End of a pass
  // --------------------------------------------------------------------------

  // A malformed pass is sent again. The rest of a tree cut by the core reset
  // belongs to no tile, so it is not sent again.
  function automatic void store_pass_done();
    if (tree_cut) begin
      tree_cut        = 1'b0;
      trees_cut++;
      store_entry     = null;
      store_resend    = 1'b0;
      store_malformed = 1'b0;
      return;
    end
    if (store_malformed) begin
      malformed_sent++;
      store_malformed = 1'b0;
      store_resend    = 1'b1;
      store_beat      = 0;
      return;
    end
    counted_trees.push_back(store_entry.tree);
    store_entry = null;
  endfunction

  // ==========================================================================
  // Document source
  // ==========================================================================

  function automatic void doc_step();
    bit [255:0] data;
    if (doc_tvalid === 1'b1 && doc_tready === 1'b1) begin
      doc_accepted();
      doc_index++;
      if (doc_index == doc_entry.beats)
        doc_entry = null;
    end

    // Valid holds until the beat is taken
    if (doc_tvalid === 1'b1 && doc_tready !== 1'b1)
      return;

    if (doc_entry == null && doc_queue.size() != 0 && doc_queue[0].gate <= doc_gate) begin
      doc_entry = doc_queue.pop_front();
      doc_index = 0;
    end
    if (doc_entry != null && doc_entry.kind == DOC_TILE && doc_index == doc_stop_index && !doc_cut
        && tiles_loaded >= doc_stop_after)
      doc_stopped = 1'b1;
    if (doc_entry == null || doc_stopped || (doc_gap_percent > 0 && random_link.chance(doc_gap_percent))) begin
      doc_tvalid <= 1'b0;
      doc_tlast  <= 1'b0;
      return;
    end

    data = doc_entry.beat(doc_index, random_docs);
    doc_tvalid <= 1'b1;
    doc_tdata  <= data;
    doc_tlast  <= (doc_index == doc_entry.last_at);
  endfunction

  function automatic void doc_accepted();
    bit last;
    last        = (doc_index == doc_entry.last_at);
    idle_cycles = 0;
    if (!rst_n)
      return;
    if (doc_cut) begin
      if (last) begin
        doc_cut = 1'b0;
        docs_cut++;
      end
      return;
    end
    case (doc_entry.kind)
      DOC_TILE: begin
        if (doc_index == 0) begin
          doc_entry.tile.first_beat_cycle = cycle;
          tiles_started++;
          if (!tiles_allowed)
            fail($sformatf("tile %0d started while the cluster is disabled", doc_entry.tile.number));
        end
        if (doc_index == doc_entry.beats - 1) begin
          doc_entry.tile.first_tree = trees_assigned;
          trees_assigned += doc_entry.tile.trees;
          loaded_tiles.push_back(doc_entry.tile);
          tiles_loaded++;
        end
      end
      default:
        if (last)
          flawed_docs_done++;
    endcase
  endfunction

  // ==========================================================================
  // Score sink and checker
  // ==========================================================================

  // Beats taken during a core reset belong to tiles that the reset discards
  function automatic void score_step();
    if (rst_n && score_tvalid === 1'b1 && score_tready === 1'b1)
      score_taken();
    if (score_ready_percent >= 100)
      score_tready <= 1'b1;
    else
      score_tready <= random_link.chance(score_ready_percent);
  endfunction

  function automatic void score_taken();
    bit [63:0] expected;
    bit        expected_last;
    idle_cycles = 0;
    if (score_tile == null) begin
      if (loaded_tiles.size() == 0) begin
        fail($sformatf("score beat %h with no tile loaded", score_tdata));
        return;
      end
      score_tile  = loaded_tiles.pop_front();
      score_index = 0;
      if (!expect_scores(score_tile)) begin
        score_tile = null;
        return;
      end
    end
    expected      = score_tile.score_beat(score_index);
    expected_last = (score_index == score_tile.score_beats() - 1);
    if (score_tdata !== expected || score_tlast !== expected_last)
      fail($sformatf("tile %0d (trees %0d..%0d) score beat %0d (documents %0d, %0d, partition %0d): expected %h last %0b, got %h last %0b",
                     score_tile.number, score_tile.first_tree, score_tile.first_tree + score_tile.trees - 1,
                     score_index, 2 * score_index, 2 * score_index + 1, (2 * score_index) / TILE_DOCS,
                     expected, expected_last, score_tdata, score_tlast));
    score_index++;
    if (score_index == score_tile.score_beats()) begin
      finished_tiles.push_back(score_tile);
      tiles_done++;
      score_tile       = null;
    end
  endfunction

  // Sum of the tile's trees, both walks compared, modulo 2^32
  function automatic bit expect_scores(Tile tile);
    if (counted_trees.size() < tile.first_tree + tile.trees) begin
      fail($sformatf("scores of tile %0d leave before its tree %0d was sent",
                     tile.number, tile.first_tree + tile.trees - 1));
      return 1'b0;
    end
    tile.scores = new[tile.documents];
    for (int document = 0; document < tile.documents; document++) begin
      bit [31:0] sum;
      sum = 32'h0;
      for (int n = 0; n < tile.trees; n++) begin
        Tree       tree;
        bit [15:0] slots;
        bit [15:0] array;
        tree  = counted_trees[tile.first_tree + n];
        slots = tree.walk_slots(tile, document);
        array = tree.walk_array(tile, document);
        if (slots !== array)
          fail($sformatf("reference: tree %0d document %0d padded walk %h, array walk %h",
                         tree.number, document, slots, array));
        sum = sum + {{16{slots[15]}}, slots};
      end
      tile.scores[document] = sum;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // APB master and protocol checks
  // ==========================================================================

  // PWDATA carries random bits in reads and between transfers, where the
  // slave must ignore it. The master drives a hold time after each edge,
  // since the simulator runs these drives ahead of the slave's registers.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    #(APB_HOLD_NS);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? write_data : random_apb.next();
    @(posedge pclk);
    #(APB_HOLD_NS);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown in the access phase at %h", address));
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access at %h not answered in %0d wait states", address, APB_WAIT_LIMIT));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    if ($isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr unknown at %h", address));
    if (!write && $isunknown(apb_prdata))
      fail($sformatf("apb_prdata unknown at %h", address));
    #(APB_HOLD_NS);
    apb_psel     <= 1'b0;
    apb_penable  <= 1'b0;
    apb_pwrite   <= 1'b0;
    apb_pwdata   <= random_apb.next();
    apb_activity = 1'b1;
  endtask

  // Software's view of CTRL and TREES opens the document port for the checks
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("PSLVERR on write of %h to mapped register %h", data, address));
    if (address == REG_CTRL)
      enable_written = data[0];
    if (address == REG_TREES)
      trees_written = data[15:0];
    if (enable_written && trees_written != 16'd0)
      ready_allowed = 1'b1;
  endtask

  // STATUS config_pending clears once the written values are in the core
  task automatic wait_config_arrived(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[4] === 1'b0)
        break;
      polls++;
      if (polls == PENDING_POLLS) begin
        fail($sformatf("config_pending still set after %0d polls (%s)", polls, what));
        break;
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("PSLVERR on read of mapped register %h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Unmapped address: PSLVERR with PREADY, read data 0
  task automatic apb_expect_unmapped(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic        error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (error !== 1'b1)
      fail($sformatf("no PSLVERR on %s of unmapped address %h", write ? "write" : "read", address));
    if (!write && data !== 32'h0)
      fail($sformatf("read of unmapped address %h gave %h, expected 0", address, data));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_tiles_done(input int count);
    while (tiles_done < count)
      @(negedge clk);
  endtask

  task automatic wait_tiles_started(input int count);
    while (tiles_started < count)
      @(negedge clk);
  endtask

  // Bench reset: both domains from time zero
  task automatic start_run();
    logic [31:0] value;
    tree_valid   = 1'b0;
    tree_last    = 1'b0;
    tree_data    = '0;
    doc_tvalid   = 1'b0;
    doc_tlast    = 1'b0;
    doc_tdata    = '0;
    score_tready = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    test_mode    = 1'b0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    apb_cycles(6);
    #(3.1);
    presetn = 1'b1;
    #(0.37);
    rst_n = 1'b1;
    apb_read(REG_PARTITIONS, value);
    partitions = int'(value);
    $display("NOTE [%s] PARTITIONS reads %0d", test_name, partitions);
    if (partitions < 6 || partitions > 8 || partitions % 2 != 0) begin
      fail($sformatf("PARTITIONS reads %0d, outside 6, 8 and even", partitions));
      finish_run();
    end
  endtask

  // Core reset alone, released between clock edges
  task automatic pulse_core_reset(input int length);
    @(negedge clk);
    #(0.11);
    rst_n = 1'b0;
    reset_cycles = 0;
    core_cycles(length);
    #(0.23);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Stimulus builders
  // ==========================================================================

  function automatic Tree new_tree(int depth, int split_percent);
    Tree tree;
    tree = new(store_queue.size());
    tree.grow(random_trees, depth, split_percent);
    tree.pack(random_trees);
    return tree;
  endfunction

  function automatic void queue_tree(Tree tree, int flaw, int flaw_beat, int gate);
    TreeEntry entry;
    entry = new(tree, TREE_WHOLE, flaw, flaw_beat, gate);
    store_queue.push_back(entry);
  endfunction

  function automatic void queue_random_trees(int count, int min_depth, int max_depth);
    for (int n = 0; n < count; n++)
      queue_tree(new_tree(random_trees.range(min_depth, max_depth), 75), FLAW_NONE, 0, 0);
  endfunction

  function automatic Tile new_tile(int number, int trees);
    Tile tile;
    tile = new(number, partitions, trees);
    tile.fill(random_docs);
    return tile;
  endfunction

  function automatic void queue_tile(Tile tile, int gate);
    DocEntry entry;
    entry = new(tile, DOC_TILE, tile.beats(), tile.beats() - 1, gate);
    doc_queue.push_back(entry);
  endfunction

  function automatic void queue_doc_flaw(int kind, int beats, int last_at, int gate);
    DocEntry entry;
    entry = new(null, kind, beats, last_at, gate);
    doc_queue.push_back(entry);
  endfunction

  function automatic int tile_interval(int first, int second);
    return int'(finished_tiles[second].first_beat_cycle - finished_tiles[first].first_beat_cycle);
  endfunction

  // Final register checks common to the traffic runs
  task automatic check_end_registers(input int tiles, input bit flags_clear);
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_TILES, 32'hFFFF_FFFF, tiles, "tiles since the core reset");
    if (flags_clear)
      apb_expect(REG_STATUS, 32'h3, 32'h0, "error flags after clean traffic");
    apb_expect(REG_STATUS, 32'h10, 32'h0, "config_pending long after the last write");
    if (loaded_tiles.size() != 0 || score_tile != null)
      fail($sformatf("%0d loaded tiles still without scores", loaded_tiles.size() + (score_tile != null)));
  endtask

  // With every tile done and the returned credits sent, the store holds the
  // reset grant and one tree for each start after the first, less the beats
  // of the trees that the cluster kept
  task automatic check_store_count(input string what);
    int started;
    int granted;
    int held;
    started = trees_assigned;
    granted = CREDIT_LIMIT + TREE_BEATS * (started > 0 ? started - 1 : 0);
    held    = granted - TREE_BEATS * counted_trees.size() - (store_entry != null ? store_beat : 0);
    $display("NOTE [%s] store holds %0d credits %s, expected %0d (%0d trees started, %0d kept)",
             test_name, credit_ready.size(), what, held, started, counted_trees.size());
    if (credit_ready.size() != held)
      fail($sformatf("store holds %0d credits %s, expected %0d", credit_ready.size(), what, held));
  endtask

  task automatic read_holds(output int holds);
    logic [31:0] value;
    apb_read(REG_HOLDS, value);
    holds = int'(value);
    $display("NOTE [%s] HOLDS reads %0d", test_name, holds);
  endtask

  // Tile intervals in steady state, from the second tile on
  task automatic report_interval(input int trees, output int interval);
    interval = 0;
    for (int k = 1; k < finished_tiles.size(); k++) begin
      int value;
      value = tile_interval(k - 1, k);
      $display("NOTE [%s] tile interval %0d to %0d: %0d cycles", test_name, k - 1, k, value);
      if (k >= 2 || finished_tiles.size() == 2)
        interval = (value > interval) ? value : interval;
    end
    if (interval > TILE_BEATS * partitions + TREE_BEATS * trees + INTERVAL_MARGIN)
      fail($sformatf("tile interval %0d above 512P + 64T + %0d = %0d", interval, INTERVAL_MARGIN,
                     TILE_BEATS * partitions + TREE_BEATS * trees + INTERVAL_MARGIN));
    if (partitions == 8 && interval - TREE_BEATS * trees > OVERHEAD_LIMIT)
      fail($sformatf("tile interval %0d minus 64T is %0d, above %0d", interval,
                     interval - TREE_BEATS * trees, OVERHEAD_LIMIT));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int trees;
    int tiles;
    int interval;
    int holds;
    trees = 8;
    tiles = 4;
    for (int n = 0; n < trees * tiles + 4; n++)
      queue_tree(new_tree(TREE_DEPTH, 90), FLAW_NONE, 0, 0);
    for (int k = 0; k < tiles; k++)
      queue_tile(new_tile(k, trees), 0);
    apb_write(REG_TREES, trees);
    apb_write(REG_CTRL, 32'h1);
    wait_tiles_done(tiles);
    report_interval(trees, interval);
    $display("FIGURE workload_cycles %0d", interval);
    $display("FIGURE workload_trees %0d", trees);
    check_end_registers(tiles, 1'b1);
    read_holds(holds);
    if (holds != 0)
      fail($sformatf("HOLDS reads %0d at full rate, expected 0", holds));
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  // Tile 0 starts with a one-split tree and a tree with a padded
  // depth-1 leaf, with bins on both sides of and at their thresholds.
  task automatic run_random();
    int   tiles;
    int   counts[3];
    Tile  tile;
    Tree  single;
    Tree  lopsided;
    bit [7:0] single_feature;
    bit [7:0] single_threshold;
    bit [7:0] lopsided_feature;
    bit [7:0] lopsided_threshold;
    tiles     = 3;
    counts[0] = 4;
    counts[1] = random_trees.range(1, 6);
    counts[2] = random_trees.range(1, 6);

    single_feature     = 8'(random_trees.range(0, 255));
    single_threshold   = 8'(random_trees.range(1, 254));
    single = new(store_queue.size());
    single.split(0, single_feature, single_threshold);
    single.make_leaf(1, 16'(random_trees.next()));
    single.make_leaf(2, 16'(random_trees.next()));
    single.pack(random_trees);
    queue_tree(single, FLAW_NONE, 0, 0);

    lopsided_feature   = 8'(single_feature + 8'd17);
    lopsided_threshold = 8'(random_trees.range(1, 254));
    lopsided = new(store_queue.size());
    lopsided.grow(random_trees, TREE_DEPTH, 80);
    lopsided.split(0, lopsided_feature, lopsided_threshold);
    lopsided.make_leaf(1, 16'(random_trees.next()));
    lopsided.pack(random_trees);
    queue_tree(lopsided, FLAW_NONE, 0, 0);

    queue_random_trees(counts[0] + counts[1] + counts[2] + 2, 1, TREE_DEPTH);
    for (int k = 0; k < tiles; k++) begin
      tile = new_tile(k, counts[k]);
      if (k == 0) begin
        tile.straddle(int'(single_feature), single_threshold);
        tile.straddle(int'(lopsided_feature), lopsided_threshold);
      end
      queue_tile(tile, 0);
    end
    $display("NOTE [%s] trees per tile %0d %0d %0d", test_name, counts[0], counts[1], counts[2]);

    apb_write(REG_TREES, counts[0]);
    apb_write(REG_CTRL, 32'h1);
    for (int k = 1; k < tiles; k++) begin
      wait_tiles_started(k);
      apb_write(REG_TREES, counts[k]);
    end
    wait_tiles_done(tiles);
    check_end_registers(tiles, 1'b1);
  endtask

  // ==========================================================================
  // Run: odd_trees
  // ==========================================================================

  // The store holds tree 0 until tile 0 is loaded, so the first start after
  // the reset follows the tree's last beat at once
  task automatic run_odd_trees();
    int tiles;
    tiles = 6;
    queue_tree(new_tree(TREE_DEPTH, 90), FLAW_NONE, 0, 1);
    queue_random_trees(3 * 1 + 3 * 3 + 2, 1, TREE_DEPTH);
    for (int k = 0; k < tiles; k++)
      queue_tile(new_tile(k, k < 3 ? 1 : 3), 0);
    apb_write(REG_TREES, 1);
    apb_write(REG_CTRL, 32'h1);
    while (tiles_loaded < 1)
      @(negedge clk);
    store_gate = 1;
    wait_tiles_started(3);
    apb_write(REG_TREES, 3);
    wait_tiles_done(tiles);
    check_end_registers(tiles, 1'b1);
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  task automatic run_stalls();
    int tiles;
    int counts[3];
    tiles = 3;
    for (int k = 0; k < tiles; k++)
      counts[k] = random_trees.range(2, 5);
    doc_gap_percent     = 30;
    score_ready_percent = 55;
    queue_random_trees(counts[0] + counts[1] + counts[2] + 2, 1, TREE_DEPTH);
    for (int k = 0; k < tiles; k++)
      queue_tile(new_tile(k, counts[k]), 0);
    apb_write(REG_TREES, counts[0]);
    apb_write(REG_CTRL, 32'h1);
    for (int k = 1; k < tiles; k++) begin
      wait_tiles_started(k);
      apb_write(REG_TREES, counts[k]);
    end
    wait_tiles_done(tiles);
    check_end_registers(tiles, 1'b1);
  endtask

  // ==========================================================================
  // Run: credit_late
  // ==========================================================================

  // Each tree draws its answer pattern. Up to 5 cycles late, fixed or
  // jittered answers must cost no rate. Later answers hold the pipeline at
  // many points of a tree: around its own start (tail), around the leaf
  // switch of the tree before (head), at one far-late beat, or anywhere.
  task automatic run_credit_late();
    int trees[4];
    int tiles;
    int interval;
    int holds;
    tiles    = 4;
    trees[0] = 8;
    trees[1] = 8;
    trees[2] = store_delay > 5 ? 5 : 8;
    trees[3] = store_delay > 5 ? 2 : 8;
    answer_patterns = 1'b1;
    $display("NOTE [%s] store answers credits up to %0d cycles late", test_name, store_delay);
    for (int n = 0; n < trees[0] + trees[1] + trees[2] + trees[3] + 4; n++)
      queue_tree(new_tree(TREE_DEPTH, 90), FLAW_NONE, 0, 0);
    for (int k = 0; k < tiles; k++)
      queue_tile(new_tile(k, trees[k]), 0);
    apb_write(REG_TREES, trees[0]);
    apb_write(REG_CTRL, 32'h1);
    for (int k = 1; k < tiles; k++) begin
      wait_tiles_started(k);
      apb_write(REG_TREES, trees[k]);
    end
    wait_tiles_done(tiles);
    check_end_registers(tiles, 1'b1);
    read_holds(holds);
    if (store_delay <= 5) begin
      report_interval(trees[0], interval);
      $display("NOTE [%s] steady tile interval %0d cycles", test_name, interval);
      if (holds != 0)
        fail($sformatf("HOLDS reads %0d with credits answered up to %0d cycles late, expected 0", holds, store_delay));
    end else if (holds == 0) begin
      fail($sformatf("HOLDS reads 0 with credits answered up to %0d cycles late", store_delay));
    end
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  // Each reset falls with the store stopped at a beat of a tree and the
  // document source stopped at a beat of a tile, and both resume there after
  // it. The two tiles after each reset must score exactly, at the rate of a
  // run without the reset. The store stops on the first tree of the third
  // tile, which no loaded tile waits for, or on a tree that the tile in
  // SCORE waits for.
  task automatic run_reset_core();
    int trees;
    int beats;
    int tile_number;
    trees       = 2;
    beats       = TILE_BEATS * partitions;
    tile_number = 0;
    queue_random_trees(72, 1, TREE_DEPTH);
    queue_tiles(tile_number, 3, trees);
    apb_write(REG_TREES, trees);
    apb_write(REG_CTRL, 32'h1);

    // Early beat of a tree, document source in the drain of the tile before
    arm_stops(1, STOP_AHEAD, 2 * trees, 100, 2);
    reset_at_stops(0, 17, "store at beat 1, documents at beat 100");
    queue_tiles(tile_number, 3, trees);
    arm_stops(14, STOP_AHEAD, 2 * trees, (3 * beats) / 4, 2);
    check_recovery(trees, 2, 0);

    // Middle beat, document source three quarters into a tile
    reset_at_stops(0, 23, "store at beat 14, documents three quarters in");
    queue_tiles(tile_number, 3, trees);
    arm_stops(40, STOP_NEEDED, 3 * trees, -1, 0);
    check_recovery(trees, 2, 0);

    // Middle beat of a tree that the tile in SCORE waits for, in a hold
    reset_at_stops(150, 9, "store at beat 40 in a hold");
    queue_tiles(tile_number, 3, trees);
    arm_stops(TREE_BEATS - 2, STOP_AHEAD, 2 * trees, beats - 1, 2);
    check_recovery(trees, 2, 0);

    // Late beat, document source before the tile's last beat
    reset_at_stops(0, 6, "store at beat 62, documents at the last beat");
    queue_tiles(tile_number, 3, trees);
    arm_stops(0, STOP_AHEAD, 2 * trees, 1, 2);
    check_recovery(trees, 2, 0);

    // Tree boundary, document source at beat 1, then T = 8 at full rate.
    // TREES is written after beat 0 of the cut tile, which is lost anyway.
    while (!(store_stopped && doc_stopped))
      @(negedge clk);
    apb_write(REG_TREES, 8);
    wait_config_arrived("TREES before the last core reset");
    queue_tiles(tile_number, 3, 8);
    // The rest of the cut tile ends with doc_tlast on beat 512P - 2, which
    // costs one cycle of doc_tready low in the LOAD of the next tile
    reset_at_stops(0, 5, "store at a tree boundary, documents at beat 1");
    check_recovery(8, 3, 1);
    check_end_registers(3, 1'b1);
    check_store_count("after the last core reset");
    if (trees_cut != 4 || docs_cut != 4)
      fail($sformatf("%0d trees and %0d tiles resumed after the core resets, expected 4 and 4", trees_cut, docs_cut));
    apb_expect(REG_TREES, 32'hFFFF, 8, "TREES after five core resets");
    apb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after five core resets");
  endtask

  // --------------------------------------------------------------------------
  // Stops and recovery
  // --------------------------------------------------------------------------

  function automatic void queue_tiles(inout int number, input int count, input int trees);
    for (int k = 0; k < count; k++) begin
      queue_tile(new_tile(number, trees), 0);
      number++;
    end
  endfunction

  // The store stops before beat store_at once the loaded tiles hold at least
  // trees_after trees, the document source before beat doc_at of a tile
  // once doc_after tiles have loaded since the reset
  function automatic void arm_stops(int store_at, int need, int trees_after, int doc_at, int doc_after);
    store_stop_beat  = store_at;
    store_stop_need  = need;
    store_stop_after = trees_after;
    doc_stop_index   = doc_at;
    doc_stop_after   = doc_after;
  endfunction

  task automatic reset_at_stops(input int delay, input int length, input string where);
    while (!(store_stopped && (doc_stop_index < 0 || doc_stopped)))
      @(negedge clk);
    core_cycles(delay);
    $display("NOTE [%s] cycle %0d: core reset with the %s", test_name, cycle, where);
    pulse_core_reset(length);
    core_cycles(1);
    store_stop_beat = -1;
    store_stopped   = 1'b0;
    doc_stop_index  = -1;
    doc_stopped     = 1'b0;
  endtask

  // The first interval after a core reset has no wait for the run count.
  // Stall cycles of doc_tready that the framing rules cost come on top.
  task automatic check_recovery(input int trees, input int tiles, input int stall);
    int expected;
    int holds;
    wait_tiles_done(tiles);
    expected = TILE_BEATS * partitions + TREE_BEATS * trees + 25 + partitions / 2 + stall;
    for (int k = 1; k < tiles; k++) begin
      int value;
      value = tile_interval(reset_tiles_base + k - 1, reset_tiles_base + k);
      $display("NOTE [%s] tile interval %0d after the core reset: %0d cycles", test_name, k, value);
      if (value != expected)
        fail($sformatf("tile interval %0d after the core reset is %0d cycles, expected %0d", k, value, expected));
      expected = TILE_BEATS * partitions + TREE_BEATS * trees + 32;
    end
    $display("NOTE [%s] first credit %0d and first tree beat %0d cycles after the core reset", test_name,
             first_credit_cycle - reset_end_cycle, first_beat_cycle - reset_end_cycle);
    read_holds(holds);
    if (holds != 0)
      fail($sformatf("HOLDS reads %0d after the core reset, expected 0", holds));
    apb_expect(REG_STATUS, 32'h3, 32'h0, "error flags after the core reset");
  endtask

  // ==========================================================================
  // Run: reset_apb
  // ==========================================================================

  // Neither APB reset drops a beat. The first falls in the LOAD of tile 1 and
  // the second in the SCORE of tile 2, with the store in the middle of a tree
  // that the tile waits for.
  task automatic run_reset_apb();
    int wait_cycles;
    queue_random_trees(2 + 2 + 4 + 2 + 3, 1, TREE_DEPTH);
    queue_tile(new_tile(0, 2), 0);
    queue_tile(new_tile(1, 2), 0);
    queue_tile(new_tile(2, 4), 0);
    queue_tile(new_tile(3, 2), 0);
    apb_write(REG_TREES, 2);
    apb_write(REG_CTRL, 32'h1);

    // APB reset an eighth into the LOAD of tile 1
    wait_tiles_done(1);
    while (!(doc_entry != null && doc_entry.tile != null && doc_entry.tile.number == 1
             && doc_index >= (TILE_BEATS * partitions) / 8))
      @(negedge clk);
    tiles_allowed = 1'b0;
    pulse_apb_reset();
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL in the first cycle after the APB reset");
    apb_expect(REG_TREES, 32'hFFFF_FFFF, 32'h1, "TREES after the APB reset");
    apb_expect(REG_STATUS, 32'h13, 32'h0, "error flags and config_pending after the APB reset");
    apb_expect(REG_PARTITIONS, 32'hFFFF_FFFF, partitions, "PARTITIONS after the APB reset");

    // Tile 1 completes with its own T, then nothing starts
    wait_tiles_done(2);
    wait_cycles = 3 * TILE_BEATS;
    core_cycles(wait_cycles);
    apb_expect(REG_STATUS, 32'h8, 32'h0, "busy with the cluster disabled");
    apb_expect(REG_TILES, 32'hFFFF_FFFF, 32'd2, "TILES after the APB reset");
    if (tiles_started != 2)
      fail($sformatf("%0d tiles started, expected 2 before software enables again", tiles_started));

    // Software enables again, and the second reset falls in SCORE. Tile 2
    // has four trees, so the reset values reach the core before its end.
    apb_write(REG_TREES, 4);
    tiles_allowed = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    while (!(tiles_loaded == 3 && store_entry != null && !store_resend && store_beat >= 8 && store_beat <= 40
             && counted_trees.size() < trees_assigned))
      @(negedge clk);
    $display("NOTE [%s] cycle %0d: APB reset with tree %0d at beat %0d and tile 2 in SCORE",
             test_name, cycle, store_entry.tree.number, store_beat);
    tiles_allowed = 1'b0;
    pulse_apb_reset();
    wait_tiles_done(3);
    core_cycles(wait_cycles);
    if (tiles_started != 3)
      fail($sformatf("%0d tiles started, expected 3 before software enables again", tiles_started));

    apb_write(REG_TREES, 2);
    tiles_allowed = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    wait_tiles_done(4);
    check_end_registers(4, 1'b1);
    check_store_count("after two APB resets");
  endtask

  // Software sees the reset values of CTRL and TREES again
  task automatic pulse_apb_reset();
    @(negedge pclk);
    #(1.7);
    presetn = 1'b0;
    apb_cycles(3);
    #(2.9);
    presetn = 1'b1;
    enable_written = 1'b0;
    trees_written  = 16'd1;
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  task automatic wait_flaws(input int trees, input int docs);
    while (malformed_sent < trees || flawed_docs_done < docs)
      @(negedge clk);
    apb_cycles(STATUS_WAIT);
  endtask

  // Tile 3 has T = 6, and trees 1, 3 and 5 of it carry tree_last on an early
  // beat while the tree before them runs, so they are discarded and sent
  // again while the pipeline waits for them to follow back to back. Tile 4
  // has T = 7, and trees 1, 3 and 5 of it fail on beats 55, 47 and 63, once
  // they have started, so the resent beats rewrite the buffers being read.
  // The first frames on both links are whole, since an early last on them
  // sets no flag.
  task automatic run_framing();
    int tiles;
    int trees;
    int last_trees;
    int running_trees;
    tiles         = 5;
    trees         = 2;
    last_trees    = 6;
    running_trees = 7;

    // Tree 1 with tree_last early, tree 2 with it late
    for (int n = 0; n < 3 * trees + last_trees + running_trees + 2; n++) begin
      Tree tree;
      tree = new_tree(random_trees.range(1, TREE_DEPTH), 75);
      if (n == 1)
        queue_tree(tree, FLAW_EARLY, 20, 0);
      else if (n == 2)
        queue_tree(tree, FLAW_LATE, 0, 1);
      else if (n == 7)
        queue_tree(tree, FLAW_EARLY, 0, 3);
      else if (n == 9)
        queue_tree(tree, FLAW_EARLY, 7, 3);
      else if (n == 11)
        queue_tree(tree, FLAW_EARLY, random_trees.range(1, 6), 3);
      else if (n == 13)
        queue_tree(tree, FLAW_EARLY, 55, 4);
      else if (n == 15)
        queue_tree(tree, FLAW_EARLY, 47, 4);
      else if (n == 17)
        queue_tree(tree, FLAW_LATE, 0, 4);
      else
        queue_tree(tree, FLAW_NONE, 0, n < 2 ? 0 : n < 4 ? 1 : n < 6 ? 2 : n < 12 ? 3 : 4);
    end

    // Partial tile with doc_tlast early, tile with it late
    queue_tile(new_tile(0, trees), 0);
    queue_doc_flaw(DOC_EARLY, 100, 99, 0);
    queue_doc_flaw(DOC_LATE, TILE_BEATS * partitions + 3, TILE_BEATS * partitions + 2, 1);
    queue_tile(new_tile(1, trees), 1);
    queue_tile(new_tile(2, trees), 2);
    queue_tile(new_tile(3, last_trees), 3);
    queue_tile(new_tile(4, running_trees), 4);

    apb_write(REG_TREES, trees);
    apb_write(REG_CTRL, 32'h1);

    // Early flags, cleared one at a time
    wait_flaws(1, 1);
    apb_expect(REG_STATUS, 32'h3, 32'h3, "both flags after early last flags");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h3, 32'h2, "doc_error left after clearing tree_error");
    apb_write(REG_STATUS, 32'h2);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "flags after clearing doc_error");

    // Late flags
    store_gate = 1;
    doc_gate   = 1;
    wait_flaws(2, 2);
    apb_expect(REG_STATUS, 32'h3, 32'h3, "both flags after late last flags");
    apb_write(REG_STATUS, 32'h3);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "flags after clearing both");

    // A beat without credit
    creditless_request = 1'b1;
    store_gate = 2;
    doc_gate   = 2;
    while (creditless_sent == 0 || malformed_sent < 3)
      @(negedge clk);
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_STATUS, 32'h3, 32'h1, "tree_error after a beat without credit");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "flags after clearing tree_error");

    // Early tree_last on trees that follow back to back
    wait_tiles_started(3);
    apb_write(REG_TREES, last_trees);
    wait_config_arrived("T of tile 3");
    store_gate = 3;
    doc_gate   = 3;
    wait_flaws(6, 2);
    apb_expect(REG_STATUS, 32'h3, 32'h1, "tree_error after early last flags back to back");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "flags after clearing tree_error");

    // Errors on running trees. The store answers five cycles late, which
    // costs no rate, so that even beat 47 lands after the tree's start.
    wait_tiles_started(4);
    apb_write(REG_TREES, running_trees);
    wait_config_arrived("T of tile 4");
    store_delay = 5;
    store_gate  = 4;
    doc_gate    = 4;
    wait_flaws(9, 2);
    apb_expect(REG_STATUS, 32'h3, 32'h1, "tree_error after errors on running trees");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "flags after clearing tree_error");

    wait_tiles_done(tiles);
    check_end_registers(tiles, 1'b1);
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================

  // Software reads a tile's scores, writes a new T and polls config_pending
  // before it sends the next tile, which must take the new T. A write after
  // a tile's beat 0 leaves that tile alone, also one that clears enable.
  task automatic run_config();
    int trees[4];
    trees[0] = random_trees.range(1, 3);
    trees[1] = trees[0] + random_trees.range(1, 3);
    trees[2] = trees[1];
    trees[3] = trees[1] + random_trees.range(1, 2);
    queue_random_trees(trees[0] + trees[1] + trees[2] + trees[3] + 2, 1, TREE_DEPTH);
    queue_tile(new_tile(0, trees[0]), 0);
    queue_tile(new_tile(1, trees[1]), 1);
    queue_tile(new_tile(2, trees[2]), 1);
    queue_tile(new_tile(3, trees[3]), 2);
    queue_tile(new_tile(4, trees[3]), 3);
    $display("NOTE [%s] trees per tile %0d %0d %0d %0d", test_name, trees[0], trees[1], trees[2], trees[3]);

    apb_write(REG_TREES, trees[0]);
    apb_expect(REG_STATUS, 32'h10, 32'h10, "config_pending right after a write of TREES");
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_STATUS, 32'h10, 32'h10, "config_pending right after a write of CTRL");
    wait_config_arrived("enable");
    wait_tiles_done(1);

    // New T between tiles
    apb_write(REG_TREES, trees[1]);
    apb_expect(REG_STATUS, 32'h10, 32'h10, "config_pending right after a write of TREES between tiles");
    wait_config_arrived("TREES between tiles");
    doc_gate = 1;

    // New T just after beat 0 of tile 2, arrived before its LOAD ends
    wait_tiles_started(3);
    apb_write(REG_TREES, trees[3]);
    wait_config_arrived("TREES after beat 0");
    if (tiles_loaded >= 3)
      fail("the LOAD of tile 2 ended before its new T had arrived");
    doc_gate = 2;

    // Enable cleared after beat 0 of tile 3, which still scores
    wait_tiles_started(4);
    tiles_allowed = 1'b0;
    apb_write(REG_CTRL, 32'h0);
    wait_config_arrived("enable cleared after beat 0");
    if (tiles_loaded >= 4)
      fail("the LOAD of tile 3 ended before enable low had arrived");
    doc_gate = 3;
    wait_tiles_done(4);
    core_cycles(CLOSED_CYCLES);
    if (doc_tready !== 1'b0)
      fail("doc_tready high after the last tile with enable low in the core");
    if (tiles_started != 4)
      fail($sformatf("%0d tiles started, expected 4 with enable low", tiles_started));
    apb_expect(REG_STATUS, 32'h8, 32'h0, "busy with enable low after the last tile");
    check_end_registers(4, 1'b1);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    Tree tree;

    // Reset values
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_CTRL,       32'hFFFF_FFFF, 32'h0,      "CTRL reset value");
    apb_expect(REG_TREES,      32'hFFFF_FFFF, 32'h1,      "TREES reset value");
    apb_expect(REG_STATUS,     32'hFFFF_FFFF, 32'h4,      "STATUS reset value with the copy loaded");
    apb_expect(REG_TILES,      32'hFFFF_FFFF, 32'h0,      "TILES reset value");
    apb_expect(REG_HOLDS,      32'hFFFF_FFFF, 32'h0,      "HOLDS reset value");
    apb_expect(REG_PARTITIONS, 32'hFFFF_FFFF, partitions, "PARTITIONS value");

    // Read and write
    apb_write(REG_TREES, 32'h0000_A5A5);
    apb_expect(REG_TREES, 32'hFFFF_FFFF, 32'h0000_A5A5, "TREES after write");
    apb_write(REG_TREES, 32'hFFFF_5A5A);
    apb_expect(REG_TREES, 32'hFFFF_FFFF, 32'h0000_5A5A, "TREES keeps bits 15:0");
    apb_write(REG_TREES, 32'h0);
    apb_expect(REG_TREES, 32'hFFFF_FFFF, 32'h0, "TREES after write of 0");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL keeps bit 0 only");
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after write of 1");
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_STATUS, 32'h8, 32'h0, "busy with T = 0");
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after write of 0");
    apb_write(REG_TREES, 32'h1);

    // Read-only registers ignore writes
    apb_write(REG_TILES, 32'h1234_5678);
    apb_write(REG_HOLDS, 32'h1234_5678);
    apb_write(REG_PARTITIONS, 32'h1234_5678);
    apb_expect(REG_TILES,      32'hFFFF_FFFF, 32'h0,      "TILES after write");
    apb_expect(REG_HOLDS,      32'hFFFF_FFFF, 32'h0,      "HOLDS after write");
    apb_expect(REG_PARTITIONS, 32'hFFFF_FFFF, partitions, "PARTITIONS after write");

    // Unmapped addresses, including aliases of mapped ones
    apb_expect_unmapped(1'b0, 12'h018);
    apb_expect_unmapped(1'b0, 12'h01C);
    apb_expect_unmapped(1'b0, 12'h100);
    apb_expect_unmapped(1'b0, 12'h400);
    apb_expect_unmapped(1'b0, 12'h808);
    apb_expect_unmapped(1'b0, 12'hFFC);
    apb_expect_unmapped(1'b0, 12'h006);
    apb_expect_unmapped(1'b1, 12'h018);
    apb_expect_unmapped(1'b1, 12'h001);
    apb_expect_unmapped(1'b1, 12'h400);
    apb_expect_unmapped(1'b1, 12'h404);
    apb_expect_unmapped(1'b1, 12'h808);
    apb_expect_unmapped(1'b1, 12'hFFC);
    apb_expect(REG_CTRL,  32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
    apb_expect(REG_TREES, 32'hFFFF_FFFF, 32'h1, "TREES after unmapped writes");

    // The idle store holds every credit returned after the reset
    if (credit_ready.size() != CREDIT_LIMIT)
      fail($sformatf("idle store holds %0d credits after the core reset, expected %0d",
                     credit_ready.size(), CREDIT_LIMIT));

    // An early tree_last on the first tree after the reset sets no flag, and
    // on the second it sets tree_error
    queue_tree(new_tree(2, 100), FLAW_EARLY, 0, 0);
    while (malformed_sent < 1 || counted_trees.size() < 1)
      @(negedge clk);
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_STATUS, 32'hF, 32'h4, "no flag after an early tree_last on the first tree");
    tree = new_tree(2, 100);
    queue_tree(tree, FLAW_EARLY, 0, 0);
    while (malformed_sent < 2)
      @(negedge clk);
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_STATUS, 32'hF, 32'h5, "tree_error set by the second tree");
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h3, 32'h1, "tree_error after writing 0");
    apb_write(REG_STATUS, 32'hFFFF_FFFE);
    apb_expect(REG_STATUS, 32'hF, 32'h5, "tree_error and loaded after writing ones elsewhere");
    write_flag_bits_elsewhere();
    apb_expect(REG_STATUS, 32'hF, 32'h5, "tree_error after flag bits written to other registers");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h4, "STATUS after clearing tree_error");

    // The same for doc_error in an open LOAD, where busy waits for beat 0
    apb_write(REG_CTRL, 32'h1);
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_STATUS, 32'h8, 32'h0, "busy with a LOAD open before beat 0");
    queue_doc_flaw(DOC_EARLY, 1, 0, 0);
    while (flawed_docs_done < 1)
      @(negedge clk);
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "no flag after an early doc_tlast on the first tile");
    queue_doc_flaw(DOC_EARLY, 1, 0, 0);
    while (flawed_docs_done < 2)
      @(negedge clk);
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_STATUS, 32'h3, 32'h2, "doc_error set by the second tile");
    apb_write(REG_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h3, 32'h2, "doc_error after writing 0");
    apb_write(REG_STATUS, 32'hFFFF_FFFD);
    apb_expect(REG_STATUS, 32'h3, 32'h2, "doc_error after writing ones elsewhere");
    write_flag_bits_elsewhere();
    apb_expect(REG_STATUS, 32'h3, 32'h2, "doc_error after flag bits written to other registers");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h3, 32'h2, "doc_error after clearing tree_error");
    apb_write(REG_STATUS, 32'h2);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "doc_error cleared");
    apb_expect(REG_TILES, 32'hFFFF_FFFF, 32'h0, "TILES after the flawed tile");
    queue_doc_flaw(DOC_EARLY, 2, 1, 0);
    while (flawed_docs_done < 3)
      @(negedge clk);
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_STATUS, 32'hB, 32'hA, "busy and doc_error after beat 0 and an early doc_tlast");
    apb_write(REG_STATUS, 32'h2);

    // Late last flags on the first frames after a core reset set both flags
    pulse_core_reset(5);
    queue_tree(new_tree(2, 100), FLAW_LATE, 0, 0);
    queue_doc_flaw(DOC_LATE, TILE_BEATS * partitions + 3, TILE_BEATS * partitions + 2, 0);
    while (malformed_sent < 3 || flawed_docs_done < 4)
      @(negedge clk);
    apb_cycles(STATUS_WAIT);
    apb_expect(REG_STATUS, 32'h3, 32'h3, "both flags after late last flags on the first frames");
    apb_write(REG_STATUS, 32'h3);
    apb_expect(REG_STATUS, 32'h3, 32'h0, "flags cleared after the first frames");

    // With enable low the core reset leaves doc_tready low
    apb_write(REG_CTRL, 32'h0);
    wait_config_arrived("enable cleared");
    pulse_core_reset(5);
    core_cycles(CLOSED_CYCLES);
    apb_write(REG_CTRL, 32'h1);

    if (store_queue.size() != 0 || store_entry != null)
      fail("tree entries left unsent");

    run_test_mode();
  endtask

  // Flag bits high in writes to every other register, mapped or not, must
  // leave both flags alone
  task automatic write_flag_bits_elsewhere();
    logic [31:0] trees;
    logic [31:0] enable;
    apb_read(REG_TREES, trees);
    apb_read(REG_CTRL, enable);
    apb_write(REG_TREES, 32'h0000_0003);
    apb_write(REG_TREES, trees);
    apb_write(REG_CTRL, {31'h7FFF_FFFF, enable[0]});
    apb_write(REG_TILES, 32'hFFFF_FFFF);
    apb_write(REG_HOLDS, 32'hFFFF_FFFF);
    apb_write(REG_PARTITIONS, 32'hFFFF_FFFF);
    apb_expect_unmapped(1'b1, 12'h018);
    apb_expect_unmapped(1'b1, 12'h00A);
    apb_expect_unmapped(1'b1, 12'h808);
    apb_expect_unmapped(1'b0, 12'h009);
    apb_cycles(STATUS_WAIT);
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // With scan_en low, test_mode bypasses both reset synchronisers. The core
  // reset then closes the open LOAD within a cycle of the pin, and a reset
  // pulse over one pclk edge must leave the APB registers at their reset
  // values in the very next transfer.
  task automatic run_test_mode();
    apb_cycles(STATUS_WAIT);
    if (doc_tready !== 1'b1)
      fail("doc_tready low with a LOAD open before the test-mode core reset");
    test_mode = 1'b1;
    pulse_core_reset(4);
    core_cycles(8);
    pulse_core_reset(1);
    core_cycles(8);

    apb_write(REG_TREES, 32'h0000_0077);
    pulse_test_apb_reset();
    apb_expect(REG_TREES, 32'hFFFF_FFFF, 32'h1, "TREES in the first transfer after a test-mode APB reset");
    apb_expect(REG_CTRL,  32'hFFFF_FFFF, 32'h0, "CTRL after a test-mode APB reset");
    pulse_test_apb_reset();
    apb_write(REG_TREES, 32'h0000_0055);
    apb_cycles(4);
    apb_expect(REG_TREES, 32'hFFFF_FFFF, 32'h55, "TREES written in the first transfer after a test-mode APB reset");
    test_mode = 1'b0;
    apb_cycles(4);
  endtask

  // Pin low across exactly one pclk rising edge
  task automatic pulse_test_apb_reset();
    @(negedge pclk);
    #(1.7);
    presetn = 1'b0;
    @(negedge pclk);
    #(1.1);
    presetn = 1'b1;
    enable_written = 1'b0;
    trees_written  = 16'd1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Every bench variable is set here, since gate-level runs start them random
  initial begin
    errors              = 0;
    cycle               = 0;
    cycle_limit         = 0;
    idle_cycles         = 0;
    seed                = 1;
    partitions          = 0;
    store_entry         = null;
    store_resend        = 1'b0;
    store_malformed     = 1'b0;
    store_beat          = 0;
    store_delay         = 0;
    store_gate          = 0;
    answer_patterns     = 1'b0;
    answer_pattern      = ANSWER_FIXED;
    answer_beat         = 0;
    beat_delay          = 0;
    beat_delay_drawn    = 1'b0;
    creditless_request  = 1'b0;
    creditless_sent     = 0;
    malformed_sent      = 0;
    trees_cut           = 0;
    beats_sent          = 0;
    tree_cut            = 1'b0;
    store_stop_beat     = -1;
    store_stop_need     = STOP_ANY;
    store_stop_after    = 0;
    store_stopped       = 1'b0;
    doc_entry           = null;
    doc_index           = 0;
    doc_gate            = 0;
    doc_gap_percent     = 0;
    doc_cut             = 1'b0;
    docs_cut            = 0;
    doc_stop_index      = -1;
    doc_stop_after      = 0;
    doc_stopped         = 1'b0;
    flawed_docs_done    = 0;
    tiles_started       = 0;
    tiles_loaded        = 0;
    trees_assigned      = 0;
    tiles_allowed       = 1'b1;
    score_ready_percent = 100;
    score_tile          = null;
    score_index         = 0;
    tiles_done          = 0;
    score_valid_before  = 1'b0;
    score_ready_before  = 1'b0;
    score_last_before   = 1'b0;
    score_data_before   = '0;
    doc_valid_before    = 1'b0;
    doc_ready_before    = 1'b0;
    doc_last_before     = 1'b0;
    doc_data_before     = '0;
    reset_before        = 1'b0;
    reset_cycles        = 0;
    release_ready_seen  = 1'b0;
    reset_tiles_base    = 0;
    enable_written      = 1'b0;
    trees_written       = 16'd1;
    ready_allowed       = 1'b0;
    reset_end_cycle     = 0;
    first_credit_cycle  = -1;
    first_beat_cycle    = -1;
    apb_activity        = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("delay=%d", store_delay));
    // A store that changes a tree resent after an error on a late beat, to
    // see the score checks of the framing run fail
    resend_changed = $test$plusargs("resend_changed");
    random_trees = new(64'(seed) * 64'd3 + 64'd1);
    random_docs  = new(64'(seed) * 64'd5 + 64'd2);
    random_link  = new(64'(seed) * 64'd7 + 64'd3);
    random_store = new(64'(seed) * 64'd11 + 64'd4);
    random_apb   = new(64'(seed) * 64'd13 + 64'd5);

    start_run();
    cycle_limit = 400000;
    case (test_name)
      "workload":    run_workload();
      "random":      run_random();
      "odd_trees":   run_odd_trees();
      "stalls":      run_stalls();
      "credit_late": run_credit_late();
      "reset_core":  run_reset_core();
      "reset_apb":   run_reset_apb();
      "framing":     run_framing();
      "registers":   run_registers();
      "config":      run_config();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
