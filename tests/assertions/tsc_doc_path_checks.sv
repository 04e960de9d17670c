// ----------------------------------------------------------------------------
// tsc_doc_path_checks.sv   Document port closing and resynchronisation
// ----------------------------------------------------------------------------

module tsc_doc_path_checks (
  input logic clk,
  input logic rst_n,
  input logic beat_valid_q,
  input logic beat_last_q,
  input logic done_q,
  input logic resync_q,
  input logic early_end,
  input logic error_q,
  input logic dropping_q,
  input logic load_open
);

  a_no_beat_when_done : assert property (@(posedge clk) disable iff (!rst_n) beat_valid_q |-> !done_q);

  // An early doc_tlast on the first tile after the core reset sets no flag
  a_resync_quiet : assert property (@(posedge clk) disable iff (!rst_n) (resync_q && early_end) |=> !error_q);

  a_resync_ends : assert property (@(posedge clk) disable iff (!rst_n) (beat_valid_q && beat_last_q) |=> !resync_q);

  // The port's ready takes no LOAD term during a drop
  a_drop_in_load : assert property (@(posedge clk) disable iff (!rst_n) dropping_q |-> load_open);

endmodule
