// ----------------------------------------------------------------------------
// tsc_status.sv   Core status counters and error events
// ----------------------------------------------------------------------------

module tsc_status (
  input  logic        clk,
  input  logic        rst_n,

  // Events from the core
  input  logic        stat_tile_done,
  input  logic        stat_hold,
  input  logic        stat_busy,
  input  logic        stat_tree_error,
  input  logic        stat_doc_error,
  input  logic        drain_start,

  // Configuration copy
  input  logic        config_update,
  output logic        cfg_ready,

  // Status copy source
  input  logic        status_capture,
  output logic [31:0] status_tiles,
  output logic [31:0] status_holds,
  output logic        status_busy,
  output logic        status_loaded,
  output logic        status_tree_error,
  output logic        status_doc_error
);

  logic [31:0] tiles_q;
  logic [31:0] holds_q;
  logic        egress_q;
  logic        tree_error_q;
  logic        doc_error_q;
  logic        ready_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // HOLDS stops at all ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_q <= '0;
      holds_q <= '0;
    end else begin
      tiles_q <= tiles_q + {31'd0, stat_tile_done};
      holds_q <= holds_q + {31'd0, stat_hold & ~(&holds_q)};
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  // Scores stay busy from the drain start until the last beat has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_q <= 1'b0;
    end else begin
      egress_q <= drain_start | (egress_q & ~stat_tile_done);
    end
  end

  // ==========================================================================
  // Configuration copy present
  // ==========================================================================

  // Rises in the cycle after the copy itself, so the sequencer never sees
  // cfg_ready with the defaults
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_q | config_update;
    end
  end

  assign cfg_ready = ready_q;

  // ==========================================================================
  // Error events
  // ==========================================================================

  // An event is held until a status copy has taken it, so the APB side sets
  // its flag once for each copy that carries the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_error_q <= 1'b0;
      doc_error_q  <= 1'b0;
    end else begin
      tree_error_q <= status_tree_error & ~status_capture;
      doc_error_q  <= status_doc_error & ~status_capture;
    end
  end

  // ==========================================================================
  // Status word
  // ==========================================================================

  assign status_tiles      = tiles_q;
  assign status_holds      = holds_q;
  assign status_busy       = stat_busy | egress_q;
  assign status_loaded     = ready_q;
  assign status_tree_error = tree_error_q | stat_tree_error;
  assign status_doc_error  = doc_error_q | stat_doc_error;

endmodule
