// ----------------------------------------------------------------------------
// tsc_cluster.sv   Tree scorer cluster top level
// ----------------------------------------------------------------------------

module tsc_cluster #(
  parameter int PARTITIONS = 8
) (
  input  logic                      clk,
  input  logic                      pclk,
  input  logic                      rst_n,
  input  logic                      presetn,

  // Tree link
  input  logic                      tree_valid,
  input  logic                      tree_last,
  input  logic [127:0]              tree_data,
  output logic                      tree_credit,

  // Document stream
  input  logic                      doc_tvalid,
  input  logic                      doc_tlast,
  input  logic [255:0]              doc_tdata,
  output logic                      doc_tready,

  // Score stream
  output logic                      score_tvalid,
  output logic                      score_tlast,
  output logic [63:0]               score_tdata,
  input  logic                      score_tready,

  // Configuration
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // Test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [2*PARTITIONS+3:0]   scan_in,
  output logic [2*PARTITIONS+3:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int COLUMNS = PARTITIONS / 2;

  logic               core_rst_n;
  logic               core_rst_early_n;
  logic               apb_rst_n;
  logic               west_rst_n;
  logic               east_rst_n;
  logic [COLUMNS-1:0] column_rst_n;

  tsc_reset_sync u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_rst_n),
    .reset_early_n (core_rst_early_n)
  );

  tsc_reset_sync u_apb_reset (
    .clk           (pclk),
    .reset_in_n    (presetn),
    .test_mode     (test_mode),
    .reset_n       (apb_rst_n),
    .reset_early_n ()
  );

  // Every region of the core logic takes its reset from a copy of the last
  // stage placed among its registers, so that no reset path crosses the die
  // in one cycle. A copy releases on the same edge as u_core_reset.reset_q
  // and keeps the test bypass. The synchroniser's own output only starts
  // the partitions' reset chain in the broadcast.

  // West strip: ingress, sequencer, channel head, status and handshakes
  tsc_reset_copy u_west_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_early_n (core_rst_early_n),
    .test_mode     (test_mode),
    .reset_n       (west_rst_n)
  );

  // East strip: skid FIFO and score port
  tsc_reset_copy u_east_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_early_n (core_rst_early_n),
    .test_mode     (test_mode),
    .reset_n       (east_rst_n)
  );

  // Channel banks of each column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_reset
    tsc_reset_copy u_reset (
      .clk           (clk),
      .reset_in_n    (rst_n),
      .reset_early_n (core_rst_early_n),
      .test_mode     (test_mode),
      .reset_n       (column_rst_n[column])
    );
  end

  // The stream handshake outputs come from flops that still hold their old
  // value in the first cycle of the synchronised reset, so each is also
  // gated by its region's reset to keep the port closed while its logic is
  // in reset
  logic credit_q;
  logic doc_ready_q;
  logic score_valid_q;

  assign tree_credit  = credit_q & west_rst_n;
  assign doc_tready   = doc_ready_q & west_rst_n;
  assign score_tvalid = score_valid_q & east_rst_n;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic         cfg_ready;
  logic         cfg_enable;
  logic [15:0]  cfg_trees;
  logic         load_open;
  logic         tile_loaded;
  logic         tile_begin;
  logic         drain_start;
  logic         drain_busy;
  logic         bc_tree_valid;
  logic [5:0]   bc_tree_beat;
  logic         bc_tree_buffer;
  logic [127:0] bc_tree_data;
  logic         bc_ctl_run;
  logic         bc_ctl_start;
  logic         bc_ctl_first;
  logic         bc_ctl_buffer;
  logic         stat_hold;
  logic         stat_tree_error;
  logic         stat_busy;

  tsc_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .tree_valid      (tree_valid),
    .tree_last       (tree_last),
    .tree_data       (tree_data),
    .tree_credit     (credit_q),
    .cfg_ready       (cfg_ready),
    .cfg_enable      (cfg_enable),
    .cfg_trees       (cfg_trees),
    .load_open       (load_open),
    .tile_loaded     (tile_loaded),
    .tile_begin      (tile_begin),
    .drain_start     (drain_start),
    .drain_busy      (drain_busy),
    .bc_tree_valid   (bc_tree_valid),
    .bc_tree_beat    (bc_tree_beat),
    .bc_tree_buffer  (bc_tree_buffer),
    .bc_tree_data    (bc_tree_data),
    .bc_ctl_run      (bc_ctl_run),
    .bc_ctl_start    (bc_ctl_start),
    .bc_ctl_first    (bc_ctl_first),
    .bc_ctl_buffer   (bc_ctl_buffer),
    .stat_tile_start (),
    .stat_hold       (stat_hold),
    .stat_tree_error (stat_tree_error),
    .stat_busy       (stat_busy)
  );

  // ==========================================================================
  // Broadcast to the partition pins
  // ==========================================================================

  logic [PARTITIONS-1:0]         part_rst_n;
  logic [PARTITIONS-1:0]         part_tree_valid;
  logic [PARTITIONS-1:0][5:0]    part_tree_beat;
  logic [PARTITIONS-1:0]         part_tree_buffer;
  logic [PARTITIONS-1:0][127:0]  part_tree_data;
  logic [PARTITIONS-1:0]         part_ctl_run;
  logic [PARTITIONS-1:0]         part_ctl_start;
  logic [PARTITIONS-1:0]         part_ctl_first;
  logic [PARTITIONS-1:0]         part_ctl_buffer;

  tsc_broadcast #(
    .PARTITIONS (PARTITIONS)
  ) u_broadcast (
    .clk              (clk),
    .rst_n            (west_rst_n),
    .partition_rst_n  (core_rst_n),
    .bc_tree_valid    (bc_tree_valid),
    .bc_tree_beat     (bc_tree_beat),
    .bc_tree_buffer   (bc_tree_buffer),
    .bc_tree_data     (bc_tree_data),
    .bc_ctl_run       (bc_ctl_run),
    .bc_ctl_start     (bc_ctl_start),
    .bc_ctl_first     (bc_ctl_first),
    .bc_ctl_buffer    (bc_ctl_buffer),
    .part_rst_n       (part_rst_n),
    .part_tree_valid  (part_tree_valid),
    .part_tree_beat   (part_tree_beat),
    .part_tree_buffer (part_tree_buffer),
    .part_tree_data   (part_tree_data),
    .part_ctl_run     (part_ctl_run),
    .part_ctl_start   (part_ctl_start),
    .part_ctl_first   (part_ctl_first),
    .part_ctl_buffer  (part_ctl_buffer)
  );

  // ==========================================================================
  // Document path
  // ==========================================================================

  logic                          stat_doc_error;
  logic [PARTITIONS-1:0]         part_doc_valid;
  logic [PARTITIONS-1:0][8:0]    part_doc_beat;
  logic [PARTITIONS-1:0][255:0]  part_doc_data;

  tsc_doc_path #(
    .PARTITIONS (PARTITIONS)
  ) u_doc_path (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .column_rst_n   (column_rst_n),
    .doc_tvalid     (doc_tvalid),
    .doc_tready     (doc_ready_q),
    .doc_tdata      (doc_tdata),
    .doc_tlast      (doc_tlast),
    .load_open      (load_open),
    .tile_loaded    (tile_loaded),
    .tile_begin     (tile_begin),
    .stat_doc_error (stat_doc_error),
    .doc_valid      (part_doc_valid),
    .doc_beat       (part_doc_beat),
    .doc_data       (part_doc_data)
  );

  // ==========================================================================
  // Score path
  // ==========================================================================

  logic                          stat_tile_done;
  logic [PARTITIONS-1:0]         part_score_read;
  logic [PARTITIONS-1:0][4:0]    part_score_addr;
  logic [PARTITIONS-1:0]         part_score_valid;
  logic [PARTITIONS-1:0][63:0]   part_score_data;

  tsc_score_path #(
    .PARTITIONS (PARTITIONS)
  ) u_score_path (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .column_rst_n   (column_rst_n),
    .east_rst_n     (east_rst_n),
    .drain_start    (drain_start),
    .drain_busy     (drain_busy),
    .stat_tile_done (stat_tile_done),
    .score_read     (part_score_read),
    .score_addr     (part_score_addr),
    .score_valid    (part_score_valid),
    .score_data     (part_score_data),
    .score_tvalid   (score_valid_q),
    .score_tready   (score_tready),
    .score_tdata    (score_tdata),
    .score_tlast    (score_tlast)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    tsc_partition u_partition (
      .clk         (clk),
      .rst_n       (part_rst_n[p]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[2*p+1:2*p]),
      .scan_out    (scan_out[2*p+1:2*p]),
      .tree_valid  (part_tree_valid[p]),
      .tree_beat   (part_tree_beat[p]),
      .tree_buffer (part_tree_buffer[p]),
      .tree_data   (part_tree_data[p]),
      .ctl_run     (part_ctl_run[p]),
      .ctl_start   (part_ctl_start[p]),
      .ctl_first   (part_ctl_first[p]),
      .ctl_buffer  (part_ctl_buffer[p]),
      .doc_valid   (part_doc_valid[p]),
      .doc_beat    (part_doc_beat[p]),
      .doc_data    (part_doc_data[p]),
      .score_read  (part_score_read[p]),
      .score_addr  (part_score_addr[p]),
      .score_valid (part_score_valid[p]),
      .score_data  (part_score_data[p])
    );
  end

  // Chains of the cluster's own flops are stitched in the layout
  assign scan_out[2*PARTITIONS+3:2*PARTITIONS] = 4'b0000;

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic        apb_enable;
  logic [15:0] apb_trees;
  logic        config_update;
  logic        config_capture;
  logic        config_done;
  logic        status_capture;
  logic [31:0] core_tiles;
  logic [31:0] core_holds;
  logic        core_busy;
  logic        core_loaded;
  logic        core_tree_error;
  logic        core_doc_error;
  logic        status_update;
  logic [31:0] status_tiles;
  logic [31:0] status_holds;
  logic        status_busy;
  logic        status_loaded;
  logic        status_tree_error;
  logic        status_doc_error;

  tsc_apb_regs #(
    .PARTITIONS (PARTITIONS)
  ) u_apb_regs (
    .clk               (pclk),
    .rst_n             (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_enable        (apb_enable),
    .cfg_trees         (apb_trees),
    .cfg_capture       (config_capture),
    .cfg_done          (config_done),
    .status_update     (status_update),
    .status_tiles      (status_tiles),
    .status_holds      (status_holds),
    .status_busy       (status_busy),
    .status_loaded     (status_loaded),
    .status_tree_error (status_tree_error),
    .status_doc_error  (status_doc_error)
  );

  // Configuration copy, pclk to clk, defaults until the first copy
  tsc_cdc_handshake #(
    .WIDTH       (17),
    .RESET_VALUE ({1'b0, 16'd1})
  ) u_config_copy (
    .source_clk         (pclk),
    .source_rst_n       (apb_rst_n),
    .source_data        ({apb_enable, apb_trees}),
    .source_capture     (config_capture),
    .source_done        (config_done),
    .destination_clk    (clk),
    .destination_rst_n  (west_rst_n),
    .destination_data   ({cfg_enable, cfg_trees}),
    .destination_update (config_update)
  );

  tsc_status u_status (
    .clk               (clk),
    .rst_n             (west_rst_n),
    .stat_tile_done    (stat_tile_done),
    .stat_hold         (stat_hold),
    .stat_busy         (stat_busy),
    .stat_tree_error   (stat_tree_error),
    .stat_doc_error    (stat_doc_error),
    .drain_start       (drain_start),
    .config_update     (config_update),
    .cfg_ready         (cfg_ready),
    .status_capture    (status_capture),
    .status_tiles      (core_tiles),
    .status_holds      (core_holds),
    .status_busy       (core_busy),
    .status_loaded     (core_loaded),
    .status_tree_error (core_tree_error),
    .status_doc_error  (core_doc_error)
  );

  // Status copy, clk to pclk
  tsc_cdc_handshake #(
    .WIDTH       (68),
    .RESET_VALUE ('0)
  ) u_status_copy (
    .source_clk         (clk),
    .source_rst_n       (west_rst_n),
    .source_data        ({core_doc_error, core_tree_error, core_loaded, core_busy, core_holds, core_tiles}),
    .source_capture     (status_capture),
    .source_done        (),
    .destination_clk    (pclk),
    .destination_rst_n  (apb_rst_n),
    .destination_data   ({status_doc_error, status_tree_error, status_loaded, status_busy, status_holds, status_tiles}),
    .destination_update (status_update)
  );

endmodule
