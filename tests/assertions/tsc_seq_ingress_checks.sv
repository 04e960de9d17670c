// ----------------------------------------------------------------------------
// tsc_seq_ingress_checks.sv   First tree after the core reset
// ----------------------------------------------------------------------------

module tsc_seq_ingress_checks (
  input logic clk,
  input logic rst_n,
  input logic edge_valid,
  input logic edge_last,
  input logic have_credit,
  input logic dropping,
  input logic resync,
  input logic beat_discard,
  input logic stat_tree_error
);

  // An early tree_last with credit on the first tree sets no flag
  a_resync_quiet : assert property (@(posedge clk) disable iff (!rst_n)
    (resync && edge_valid && edge_last && have_credit && !dropping && beat_discard) |=> !stat_tree_error);

  // The first beat that carries tree_last ends the resynchronisation
  a_resync_ends : assert property (@(posedge clk) disable iff (!rst_n)
    (resync && edge_valid && edge_last) |=> !resync);

endmodule
