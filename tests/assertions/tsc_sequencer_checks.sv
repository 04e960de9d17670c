// ----------------------------------------------------------------------------
// tsc_sequencer_checks.sv   Start phase, run and load invariants of the sequencer
// ----------------------------------------------------------------------------

module tsc_sequencer_checks #(
  parameter int TREE_BEATS   = 64,
  parameter int LEAF_SWITCH  = 20,
  parameter int CREDIT_FIRST = 10
) (
  input logic       clk,
  input logic       rst_n,
  input logic       start_next,
  input logic [2:0] run_phase,
  input logic       first_ready,
  input logic [6:0] run_index,
  input logic       started_any,
  input logic       run_next,
  input logic       more_trees,
  input logic [2:0] trees_ahead,
  input logic       tile_begin,
  input logic       load_open
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start_next && run_phase != 3'd0));
      assert (!(first_ready && run_index < 7'(CREDIT_FIRST + TREE_BEATS)));
      assert (!(started_any && run_index >= 7'(TREE_BEATS) && !run_next));
      assert (!(started_any && !more_trees && run_index >= 7'(LEAF_SWITCH) && !run_next));
      assert ($signed(trees_ahead) >= -3'sd1 && $signed(trees_ahead) <= 3'sd2);
      assert (!(tile_begin && more_trees && !load_open));
    end
  end

endmodule
