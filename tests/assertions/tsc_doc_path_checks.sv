// ----------------------------------------------------------------------------
// tsc_doc_path_checks.sv   A finished tile closes the document port
// ----------------------------------------------------------------------------

module tsc_doc_path_checks (
  input logic clk,
  input logic rst_n,
  input logic beat_valid_q,
  input logic done_q
);

  a_no_beat_when_done : assert property (@(posedge clk) disable iff (!rst_n) beat_valid_q |-> !done_q);

endmodule
