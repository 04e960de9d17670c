// ----------------------------------------------------------------------------
// tsc_partition_control_checks.sv   No tree starts while level 0 is busy
// ----------------------------------------------------------------------------

module tsc_partition_control_checks (
  input logic       clk,
  input logic       reset,
  input logic       run,
  input logic       start,
  input logic [7:0] active
);

  always_ff @(posedge clk) begin
    if (!reset && run && start) begin
      assert (!active[0]);
    end
  end

endmodule
