// ----------------------------------------------------------------------------
// tsc_sequencer.sv   Tree ingress, credits, tile phases and hold
// ----------------------------------------------------------------------------

module tsc_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // Tree link
  input  logic         tree_valid,
  input  logic         tree_last,
  input  logic [127:0] tree_data,
  output logic         tree_credit,

  // Configuration copy
  input  logic         cfg_ready,
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_trees,

  // Document path
  output logic         load_open,
  input  logic         tile_loaded,
  input  logic         tile_begin,

  // Score path
  output logic         drain_start,
  input  logic         drain_busy,

  // Broadcast, stage 2
  output logic         bc_tree_valid,
  output logic [5:0]   bc_tree_beat,
  output logic         bc_tree_buffer,
  output logic [127:0] bc_tree_data,
  output logic         bc_ctl_run,
  output logic         bc_ctl_start,
  output logic         bc_ctl_first,
  output logic         bc_ctl_buffer,

  // Status
  output logic         stat_tile_start,
  output logic         stat_hold,
  output logic         stat_tree_error,
  output logic         stat_busy
);

  // ==========================================================================
  // Timing constants
  // ==========================================================================

  // Indices count run cycles of stage 2 from a tree's start, which is index
  // 0. Stage 2 reaches the acting cycle of the partitions PIN_DEPTH cycles
  // later (channel head, column bank, pin register), beats and control alike.
  localparam int PIN_DEPTH       = 3;
  localparam int DOC_PIN_LATENCY = 3;
  localparam int BANK_READ_END   = 85;
  localparam int SCORE_WRITE_END = 89;
  localparam int TREE_BEATS      = 64;

  // Landing window of beat b of the next tree: index 13 + b to 18 + b
  localparam int LAND_FIRST      = 13;
  localparam int LAND_LAST       = 18;

  // Level 7 takes the tree's leaf half at the end of this run index
  localparam int LEAF_SWITCH     = 20;

  // Credit flop to stage 2 with a store that answers in the next cycle
  localparam int CREDIT_LOOP     = 3;
  localparam int CREDIT_FIRST    = LAND_FIRST - CREDIT_LOOP;

  // A document beat taken in the cycle that load_open rises is written
  // DOC_PIN_LATENCY + 1 cycles later, after the last bank read
  localparam int LOAD_INDEX      = BANK_READ_END + PIN_DEPTH - DOC_PIN_LATENCY;
  localparam int DRAIN_INDEX     = SCORE_WRITE_END + PIN_DEPTH + 1;

  localparam logic [6:0] INDEX_LIMIT = 7'd127;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        config_ready;
  logic        config_enable;
  logic [15:0] config_trees;
  logic        drain_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ready  <= 1'b0;
      config_enable <= 1'b0;
      config_trees  <= 16'd0;
      drain_active  <= 1'b0;
    end else begin
      config_ready  <= cfg_ready;
      config_enable <= cfg_enable;
      config_trees  <= cfg_trees;
      drain_active  <= drain_busy;
    end
  end

  // ==========================================================================
  // Ingress and credits
  // ==========================================================================

  logic       have_credit;
  logic       credit_schedule;
  logic       beat_accept;
  logic       beat_discard;
  logic       beat_consumed;
  logic       tree_complete;
  logic [5:0] beat_index;
  logic [6:0] return_count;

  tsc_seq_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .tree_valid      (tree_valid),
    .tree_last       (tree_last),
    .tree_data       (tree_data),
    .have_credit     (have_credit),
    .beat_accept     (beat_accept),
    .beat_discard    (beat_discard),
    .beat_consumed   (beat_consumed),
    .tree_complete   (tree_complete),
    .beat_index      (beat_index),
    .return_count    (return_count),
    .bc_tree_valid   (bc_tree_valid),
    .bc_tree_beat    (bc_tree_beat),
    .bc_tree_buffer  (bc_tree_buffer),
    .bc_tree_data    (bc_tree_data),
    .stat_tree_error (stat_tree_error)
  );

  tsc_seq_credit u_credit (
    .clk             (clk),
    .rst_n           (rst_n),
    .credit_schedule (credit_schedule),
    .return_count    (return_count),
    .beat_consumed   (beat_consumed),
    .have_credit     (have_credit),
    .tree_credit     (tree_credit)
  );

  // ==========================================================================
  // Control state
  // ==========================================================================

  logic        leaf_switch;

  logic        started_any;
  logic        start_parity;
  logic [6:0]  run_index;
  logic [2:0]  run_phase;
  logic [2:0]  trees_ahead;
  logic [15:0] trees_left;
  logic        schedule_current;
  logic        schedule_tail;
  logic        rewound;
  logic [15:0] tile_trees;
  logic        loaded;
  logic        drain_pending;

  logic [6:0]  index_next;
  logic        more_trees;
  logic        own_beats;
  logic        next_beats;
  logic        before_switch;
  logic [8:0]  surplus;
  logic [8:0]  surplus_discard;
  logic [8:0]  requirement_full;
  logic [8:0]  requirement;
  logic [8:0]  requirement_discard;
  logic        tree_drained;
  logic        leaf_ready;
  logic        fits_keep;
  logic        fits_accept;
  logic        fits_discard;
  logic        run_ok;
  logic [2:0]  trees_whole;
  logic        back_to_back;
  logic        first_ready;
  logic        run_next;
  logic        start_next;
  logic        first_next;
  logic        boundary;
  logic        boundary_open;
  logic        tile_take;
  logic        drain_next;

  assign index_next = (run_index == INDEX_LIMIT) ? INDEX_LIMIT : run_index + 7'd1;
  assign more_trees = trees_left != 16'd0;

  // ==========================================================================
  // Leaf queue
  // ==========================================================================

  assign leaf_switch = bc_ctl_run & (run_index == 7'(LEAF_SWITCH));

  tsc_seq_leaf u_leaf (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (bc_tree_valid),
    .push_buffer   (bc_tree_buffer),
    .push_final    (bc_tree_valid & (&bc_tree_beat)),
    .switch        (leaf_switch),
    .switch_buffer (~start_parity),
    .tree_drained  (tree_drained)
  );

  // ==========================================================================
  // Hold
  // ==========================================================================

  // The surplus counts whole and partial trees received beyond those
  // started. A run cycle at index i needs every beat through i - 18 of the
  // stream that follows the latest start: the rest of the running tree up
  // to index 17, then the next tree when it follows at index 64.
  assign surplus         = {trees_ahead, beat_index};
  assign surplus_discard = {trees_ahead, 6'd0};

  assign own_beats     = index_next < 7'(LAND_LAST);
  assign next_beats    = (index_next <= 7'(TREE_BEATS)) & more_trees;
  assign before_switch = index_next <= 7'(LEAF_SWITCH);

  assign requirement_full = {2'b00, index_next} - 9'(LAND_LAST - 1);

  // After a discard the next tree's first beats are not waited for before
  // the leaf switch. A hold there would let the resent beats pile up in the
  // leaf queue behind the discarded ones.
  assign requirement         = (own_beats | (next_beats & ~(rewound & before_switch))) ? requirement_full : 9'd0;
  assign requirement_discard = (own_beats | (next_beats & ~before_switch)) ? requirement_full : 9'd0;

  // One compare for each outcome of the beat in the west-edge register
  assign fits_keep    = $signed(surplus) >= $signed(requirement);
  assign fits_accept  = $signed(surplus) >= $signed(requirement - 9'd1);
  assign fits_discard = $signed(surplus_discard) >= $signed(requirement_discard);

  // Discarded beats stay in the leaf queue and delay the words behind them,
  // so level 7 takes a tree's leaf half only once its last word has left
  assign leaf_ready = (index_next != 7'(LEAF_SWITCH)) | tree_drained;

  assign run_ok = leaf_ready & (beat_accept ? fits_accept : (beat_discard ? fits_discard : fits_keep));

  // ==========================================================================
  // Tree starts
  // ==========================================================================

  assign trees_whole  = trees_ahead + {2'b00, tree_complete};
  assign back_to_back = (index_next == 7'(TREE_BEATS)) & more_trees;

  // The first tree of a tile is whole before it starts, on a run cycle
  // whose count since reset is a multiple of eight
  assign first_ready = loaded & ~drain_pending & ~drain_active & ($signed(trees_whole) > 3'sd0) & (run_phase == 3'd0);

  // The pipeline stands until the first start after reset, so the rotation
  // count of every partition begins with it
  assign run_next   = run_ok & (started_any | first_ready);
  assign start_next = run_next & (back_to_back | first_ready);
  assign first_next = run_next & first_ready;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The credit of beat b of the tree after the latest start leaves on index
  // 10 + b. A start that follows at index 64 takes over the last ten of them.
  // The reset grant already covers the tree after the first start.
  assign credit_schedule = run_next
                         & ((schedule_current & (index_next >= 7'(CREDIT_FIRST))
                             & (index_next < 7'(CREDIT_FIRST + TREE_BEATS)))
                            | (schedule_tail & (index_next < 7'(CREDIT_FIRST))));

  // ==========================================================================
  // Tile phases
  // ==========================================================================

  // A tile boundary falls once the last tree of the previous tile has passed
  // its last bank read. The port stays open from there while the copy has
  // enable set and T above zero, and the tile takes T with its first beat.
  // A beat taken just after the copy turned off keeps the T that opened it.
  assign boundary      = config_ready & ~more_trees & (index_next >= 7'(LOAD_INDEX));
  assign boundary_open = boundary & config_enable & (config_trees != 16'd0);
  assign tile_take     = tile_begin & ~more_trees;
  assign drain_next    = drain_pending & (index_next >= 7'(DRAIN_INDEX));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_any      <= 1'b0;
      start_parity     <= 1'b0;
      run_index        <= INDEX_LIMIT;
      run_phase        <= 3'd0;
      trees_ahead      <= 3'd0;
      trees_left       <= 16'd0;
      schedule_current <= 1'b0;
      schedule_tail    <= 1'b0;
      rewound          <= 1'b0;
      tile_trees       <= 16'd0;
      loaded           <= 1'b0;
      drain_pending    <= 1'b0;
      load_open        <= 1'b0;
    end else begin
      started_any  <= started_any | start_next;
      start_parity <= start_parity ^ start_next;
      run_phase    <= run_phase + {2'b00, run_next};
      trees_ahead  <= trees_whole - {2'b00, start_next};
      rewound      <= beat_discard | (rewound & ~start_next);

      if (start_next) begin
        run_index <= 7'd0;
      end else if (run_next) begin
        run_index <= index_next;
      end

      if (start_next) begin
        schedule_current <= started_any;
        schedule_tail    <= back_to_back & schedule_current;
      end

      if (boundary_open) begin
        tile_trees <= config_trees;
      end

      if (tile_take) begin
        trees_left <= tile_trees;
      end else if (start_next) begin
        trees_left <= trees_left - 16'd1;
      end

      if (first_next) begin
        loaded <= 1'b0;
      end else if (tile_loaded) begin
        loaded <= 1'b1;
      end

      if (drain_next) begin
        drain_pending <= 1'b0;
      end else if (start_next & (trees_left == 16'd1)) begin
        drain_pending <= 1'b1;
      end

      load_open <= boundary_open | tile_take | (load_open & more_trees & ~tile_loaded);
    end
  end

  // ==========================================================================
  // Control word and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_ctl_run      <= 1'b0;
      bc_ctl_start    <= 1'b0;
      bc_ctl_first    <= 1'b0;
      bc_ctl_buffer   <= 1'b0;
      drain_start     <= 1'b0;
      stat_tile_start <= 1'b0;
      stat_hold       <= 1'b0;
      stat_busy       <= 1'b0;
    end else begin
      bc_ctl_run      <= run_next;
      bc_ctl_start    <= start_next;
      bc_ctl_first    <= first_next;
      bc_ctl_buffer   <= start_parity;
      drain_start     <= drain_next;
      stat_tile_start <= tile_take;
      stat_hold       <= started_any & ~run_next;
      stat_busy       <= more_trees | drain_pending | drain_start | drain_busy;
    end
  end

endmodule
