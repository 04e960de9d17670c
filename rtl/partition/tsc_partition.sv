// ----------------------------------------------------------------------------
// tsc_partition.sv   Scoring partition of 64 documents
// ----------------------------------------------------------------------------

module tsc_partition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic         tree_valid,
  input  logic [5:0]   tree_beat,
  input  logic         tree_buffer,
  input  logic [127:0] tree_data,
  input  logic         ctl_run,
  input  logic         ctl_start,
  input  logic         ctl_first,
  input  logic         ctl_buffer,
  input  logic         doc_valid,
  input  logic [8:0]   doc_beat,
  input  logic [255:0] doc_data,
  input  logic         score_read,
  input  logic [4:0]   score_addr,
  output logic         score_valid,
  output logic [63:0]  score_data
);

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  logic         core_reset;
  logic         tree_valid_q;
  logic [5:0]   tree_beat_q;
  logic         tree_buffer_q;
  logic [127:0] tree_data_q;
  logic         run;
  logic         start;
  logic         start_first;
  logic         start_buffer;
  logic         doc_valid_q;
  logic [8:0]   doc_beat_q;
  logic [255:0] doc_data_q;
  logic         score_read_q;
  logic [4:0]   score_addr_q;

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
    if (!rst_n) begin
      tree_valid_q <= 1'b0;
      run          <= 1'b0;
      start        <= 1'b0;
      doc_valid_q  <= 1'b0;
      score_read_q <= 1'b0;
    end else begin
      tree_valid_q <= tree_valid;
      run          <= ctl_run;
      start        <= ctl_start;
      doc_valid_q  <= doc_valid;
      score_read_q <= score_read;
    end
  end

  always_ff @(posedge clk) begin
    tree_beat_q   <= tree_beat;
    tree_buffer_q <= tree_buffer;
    tree_data_q   <= tree_data;
    start_first   <= ctl_first;
    start_buffer  <= ctl_buffer;
    doc_beat_q    <= doc_beat;
    doc_data_q    <= doc_data;
    score_addr_q  <= score_addr;
  end

  // Scan chains are stitched in the layout
  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic [7:0]      phase;
  logic [7:0]      level_valid;
  logic [7:0][5:0] level_document;
  logic            root_buffer;
  logic [7:0]      stage_enable;
  logic            last_first;
  logic            leaf_enable;
  logic            leaf_started;
  logic            leaf_buffer;

  tsc_partition_control u_control (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .run            (run),
    .start          (start),
    .start_first    (start_first),
    .start_buffer   (start_buffer),
    .phase          (phase),
    .level_valid    (level_valid),
    .level_document (level_document),
    .root_buffer    (root_buffer),
    .stage_enable   (stage_enable),
    .last_first     (last_first),
    .leaf_enable    (leaf_enable),
    .leaf_started   (leaf_started),
    .leaf_buffer    (leaf_buffer)
  );

  // --------------------------------------------------------------------------
  // Tree buffers
  // --------------------------------------------------------------------------

  logic [1:0][15:0]       node_write;
  logic [1:0][63:1][15:0] flop_nodes;
  logic                   level6_write;
  logic [5:0]             level6_write_address;
  logic                   level7_write;
  logic [5:0]             level7_write_address;
  logic                   leaf_write;
  logic [6:0]             leaf_write_address;
  logic [63:0]            leaf_write_data;

  tsc_tree_loader u_tree_loader (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (core_reset),
    .valid           (tree_valid_q),
    .beat            (tree_beat_q),
    .buffer          (tree_buffer_q),
    .leaf_data       (tree_data_q[127:64]),
    .leaf_started    (leaf_started),
    .leaf_buffer     (leaf_buffer),
    .node_write      (node_write),
    .level6_write    (level6_write),
    .level6_address  (level6_write_address),
    .level7_write    (level7_write),
    .level7_address  (level7_write_address),
    .leaf_write      (leaf_write),
    .leaf_address    (leaf_write_address),
    .leaf_write_data (leaf_write_data)
  );

  tsc_node_buffer u_node_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .word_write (node_write),
    .write_data (tree_data_q[63:0]),
    .nodes      (flop_nodes)
  );

  logic        level6_read;
  logic [4:0]  level6_read_address;
  logic [63:0] level6_read_data;
  logic        level7_read;
  logic [5:0]  level7_read_address;
  logic [63:0] level7_read_data;
  logic        leaf_read;
  logic [6:0]  leaf_read_address;
  logic [63:0] leaf_read_data;

  tsc_regfile_64x64 u_level6_nodes (
    .clk           (clk),
    .write_enable  (level6_write),
    .write_address (level6_write_address),
    .write_data    (tree_data_q[63:0]),
    .read_enable   (level6_read),
    .read_address  ({1'b0, level6_read_address}),
    .read_data     (level6_read_data)
  );

  tsc_regfile_64x64 u_level7_nodes (
    .clk           (clk),
    .write_enable  (level7_write),
    .write_address (level7_write_address),
    .write_data    (tree_data_q[63:0]),
    .read_enable   (level7_read),
    .read_address  (level7_read_address),
    .read_data     (level7_read_data)
  );

  tsc_regfile_128x64 u_leaves (
    .clk           (clk),
    .write_enable  (leaf_write),
    .write_address (leaf_write_address),
    .write_data    (leaf_write_data),
    .read_enable   (leaf_read),
    .read_address  (leaf_read_address),
    .read_data     (leaf_read_data)
  );

  // --------------------------------------------------------------------------
  // Level stages
  // --------------------------------------------------------------------------

  // A child index is {buffer, node within the level}; the pair holds both
  // children of the parent, selected during the parent's cycle C.
  logic [7:0][7:0]  stage_address;
  logic [7:0][2:0]  stage_byte_select;
  logic [7:0][7:0]  stage_bin;
  logic [1:0]       child_index0;
  logic [2:0]       child_index1;
  logic [3:0]       child_index2;
  logic [4:0]       child_index3;
  logic [5:0]       child_index4;
  logic [6:0]       child_index5;
  logic [7:0]       child_index6;
  logic [0:0]       leaf_select;
  logic [7:0][31:0] child_pair;
  logic [31:0]      level6_pair;
  logic [31:0]      level7_pair;
  logic [31:0]      leaf_pair;

  tsc_level_stage #(.LEVEL(0)) u_level0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (stage_enable[0]),
    .group        (level_document[0][5:3]),
    .node_index   (root_buffer),
    .nodes        ({flop_nodes[1][1], flop_nodes[0][1]}),
    .next_nodes   ({flop_nodes[1][3:2], flop_nodes[0][3:2]}),
    .bank_address (stage_address[0]),
    .byte_select  (stage_byte_select[0]),
    .bin          (stage_bin[0]),
    .child_index  (child_index0),
    .child_pair   (child_pair[0])
  );

  tsc_level_stage #(.LEVEL(1)) u_level1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (stage_enable[1]),
    .group        (level_document[1][5:3]),
    .node_index   (child_index0),
    .nodes        (child_pair[0]),
    .next_nodes   ({flop_nodes[1][7:4], flop_nodes[0][7:4]}),
    .bank_address (stage_address[1]),
    .byte_select  (stage_byte_select[1]),
    .bin          (stage_bin[1]),
    .child_index  (child_index1),
    .child_pair   (child_pair[1])
  );

  tsc_level_stage #(.LEVEL(2)) u_level2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (stage_enable[2]),
    .group        (level_document[2][5:3]),
    .node_index   (child_index1),
    .nodes        (child_pair[1]),
    .next_nodes   ({flop_nodes[1][15:8], flop_nodes[0][15:8]}),
    .bank_address (stage_address[2]),
    .byte_select  (stage_byte_select[2]),
    .bin          (stage_bin[2]),
    .child_index  (child_index2),
    .child_pair   (child_pair[2])
  );

  tsc_level_stage #(.LEVEL(3)) u_level3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (stage_enable[3]),
    .group        (level_document[3][5:3]),
    .node_index   (child_index2),
    .nodes        (child_pair[2]),
    .next_nodes   ({flop_nodes[1][31:16], flop_nodes[0][31:16]}),
    .bank_address (stage_address[3]),
    .byte_select  (stage_byte_select[3]),
    .bin          (stage_bin[3]),
    .child_index  (child_index3),
    .child_pair   (child_pair[3])
  );

  tsc_level_stage #(.LEVEL(4)) u_level4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (stage_enable[4]),
    .group        (level_document[4][5:3]),
    .node_index   (child_index3),
    .nodes        (child_pair[3]),
    .next_nodes   ({flop_nodes[1][63:32], flop_nodes[0][63:32]}),
    .bank_address (stage_address[4]),
    .byte_select  (stage_byte_select[4]),
    .bin          (stage_bin[4]),
    .child_index  (child_index4),
    .child_pair   (child_pair[4])
  );

  tsc_level_stage #(.LEVEL(5)) u_level5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (stage_enable[5]),
    .group        (level_document[5][5:3]),
    .node_index   (child_index4),
    .nodes        (child_pair[4]),
    .next_nodes   (level6_pair),
    .bank_address (stage_address[5]),
    .byte_select  (stage_byte_select[5]),
    .bin          (stage_bin[5]),
    .child_index  (child_index5),
    .child_pair   (child_pair[5])
  );

  tsc_level_stage #(.LEVEL(6)) u_level6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (stage_enable[6]),
    .group        (level_document[6][5:3]),
    .node_index   (child_index5),
    .nodes        (child_pair[5]),
    .next_nodes   (level7_pair),
    .bank_address (stage_address[6]),
    .byte_select  (stage_byte_select[6]),
    .bin          (stage_bin[6]),
    .child_index  (child_index6),
    .child_pair   (child_pair[6])
  );

  tsc_level_stage #(.LEVEL(7)) u_level7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (stage_enable[7]),
    .group        (level_document[7][5:3]),
    .node_index   (child_index6[0]),
    .nodes        (child_pair[6]),
    .next_nodes   (leaf_pair),
    .bank_address (stage_address[7]),
    .byte_select  (stage_byte_select[7]),
    .bin          (stage_bin[7]),
    .child_index  (leaf_select),
    .child_pair   (child_pair[7])
  );

  // --------------------------------------------------------------------------
  // Node and leaf pairs, read one level early
  // --------------------------------------------------------------------------

  tsc_node_prefetch #(.INDEX_WIDTH(6)) u_level6_prefetch (
    .clk          (clk),
    .scan_en      (scan_en),
    .run          (run),
    .enable       (stage_enable[5]),
    .valid        (level_valid[5]),
    .node_index   (child_index4),
    .read_enable  (level6_read),
    .read_address (level6_read_address),
    .read_data    (level6_read_data),
    .pair         (level6_pair)
  );

  tsc_node_prefetch #(.INDEX_WIDTH(7)) u_level7_prefetch (
    .clk          (clk),
    .scan_en      (scan_en),
    .run          (run),
    .enable       (stage_enable[6]),
    .valid        (level_valid[6]),
    .node_index   (child_index5),
    .read_enable  (level7_read),
    .read_address (level7_read_address),
    .read_data    (level7_read_data),
    .pair         (level7_pair)
  );

  tsc_node_prefetch #(.INDEX_WIDTH(8)) u_leaf_prefetch (
    .clk          (clk),
    .scan_en      (scan_en),
    .run          (run),
    .enable       (stage_enable[7]),
    .valid        (level_valid[7]),
    .node_index   (child_index6),
    .read_enable  (leaf_read),
    .read_address (leaf_read_address),
    .read_data    (leaf_read_data),
    .pair         (leaf_pair)
  );

  // --------------------------------------------------------------------------
  // Feature banks
  // --------------------------------------------------------------------------

  logic [7:0]       bank_request;
  logic [7:0][7:0]  bank_address;
  logic [7:0][2:0]  bank_byte_select;
  logic [7:0][7:0]  bank_bin;
  logic [7:0]       bank_write;
  logic [7:0]       bank_write_address;
  logic [7:0][63:0] bank_write_data;

  tsc_crossbar u_crossbar (
    .phase             (phase),
    .stage_valid       (level_valid),
    .stage_address     (stage_address),
    .stage_byte_select (stage_byte_select),
    .stage_bin         (stage_bin),
    .bank_request      (bank_request),
    .bank_address      (bank_address),
    .bank_byte_select  (bank_byte_select),
    .bank_bin          (bank_bin)
  );

  tsc_doc_loader u_doc_loader (
    .valid         (doc_valid_q),
    .beat          (doc_beat_q),
    .data          (doc_data_q),
    .bank_write    (bank_write),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    tsc_feature_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .run           (run),
      .read_request  (bank_request[bank]),
      .read_address  (bank_address[bank]),
      .byte_select   (bank_byte_select[bank]),
      .write         (bank_write[bank]),
      .write_address (bank_write_address),
      .write_data    (bank_write_data[bank]),
      .bin           (bank_bin[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Leaves and scores
  // --------------------------------------------------------------------------

  logic [15:0] leaf;

  tsc_leaf_stage u_leaf_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (leaf_enable),
    .pair    (child_pair[7]),
    .select  (leaf_select[0]),
    .leaf    (leaf)
  );

  tsc_score_accumulator u_accumulator (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (core_reset),
    .run           (run),
    .valid         (level_valid[7]),
    .document      (level_document[7]),
    .first         (last_first),
    .leaf          (leaf),
    .score_read    (score_read_q),
    .score_address (score_addr_q),
    .score_valid   (score_valid),
    .score_data    (score_data)
  );

endmodule
