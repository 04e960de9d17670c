// ----------------------------------------------------------------------------
// tsc_tree_loader_checks.sv   A full leaf queue drains before it takes a beat
// ----------------------------------------------------------------------------

module tsc_tree_loader_checks (
  input logic       clk,
  input logic       reset,
  input logic       valid,
  input logic       leaf_write,
  input logic [3:0] write_pointer,
  input logic [3:0] read_pointer
);

  always_ff @(posedge clk) begin
    if (!reset && valid && (write_pointer == (read_pointer ^ 4'b1000))) begin
      assert (leaf_write);
    end
  end

endmodule
