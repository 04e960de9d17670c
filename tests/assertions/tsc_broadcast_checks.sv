// ----------------------------------------------------------------------------
// tsc_broadcast_checks.sv   Head bank and partition resets move together
// ----------------------------------------------------------------------------

module tsc_broadcast_checks (
  input logic clk,
  input logic rst_n,
  input logic partition_rst_n
);

  // The head bank's resets only close the channel one cycle early. A column
  // bank enters reset one edge after the head bank, and a partition ignores
  // its inputs while its reset is low, so the head bank's resets cannot be
  // seen at any port as long as both reset inputs assert on the same edge.
  a_resets_together : assert property (@(posedge clk) rst_n == partition_rst_n);

endmodule
