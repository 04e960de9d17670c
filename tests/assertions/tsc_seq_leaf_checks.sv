// ----------------------------------------------------------------------------
// tsc_seq_leaf_checks.sv   Leaf queue copy never exceeds its depth
// ----------------------------------------------------------------------------

module tsc_seq_leaf_checks #(
  parameter int DEPTH = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] count_next
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_next <= 4'(DEPTH));
    end
  end

endmodule
