// ----------------------------------------------------------------------------
// tsc_tb_pkg.sv   Reference trees, document tiles and scores
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package tsc_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int TREE_NODES   = 511;
  localparam int TREE_INNER   = 255;
  localparam int TREE_SLOTS   = 256;
  localparam int TREE_BEATS   = 64;
  localparam int TREE_DEPTH   = 8;
  localparam int FEATURES     = 256;
  localparam int TILE_DOCS    = 64;
  localparam int TILE_BEATS   = 512;
  localparam int SCORE_BEATS  = 32;
  localparam int CREDIT_LIMIT = 128;

  // Tree entry kinds and flaws
  localparam int TREE_WHOLE   = 0;
  localparam int FLAW_NONE    = 0;
  localparam int FLAW_EARLY   = 1;
  localparam int FLAW_LATE    = 2;
  localparam int LATE_EXTRA   = 3;

  // Store answer patterns. The tail delays beats 46 to 63, which a tree needs
  // in its first run cycles, and the head delays beats 0 to 9, which the tree
  // before needs around its leaf switch.
  localparam int ANSWER_FIXED  = 0;
  localparam int ANSWER_JITTER = 1;
  localparam int ANSWER_TAIL   = 2;
  localparam int ANSWER_HEAD   = 3;
  localparam int ANSWER_SINGLE = 4;
  localparam int TAIL_FIRST    = 46;
  localparam int HEAD_LAST     = 9;

  // Document entry kinds
  localparam int DOC_TILE     = 0;
  localparam int DOC_EARLY    = 2;
  localparam int DOC_LATE     = 3;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // A generator of our own keeps every simulator on the same sequence
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'h0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction

    function bit [127:0] wide128();
      return {next(), next(), next(), next()};
    endfunction

    function bit [255:0] wide256();
      return {wide128(), wide128()};
    endfunction
  endclass

  // ==========================================================================
  // Document tile
  // ==========================================================================

  class Tile;
    int        number;
    int        partitions;
    int        documents;
    int        trees;
    int        first_tree;
    longint    first_beat_cycle;
    bit [7:0]  feature_bins[];
    bit [31:0] scores[];

    function new(int tile_number, int tile_partitions, int tile_trees);
      number          = tile_number;
      partitions      = tile_partitions;
      documents       = TILE_DOCS * tile_partitions;
      trees           = tile_trees;
      first_tree      = -1;
      feature_bins            = new[documents * FEATURES];
    endfunction

    function int beats();
      return TILE_BEATS * partitions;
    endfunction

    function int score_beats();
      return SCORE_BEATS * partitions;
    endfunction

    function bit [7:0] bin(int document, int feature);
      return feature_bins[document * FEATURES + feature];
    endfunction

    // Uniform bins with extra weight on both ends of the range
    function void fill(Random random);
      for (int index = 0; index < documents * FEATURES; index++) begin
        int pick;
        pick = random.range(0, 9);
        if (pick == 0)
          feature_bins[index] = 8'h00;
        else if (pick == 1)
          feature_bins[index] = 8'hFF;
        else
          feature_bins[index] = 8'(random.next());
      end
    endfunction

    // Bins just below, at and just above a threshold, and both ends
    function void straddle(int feature, bit [7:0] threshold);
      bit [7:0] pattern[5];
      pattern[0] = threshold - 8'd1;
      pattern[1] = threshold;
      pattern[2] = threshold + 8'd1;
      pattern[3] = 8'h00;
      pattern[4] = 8'hFF;
      for (int document = 0; document < documents; document++)
        feature_bins[document * FEATURES + feature] = pattern[document % 5];
    endfunction

    // Beat i: documents 4g..4g+3 in lanes, features 8w..8w+7 in bytes
    function bit [255:0] beat(int index);
      bit [255:0] data;
      int         quad;
      int         word;
      quad = index / 32;
      word  = index % 32;
      data  = '0;
      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < 8; k++)
          data[64 * lane + 8 * k +: 8] = bin(4 * quad + lane, 8 * word + k);
      return data;
    endfunction

    function bit [63:0] score_beat(int index);
      return {scores[2 * index + 1], scores[2 * index]};
    endfunction
  endclass

  // ==========================================================================
  // Tree in the reference array layout
  // ==========================================================================

  // Array layout of "Scalable Inference of Decision Tree Ensembles",
  // section IV.A. Node i has children 2i+1 and 2i+2, the root is node 0 and
  // the leaves of a full tree are nodes 255 to 510.
  class Tree;
    int         number;
    bit         present  [TREE_NODES];
    bit         leaf     [TREE_NODES];
    bit [7:0]   feature  [TREE_NODES];
    bit [7:0]   threshold[TREE_NODES];
    bit [15:0]  value    [TREE_NODES];
    bit [15:0]  node_slot[TREE_SLOTS];
    bit [15:0]  leaf_slot[TREE_SLOTS];

    function new(int tree_number);
      number      = tree_number;
      for (int i = 0; i < TREE_NODES; i++) begin
        present[i]   = 1'b0;
        leaf[i]      = 1'b0;
        feature[i]   = 8'h00;
        threshold[i] = 8'h00;
        value[i]     = 16'h0000;
      end
    endfunction

    static function int level(int node);
      int result;
      result = 0;
      while (node >= (1 << (result + 1)) - 1)
        result++;
      return result;
    endfunction

    function void split(int node, bit [7:0] feature_index, bit [7:0] bin);
      present[node]   = 1'b1;
      leaf[node]      = 1'b0;
      feature[node]   = feature_index;
      threshold[node] = bin;
    endfunction

    function void make_leaf(int node, bit [15:0] leaf_value);
      present[node] = 1'b1;
      leaf[node]    = 1'b1;
      value[node]   = leaf_value;
      for (int i = 2 * node + 1; i < TREE_NODES; i++)
        if (ancestor(node, i))
          present[i] = 1'b0;
    endfunction

    static function bit ancestor(int node, int other);
      while (other > node)
        other = (other - 1) / 2;
      return other == node;
    endfunction

    // Random tree with one random path down to the given depth
    function void grow(Random random, int tree_depth, int split_percent);
      bit forced[TREE_NODES];
      int node;
      for (int i = 0; i < TREE_NODES; i++)
        forced[i] = 1'b0;
      node = 0;
      for (int l = 0; l < tree_depth; l++) begin
        forced[node] = 1'b1;
        node         = 2 * node + 1 + int'(random.next() & 1);
      end
      present[0] = 1'b1;
      for (int i = 0; i < TREE_NODES; i++) begin
        if (!present[i])
          continue;
        if (level(i) == tree_depth || (!forced[i] && !random.chance(split_percent))) begin
          leaf[i]  = 1'b1;
          value[i] = 16'(random.next());
        end else begin
          split(i, 8'(random.next()), 8'(random.next()));
          present[2 * i + 1] = 1'b1;
          present[2 * i + 2] = 1'b1;
        end
      end
    endfunction

    // Padding and link slots
    //
    // Padding of "Random Forest Architectures on FPGA for Multiple
    // Applications", section 3.1. A leaf above level 8 becomes a node whose
    // two subtrees repeat its value. The padded node gets a random feature
    // and threshold, since either child gives the same leaf. Node i travels
    // in slot i+1.
    function void pack(Random random);
      bit        padded_leaf [TREE_NODES];
      bit [15:0] padded_value[TREE_NODES];
      for (int i = 0; i < TREE_NODES; i++) begin
        padded_leaf[i]  = present[i] && leaf[i];
        padded_value[i] = value[i];
      end
      node_slot[0] = 16'h0000;
      for (int i = 0; i < TREE_INNER; i++) begin
        if (padded_leaf[i]) begin
          node_slot[i + 1]         = 16'(random.next());
          padded_leaf[2 * i + 1]   = 1'b1;
          padded_leaf[2 * i + 2]   = 1'b1;
          padded_value[2 * i + 1]  = padded_value[i];
          padded_value[2 * i + 2]  = padded_value[i];
        end else begin
          node_slot[i + 1] = {feature[i], threshold[i]};
        end
      end
      for (int k = 0; k < TREE_SLOTS; k++)
        leaf_slot[k] = padded_value[TREE_INNER + k];
    endfunction

    // Beat b: node slots 4b..4b+3 low, leaf slots 4b..4b+3 high
    function bit [127:0] beat(int index);
      bit [127:0] data;
      for (int k = 0; k < 4; k++) begin
        data[16 * k +: 16]      = node_slot[4 * index + k];
        data[64 + 16 * k +: 16] = leaf_slot[4 * index + k];
      end
      return data;
    endfunction

    // Walk of the unpadded array
    function bit [15:0] walk_array(Tile tile, int document);
      int node;
      node = 0;
      while (!leaf[node]) begin
        if (tile.bin(document, int'(feature[node])) > threshold[node])
          node = 2 * node + 2;
        else
          node = 2 * node + 1;
      end
      return value[node];
    endfunction

    // Walk of the padded slots, eight levels
    function bit [15:0] walk_slots(Tile tile, int document);
      int        slot;
      bit [15:0] word;
      slot = 1;
      for (int l = 0; l < TREE_DEPTH; l++) begin
        word = node_slot[slot];
        slot = 2 * slot + int'(tile.bin(document, int'(word[15:8])) > word[7:0]);
      end
      return leaf_slot[slot - TREE_SLOTS];
    endfunction
  endclass

  // ==========================================================================
  // Link entries
  // ==========================================================================

  class TreeEntry;
    Tree tree;
    int  kind;
    int  flaw;
    int  flaw_beat;
    int  gate;

    function new(Tree entry_tree, int entry_kind, int entry_flaw, int entry_flaw_beat, int entry_gate);
      tree      = entry_tree;
      kind      = entry_kind;
      flaw      = entry_flaw;
      flaw_beat = entry_flaw_beat;
      gate      = entry_gate;
    endfunction

    // The extra beats of a late tree_last carry random data
    function bit [127:0] beat(int index, Random random);
      bit [127:0] data;
      data = random.wide128();
      if (tree != null && index < TREE_BEATS)
        data = tree.beat(index);
      return data;
    endfunction

    function bit last(int index, bit resend);
      if (resend || flaw == FLAW_NONE)
        return index == TREE_BEATS - 1;
      if (flaw == FLAW_EARLY)
        return index == flaw_beat;
      return index == TREE_BEATS - 1 + LATE_EXTRA;
    endfunction
  endclass

  class DocEntry;
    Tile tile;
    int  kind;
    int  beats;
    int  last_at;
    int  gate;

    function new(Tile entry_tile, int entry_kind, int entry_beats, int entry_last_at, int entry_gate);
      tile    = entry_tile;
      kind    = entry_kind;
      beats   = entry_beats;
      last_at = entry_last_at;
      gate    = entry_gate;
    endfunction

    // Flawed entries carry random data
    function bit [255:0] beat(int index, Random random);
      bit [255:0] data;
      data = random.wide256();
      if (tile != null)
        data = tile.beat(index);
      return data;
    endfunction
  endclass

endpackage
