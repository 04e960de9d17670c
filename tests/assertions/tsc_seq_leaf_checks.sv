// ----------------------------------------------------------------------------
// tsc_seq_leaf_checks.sv   Leaf queue copy depth and final word
// ----------------------------------------------------------------------------

module tsc_seq_leaf_checks #(
  parameter int DEPTH = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic       push_final,
  input logic [3:0] count_next
);

  // behind takes count_next only on a final word, which is always a push
  a_final_is_push : assert property (@(posedge clk) disable iff (!rst_n) push_final |-> push);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= 4'(DEPTH));
    end
  end

endmodule
