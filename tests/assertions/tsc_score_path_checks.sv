// ----------------------------------------------------------------------------
// tsc_score_path_checks.sv   The score FIFO never overflows
// ----------------------------------------------------------------------------

module tsc_score_path_checks #(
  parameter int FIFO_DEPTH = 16
) (
  input logic       clk,
  input logic       rst_n,
  input logic       write,
  input logic [4:0] write_pointer_q,
  input logic [4:0] read_pointer_q
);

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) write |-> (write_pointer_q - read_pointer_q) != 5'(FIFO_DEPTH));

endmodule
